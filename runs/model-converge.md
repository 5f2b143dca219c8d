# model-converge  Convergence from reset on the 25 km link

## 1 Run

`python3 model/tools/figures.py converge` at commit f7ca76d (the run
`converge` of `dmt.cases`). The lane starts from power-up on the 25 km link
of section 11.3 at the design SNR of 30 dB and a received level of 10.5 ADC
steps RMS, with no sampling offset. The transmitter sends the all-training
table for 640 symbols and then the gap loading of section 11.4 as table 1,
which the host writes and marks ready before lane symbol 10. The step is
2^-2 from symbol 0 and 2^-4 from symbol 300. Every symbol is counted.

The figures below are from `make model-figures` in a fresh clone of that
commit, which runs the same command.

## 2 Result

```
lane symbol 0 is transmitted symbol             7
training SNR at lane symbol 50                  12.75 dB
training SNR at lane symbol 100                 17.09 dB
training SNR at lane symbol 200                 21.47 dB
training SNR at lane symbol 300                 23.59 dB
training SNR before the swap                    24.06 dB
within 1 dB of it from lane symbol              234
link figure less measured SNR, tones below 480  median 0.57 dB, largest 1.93 dB
link figure less measured SNR, tones from 480   median -1.47 dB
first loaded symbol (lane)                      633
data SNR after the swap                         24.34 dB
payload bits per symbol                         1683
valid frames with payload                       2359
bits compared, errors                           3970197, 0
symbols with errors                             0
ADC samples clipped, symbols                    0, 0
frames not matched                              0
all checks passed
```

The SNR is the decision power over the error power averaged over the
adapting tones, so it is weighted by the worst tones near 511. Training
comes within 1 dB of its final value after 234 symbols (309 us).

## 3 Cause and Fix

The first run loaded from the link figure alone and gave 19 bit errors, and
a run with 1 dB less loading gave 61. Both sets came from symbols 758 and
759 of the lane, where the transmitted waveform peaked at 283 ADC steps
(10 times the RMS) and the ADC clipped one or two samples. The figures then
counted errors on unclipped symbols only, which eased the target. They now
count every symbol, and the received level was lowered from 28 to 10.5
steps so that no sample clips (record model-level). With the old steps the
taps then converged about seven times more slowly, so the steps were raised
by a factor of four. The 1 dB allowance for the lane was kept, because the
measured training SNR lies a median 0.57 dB and at most 1.93 dB below the
link figure on the tones below 480. Above 480 it lies 1.5 dB above, because
without a sampling offset the DAC image adds to the tone instead of acting
as noise.

| Run                                          | Payload bits | Errors, every symbol | Clipped symbols | Training SNR |
|----------------------------------------------|-------------:|---------------------:|----------------:|-------------:|
| 28 steps, link figure                        |        2,160 |                   19 |        not kept |     not kept |
| 28 steps, less 1 dB                          |        2,085 |                   61 |        not kept |     not kept |
| 28 steps, DAC image as noise (7c98067)       |        2,067 |                    8 |              26 |     26.44 dB |
| 10.5 steps, steps 2^-4 and 2^-6              |        1,683 |                    0 |               0 |     16.31 dB |
| 10.5 steps, steps 2^-2 and 2^-4 (f7ca76d)    |        1,683 |                    0 |               0 |     24.06 dB |

## 4 Not Checked

The run has no sampling offset. The lower level costs 384 bits a symbol
against the loading at 28 steps.
