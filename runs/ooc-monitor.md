# ooc-monitor  Out-of-context timing of the SNR, PRBS and snapshot unit

## 1 Result

`make ooc-monitor` synthesizes `monitor` with yosys (`read_slang`,
`synth_ecp5`) and places and routes it out of context with nextpnr-ecp5 0.11
on the LFE5U-85F in CABGA554 at 133 MHz, seed 1, grade 8 and grade 7. One
target applies to all three clocks, so the tone logic, which runs at 75 MHz,
is held to the sample units' margin as well. The netlists of that run were
also routed with seeds 2, 3 and 4 by calling nextpnr-ecp5 with the options
of `flow/ooc.sh` and another `--seed`.

Table 1 gives the achieved frequency of the final design in MHz.

| Grade | Seed | host_clk | sample_clk | tone_clk |
|-------|------|---------:|-----------:|---------:|
| 8     | 1    |   298.33 |     183.05 |   159.24 |
| 8     | 2    |   262.61 |     179.89 |   162.44 |
| 8     | 3    |   260.35 |     187.97 |   144.18 |
| 8     | 4    |   273.90 |     185.22 |   151.22 |
| 7     | 1    |   231.16 |     156.54 |   139.37 |
| 7     | 2    |   250.44 |     150.60 |   139.80 |
| 7     | 3    |   218.67 |     149.70 |   135.70 |
| 7     | 4    |   266.60 |     164.66 |   137.99 |

Every clock meets 133 MHz on both grades and all four seeds. The tightest
figure is tone_clk on grade 7, seed 3, at 135.70 MHz, 2 % over the target
and 81 % over its own 75 MHz.

```
host_clk                                   231.16 MHz  target  133.00  met
sample_clk                                 156.54 MHz  target  133.00  met
tone_clk                                   139.37 MHz  target  133.00  met
```

Table 2 compares the resources of the grade 8 netlist with the customer's
estimate. LUT counts are LUT4 sites, with a carry cell counted as two and a
16 x 4 RAM as four.

| Resource          | Used  | Estimate | Note                                        |
|-------------------|------:|---------:|---------------------------------------------|
| LUT               | 3,612 |    3,000 | 2,696 LUT4, 358 CCU2C, 50 TRELLIS_DPR16X4   |
| Flip-flops        | 2,539 |          |                                             |
| EBR (DP16KD)      |    22 |       20 | 16 snapshot store, 6 SNR banks              |
| MULT18X18D        |    12 |        0 | squares of the clipped errors               |

## 2 Runs and Fixes

The first synthesis of the three parts alone came to about 7,700 LUTs. The
twelve squarers, written as shift-and-add rows to keep them out of the
multiplier blocks, cost about 250 LUTs each, and yosys built collision
logic around every block RAM although no read ever meets a write of the
same address. The squares were moved into MULT18X18D blocks and the
memories marked `no_rw_check`, which brought the unit to 3,424 LUTs.

The first place and route gave 66.7 MHz on tone_clk. The PRBS checker took
0 to 36 bits a cycle and shifted its 31-bit history by the chunk length in
the same cycle, a subtract, a six-level shifter and the generator in one
loop. The chunks are now gathered into 64-bit entries first, so the history
loop has fixed wiring.

The later runs each moved the longest path once. Table 3 gives them, all
seed 1.

| Step | Change                                                  | Grade | sample_clk | tone_clk |
|-----:|---------------------------------------------------------|-------|-----------:|---------:|
| 1    | chunk checker, variable history shift                   | 8     |     141.18 |    66.73 |
| 2    | 64-bit entries                                          | 8     |     135.59 |   107.48 |
| 3    | expected pass number held in a register                 | 8     |     131.23 |   105.47 |
| 3    |                                                         | 7     |     110.41 |    91.52 |
| 4    | error count one cycle later, store output registered    | 8     |     164.04 |   118.23 |
| 4    |                                                         | 7     |     135.08 |    95.31 |
| 5    | six-bit group counts registered in the checker cycle    | 8     |     183.99 |   117.84 |
| 5    |                                                         | 7     |     154.92 |    97.64 |
| 6    | block test from its registered sum, SNR period end held | 8     |     170.15 |   133.33 |
| 6    |                                                         | 7     |     155.42 |   114.43 |
| 7    | unchecked pass emptied one stage later                  | 8     |     178.76 |   151.49 |
| 7    |                                                         | 7     |     151.93 |   129.55 |
| 8    | gatherer fill summed a stage ahead                      | 8     |     181.98 |   145.82 |
| 8    |                                                         | 7     |     151.26 |   128.87 |
| 9    | quad sums registered, block test at the fourth entry    | 8     |     173.28 |   146.65 |
| 9    |                                                         | 7     |     144.49 |   119.09 |
| 10   | lock count taken a cycle after the lock                 | 8     |     181.82 |   158.60 |
| 10   |                                                         | 7     |     161.19 |   133.58 |
| 11   | the same logic, one register renamed (`make ooc-monitor`) | 8   |     183.05 |   159.24 |
| 11   |                                                         | 7     |     156.54 |   139.37 |

Step 9 removed the group sum from the grade 7 path but placed the
self-check, the lock decision and the 16-bit lock counter on one path
with 5.4 ns of routing, and step 10 took the counter off it. The grade 7
figures of steps 7 to 11 moved by up to 10 MHz with placement alone (step
11 changed only a register name), so the 2 % margin of the worst grade 7
seed is small against that spread.

Step 3 showed the sample path too. The snapshot store was read straight
from the block output (4.3 ns clock to output on grade 8, 5.1 ns on grade
7) into the read mux, and one more register fixed it. Steps 4, 6 and 9 changed
when the checker tests a block, because the error count settles later.
The model follows each rule, and the testbench matched it after every step.

## 3 Not Checked

The unit was not placed in the whole design, so the crossing delays of
Table 3.8.7 in the specification are not bounded by a routed run yet. Steps 2 to 10 called `flow/ooc.sh` directly with the
arguments of the make target, both grades at once, and step 11 is
`make ooc-monitor` on the committed design. The LUT4 count moved between
2,345 and 2,696 from one synthesis to the next with small RTL changes.
