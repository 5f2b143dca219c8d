# model-sfo  Sampling-frequency offset of +-50 ppm

## 1 Run

`python3 model/tools/figures.py sfo` at commit 7c98067 (the runs `sfo_plus`
and `sfo_minus` of `dmt.cases`, 5,000 symbols each on the 25 km link at
30 dB, with the bring-up and the gap loading). The same command with
`--pilot-window-zero` repeats both runs with every tag given to the pilot
estimate showing window 0, as a trial of the change proposed below.

The figures below are from `make model-figures` in a fresh clone of that
commit, which runs the same command.

## 2 Result

The sync unit follows the offset in both directions, but the lane decodes
only with the trial change.

```
== sfo  commit 7c98067
+50 ppm, lane symbols                   4992
  word crossings (later, earlier)       (33, 0)
  window field first, last              (0, 264)
  symbols out of lock after first lock  0
  symbols with the pilot fit refused    4278
  bits compared, errors (unclipped)     8691735, 3441438
  frames not matched                    16
-50 ppm, lane symbols                   4992
  word crossings (later, earlier)       (0, 33)
  window field first, last              (0, 760)
  symbols out of lock after first lock  0
  symbols with the pilot fit refused    4554
  frames not matched                    4247
FAIL bit errors on unclipped symbols
FAIL frames without a transmitted match

== sfo  commit 7c98067  trial: pilot estimate sees window 0
+50 ppm  word crossings (33, 0), out of lock 0, fit refused 0,
         bits 8927373, errors 0 (clipped: 40 symbols, 1 error)
-50 ppm  word crossings (0, 33), out of lock 0, fit refused 0,
         bits 8939775, errors 0 (clipped: 34 symbols, 5 errors)
all checks passed
```

| Pilot estimate                 | Fit refused, +50 / -50 ppm | Bit errors, +50 / -50 ppm |
|--------------------------------|---------------------------:|--------------------------:|
| as built, 20-bit slope         |              4,278 / 4,554 |   3,441,438 / no match    |
| as built, slope field 24 bits  |                  170 / 158 | 3,655,302 / 3,402,619     |
| trial, window 0 in tags        |                      0 / 0 |                     0 / 0 |

## 3 Cause

The estimate subtracts (2i + 1) w / 64 turn from pilot i and adds w x 2^14
to the slope, as if the window field w were a timing error. The sync unit
moves the window with the symbol, however, so the pilots see no such phase.
Each slip adds one sample to the residual slope. From lane symbol 117 the
fit was refused now and then, and from symbol 737 (w = 40) the slope field
sat at its limit of 2^19 - 1 and every fit was refused. Frames stay valid
while the fit is refused, so the payload of those symbols is decoded with a
wrong rotation. A 24-bit slope field alone was also tried by setting the
model's SLOPE_W to 24 in a one-off script before the run, on the same
model code. The fit was then refused on only 170 and
158 symbols, but about 40 % of the payload bits were wrong, because once
the residual leaves the unwrap range of 16 samples the fit settles on a
slope that is wrong by a multiple of 32 samples and still passes.

The proposed change is to drop the window term from the prediction and
from the slope, which the trial stands for. The estimate and the RTL of the
pilot unit are not changed by this work.

## 4 Other Findings

The trial's mean SNR is 21.0 dB against 26.4 dB without offset. The loss is
on the tones above 480, whose DAC image folds back with a phase that turns
with the offset. The loading counts that image as noise and gives those
tones at most 2 bits.

An earlier version of the run stepped from +50 to -50 ppm within one
stream. Lock was lost on 23 to 28 symbols and the lane reacquired once,
with 417 bit errors around the step, because the loop integrator needs
about 430 symbols to reverse. A real clock drifts far more slowly, so the
two offsets are now separate streams.
