# top-long  Top-level testbench, full-load run

## 1 Result

`make test-top-long` was run on a clean export of commit acee8a7. The
stream is the model's long run full_load, written by
`python3 -m dmt.cases --long full_load`. It has 3,000 symbols over an
ideal link at 45 dB. The first 640 train on table 0 and the rest carry 6
bits on all 495 data tones. The host loads table 1 in full by one burst of
512 words after symbol 10 and sets mu_shift to 6 after symbol 300. The ADC
clock runs 100 ppm fast and the oscillator 100 ppm slow, each with its
drift of section 13.2 added. Verilator simulated the 4 ms in 25 s and the
whole target took 61 s.

Table 1 gives the figures.

| Figure                                   | Value                          |
|------------------------------------------|--------------------------------|
| Data frames compared with the model      | 2,996, all equal               |
| Frames of 93 payload words               | 2,364                          |
| Throughput, fitted over those frames     | 757,652 symbols/s              |
| Expected at the ADC clock offset         | 757,576 x 1.0001 = 757,652     |
| Worst latency, pins to pins              | 14.91 us (11.29 symbols)       |
| Frame FIFO, highest `rd_count`           | 48 entries of 256              |
| Tone buffer slots held, highest          | 2 of 3                         |
| Empty frames between data frames         | 0                              |
| Payload bits against the transmitter     | 7,009,200                      |
| Bit errors                               | 0                              |

```
full_load   pass  latency_us 14.91 latency_symbols 11.29 symbols_per_s 757652 full_frames 2364
            bits 7009200 bit_errors 0 unmatched 0 error_symbols 0 clipped_error_symbols 0 ...
            frames 2996 compared 2996 matched 2996 ... high_frame_fifo 48 high_pairs_held 2
1 passed, 0 failed
```

The lane kept up with the ADC at its fast limit and the oscillator at its
slow limit. SAMPLE_COUNT3 read 0 and ERROR.buffer_overflow stayed clear, so
no pair and no pass was dropped, and TONE_COUNT0 read 2,996 passes. The
frame FIFO peak of 48 entries is one
full symbol plus one entry, below the worst case of 101 derived in section
3.7.4. The slot count is `data_held` of the split on its sample side and
includes the pair that the lanes are reading.

Earlier runs gave the same throughput and FIFO peak and a latency of
14.89 us. On
e1ed68b a stream of 2,300 symbols from a generator of the testbench, since
replaced by the model's own long run, gave 124 bit errors, and on 846035f
the model's run gave 126. In both the errors fell in one symbol whose
samples clipped at the ADC, and the RTL matched the model bit for bit.
The cases were then regenerated at a lower received level, which removed
the clipping.

## 2 Not checked

The nine frames in flight when the case file ends were sent invalid
because the input turns to zeros, and their flags are not compared. The
run has no loss, reset or table swap after the full load starts. The
latency is larger than in the short cases (14.05 us at most) because a full-load
frame of 97 words takes longer to send.
