# model-sfo  Sampling-frequency offset of +-50 ppm

## 1 Run

`python3 model/tools/figures.py sfo` at commit f7ca76d (the runs `sfo_plus`
and `sfo_minus` of `dmt.cases`, 5,000 symbols each on the 25 km link at
30 dB, with the bring-up and the gap loading). The pilot estimate fits the
pilots alone, without the window term, and the received level is 10.5 ADC
steps RMS. Every symbol is counted.

The figures below are from `make model-figures` in a fresh clone of that
commit, which runs the same command.

## 2 Result

Both runs keep lock with the offset and show no bit error.

```
== sfo  commit f7ca76d
+50 ppm, lane symbols                   4992
  word crossings (later, earlier)       (33, 0)
  window field first, last              (0, 264)
  symbols out of lock after first lock  0
  symbols with the pilot fit refused    0
  acquisitions                          1
  data SNR                              20.23 dB
  bits compared, errors                 7336197, 0
  symbols with errors                   0
  ADC samples clipped, symbols          0, 0
  frames not matched                    0
-50 ppm, lane symbols                   4992
  word crossings (later, earlier)       (0, 33)
  window field first, last              (0, 760)
  symbols out of lock after first lock  0
  symbols with the pilot fit refused    0
  acquisitions                          1
  data SNR                              20.23 dB
  bits compared, errors                 7336197, 0
  symbols with errors                   0
  ADC samples clipped, symbols          0, 0
  frames not matched                    0
all checks passed
```

| Pilot estimate and level             | Fit refused, +50 / -50 ppm | Bit errors, +50 / -50 ppm | Check |
|--------------------------------------|---------------------------:|--------------------------:|-------|
| window term, 28 steps (7c98067)      |              4,278 / 4,554 | 3,441,438 / no match      | fail  |
| window term, 24-bit slope field      |                  170 / 158 | 3,655,302 / 3,402,619     | fail  |
| no window term, 28 steps (e1ed68b)   |                      0 / 0 | 1 / 5, on clipped symbols | fail  |
| no window term, 10.5 steps (f7ca76d) |                      0 / 0 |                     0 / 0 | pass  |

## 3 Cause and Fix

The estimate subtracted (2i + 1) w / 64 turn from pilot i and added
w x 2^14 to the slope, as if the window field w were a timing error. The
sync unit moves the window with the symbol, however, so the pilots see no
such phase, and each slip added one sample to the residual slope. From
symbol 737 (w = 40) the slope field sat at its limit and every fit was
refused. A 24-bit slope field alone did not help, because once the residual
left the unwrap range of 16 samples the fit settled on a slope that was
wrong by a multiple of 32 samples and still passed.

The window term is now gone from the model and the RTL (section 3.5.7 of
the specification). At the old level of 28 steps the runs then kept lock
with no fit refused, but the ADC clipped on 40 and 34 symbols, which held
1 and 5 bit errors. Those errors now count, so that run fails. At 10.5
steps no sample clips (record model-level) and both runs are error free.

## 4 Other Findings

The data SNR is 20.23 dB against 24.34 dB without offset. The loss is on
the tones above 480, whose DAC image folds back with a phase that turns
with the offset. The loading counts that image as noise and gives those
tones at most 1 bit.

An earlier version of the run stepped from +50 to -50 ppm within one
stream. Lock was lost on 23 to 28 symbols and the lane reacquired once,
with 417 bit errors around the step, because the loop integrator needs
about 430 symbols to reverse. A real clock drifts far more slowly, so the
two offsets are separate streams. The step was not repeated after the
change of the pilot estimate.
