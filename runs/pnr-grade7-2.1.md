# pnr-grade7-2.1  Grade 7 closure with the training, prediction and faint bound

## Runs

Five rounds of `make -j4 pnr-seeds` were run on speed grade 7, seeds 1 to
4, without allow-fail, as the release 2.1 changes landed. The netlist grew
by the capture's pattern checker, the sync unit's training hold, faint
bound and parity search, the pilot prediction and the 21-bit slope. Every
unit fits at a density of 0.73 to 0.74 against 0.71 on the netlist of
release 2.0, and the sync control needs 2,935 cells against 2,702. Each
round changed the floorplan for the cause that the round before showed,
and round 3 also took the rule that tags faint failing symbols lock 0.

| Round | Commit  | Floorplan change                                   | Result                                   |
|-------|---------|----------------------------------------------------|------------------------------------------|
| -     | 3fbe6e7 | checker region, bands end on a DSP block           | monitor band left with no site, stopped  |
| 1     | 084a70b | whole DSP blocks per band                           | router2 diverged on all four seeds       |
| 2     | ac3a844 | host strip at a density of 0.55                    | all routed, sample_clk 81.5 to 96.8 MHz  |
| 3     | 15a8d49 | sync control above the capture strip              | seed 4 99.90 MHz, three seeds diverged   |
| 4     | 89850b6 | extra host columns to the left only                | three seeds diverged, seed 4 stopped     |
| 5     | 78f4401 | host strip 16 rows deep across the multiplier row  | seeds 1 and 2 met every check            |

## Causes and fixes

The first floorplan ended each multiplier band on a DSP block, because
nextpnr shares the four CLK, CE and RST selections among the multipliers
of a block, and on a route of 3c30d6c an equalizer multiplier in a block
with an FFT multiplier was timed on sample_clk (10.66 ns against the
10 ns of the tone_clk to sample_clk bound). Ending the old shares on a
block took every spare site and left the monitor band none. Each band now
takes the fewest whole blocks that hold its multipliers, and the one spare
block goes to the FFT band.

Round 1 diverged on all four seeds. On seed 1 the overused wires fell to
1,114 at iteration 21 and rose to 6,761 at iteration 59. The host strip,
1,563 LUTs on 2,240 sites (70 %), held 18.4 % of the overuse at 8.94 a
tile, and eq lanes 2 to 5 under it most of the rest. The strip is now
sized at a density of 0.55.

Round 2 routed all four seeds, but sample_clk missed on every one.

```
s2  sync.measure_lane (19,71) -> pick LUT (12,28)  4.77 ns  path 10.46 ns, 9.36 routing
s3  the same pick                                   6.77 ns  path 12.28 ns
s1  sync.passed (12,49) -> (9,67) -> (8,47) -> faint_run CE (23,68)  10.33 ns
s4  split.sample_rst (33,56) -> (20,86)            4.85 ns  path 11.15 ns
```

The control region was centred on the device and wrapped round the capture
strip (rows 27 to 66, columns 7 to 17 beside the strip), and its cells
spilled into the margin below the strip's top. The control now takes the
rows of its band just above the capture strip (rows 12 to 46, columns 2 to
17), and the pattern checker may use the whole capture strip.

Rounds 3 and 4 diverged on three seeds each. Seed 4 of round 3 routed at
99.90 MHz, limited by the capture's settle compare (10.01 ns, 8.16 ns of
routing). The router2 heatmaps of round 4, seed 1, show where it stalled:

| Iteration | Overused | X 80-120, Y 0-24 | X 40-80, Y 0-24 | sync columns | rest |
|----------:|---------:|-----------------:|----------------:|-------------:|-----:|
| 10        | 4,017    | 2,028            | 366             | 695          | 928  |
| 19        | 680      | 490              | 54              | 78           | 58   |
| 28        | 366      | 306              | 14              | 28           | 18   |
| 76        | 9,802    | 8,420            | 130             | 0            | 1,252|

At iteration 25 the host strip held 24.2 % of the overuse and lanes 2 and
3 under its right end 39.6 %, on the link counter read decode
(`host.in_link_counters`) and the bus nets. Round 4 had kept the strip's
right end at the width of the common density and put the extra columns on
its left, which did not change the right end. In round 5 the strip is 16
rows deep across the first multiplier row, columns 60 to 84, so it spans
25 columns instead of 46.

## Round 5

All four seeds routed. Seeds 1 and 2 met every clock, the 14 crossing
bounds, the region check, hold and the io release.

| Clock      | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|------------|-------:|-------:|-------:|-------:|-------:|
| tone_clk   |     75 |  89.32 |  90.03 |  98.17 |  86.35 |
| sample_clk |    100 | 100.17 | 105.76 |  99.61 |  99.73 |
| link_clk   |    100 | 140.11 | 122.01 | 132.22 | 125.13 |
| host_clk   |     50 |  66.12 |  67.46 |  65.16 |  64.97 |
| qspi_sclk  |     50 | 148.41 | 148.92 | 132.50 | 131.67 |

| Seed | sample_clk worst path                                           | Logic | Routing |
|------|-----------------------------------------------------------------|------:|--------:|
| 1    | sync.measure_lane -> sync.late_word                             | 1.10  | 8.88    |
| 2    | sync.measure_lane -> sync.early_word                            | 1.29  | 8.16    |
| 3    | sync.correlator.cor3 -> sync.correlator.base32_cor              | 2.64  | 7.39    |
| 4    | observe.snapshot.window_count -> observe.snapshot.read_data     | 1.95  | 8.08    |

Cells outside their regions were 455, 438, 421 and 462 of 495 allowed.
The io release after cs_n was 8.491 ns on seed 2, and hold met on all
four seeds. The release run of 1990cba repeats this round from a clean
checkout (run release-2.1).

## Not checked

The pick of the measurement words by `measure_lane` limits sample_clk on
the two seeds that met, with 0.17 % and 5.8 % in hand, and seeds 3 and 4
missed by 0.39 % and 0.27 %. No RTL change was made for it after round 5,
so the margin of a later netlist is not known. Why rounds 3 and 4 diverged
where round 2 did not, with the same host strip in round 3, was not found.
