# top-long  Top-level testbench, full-load run

## 1 Result

`make test-top-long` was run on a clean export of commit e1ed68b. The
stream of `model/tools/top_long.py` has 2,300 symbols over an ideal link at
45 dB. The first 200 train on table 0 and the last 2,100 carry 6 bits on
all 495 data tones. The host loads table 1 in full by one burst of 512
words after symbol 10 and sets mu_shift to 6 after symbol 150. The ADC
clock runs 100 ppm fast and the oscillator 100 ppm slow, each with its
drift of section 13.2 added. Verilator simulated the 3 ms in 19 to 23 s
and the whole target took 54 s.

Table 1 gives the figures.

| Figure                                   | Value                          |
|------------------------------------------|--------------------------------|
| Data frames compared with the model      | 2,296, all equal               |
| Frames of 93 payload words               | 2,100                          |
| Throughput, fitted over those frames     | 757,652 symbols/s              |
| Expected at the ADC clock offset         | 757,576 x 1.0001 = 757,652     |
| Worst latency, pins to pins              | 14.89 us (11.28 symbols)       |
| Frame FIFO, highest `rd_count`           | 48 entries of 256              |
| Tone buffer slots held, highest          | 2 of 3                         |
| Empty frames while locked                | 0                              |
| Payload bits against the transmitter     | 6,237,000                      |
| Bit errors                               | 124, all in one symbol         |

```
full_load   pass  latency_us 14.89 latency_symbols 11.28 symbols_per_s 757652 full_frames 2100
            bits 6237000 bit_errors 124 unmatched 0 error_symbols 1 clipped_error_symbols 1 ...
            high_frame_fifo 48 high_pairs_held 2
1 passed, 0 failed
```

The lane kept up with the ADC at its fast limit and the oscillator at its
slow limit. SAMPLE_COUNT3 read 0 and ERROR.buffer_overflow stayed clear, so
no pair and no pass was dropped, TONE_COUNT0 read 2,296 passes, and no
empty frame appeared between data frames. The 124 bit errors fall in one symbol whose samples
clip at the ADC, which the model reproduces bit for bit. The frame FIFO
peak of 48 entries is one full symbol plus one entry, below the worst case
of 101 derived in section 3.7.4. The slot count is `data_held` of the
split on its sample side and counts the pair being read by the lanes.

## 2 Not checked

The nine frames in flight when the case file ends were sent invalid
because the input turns to zeros, and their flags are not compared. The
run has no loss, reset or table swap after the full load starts. The
latency is larger than in the short cases (13.98 us) because a full-load
frame of 97 words takes longer to send.
