# pilot-range  Pilot prediction over the timing range

## 1 Run

`make pilot-figures` at commit 6816cce, on four processes, 22 min 40 s
(20 min 35 s in a run before that commit, with the same figures).
It runs `tb/unit/pilot/pilot_figures.py 4`, which first repeats the rows of
Table 3.5.4 that estimate each symbol alone and then the consecutive runs.
For these the sync model (`dmt.sync.SymbolSync`) takes 400,000 symbols of
QPSK on every tone through the four-tap channel of the sync benches at
10 dB, with the ADC clock 50 ppm fast and 50 ppm slow. The distance of each
captured window from the transmitted prefix end, less its mean, sets the
timing d - B - e of the symbol's pilots, which are formed at 10 dB as in
the other rows of the table. The tags carry the sync's own lock, epoch,
slip and window with the backoff B. All runs draw the same pilot noise.

The run does not model the FFT and split, the interference between tones
from the sampling offset within a symbol, a bend of the channel phase, or
any link between the pilot noise and the noise that the sync saw.

`make ooc-pilot SPEED=7`, `make ooc-eq SPEED=7` and `make check-growth`
were run on the same RTL, and on commit 66511b5 for the figures before.

## 2 Result

Every run with prediction gives as many fit_ok clears and slips as the fit
without prediction at zero timing, and none sets fit_ok on a wrong table or
on a line more than 1/8 turn off at tone 0 or 511.

```
sync at +50 ppm, 10 dB: 400000 symbols, 38 without lock, 38 lock losses, 1 acquisitions, slips 21223 late and 0 early, offset -2.53 to +2.72, mean -1.15, less the mean -1.38 to +3.87
sync at -50 ppm, 10 dB: 400000 symbols, 36 without lock, 36 lock losses, 1 acquisitions, slips 0 late and 21225 early, offset -3.23 to +0.41, mean -1.10, less the mean -2.13 to +1.52
10 dB, tau = 0, no prediction: 400000 symbols, right mean 0.75 rad^2, fit_ok clear 3, slips 0, wrong min 19.69, wrong table with fit_ok 0, wrong line with fit_ok 0
10 dB, backoff 24, delay -4, +50 ppm: 400000 symbols, right mean 0.75 rad^2, fit_ok clear 3, slips 0, wrong min 19.71, wrong table with fit_ok 0, wrong line with fit_ok 0, restarts 38, largest |tau - P| 5.02
10 dB, backoff 24, delay +4, +50 ppm: 400000 symbols, right mean 0.75 rad^2, fit_ok clear 3, slips 0, wrong min 19.65, wrong table with fit_ok 0, wrong line with fit_ok 0, restarts 38, largest |tau - P| 5.37
```

Table 1 gives every consecutive run. Each has 400,000 symbols, and the
prediction restarted at the 38 (+50 ppm) or 36 (-50 ppm) lock losses of
the sync. The fit without prediction at zero timing, on the same noise,
cleared fit_ok in 3 symbols and slipped in none.

| Backoff | Delay | Offset  | fit_ok clear | Slips | Wrong table or line | Largest \|tau - P\| |
|--------:|------:|--------:|-------------:|------:|--------------------:|--------------------:|
| 0       | -4    | +50 ppm |            3 |     0 |                   0 |                5.02 |
| 0       | -4    | -50 ppm |            3 |     0 |                   0 |                4.85 |
| 0       |  0    | +50 ppm |            3 |     0 |                   0 |                1.37 |
| 0       |  0    | -50 ppm |            3 |     0 |                   0 |                1.20 |
| 0       | +4    | +50 ppm |            3 |     0 |                   0 |                5.37 |
| 0       | +4    | -50 ppm |            3 |     0 |                   0 |                4.86 |
| 8       | -4    | +50 ppm |            3 |     0 |                   0 |                5.02 |
| 8       | -4    | -50 ppm |            3 |     0 |                   0 |                4.85 |
| 8       |  0    | +50 ppm |            3 |     0 |                   0 |                1.37 |
| 8       |  0    | -50 ppm |            3 |     0 |                   0 |                1.20 |
| 8       | +4    | +50 ppm |            3 |     0 |                   0 |                5.37 |
| 8       | +4    | -50 ppm |            3 |     0 |                   0 |                4.86 |
| 16      | -4    | +50 ppm |            3 |     0 |                   0 |                5.02 |
| 16      | -4    | -50 ppm |            3 |     0 |                   0 |                4.85 |
| 16      |  0    | +50 ppm |            3 |     0 |                   0 |                1.37 |
| 16      |  0    | -50 ppm |            3 |     0 |                   0 |                1.20 |
| 16      | +4    | +50 ppm |            3 |     0 |                   0 |                5.37 |
| 16      | +4    | -50 ppm |            3 |     0 |                   0 |                4.86 |
| 24      | -4    | +50 ppm |            3 |     0 |                   0 |                5.02 |
| 24      | -4    | -50 ppm |            3 |     0 |                   0 |                4.85 |
| 24      |  0    | +50 ppm |            3 |     0 |                   0 |                1.37 |
| 24      |  0    | -50 ppm |            3 |     0 |                   0 |                1.20 |
| 24      | +4    | +50 ppm |            3 |     0 |                   0 |                5.37 |
| 24      | +4    | -50 ppm |            3 |     0 |                   0 |                4.86 |

