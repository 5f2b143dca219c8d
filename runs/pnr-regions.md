# pnr-regions  Unit regions on the whole lane, four sign-off seeds

## Cause

The band floorplan of f345b3e constrains only the multipliers, and seed 1
never routed with it. The release run of 7689189 (same netlist, run
outside this branch) repeated that result: router2 still had 2,374 wires
overused at iteration 129 when the 50-minute limit stopped seed 1 (exit
124), while seeds 2, 3 and 4 met every clock. The LUT and flip-flop cells
of each unit were free to spread, and the sync unit ran into the FFT band
(run pnr-floorplan).

## Fix

`flow/floorplan.py` now gives every unit a region along the data flow
(section 8.5 of the interface document), sized at a density target of
0.71 from the packed cells of each unit. `flow/check_regions.py` is part of
every seed's verdict, and every seed writes router2 heatmaps for
`flow/congestion.py`.

The first sign-off attempt, at 7db08a8, also constrained every block RAM
and multiplier to pools made of its unit's region sites. All four seeds
then stayed in the static placer's strict legalization for more than ten
minutes, where the band runs pass it at once, and were stopped by hand:

```
Info: Strict legalising 305 cells...
```

The strict legalizer of nextpnr 0.11 keeps searching until it finds a
legal site in the cell's region, with no limit, so a pool in which some
cell cannot be made legal holds it for good. Which cell was stuck was not
found (the binary has no symbols). Commit 9d2b266 puts the multipliers back
in main's four bands and leaves the block RAMs free, as on main, and
every seed then passed the legalization and went on to the annealing.

Each region's logic margin also covers every logic site of its bounding
box (52 tiles more for the shared equalizer region). The annealing moves a
cell displaced by a swap without testing its region, and looks for a new
site only a few tiles around the cell's place clamped into that box, so a
cell pushed into a hole of the box can stall it. No stall was seen in
these runs, but the annealing stall seen once with the earlier form of
these regions was not reproduced either, so the fill is not proven to be
its cure.

## Runs

`make -j4 pnr-seeds PNR_THREADS=2` at 9d2b266 on the netlist of f345b3e
(`make synth`, unchanged RTL), grade 8, `--placer static --router router2`,
no allow-fail option, then `make hold-seeds`. The hold bounds were built
with `make -j3` on the seed folders first and reused by `hold-seeds`.
Table 1 gives the routed frequencies in MHz against the band floorplan of
the release run of 7689189, whose figures equal those of release-1.0.

| Clock                  | Target | Bands 1     | Bands 2 | Bands 3 | Bands 4 | Regions 1 | Regions 2 | Regions 3 | Regions 4 |
|------------------------|-------:|------------:|--------:|--------:|--------:|----------:|----------:|----------:|----------:|
| tone_clk               |     75 | not routed  |  103.36 |  106.86 |  115.49 |     79.90 |     81.65 |     80.06 |     82.71 |
| sample_clk             |    100 | not routed  |  107.24 |  114.67 |  104.08 |    114.78 |    111.33 |    102.20 |    113.16 |
| link_clk               |    100 | not routed  |  123.14 |  109.95 |  125.23 |    120.53 |    124.56 |    127.42 |    128.35 |
| host_clk               |     50 | not routed  |   72.09 |   78.52 |   62.09 |     68.14 |     59.53 |     76.95 |     60.54 |
| qspi_sclk              |     50 | not routed  |  111.43 |  106.50 |  106.30 |    153.99 |    134.68 |    123.20 |    153.73 |
| nextpnr exit           |        | 124         |       0 |       0 |       0 |         0 |         0 |         0 |         0 |
| router2 last iteration |        | 129 (stopped) |   163 |     153 |     103 |        73 |        88 |        80 |       119 |
| Overused wires at end  |        | 2,374       |       0 |       0 |       0 |         0 |         0 |         0 |         0 |
| Placement, s           |        | 808         |     768 |     747 |     542 |       890 |       726 |       861 |       763 |
| router2, s             |        | stopped     |     538 |     518 |     449 |       489 |       586 |       493 |       721 |
| Cells outside region   |        |             |         |         |         |       306 |       274 |       347 |       276 |
| Hold worst slack, ns   |        |             |   0.295 |   0.295 |   0.295 |     0.295 |     0.295 |     0.295 |     0.295 |
| Crossings (14 pairs)   |        |             |   0 err |   0 err |   0 err |     0 err |     0 err |     0 err |     0 err |

