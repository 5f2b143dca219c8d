# ooc-split: out-of-context runs of split_buffers

`make ooc-split` synthesizes `split_buffers` with yosys (`read_slang`,
`synth_ecp5`) and places and routes it alone with nextpnr-ecp5 0.11 on the
LFE5U-85F in CABGA554, speed grades 8 and 7, static placer, seed 1. The flow
takes one frequency, so both sample_clk and tone_clk were held to 133 MHz.
That is the sample units' target and a third above the tone units' 100 MHz.
`tb/unit/split/crossing_delay.py` then reads the worst routed path in each
direction between the two clocks from the report and holds it to 10 ns.

## Result

The final run is of the RTL of commit c740045. Table 1 gives the resources
against the customer's estimate for the split and reorder, which is 3,200
LUTs, 16 block RAMs and no multipliers.

| Resource           | Used  | Estimate |
|--------------------|------:|---------:|
| LUT4               | 1,678 |          |
| CCU2C (2 LUTs)     |   104 |          |
| LUTs in all        | 1,886 |    3,200 |
| PFUMX              |   216 |          |
| Flip-flops         | 2,267 |          |
| DP16KD             |    17 |       16 |
| MULT18X18D         |     0 |        0 |

nextpnr packs this into 1,944 TRELLIS_COMB cells. The block RAMs are 4 for
the frame buffer, 12 for the tone buffer and 1 for the pilot buffer, which
is the one beyond the estimate.

Table 2 gives the achieved frequencies and the crossing delays.

| Grade | sample_clk  | tone_clk    | sample to tone | tone to sample |
|-------|------------:|------------:|---------------:|---------------:|
| 8     | 172.21 MHz  | 172.06 MHz  | 2.108 ns       | 1.221 ns       |
| 7     | 140.33 MHz  | 139.16 MHz  | 2.468 ns       | 1.298 ns       |

```
sample_clk                                 140.33 MHz  target  133.00  met
tone_clk                                   139.16 MHz  target  133.00  met
sample_clk -> tone_clk    2.468 ns  bound 10.00  met  slot_tag_b_TRELLIS_FF_Q_24 -> pilot_tag_b_TRELLIS_FF_Q_7
tone_clk   -> sample_clk  1.298 ns  bound 10.00  met  data_freed_cross.src_gray_TRELLIS_FF_Q -> data_freed_cross.sync.meta_TRELLIS_FF_Q_1
```

On grade 7 the tone path is the tone buffer read, about 5 ns from the
block RAM clock to its output, then routing and the symbol multiplexer
into `rd_re`. The sample path is the split adder with its clamp. The
figures move by several MHz between netlists that differ only in names,
which is placement noise of the single seed.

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
460 LUT4, and every fabric crossing became a reported path. The reset
handshake, in its final form, added 49 LUT4 and 30 flip-flops.

| Version                    | DP16KD | MULT | LUT4  | g8 sample / tone | g7 sample / tone |
|----------------------------|-------:|-----:|------:|-----------------:|-----------------:|
| Placement table            |     18 |    0 | 1,152 | 163.19 / 173.61  | not run          |
| Multiply by 171            |     17 |    2 | 1,169 | 138.01 / 178.25  | 114.38 / 146.69  |
| Shifts and adds, FF tags   |     17 |    0 | 1,629 | 168.27 / 163.43  | 141.76 / 149.84  |
| First reset handshake      |     17 |    0 | 1,644 | 163.69 / 165.21  | 145.20 / 136.05  |
| Final reset handshake      |     17 |    0 | 1,678 | 172.21 / 172.06  | 140.33 / 139.16  |

## Testbench runs that changed the reset

The first buffer reset cleared each side's Gray counters as soon as the
reset reached it. A testbench case that stops sample_clk and pulses
`tone_rst` then showed pairs from before the reset, because the tone side
left reset while the sample counts were still uncleared.

```
FAIL  555592000000  frame 150 sym 0 tone 0: got 0000c543, want 00003ba7
FAIL  557899000000  frame 148 presented after frame 150
```

The first handshake fixed that case, but a sweep of random short resets
over 200 seeds found runs in which one side waited for ever, for example
with seed 113.

```
FAIL  774891000000  random resets: no deadlock, traffic resumes
```

The final handshake passes the default seed and seeds 600 to 1,599, 1,000
runs in all. The other failures of the first sweep were a testbench fault
(a reset request of one cycle abandoned a frame without resetting the
unit), fixed before the final sweep.

## Not covered

The tone clock was timed at 133 MHz only, not at its own 100 MHz target,
because the flow takes one frequency. The unit was not run inside the top
level, and only seed 1 was placed. The block RAM ordering across the two
clocks (more than 50 ns from the last write of a slot to its first read)
follows from the handshake and is not checked by the flow.

The EBR count is one over the estimate and cannot come down in this
structure. The two frames need 65,536 bits, which is four EBRs. The lanes
read six tones of one symbol a cycle while the split writes both symbols of
two tones, so each lane and symbol needs its own write and read port, which
is twelve EBRs. The pilot buffer is read alongside the lanes and needs a
thirteenth read port.
