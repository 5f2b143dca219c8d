# ooc-split: out-of-context runs of split_buffers

`make ooc-split` synthesizes `split_buffers` with yosys (`read_slang`,
`synth_ecp5`) and places and routes it alone with nextpnr-ecp5 0.11 on the
LFE5U-85F in CABGA554, speed grades 8 and 7, static placer, seed 1. The flow
takes one frequency, so both sample_clk and tone_clk were held to 133 MHz.
That is the sample units' target and a third above the tone units' 100 MHz.
`tb/unit/split/crossing_delay.py` then reads the worst routed path in each
direction between the two clocks from the report and holds it to 10 ns.

## Result

The final run is of the RTL of commit f9e5466 (reset handshake). Table 1
gives the resources against the customer's estimate for the split and
reorder, which is 3,200 LUTs, 16 block RAMs and no multipliers.

| Resource           | Used  | Estimate |
|--------------------|------:|---------:|
| LUT4               | 1,644 |          |
| CCU2C (2 LUTs)     |   104 |          |
| LUTs in all        | 1,852 |    3,200 |
| PFUMX              |   214 |          |
| Flip-flops         | 2,261 |          |
| DP16KD             |    17 |       16 |
| MULT18X18D         |     0 |        0 |

nextpnr packs this into 1,910 TRELLIS_COMB cells. The block RAMs are 4 for
the frame buffer, 12 for the tone buffer and 1 for the pilot buffer, which
is the one beyond the estimate.

Table 2 gives the achieved frequencies and the crossing delays.

| Grade | sample_clk  | tone_clk    | sample to tone | tone to sample |
|-------|------------:|------------:|---------------:|---------------:|
| 8     | 163.69 MHz  | 165.21 MHz  | 2.093 ns       | 1.111 ns       |
| 7     | 145.20 MHz  | 136.05 MHz  | 2.808 ns       | 1.416 ns       |

```
Info: Max frequency for clock   'tone_clk': 136.05 MHz (PASS at 133.00 MHz)
Info: Max frequency for clock 'sample_clk': 145.20 MHz (PASS at 133.00 MHz)
sample_clk -> tone_clk    2.808 ns  bound 10.00  met  slot_tag_b_TRELLIS_FF_Q_59 -> pair_tag_b_TRELLIS_FF_Q_46
tone_clk   -> sample_clk  1.416 ns  bound 10.00  met  pilot_freed_cross.src_gray_TRELLIS_FF_Q_1 -> pilot_freed_cross.sync.meta_TRELLIS_FF_Q_2
```

The grade 7 tone path is the tone buffer read: 5.05 ns from the block RAM
clock to its output, 1.97 ns of routing and the symbol multiplexer into
`rd_re`. The sample path is the split adder with its clamp (6.89 ns).

## Changes that the runs decided

The first version looked up the lane and column of each tone in a table of
256 entries. yosys turned the table into a ROM with a registered read and
mapped it to an 18th block RAM. The table was replaced by a division by 6
written as a multiplication by 171 / 1024, which yosys then mapped to two
MULT18X18D. On grade 7 the multiplier path limited sample_clk, and the run
missed.

```
Warning: Max frequency for clock 'sample_clk': 114.38 MHz (FAIL at 133.00 MHz)
```

Written as shifts and adds over two pipeline stages, the division uses no
multiplier. The slot tags had been mapped to distributed RAM, whose path
from the write clock into the tone domain is not in the timing report, so
they were moved into flip-flops. Together with the new division this added
460 LUT4, and every fabric crossing became a reported path. The reset handshake added 15 LUTs and 24
flip-flops.

| Version                    | DP16KD | MULT | LUT4  | g8 sample / tone | g7 sample / tone |
|----------------------------|-------:|-----:|------:|-----------------:|-----------------:|
| Placement table            |     18 |    0 | 1,152 | 163.19 / 173.61  | not run          |
| Multiply by 171            |     17 |    2 | 1,169 | 138.01 / 178.25  | 114.38 / 146.69  |
| Shifts and adds, FF tags   |     17 |    0 | 1,629 | 168.27 / 163.43  | 141.76 / 149.84  |
| Reset handshake (final)    |     17 |    0 | 1,644 | 163.69 / 165.21  | 145.20 / 136.05  |

## Not covered

The tone clock was timed at 133 MHz only, not at its own 100 MHz target,
because the flow takes one frequency. The unit was not run inside the top
level, and only seed 1 was placed. The block RAM ordering across the two
clocks (more than 50 ns from the last write of a slot to its first read)
follows from the handshake and is not checked by the flow. The EBR count
is one over the estimate.
