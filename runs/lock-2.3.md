# lock-2.3  Confirmed acquisition, edge-window detector and guards with play

## Cause

Two faults of the lock test of release 2.2 (e6e820b, with the RTL and
model of 4564c2c) remained after its release run.

A timing jump between a search and its probe could end in lock at the
moved window. Both references of the lock were taken from the probe's
window, so a probe that passed its own copy test at a moved window set a
mismatch reference that widened the lock's copy test to about 7
unmatched samples. The strict limit then gave the moved window another
chance on every flywheel symbol.

The copy test also failed windows that the FFT window holds. The lock
window sat 4 samples into a channel tail of up to 11 at backoff 8 and 1
sample inside the prefix copy from backoff 27 up. After a reset over the
one-pole channels the window lay off centre while the loop learned the
frequency, and the first symbol after the probe had to meet the strict
limit. At the change from the bring-up table to data the repeated
training waveform let every window pass wherever it lay, and it biased
the early-late detector, which took the sign of a correlation
difference, so the window drifted 1 to 8 samples off the data timing
during training and failed on the first data symbols.

## Fix

3da3b25 and 7d7914e change the sync unit and its model together
(sections 3.2.2, 3.2.3 and 3.2.5 of the specification):

- the search sums the 24-sample correlation that the probe judges, and
  the 32-sample correlation is removed from the correlator
- the symbol after the probe confirms the acquisition with the probe's
  own copy test, or the unit searches again without a lock loss, and both
  references take the smaller of the two windows' values
- the early-late detector weighs the mismatch of two 24-sample windows
  that end 8 samples before the tail and at it
- a probe whose edge windows differ by more than 2E / 32 moves the
  confirmation and the first captured symbol 2 samples, and in lock a
  difference above ref / 8 adds one sample to the loop's phase step
- the guard is 2 from backoff 2 to 6, 3 at 7, 4 from 8 to 24, 5 at 25,
  6 from 26 to 30 and 7 at 31
- the strict limit applies only after a symbol that did not pass

## Results

Lane model runs written from the specification (`make sweep-lock`, `make
sweep-probe-jumps`, `make sweep-jumps`) and the sync model's own runs
(`make loop-runs`, `make forced-probes`). The model of 4564c2c was run by
setting PYTHONPATH to a checkout of it.

| Run                                   | 4564c2c       | 3da3b25       | 7d7914e          |
|---------------------------------------|---------------|---------------|------------------|
| sweep-lock, runs passed               | 286 of 336    | 319 of 336    | 332 of 336       |
| acquisitions, failing symbols/losses  | 58 / 41       | 43 / 23       | 14 / 6           |
| switches to data, failing/losses      | 41 / 33       | 0 / 0         | 0 / 0            |
| sweep-probe-jumps                     | 380 of 384    | not run       | 384 of 384       |
| forced-probes, valid pair outside     | 264 of 8,640  | 1 of 8,640    | 0 of 8,640       |
| sweep-jumps                           | 264 of 269    | not run       | 264 of 269       |
| loop-runs, lock losses                | 0             | 5             | 0                |

The acquisitions are 1,280 rounds of a sample reset, an acquisition and
24 symbols, one bit a tone over the one-pole 0.5 and 0.7 channels at 20
dB and +-50 ppm. The switches are 176 bring-ups at backoff 8 over the
one-pole channels and at backoffs 26 to 31 over the ideal channel. On
4564c2c the four probe-jump misses left 1 to 5 valid frames whose windows
lay 1 sample outside their symbols, all with the transmitted bits. The
five sweep-jumps misses of 7d7914e are those of release 2.2 (README known
issues 10 and 33).

The commit message of 3da3b25 gives no failing symbol in 768
acquisitions. That figure came from a script outside the tree, with its
own seeds and reset placement, and sweep-lock, written afterwards from the
specification, found 43 failing symbols on the same model.

