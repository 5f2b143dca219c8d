# pnr-grade7-2.2  Grade 7 closure of the lock test netlist

## Runs

Every run was made on the netlist of 703612b (`make synth`), speed grade 7,
`--placer static --router router2`. The diagnostic runs of rounds 0 and 1
used the command line of `make pnr-try` with heatmaps, plus a pre-route
script that wrote the placement in the netlist form that
`flow/congestion.py` reads, because a diverging route writes no netlist.
Rounds 2 to 4 were `make -j4 pnr-seeds PNR_THREADS=2`, without
allow-fail, and rounds 3 and 4 were followed by `make hold-seeds`. The
logs of `make -j4 pnr-seeds` on a1a9d3b, which has no heatmaps, give the
state before.

| Round | Commit  | Floorplan change                                       | Seeds | Result                                        |
|-------|---------|--------------------------------------------------------|-------|-----------------------------------------------|
| -     | a1a9d3b | none, regions at 0.75                                  | 1-4   | diverged on all four, stopped after 45 min    |
| 0     | 703612b | none, regions at 0.76                                  | 2, 1  | diverged on both, stopped                     |
| 1     | e193088 | regions sized without multiplier sites, 0.71           | 2     | routed, sample_clk 94.49 MHz                  |
| 2     | b54dc48 | sync control over the top rows, the rest below         | 1-4   | diverging on all four, stopped                |
| 3     | a812c94 | round 2 taken back (b9855d1), sync band at 0.67        | 1-4   | all routed, seeds 1, 2 and 4 met every check  |
| 4     | 14e7a6d | density limit 0.75 instead of 0.80                     | 1-4   | as round 3, figure for figure                 |

## Cause

The heatmaps of round 0 put the overuse that router2 could not clear in the
sync band, in the control rows just above the capture strip. Seed 2 fell
to 253 wires at iteration 38 and rose to 3,308 at iteration 73.

```
heatmaps of iteration 38, 253 wires overused
sync.pair_push                                    15    logic    111  X2-24 Y30-52
sync.reading_TRELLIS_FF_Q_DI_LUT4_Z_C[3]          10    logic    119  X5-24 Y39-55
sync.pending_a_LUT4_C_Z                            6    logic    109  X5-23 Y30-52
sync.en_early[1]                                   4    logic    206  X3-23 Y12-60
  X  8-15  Y 40-47     122  sync.control, capture, sync
sync.control      250  44.8%      0.43
fft.pipe0          96  17.2%      0.17
```

No other region carried more than 0.17 overused wires a tile. Two faults of
the floorplan left the band too full. First, each region was sized to hold
the multiplier sites of its own columns, although the multipliers are held
to the DSP bands, whose columns do not follow the regions. At 0.75 the
monitor's last eight columns hold six multiplier sites for its twelve
multipliers (which sit in their band anyway), so every region was sized at
0.76 and the sync band at 75 % of its sites in both its regions. Second,
the rest of the sync unit takes rows above and below its control, so its
region, widened to its bounding box, covers the control rows. The placer
put 2,484 of the 3,851 LUT cells of the correlator, shifter and buffers in
those rows and pushed the control above and below them, and 6 by 6 tile
blocks there were 92 to 98 % full.

## Fix

Commit e193088 sizes the regions without multiplier sites, so the device
fits at 0.71. Seed 2 then routed in 118 iterations, with sample_clk at
94.49 MHz on a control path with a congestion detour at its end
(`sync.slip_q` at (21, 23) to the `sync.epoch` carry at (15, 50), 4.09 ns,
then 3.31 ns to (15, 52)).

Round 2 gave the control every row above the capture strip and the rest of
the unit the rows below, so that neither box covered the other. That was
worse on every seed (least overuse 567, 561, 702 and 377 wires against 49
to 253 in round 0), and the overuse moved to the cut between the two
regions (rows 32 to 47, 0.90 to 1.44 a tile on seed 1), which the control
decisions cross to reach the correlator. It was taken back.

