# lock-rules  Probe copy test, strict limit and loop gain

## Cause

Over the one-pole 0.7 channel of Table 3.2.3 at 20 dB and -50 ppm (the
converter slower than the transmitter, sign of section 11.3), the lock of
a1a9d3b ended about once in 85 symbols after a sample-domain reset. The
model was run with the unit stimulus of `tb/unit/sync` at 15.4 ADC steps
RMS and the true symbol end computed from the resampler's time base. For
about 100 symbols after each acquisition the window lagged the symbol by
3.3 to 5.0 samples, growing with the drift, because the loop had no
frequency yet and a proportional step of 4,096 (1/16 sample) on a sign
that is right about four times in five does not follow 0.053 samples a
symbol. The lock window then ended 3 samples from the tail, past the end
of the symbol, and its last samples held the start of the next one. The
failing windows had 2 P- of 4,880 and 7,206 against limits near 3,430 and
5,650, all of it in the samples 2 to 4 before the tail:

```
85516 mismatch per sample (n = t-40 .. t+3)
[1458 5202 1458 1458 338 242 392 18 50 18 2 18 2 2 18 2 8 8 0 2 32 18 18 2 8 50 2 2 18 2 2 0 32 8 2 18 2450 2178 648 162 578 32 1352 1922]
```

The search itself left the window up to 2 samples off, and on the
low-pass channels up to 9 in one acquisition of 40. A window that failed
the copy test ended the lock at once, so each such symbol cost a search.
The same rule ended the lock on a window at the edge of a dark dropout.

## Fix

The default track_kp is 8,192, the guard is 4 from backoff 8 to 24, a
window that fails the copy test enters the flywheel, and after a symbol
that did not pass the next one must meet a quarter of the copy test's
limit. The probe is judged against its own energy, 16 (2E - 4C) <= 2E, and
the mismatch reference follows only symbols within the strict limit, which
took the place of the separate quiet compare. `make loop-runs`, one run of
9,990 symbols and 20 runs of 320 from a reset per channel, sign and level:

| Lock test | track_kp | Lock losses, all runs | one pole 0.7, 20 dB, -50 ppm, 20 resets |
|-----------|---------:|----------------------:|----------------------------------------:|
| a1a9d3b   | 4,096    | 54                    | 18                                      |
| b21e2ef   | 4,096    | 24                    | 6                                       |
| b21e2ef   | 8,192    | 0                     | 0                                       |

Jumps between a search and its probe (`make sweep-probe-jumps`, 160 runs at
full load) passed 160 of 160, against 100 on a1a9d3b. `make sweep-jumps`
gave 264 of 269 as before, with other misses at the ends of the backoff
range (README known issue 10).

The first version held the first symbol after the probe to the strict
limit as well. `make sweep-lock`, written from the specification by an
author who had not written the change, then lost lock at 3 of 80
acquisitions over the one-pole 0.7 channel of the lane model: the probe
set mis at 276 to 414 and the next symbol's 2 P- was 1,228 to 1,678, 0.30
to 0.37 of the copy test's limit against 0.25. The worst, at 2E = 23,774
after a probe of 21,090, failed half the limit only by a strict limit with
mis raised to its bound. Three variants of the first symbol's test were run
on the lane model before the RTL was changed:

| First symbol after the probe | sweep-lock losses | sweep-probe-jumps | sweep-jumps |
|------------------------------|------------------:|------------------:|------------:|
| a quarter of the limit       | 3                 | 160 of 160        | 264 of 269  |
| the probe's own test again   | 2                 | not run           | not run     |
| either of the two            | 1                 | 160 of 160        | not run     |
| half the limit (a0ef11a)     | 0                 | 160 of 160        | 264 of 269  |
| half the limit, also for every return from the flywheel | 0 | 160 of 160 | 257 of 269 |

Half the limit for the first symbol alone was made in the RTL at a0ef11a
and passed the sync bench (705 checks, 46 faint checks, the four-state
run) and the 33 top-level cases. Its release run then failed: the
floorplan needed a density of 0.74 instead of 0.72, seeds 2 and 4 missed
sample_clk at 93.41 and 99.95 MHz, seed 2 on the pick of the measurement
words by `measure_lane` with a hop of 42 rows (4.76 ns), and router2 held
5,695 and 4,397 overused wires on seeds 1 and 3 at iterations 75 and 77
when the run was stopped. A higher sync band density did not lower the
0.74, so the limit is set elsewhere by the synthesis of the whole design.
The change was taken back (a0ba05e), and the lane keeps the strict limit
for the first symbol with the sweep-lock miss listed (README known issue
11).

## Costs

The probe's test needs about 13 dB at the converter for a prompt
acquisition. The faint-bound bench of `tb/unit/sync/check_faint.py` ran
its step case 12 dB down from 22 dB, and at 10 dB the lane reacquired
20.29 symbols after the 17th faint symbol instead of 6.2 to 7.2, with a
second lock loss when the first symbol after the probe missed the strict
limit. The case now starts from 28 dB. There one probe still failed, on a
window whose 2E of 2,864 was less than half that of the next probe's 6,780,
and the check now accepts a later probe when each earlier one fails the
reference judgement. The PRBS case at 9 dB gave no frame in its 64 symbols
and runs at 10.5 dB. The deskew training's planted fault train_offset now
leaves the lane without lock instead of with PRBS errors, and its check
accepts that.

The sync unit synthesized alone takes 6,256 LUTs against its limit of
6,260 (e6e820b), and out of context on grade 7 it meets 145.33 MHz
against 133.01 (703612b, the same RTL). On a0ef11a the second comparator
fitted, at 6,260 LUTs and 150.49 MHz, because the probe went through the
copy test's comparator with its own 2E loaded as the reference, and the
mismatch reference was held in 18 bits, which the bounds of 2E and of the
strict limit allow.

## Not run

The pilot figures of Table 3.5.4 were taken with track_kp at 4,096 and
were not run again. The probabilities of section 3.2.3 assume a white
signal at high SNR and were not measured over a link.
