# model-reconverge  Reconvergence from held taps

## 1 Run

`python3 model/tools/figures.py reconverge` at commit 7c98067 (the run
`reconverge` of `dmt.cases`, 6,000 symbols on the 25 km link at 30 dB, no
sampling offset). After the bring-up and the swap to the gap loading, the
ADC clock stops for 80,000 sample times (100 us) at sample 1,478,733, the
signal is lost with the ADC input at zero for 100 us at sample 3,168,777 and
the signal is lost with receiver noise only for 500 us at sample
4,752,501. The criterion is that of section 10.2 of the specification.

The figures below are from `make model-figures` in a fresh clone of that
commit, which runs the same command.

## 2 Result

```
ADC clock loss                                 80000 sample times from sample 1478733
  SNR before                                   26.35 dB
  first valid symbol after, transmitted        1484
  SNR over the 32 symbols from it              26.54 dB
  window against the symbol, before and after  (-6.3, -6.3)
  symbols from the end of the event            9
signal dropout (zeros)                         80000 sample times from sample 3168777
  SNR before                                   26.45 dB
  window against the symbol, before and after  (-7.3, -6.3)
  symbols from the end of the event            8
signal dropout (noise)                         400000 sample times from sample 4752501
  SNR before                                   26.50 dB
  window against the symbol, before and after  (-6.3, -6.3)
  symbols from the end of the event            11
out-of-lock symbols that adapted a tap         0
acquisitions (segment, epoch)                  [(0, 1), (1, 1), (1, 2), (1, 3)]
bits compared, errors (unclipped)              9845121, 0
clipped symbols, their bit errors              34, 8
all checks passed
```

Against the limit of 2,000 symbols the lane reconverged in 8 to 11 symbols,
which is the time to search and probe a new window. The first symbol after
each event already met both conditions.

## 3 Not Checked

The reacquired window never lay more than one sample from the trained one,
so the pilot fit was not tested on a large jump of timing. The ADC clock
came back at its own rate in every case. The time from each event to the
first invalid mark at the output pins is outside the model. After the clock
loss the epoch restarts at 1 with the sync unit's reset, so the epoch of the
first segment and of the second are both 1.