Commit a812c94 sizes the sync band at a density of 0.67, the lowest that
leaves the other regions fitting at 0.72. The band is one column wider
(columns 2 to 19), with the sync unit at 66 % and its control at 65 %
against 71 % and 69 %. Commit 14e7a6d holds the density limit at 0.75
again, so that a netlist that no longer fits fails in the floorplan
instead of in the router.

## Results

Table 1 gives router2 and the routed frequencies in MHz of round 3. In
round 0, seed 2 diverged with the least overuse of 253 wires at iteration
38 and seed 1 with 49 at iteration 72. On a1a9d3b the four seeds
diverged with 8,833, 9,820, 9,802 and 8,184 wires overused at iterations
107, 123, 57 and 64.

| Figure                      | Target | Seed 1 | Seed 2 | Seed 3    | Seed 4 |
|-----------------------------|-------:|-------:|-------:|----------:|-------:|
| Overused wires, iteration 38 |       |     36 |     35 |        31 |     27 |
| router2 last iteration      |        |    108 |     60 |       114 |     64 |
| router2, s                  |        |    229 |    160 |       254 |    165 |
| tone_clk                    |     75 |  88.63 |  92.92 |     88.59 |  86.38 |
| sample_clk                  |    100 | 108.86 | 102.88 | **90.53** | 107.85 |
| link_clk                    |    100 | 131.22 | 115.04 |    135.14 | 128.11 |
| host_clk                    |     50 |  72.50 |  62.72 |     75.02 |  61.44 |
| qspi_sclk                   |     50 | 153.75 | 137.16 |    135.94 | 117.65 |
| Cells outside region (497)  |        |    382 |    385 |       390 |    388 |
| Hold bound worst slack, ns  |        |  0.329 |  0.329 |     0.290 |  0.329 |

Seed 2 is the committed seed. The crossing check found the 25 clock pairs
within the 27 table rows with 0 errors on every seed. At iteration 38 of
seed 2 the control rows held 0.03 overused wires a tile.

```
seeds met: 2 1 4
seeds with clocks and hold met: 2 1 4
hold bound: pass, worst slack 0.329 ns
```

The worst sample_clk paths of the seeds that met are the fan-out of the
sync decisions, almost all routing.

```
s1  sync.measure_lane (11,45) -> sync.early_word (14,6)       9.19 ns, logic 1.44, routing 7.75
s2  sync.passed (21,31) -> sync.search_start (4,50)           9.72 ns, logic 1.23, routing 8.49
s4  sync.step7 (22,31) -> sync.lock_losses (25,19)            9.27 ns, logic 1.52, routing 7.76
```

Seed 3 missed on a reset path inside the split, 11.05 ns with 1.08 ns of
logic and 9.96 ns of routing. It passes three LUTs spread over the split
region and its margin, as on seed 4 of round 2 of run pnr-grade7-2.1.

```
clk-to-q  0.46  split.sample_rst             (37,55)
routing   4.12  split.buffer_rst_s LUT        (24,89)
routing   0.61  split.split_start LUT         (24,89)
routing   2.28  split.alloc_slot LUT          (38,71)
routing   2.96  split.slot_tag_b FF           (33,67)
```

Round 4 repeated round 3 on 14e7a6d, whose regions are the same. Every
seed ended at the same router2 iteration with the same wire count, and
every figure above, the verdicts of `make pnr-seeds` and `make hold-seeds`
included, came out the same.

## Not checked

The placer still puts most of the rest of the sync unit in the rows of its
control (2,701 LUT cells on seed 2 of round 3), so the band closes on its
lower density and not on the split of its rows. One to three of the sync
unit's 16 multipliers sit in the first multiplier row (Y 10), 30 rows or
more from most of the correlator, and no worst path passed them. The pin
paths and the bitstream were not made. The region tables of section 8.5 of
the interface document still give the floorplan of release 2.1 and were
not redone. The pre-route script of rounds 0 and 1 is not part of the
flow. Round 1 was run on seed 2 alone, so the multiplier fix without the
sync density was not judged on the other seeds.

![placement of seed 1](pnr-grade7-2.2.png)
