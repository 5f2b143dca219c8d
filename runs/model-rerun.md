# model-rerun  Model figures on the integrated lane

## Run

`make model-figures` was run in a fresh clone of commit 3192e65, after the
pilot window term was dropped, the received level was set to 10.5 ADC
steps RMS and the equalizer began to mark symbols with a refused pilot fit
invalid. Every run counts every symbol. The whole target took about eight
minutes.

## Result

Every figure of the earlier records (commit f7ca76d) came out the same,
and every run printed "all checks passed".

| Run         | Figure                                                        | Result |
|-------------|---------------------------------------------------------------|--------|
| level       | quantization SNR 31.22 dB at 10.5 steps RMS, no clipping      | pass   |
| converge    | training 24.06 dB, data 24.34 dB, 3,970,197 bits, 0 errors    | pass   |
| measured    | 1,795 bits a symbol, 4,234,405 bits, 0 errors                 | pass   |
| full_load   | 6 bits on 495 tones, 30.34 dB, 7,003,260 bits, 0 errors       | pass   |
| swap        | four swaps, 3,039,984 bits, 0 errors                          | pass   |
| reconverge  | 9, 8 and 7 symbols after clock stop, zeros and noise          | pass   |
| sfo         | +50 and -50 ppm, 7,336,197 bits each, 0 errors                | pass   |
| snapshot    | 30 of 30 frames replayed from the recorded tags               | pass   |

```
== reconverge  commit 3192e65
  reconverged at transmitted symbol            1484
  symbols from the end of the event            9
...
== sfo  commit 3192e65
  bits compared, errors                 7336197, 0
all checks passed
```

## Not checked

The snapshot replay still takes its samples from the capture of the lane
model, not from the snapshot unit's read-out, which only its own unit
testbench replays.
