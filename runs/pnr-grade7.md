# pnr-grade7  Whole lane on grade 7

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

## Unit regions

The same netlist was then placed and routed on grade 7 with the unit
regions of c42c5a5 (section 8.5 of the interface document, run
pnr-regions), seeds 2 and 3, with the same flags. Both routed with no
overused wire (router2 323 and 386 s), all 14 crossing pairs within their
bounds, 446 and 405 constrained cells outside their regions (at most 489
allowed), and the hold bound passed on both with worst slack 0.329 ns.
Table 2 gives the routed frequencies in MHz.

| Clock      | Target | Bands, seed 2 | Bands, seed 3 | Regions, seed 2 | Regions, seed 3 |
|------------|-------:|--------------:|--------------:|----------------:|----------------:|
| tone_clk   |     75 |         96.65 |         83.38 |           91.22 |           90.74 |
| sample_clk |    100 |     **97.45** |     **96.66** |       **98.83** |          100.27 |
| link_clk   |    100 |        103.20 |     **99.18** |          102.24 |          106.76 |
| host_clk   |     50 |         75.32 |         66.83 |           53.48 |           61.98 |
| qspi_sclk  |     50 |         85.07 |         97.62 |          132.68 |          126.66 |

With the regions seed 3 meets every clock on grade 7, and the committed
seed misses sample_clk by 1.2 %. Its worst path runs inside the sync
unit, whose region spans the full height of the device, from the state
register to the measurement control with a hop of 4.23 ns (rows 30 to 55).
Seed 3's sample_clk path is the split's slot allocation again (9.97 ns).
host_clk keeps little margin on seed 2: a register read of 18.70 ns from
`host.qspi.bus_addr` through the read multiplexers of the host port and
the monitor to `host.qspi.read_hold`, with hops of 6.35 and 3.10 ns.

## Next step

The grade 7 change needs the committed seed and one other to meet every
clock. The sync unit's state decode would need a pipeline stage or a
shorter region, and the host port a registered read word for each unit,
selected by a registered address match, in place of the one-cycle read
through every multiplexer.

## Not checked

Seeds 1 and 4 were not run on grade 7, and no grade 7 bitstream was
made. The runs used `--timing-allow-fail`, so they are no sign-off.