The seed 2 column is the committed seed. Placement is nextpnr's annealing
refinement time. Cells outside region counts constrained cells placed
outside their region and margin, of 97,929 (at most 489 allowed).

```
seeds met: 2 1 3 4
seeds with clocks and hold met: 2 1 3 4
```

With the regions every seed routed and met every clock, every crossing
bound and hold, seed 1 included. The router converged in 73 to 119
iterations against 103 to 163 on the bands.

## Tone clock margin

The regions of 9d2b266 cost margin on tone_clk: 79.90 to 82.71 MHz against
103.36 to 115.49 on the bands. Every worst tone_clk path was the same
control loop between the split, the equalizer and the pilot estimate,
almost all of it routing. Seed 1:

```
clk-to-q 0.40  split.pair_ready             [38, 86]
routing  1.75  -> eq.gap_idle LUT           [69, 86]
routing  3.88  -> eq.discard LUT            [102, 40]
routing  4.26  -> pilot.fifo_pop LUT        [67, 86]
routing  1.51  -> pilot.read_ptr, two hops   [57, 87]   12.52 ns, 11.40 ns routing
```

The equalizer's shared control (1,494 LUT cells) could use any tile of
the six lanes, and the placer spread it over the whole band, so a path
from the split to the pilot estimate passed through a LUT 35 columns
away. Two regions for it were then run, each with `make -j4 pnr-seeds
PNR_THREADS=3` on the same netlist.

1. Lanes 0 to 2 over their full height. The placement estimate of
   tone_clk rose from 56 to 60 MHz to 66 to 73 MHz, but the control then
   crowded the host strip above those lanes. Seed 3 routed in 201
   iterations with host_clk at 52.03 MHz (a read path of 19.22 ns with
   hops of 6.43 and 5.60 ns at the strip), and after 35 minutes seeds 1,
   2 and 4 still had 461, 42 and 609 wires overused, so the runs were
   stopped.
2. Lanes 0 to 2 from twelve rows above the pilot estimate down (rows 47
   to 93, commit c42c5a5). Every seed met every clock and every crossing
   bound, and router2 finished in 60 to 86 iterations.

Table 2 gives the routed frequencies of c42c5a5 in MHz.

| Clock                  | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|------------------------|-------:|-------:|-------:|-------:|-------:|
| tone_clk               |     75 | 117.03 | 106.83 | 109.97 | 102.77 |
| sample_clk             |    100 | 116.04 | 116.05 | 111.92 | 121.15 |
| link_clk               |    100 | 129.08 | 127.83 | 123.24 | 121.60 |
| host_clk               |     50 |  64.03 |  60.93 |  62.76 |  62.14 |
| qspi_sclk              |     50 | 171.97 | 154.80 | 130.98 | 147.02 |
| router2 last iteration |        |     60 |     61 |     86 |     68 |
| router2, s             |        |    408 |    393 |    486 |    366 |
| Cells outside region   |        |    339 |    420 |    368 |    397 |

The tone_clk margin is back to that of the bands, and every other clock
keeps the margin of the regions. The worst tone_clk paths of seeds 3 and
4 no longer pass the pilot FIFO. Seed 3 still starts at the split but
ends at a statistics counter of the equalizer (9.09 ns, hops of 2.18 and
2.87 ns), and seed 4 runs from lane 0 to the monitor's SNR issue
(9.73 ns). The host_clk paths of every seed are host register reads,
which pass from the unit's register through the read multiplexers to
`host.qspi.read_hold` in one cycle.

## Checks of the checks

`flow/check_regions.py` and `flow/congestion.py` were seen to fail on bad
inputs built from an earlier allow-fail run of these regions on the
netlist of 67c0e5d: a region file with the cells of fft.pipe0 and
eq.lane5 swapped (10,782 cells outside, exit 1), an empty cell list, a
missing file, a log cut at router2 iteration 21 (54 wires overused, NOT
routed, exit 1), a heatmap with an unparsed field and a log without
iteration lines.

## Not run

The hold bound and the bitstream of c42c5a5 were left to the release run
(run release-1.0), which repeats these routes. The cause inside the block
RAM and multiplier pools of 7db08a8 was not isolated.

![placement of seed 2](pnr-regions.png)
