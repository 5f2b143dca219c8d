# model-swap  Table swaps in traffic and a table not ready

## 1 Run

`python3 model/tools/figures.py swap` at commit f7ca76d (the run `swap` of
`dmt.cases`, 2,700 symbols on the 25 km link at 30 dB and a received level
of 10.5 ADC steps RMS). After the bring-up
the transmitter sends the gap loading as table 1 from symbol 640, a loading
with 2 dB more margin as a new table 0 from symbol 1,100, table 1 again from
1,500 and table 0 again from 2,000. The host writes each table and marks it
ready about 200 symbols before it is used. It clears the ready bit of
table 0 before lane symbol 1,800 and sets it again before lane symbol 2,150,
so the symbols sent on table 0 from transmitted symbol 2,000 name a table
that is not ready.

The figures below are from `make model-figures` in a fresh clone of that
commit, which runs the same command.

## 2 Result

```
table changes (lane symbol, from, to)        [(633, 0, 1), (1093, 1, 0), (1493, 0, 1), (1993, 1, 0)]
symbols naming a table not ready             157
valid frames with payload                    1902
frames decoded with another table than sent  0
bits compared, errors                        3039984, 0
symbols with errors                          0
ADC samples clipped, symbols                 0, 0
frames not matched                           0
all checks passed
```

Every swap took effect on the first symbol of the new table, in both
directions, with no bit error. The 157 symbols that named table 0 while it
was not ready all left invalid frames and held their taps, and decoding
resumed without error when the bit was set. Every symbol is counted.

| Level (steps RMS)  | Bits compared | Errors, every symbol | Clipped symbols |
|--------------------|--------------:|---------------------:|----------------:|
| 28 (7c98067)       |     3,521,324 |                   10 |              25 |
| 10.5 (f7ca76d)     |     3,039,984 |                    0 |               0 |

## 3 Not Checked

The host writes are keyed to lane symbols in the model. The timing of a
real host write against the tone domain is left to the top-level
testbench.
