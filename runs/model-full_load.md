# model-full_load  Zero errors at full load

## 1 Run

`python3 model/tools/figures.py full_load` at commit f7ca76d (the run
`full_load` of `dmt.cases`). The transmitter sends the training table for
640 symbols and then 6 bits on all 495 data tones, 2,970 bits a symbol, for
2,360 symbols. The link is back to back with an ideal DAC (no roll-off, no
low-pass), a whole-sample delay, no sampling offset and 45 dB of SNR, at a
received level of 10.5 ADC steps RMS, so the ADC step sets the noise.
Every symbol is counted.

The figures below are from `make model-figures` in a fresh clone of that
commit, which runs the same command.

## 2 Result

```
payload bits per symbol       2970
full-load symbols checked     2358
data SNR                      30.34 dB
bits compared, errors         7003260, 0
symbols with errors           0
ADC samples clipped, symbols  0, 0
frames not matched            0
all checks passed
```

The 2,358 full-load symbols exceed the 2,000 of the target, and none of
them has a bit error.

## 3 Cause and Fix

On the 25 km optics with a wide 2 GHz front end the run gave 2,063 errors,
nearly all on tones 510 and 511 (SNR about 18 dB). With a roll-off at the
Nyquist frequency a tone there meets its own DAC image, which a single
complex tap cannot remove, and without roll-off the band edge rings over
more than the prefix. Full load is therefore run back to back, as a check
of the data path at its largest payload.

At the old level of 28 steps the ADC clipped on 24 symbols, and one of them
held 126 bit errors, which the figures then counted apart. Counted over
every symbol that run fails. At 10.5 steps the largest peak of this run,
8.92 times the RMS, stays inside the ADC, and the link figure of 31.05 dB
carries six bits at the gap with 3.25 dB in hand (record model-level).

| Link and level                              | Data SNR | Errors, every symbol | Clipped symbols | Check |
|---------------------------------------------|---------:|---------------------:|----------------:|-------|
| 2 GHz optics, DAC roll-off 0.06, 28 steps   | not kept |                2,063 |        not kept | fail  |
| 2 GHz optics, ideal DAC, 28 steps           | not kept |     2 in 548 symbols |        not kept | fail  |
| back to back, 28 steps (7c98067)            | 37.84 dB |                  126 |              24 | fail  |
| back to back, 10.5 steps (f7ca76d)          | 30.34 dB |                    0 |               0 | pass  |

## 4 Not Checked

Full load was not run with a sampling offset or on the 25 km link. The
margin above six bits is 0.75 dB less than the loading margin of 4 dB.