`make ooc-sync` on 7d7914e, grade 7, reached 142.98 MHz against its 133.01
MHz constraint (135.21 MHz on an uncommitted version with the
whole-sample move at ref / 32), and `make check-growth` gave the sync unit 6,135 LUTs against
the 6,260 allowed.

The loop runs of 3da3b25 lost lock 5 times just after an acquisition,
because the loop at 1/8 sample a symbol pulled a window that the probe
had left near an end of the copy back too slowly. A whole-sample move at
an edge difference above ref / 32 removed the losses but moved the
window back and forth on the data; at ref / 8 (7d7914e) no run lost lock,
with 296 to 383 slips each way in 9,990 symbols at 0 ppm (Table 3.2.3).

```
acquire  in all: rounds 1280  symbols 30720  failing 14  losses 6  acquisitions 1286  unconfirmed 5
switch   in all: trained 7303  data 11001  failing 0  losses 0  acquisitions 176  late 526  early 459
lock tests: 332 passed, 4 failed
probe jumps: 384 passed, 0 failed
forced probes: 8640 trials, 0 with a valid pair outside its symbol, 0 runs crashed, 53 s
```

## Remaining misses

Four acquisition runs over the one-pole 0.7 channel still fail, seeds
1355 at -50 ppm and 1360, 1372 and 1376 at +50 ppm, one round each. A
trace of the model's decisions shows the cause. Over 12 taps of memory
the samples just past either end of the copy still hold mostly matched
signal, so the edge windows differ by only 2 to 10 % of 2E while the
window lies 4 to 6 samples off. In seed 1372 the probe passed about 4
samples early with its edges 0.023 of 2E apart, below the probe's move,
and the loop moved the window at 1/8 sample a symbol while the +50 ppm
drift took it further. The fourth captured symbol failed at 2E - 4C =
4,274, and most later failures had their edges above ref / 8 but moved
nothing, because only a passing symbol feeds the loop. In seed 1355 the probe
passed about 6 samples late, moved 2, the confirmation passed, and the
first captured symbol failed at 2E - 4C = 27,256 against 2E = 47,600.

Four variants were run on the lane model alone (`lock_tests.py full`):

| Variant on 7d7914e                                            | Runs failing | Failing symbols / losses | Switches failing |
|---------------------------------------------------------------|-------------:|-------------------------:|-----------------:|
| 7d7914e                                                       | 4            | 14 / 6                   | 0                |
| a failing correlated symbol with wide edges moves the window 1 sample | 4    | 10 / 5                   | 0                |
| probe move 2 above 2E / 64 and 4 above 2E / 8                 | 2            | 4 / 2                    | 0                |
| as above, and ref / 32 for the whole-sample move in the first 16 symbols after the lock | 1 | 2 / 1      | 0                |
| as above, track_kp times 4 in the first 16 symbols instead    | 4            | 2 / 1                    | 7                |

The first variant kept sweep-jumps at 264 of 269, and the second kept
sweep-probe-jumps at 384 of 384 and forced-probes at 0. The best variant
still fails one run (seed 1341, -50 ppm), where the probe's 4-sample move
was taken on an edge difference of 0.17 of 2E while the window lay about
1 sample late. None of the variants removes the cause, which is the soft
edge of the copy on such a channel, so none was carried into the RTL,
and the release keeps 7d7914e with the four misses listed (README known
issue 11). loop-runs, sweep-jumps and the top-level cases were not run
on the variants.

## Not run

The lane model runs above are outside CI. CI runs 34 runs of the lock set
and 24 probe jumps, which pass on 7d7914e, and 25 of 34 and 20 of 24
pass on the model of 4564c2c. The top-level cases lowpass_acquire and
bringup_switch fail on the RTL of 4564c2c (19 of 74 symbols failing in
the first 24 after a lock, 2 symbols at the switch), and probe_jump_early
fails its frame compare there. With the model of 4564c2c, 9 valid frames
of probe_jump_early come from windows 1 sample past the prefix, all with
the transmitted bits. No short case was found in which 4564c2c leaves a
wrong bit after such a jump.
