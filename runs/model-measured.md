# model-measured  Bring-up with the loading from the lane's own SNR

## 1 Run

`python3 model/tools/figures.py measured` at commit f7ca76d, in a fresh
clone, at a received level of 10.5 ADC steps RMS. The tool first runs
`converge` and averages the error power of every tone over the last 200
training symbols before the swap, as a host would read it. It builds the
gap loading of section 11.4 of the specification from that SNR, with the
same gap and margin but no allowance for the lane, and runs the same stream
again with this table as table 1. Up to the swap both streams are
identical, so the first run stands for the errors that the host reads
before it writes table 1. Every symbol is counted.

## 2 Result

```
payload bits, link figure less 1 dB  1683
payload bits, measured SNR           1795
data SNR after the swap              24.34 dB
valid frames with payload            2359
bits compared, errors                4234405, 0
symbols with errors                  0
ADC samples clipped, symbols         0, 0
frames not matched                   0
all checks passed
```

The measured loading carries 112 bits a symbol more than the one from the
link figure, because above tone 480 the DAC image adds to the tone when
there is no sampling offset, while the link figure counts it as noise.

| Level and steps                              | Bits, measured | Errors, every symbol | Clipped symbols |
|----------------------------------------------|---------------:|---------------------:|----------------:|
| 28 steps, 2^-4 and 2^-6 (d0d12fb)            |          2,140 |                    0 |              22 |
| 10.5 steps, 2^-4 and 2^-6                    |          1,647 |                    0 |               0 |
| 10.5 steps, 2^-2 and 2^-4 (f7ca76d)          |          1,795 |                    0 |               0 |

With the old steps at 10.5 steps the weak tones had not converged by the
swap, so the measured loading fell below the one from the link figure.

## 3 Not Checked

The measured loading was not run with a sampling offset, where the tones
above 480 lose that gain. The per-tone error power is taken from the
records of the lane model, not from the SNR unit. The level
figure does not cover the peaks of the measured table, but this run checks
its own stream for clipping.
