# pnr-grade7  Whole lane on grade 7, multiplier-band floorplan

## Run

The synthesized netlist of the release run of 7689189 (RTL of f345b3e,
25,736 LUT4, 45,426 flip-flops, 136 MULT18X18D) was placed and routed for
the LFE5U-85F in speed grade 7 with the flags of `make pnr-seeds` and
`--speed 7 --timing-allow-fail`, seeds 2 and 3, two threads each, beside
the release run. The clock constraints are those of grade 8, because the
rates do not change with the grade. Both runs finished placement and
routing (router2 347 and 402 s, no overused wire at the end), and the
crossing check found all 14 clock pairs within their bounds on both.

## Results

Table 1 gives the routed frequency of each clock in MHz, with the grade 8
route of the same seed in the release run for comparison.

| Clock      | Target | Grade 7, seed 2 | Grade 7, seed 3 | Grade 8, seed 2 |
|------------|-------:|----------------:|----------------:|----------------:|
| tone_clk   |     75 |           96.65 |           83.38 |          103.36 |
| sample_clk |    100 |       **97.45** |       **96.66** |          107.24 |
| link_clk   |    100 |          103.20 |       **99.18** |          123.14 |
| host_clk   |     50 |           75.32 |           66.83 |           72.09 |
| qspi_sclk  |     50 |           85.07 |           97.62 |          111.43 |

Figures in bold miss their target. Grade 7 is not met on either seed.

The hold bound of section 8.4 of the interface document was then run on
both routes with the grade 7 figures of the Trellis database
(`HOLD_SPEED=7`), and `flow/check_hold.py` passed both: no hold line from
nextpnr, worst slack 0.290 ns (seed 2 on sample_clk, seed 3 on tone_clk)
and 0.329 ns on every other clock.

## Causes

Every failing path carries one or two routing hops of 3.6 to 4.2 ns
between units that the floorplan leaves free, not logic depth. The worst
sample_clk path of seed 2 runs from the split's reset register to its
pair counter enable:

```
routing  4.22  4.68 Net sample_rsts[3] (38,62) -> (84,83)
routing  4.11  9.44 Net split.split_drop (84,83) -> (34,55)
setup    0.00 10.26 Source split.pair_drops_TRELLIS_FF_Q.CE
```

The split's cells sit on both sides of the FFT band, so its drop decision
crosses the device. On seed 3 the same unit fails on its slot allocation
(10.35 ns, hops of 2.07 and 2.96 ns). The link_clk path of seed 3 starts
at the clock monitor's verdict pipeline, whose second stage was placed at
X 49 beside the first, so the whole crossing to the framer at X 118 is one
hop of 3.63 ns:

```
routing  3.63  4.09 Net link.clock_good_pipe[1] (49,65) -> (118,65)
setup    0.00 10.08 Source link.frame_fifo.rd_ptr_TRELLIS_FF_Q.CE
```

The tone_clk paths, which meet, end in the monitor's PRBS checker after a
hop of 3.35 ns from the decision table.

## Next step

Both causes are placement of units without a region of their own (known
issue 4 of the README). Regions for the split and for the link unit would
shorten the two hops. The verdict pipeline would also need its stages kept
apart, for example with the first stage constrained to the monitor and the
second to the link region.

## Not checked

Seeds 1 and 4 were not run on grade 7, and no grade 7 bitstream was
made. The runs used `--timing-allow-fail`, so they are no sign-off.
