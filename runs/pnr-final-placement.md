# pnr-final-placement  Four seeds on the landed netlist, placement only

## Run

`make -j4 pnr-seeds PNR_THREADS=3` was started on a clean export of commit
e741a14, the netlist with the FFT and framer resets on flip-flops only, the
single reset register per unit and the pilot reference adders. Synthesis
gave 53,214 LUT cells (63 %), 53,147 flip-flops, 80 of 208 block RAMs and
136 of 156 multipliers. The runs were still routing when the work was
landed, so only the estimates after placement exist. They are not routed
figures.

## Result

Table 1 gives nextpnr's estimate after placement in MHz. The routed
figures of earlier netlists came out up to a seventh above these
estimates.

| Clock      | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|------------|-------:|-------:|-------:|-------:|-------:|
| tone_clk   |     75 |  87.76 |  77.92 |  80.68 |  62.80 |
| link_clk   |    100 | 112.94 |  97.12 |  85.21 |  73.22 |
| sample_clk |    100 | 105.43 |  87.15 |  70.49 |  66.90 |
| host_clk   |     50 |  54.07 |  55.96 |  69.18 |  61.35 |
| qspi_sclk  |     50 |  89.32 |  78.15 |  83.75 |  85.62 |

Router2 had 175, 3,640, 744 and 2,699 overused wires on seeds 1 to 4 at
the time of landing, after 46, 9, 23 and 10 iterations.

## Not Checked

No seed finished routing, so no seed is signed off, no crossing check or
bitstream was made on this netlist, and hold was not read. The spread
between seeds is as wide as in pnr-reset-logic, with seed 1 best placed
and hardest to route.
