# lock-2.4  Search on the mismatch of the edge-window span

## Cause

Release 2.3 (RTL and model of 7d7914e) still failed 4 of the 80 runs of
16 acquisitions in `make sweep-lock`, all over the one-pole 0.7 channel at
20 dB and +-50 ppm: 14 symbols failed in the first 24 after a lock, with 6
lock losses. A trace of the lane model's decisions in the failing rounds
showed probes that passed 6 to 7 samples before the point where the loop
later settled. There the lock window holds the soft start of the prefix
copy, whose first samples still carry the tail of the previous symbol.
Most symbols pass there, and those whose energy lies near that start fail.

The search took the largest correlation of a 24-sample window summed over
4 symbols. The correlation of a window inside the copy follows the energy
of its samples, which moves more from one position to the next than the
soft start of the copy costs, so the peak fell anywhere in about 15
positions. The same measure applied to 7d7914e gave probe tails with a
standard deviation of 2.85 samples, from 9.3 samples before to 6.5 after
the end of the symbol (`lock_tests.py` with the probe list added to a
copy of that model).

## Fix

146d784 changes the sync unit and its model together, and 53d372c
changes the RTL alone without changing its results (sections 3.2.1 to
3.2.3 of the specification):

- the correlator carries the window mismatch 2 P- instead of 4C, and the
  correlation test forms 4C = 2E - 2 P- once
- the search sums floor(M(m) / 128) + floor(M(m - 8) / 128), the mismatch
  of the two edge windows of a tail at m, and takes the first smallest sum
  as the tail, so the probe tail lies three periods after it without the
  guard
- a probe whose edge windows differ by more than 2E / 64 (2E / 32 before)
  moves the confirmation and the first captured symbol 2 samples
- the decision step takes the reference and mismatch-reference
  differences from registers formed ahead of it

The 32-sample span of the two edge windows fits the copy at one position,
where the timing loop balances. Three designs were run on the lane model
before the RTL was settled.

| Design                                              | sweep-lock | Acquisitions, failing / losses | Switches failing | sweep-probe-jumps |
|-----------------------------------------------------|-----------:|-------------------------------:|-----------------:|------------------:|
| 7d7914e, largest correlation                        | 332 of 336 | 14 / 6                         | 0                | 384 of 384        |
| least mismatch of one window, tail at peak + g      | 335 of 336 | 0 / 0                          | 1 run, 4 symbols | 382 of 384        |
| least mismatch of the span, probe move at 2E / 32   | 336 of 336 | 0 / 0                          | 0                | 383 of 384        |
| least mismatch of the span, probe move at 2E / 64   | 336 of 336 | 0 / 0                          | 0                | 384 of 384        |

With one window the least mismatch still fell anywhere in the 9 positions
at which a 24-sample window fits the copy. In the failing switch, at
backoff 31, the probe lay 4.4 samples late, the loop's frequency wound up
while it pulled the window in, and at the change to data two whole-sample
moves and a slip took the window 2 samples early, where 4 symbols failed. With the
span and the move at 2E / 32 one probe-jump run (backoff 28, 6 samples
later, which CI repeats) locked with three valid windows 2 samples outside
their symbols and no wrong bit: the probe's 6 unmatched samples carried
little energy, so its edge difference was 318 against a bound of 498.

## Results

Lane model runs of 53d372c, whose model is that of 146d784 (`make
sweep-lock`, `make sweep-probe-jumps`, `make sweep-jumps`, `make
loop-runs`, `make forced-probes`):

| Run                                       | 7d7914e      | 146d784           |
|-------------------------------------------|--------------|-------------------|
| sweep-lock, runs passed                   | 332 of 336   | 336 of 336        |
| acquisitions, failing symbols / losses    | 14 / 6       | 0 / 0             |
| switches to data, failing / losses        | 0 / 0        | 0 / 0             |
| probe tails, standard deviation           | 2.85 samples | 0.79 samples      |
| probe tails from the symbol end           | -9.3 to +6.5 | -3.8 to +1.5      |
| sweep-probe-jumps                         | 384 of 384   | 384 of 384        |
| forced-probes, valid pair outside         | 0 of 8,640   | 0 of 8,640        |
| sweep-jumps                               | 264 of 269   | 263 of 269        |
| loop-runs, lock losses                    | 0            | 0                 |

```
acquire  in all: rounds 1280  symbols 30720  failing 0  losses 0  acquisitions 1285  unconfirmed 5  probes_moved 560
acquire  passing probes 1285, tail from the symbol end: mean -1.21, standard deviation 0.79, -3.78 to 1.50 samples
switch   in all: trained 7392  data 10912  failing 0  losses 0  acquisitions 176  late 448  early 425
lock tests: 336 passed, 0 failed
probe jumps: 384 passed, 0 failed
forced probes: 8640 trials, 0 with a valid pair outside its symbol, 0 runs crashed, 11 s
timing jumps: 263 passed, 6 failed
lock losses in every run: 0
```

The probe moves 2 samples in 560 of the 1,285 acquisitions, since over
these channels the late edge window at the balance point holds part of a
sample past the copy. No symbol failed after them. The sweep-jumps miss
that is new is a jump of 6 samples earlier at backoff 2, which left 3 valid
frames with their windows outside the symbol and no wrong bit, as the
jump of 5 samples there did before and does still (README known issue
10). In loop-runs every reset took one acquisition.

The top-level case lowpass_early_window (one-pole 0.7 channel, 20 dB,
+50 ppm, one bit on every data tone, one sample reset) was chosen from
140 model streams as one where the correlation peak put the probe about 6
samples before the end of the symbol. On the RTL and model of 7d7914e
its acquisition check fails on symbols 1 to 3 after the lock, and on
146d784 it passes with the other 36 cases of `make test-top`. The sync
bench passes 705 checks and the faint bench 46, bit for bit.

Out of context on grade 7 (`make ooc-sync`, 133.01 MHz constraint) the
unit met 146.31 MHz with the probe move at 2E / 32 and missed at
118.55 MHz on 146d784, on a path from passed through the mismatch
reference's difference into its clock enable with routing hops of 2.27
and 3.26 ns. With the differences registered (53d372c) it meets 139.37
MHz, its worst path the read of the search accumulator EBR without its
output register.

## Not run

The lane model runs are outside CI. CI runs the 34 runs of `make
test-lock`, the 10 of `make test-jumps` and the 24 of `make
test-probe-jumps`, which pass on 53d372c. The runs of the one-window
design and of the span with the move at 2E / 32 were made on copies of the
model outside the tree, and their RTL was not laid out. loop-runs,
sweep-jumps and forced-probes were not run on those two designs.
