# ooc-fft  Out-of-context timing of the packed FFT

## 1 Result

`make ooc-fft` synthesizes `fft1024` with yosys (`read_slang`, `synth_ecp5`)
and places and routes it out of context with nextpnr-ecp5 0.11 on the
LFE5U-85F in CABGA554 at 133 MHz, seed 1, grade 8 and grade 7. The unit runs
on sample_clk at 100 MHz, so 133 MHz keeps a third in hand. The figures
below come from the two `flow/ooc.sh` commands of the target, run side by
side at commit 885791b, and `make ooc-fft` run whole at commit 39e080b,
which has the same RTL, gave the same figures and exit status 0. The same netlist was also routed with seeds 2, 3
and 4 by calling nextpnr-ecp5 with the options of `flow/ooc.sh` and another
`--seed`.

Table 1 gives the achieved frequency of the final design in MHz.

| Grade | Seed | clk (sample_clk) |
|-------|------|-----------------:|
| 8     | 1    |           168.75 |
| 8     | 2    |           163.03 |
| 8     | 3    |           169.03 |
| 8     | 4    |           169.78 |
| 7     | 1    |           148.08 |
| 7     | 2    |           143.45 |
| 7     | 3    |           147.25 |
| 7     | 4    |           148.43 |

Every run meets 133 MHz. The tightest figure is 143.45 MHz on grade 7,
seed 2, which is 8 % over the target. The longest path of seed 1 on both
grades is an operand register, one MULT18X18D and the product register
behind it.

```
Info:   clk-to-q  0.46  0.46 Source pipe[0].twiddle3.x_ri_TRELLIS_FF_Q_15.Q
Info:    routing  1.28  1.74 Net pipe[0].twiddle3.x_ri[15] (53,36) -> (53,34)
Info:      logic  3.50  5.24 Source pipe[0].twiddle3.w_ri_MULT18X18D_B9.P32
Info:    routing  1.52  6.75 Net pipe[0].twiddle3.w_ri_MULT18X18D_B9_P9[32] (53,34) -> (53,25)
Info: 3.96 ns logic, 2.80 ns routing
Info: Max frequency for clock 'clk': 148.08 MHz (PASS at 133.00 MHz)
```

Table 2 compares the resources with the customer's estimate for the packed
complex FFT path.

| Resource             | Used   | Estimate | Note                                     |
|----------------------|-------:|---------:|------------------------------------------|
| LUT (TRELLIS_COMB)   | 11,905 |   16,000 | 3,931 LUT4, 2,694 CCU2C, RAM slices      |
| Flip-flops           | 14,640 |          | about 10,000 in the 15 multipliers       |
| EBR (DP16KD)         |      9 |       40 | 4 delay lines, 5 twiddle tables          |
| RAM slices (RAMW)    |    214 |          | delay lines of 16 to 64 words, tag FIFO  |
| MULT18X18D           |     60 |       64 | 15 complex multipliers of 4              |

## 2 Closure

The first build met grade 8 at 140.02 MHz and missed grade 7 at 99.00 MHz.
The four pipelines share each stage twiddle, and synthesis merged the
coefficient registers of the four copies of a multiplier into one. That
register drove eight MULT18X18D spread over the width of the device.

```
Info:    routing  4.47  4.93 Net pipe[0].twiddle3.coef_re[3] (20,57) -> (105,58)
Info:      logic  3.50  8.42 Source pipe[3].twiddle3.prod_rr_TRELLIS_FF_Q_DI_MULT18X18D_P9.P8
Warning: Max frequency for clock 'clk': 99.00 MHz (FAIL at 133.00 MHz)
```

A `keep_hierarchy` attribute on the multiplier module changed nothing,
because `read_slang` elaborates a flat design. A second register behind
the twiddle ROM reached 125.25 MHz on grade 7, with the merged register
still on the path. A `keep` attribute on the coefficient register held
the copies apart, but the placer then left the operand and product
registers far from their MULT18X18D. A register on each side of the
multiplier was lost on the twiddle side, because synthesis turned the
two-entry register arrays into memories and dropped the attribute. With
every register named on its own, grade 7 reached 128.58 MHz, and the path
was a data operand register shared by two multipliers. Giving every
MULT18X18D its own kept operand and twiddle registers reached 168.04 and
143.39 MHz.

A seed sweep of the next revision, which only renamed signals, then missed
on grade 7 with seed 4. The select of a butterfly stage was formed once
and routed to the multiplexers of all four pipelines.

```
Info:    routing  3.40  5.96 Net pipe[0].stage4.store_im_LUT4_Z_D[1] (69,59) -> (47,26)
Warning: Max frequency for clock 'clk': 131.60 MHz (FAIL at 133.00 MHz)
```

The stage controls are now formed a cycle early from the next position of
each point, and every pipeline keeps its own registered copy. The
multiplier path is again the longest on every seed.

Table 3 lists the runs in order, with seed 1 unless noted. The latency is
from `in_first` to `out_first` in sample_clk cycles.

| Run | Change                                        | Latency | Grade 8 | Grade 7 | Longest path                                   |
|-----|-----------------------------------------------|--------:|--------:|--------:|------------------------------------------------|
| 1   | first build                                   |     288 |  140.02 |   99.00 | merged twiddle register to MULT, 4.47 ns route |
| 2   | `keep_hierarchy` on the multiplier module     |     288 | not run |   99.00 | unchanged, attribute has no effect             |
| 3   | second register behind the twiddle ROM        |     292 |  140.17 |  125.25 | merged twiddle register to MULT, 2.99 ns route |
| 4   | `keep` on the coefficient register            |     292 |  125.91 |  116.18 | data register to MULT, 3.32 ns route           |
| 5   | a register on each side of the multiplier     |     300 |  138.95 |  117.05 | twiddle copies merged again, 3.32 ns route     |
| 6   | every multiplier register named on its own    |     300 |  144.45 |  128.58 | data register shared by two MULT, 2.45 ns      |
| 7   | own operand and twiddle registers per MULT    |     300 |  168.04 |  143.39 | operand register to MULT, 1.54 ns route        |
| 8   | renamed signals, seeds 1 to 4                 |     300 |  152.37 |  131.60 | shared stage select, 3.40 ns route (seed 4)    |
| 9   | stage controls registered in each pipeline    |     300 |  163.03 |  143.45 | operand register to MULT (worst of 4 seeds)    |

Run 8 gives the worst of seeds 1 to 4 on grade 8 and of seeds 2 to 4 on
grade 7, where seed 1 was stopped before routing. Runs 1 to 8 were made on
earlier revisions of `rtl/fft/`, which the history of the repository
keeps. The latency grew from 288 to 300 cycles, which the unit testbench
and the model follow.

### 2.1 Frame Positions Without a Reset Term

In the full lane the worst sample_clk path ran from the FFT's reset copy
through the next frame position into the stage controls of pipeline 0. The
reset now acts on the position registers alone. `make ooc-fft` at commit
14d6d8b gave 168.63 MHz on grade 8 and 149.28 MHz on grade 7, seed 1, with
11,882 LUT cells, 14,640 flip-flops, 9 block RAMs and 60 multipliers.
`make test-fft` passed (48 cases in Verilator and in Icarus). Seeds 2 to 4
were not rerun.

## 3 Not Checked

The out-of-context runs time the setup paths of the one clock. The
reports give no hold figure and no input or output delay, and the unit has
not yet been timed inside the whole design. The netlist was not simulated at gate level, because no
behavioural model of MULT18X18D exists in the repository yet.