The same run repeats the +50 ppm stream with delay 0 and the fit without
prediction (a new epoch at backoff 0 on every symbol, which the model
shows to equal the estimate of commit 66511b5). Table 2 compares it with
the prediction.

| Backoff | fit_ok clear, before | Wrong line with fit_ok, before | fit_ok clear, after | Wrong line with fit_ok, after |
|--------:|---------------------:|-------------------------------:|--------------------:|------------------------------:|
| 0       |                    3 |                              0 |                   3 |                             0 |
| 8       |                   71 |                              0 |                   3 |                             0 |
| 16      |              399,804 |                            189 |                   3 |                             0 |
| 24      |                   79 |                        399,921 |                   3 |                             0 |

At backoff 24 the fit without prediction takes every window for one
about 4 samples late with theta0 half a turn off and sets fit_ok, so its
frames would leave valid with wrong bits. The first rows of Table 3.5.4
came out as before (12 clears and 8 slips at 10 dB over +-8 samples, 19 at
+-9, 16 at 20 dB and +-14, bends learned in 40 and 15 of 40 starts).

## 3 Cause and Fix

The fit unwrapped the whole linear phase of a symbol across pilots 32 tones
apart, which at 10 dB holds about 7.6 samples of timing, and the default
backoff of 8 alone puts the window there. Each residual is now taken
against a predicted line, the slope of the last locked estimate with
fit_ok, bounded to 8 samples either side of the slope of the tag's
backoff, so the unwrap sees only the change from symbol to symbol. The
prediction restarts at that backoff slope at a new epoch or backoff, at
lock 0, after four clears in a row and at the reset. The rules and their
arithmetic are in section 3.5.7 of the specification.

In the top-level cases, `clock_marginal` relocks 22 samples early with the
tags at backoff 8. Before, the fit took the alias 9.7 samples late, and 9
frames left valid with wrong bits that the bit checker could not match.
With the prediction they decode, with 7 bit errors each. The case frames
of `clock_marginal`, `idle_gap`, `clock_fast` and `monitor_prbs` were
regenerated, and `make test-top` passes 20 of 20.

## 4 Timing and Resources

`make ooc-pilot SPEED=7` and `make ooc-eq SPEED=7`, seed 1, 100 MHz:

```
clk                                        154.63 MHz  target  100.00  met
clk                                        131.16 MHz  target  100.00  met
```

| Unit      | Figure              | Before (66511b5) | After (6816cce) |
|-----------|---------------------|-----------------:|----------------:|
| pilot     | grade 7 MHz         |           145.14 |          154.63 |
| pilot     | LUT (TRELLIS_COMB)  |            5,099 |           5,340 |
| pilot     | flip-flops          |            2,505 |           2,714 |
| equalizer | grade 7 MHz         |           118.46 |          131.16 |
| equalizer | LUT (TRELLIS_COMB)  |           20,658 |          20,552 |
| equalizer | flip-flops          |           17,858 |          17,863 |

The equalizer changed only in the width of its slope registers, so its
change of frequency is placement spread of the out-of-context runs.
`make check-growth` counts the pilot unit at 4,671 LUTs and 2,715
flip-flops in the whole netlist, 1.06 and 1.08 times its baseline, and
fails only the host port's LUT figure, as before.

## 5 Not Checked

The long model runs of `make model-figures` and `make long-cases` were not
repeated with the prediction, and no full place and route of the device
was run. Hold was not checked out of context. The channel offset of up to
4 samples from the sync's boundary is an assumed figure of the link, not
a measured one.
