# model-reconverge  Reconvergence from held taps

## 1 Run

`python3 model/tools/figures.py reconverge` at commit f7ca76d (the run
`reconverge` of `dmt.cases`, 6,000 symbols on the 25 km link at 30 dB and a
received level of 10.5 ADC steps RMS, no sampling offset). After the bring-up and the swap to the gap loading, the
ADC clock stops for 80,000 sample times (100 us) at sample 1,478,733, the
signal is lost with the ADC input at zero for 100 us at sample 3,168,777 and
the signal is lost with receiver noise only for 500 us at sample
4,752,501. The criterion is that of section 10.2 of the specification, and
every symbol is counted.

The figures below are from `make model-figures` in a fresh clone of that
commit, which runs the same command.

## 2 Result

```
ADC clock loss                                 80000 sample times from sample 1478733
  SNR before                                   24.34 dB
  first valid symbol after, transmitted        1484
  SNR over the 32 symbols from it              24.41 dB
  window against the symbol, before and after  (-6.3, -6.3)
  reconverged at transmitted symbol            1484
  symbols from the end of the event            9
signal dropout (zeros)                         80000 sample times from sample 3168777
  SNR before                                   24.41 dB
  first valid symbol after, transmitted        3084
  SNR over the 32 symbols from it              24.54 dB
  window against the symbol, before and after  (-6.3, -6.3)
  reconverged at transmitted symbol            3084
  symbols from the end of the event            8
signal dropout (noise)                         400000 sample times from sample 4752501
  SNR before                                   24.37 dB
  first valid symbol after, transmitted        4885
  SNR over the 32 symbols from it              24.30 dB
  window against the symbol, before and after  (-6.3, -7.3)
  reconverged at transmitted symbol            4885
  symbols from the end of the event            7
out-of-lock symbols that adapted a tap         0
acquisitions (segment, epoch)                  [(0, 1), (1, 1), (1, 2), (1, 3)]
bits compared, errors                          8080083, 0
symbols with errors                            0
ADC samples clipped, symbols                   0, 0
frames not matched                             0
all checks passed
```

Against the limit of 2,000 symbols the lane reconverged in 7 to 9 symbols,
which is the time to search and probe a new window. The first symbol after
each event already met both conditions.

| Level and pilot estimate                 | Times (symbols) |        SNR before | Errors, every symbol | Clipped symbols |
|------------------------------------------|----------------:|------------------:|---------------------:|----------------:|
| 28 steps, window term (7c98067)          |        9, 8, 11 | 26.35 to 26.50 dB |                    8 |              34 |
| 10.5 steps, no window term (f7ca76d)     |         9, 8, 7 | 24.34 to 24.41 dB |                    0 |               0 |

## 3 Not Checked

The reacquired window never lay more than one sample from the trained one,
so the pilot fit was not tested on a large jump of timing. The ADC clock
came back at its own rate in every case. The time from each event to the
first invalid mark at the output pins is outside the model. After the clock
loss the epoch restarts at 1 with the sync unit's reset, so the epoch of the
first segment and of the second are both 1.
