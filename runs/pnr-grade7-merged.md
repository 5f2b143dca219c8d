# pnr-grade7-merged  Grade 7 routes of the merged timing changes

## Runs

Two rounds of `make -j4 pnr-seeds` were run on speed grade 7, seeds 1 to 4,
without allow-fail. Round 1 took the netlist of 3fd3e70, which holds the
sync decision enables, the split room register, the framer CRC matrix, the
registered host read words and the registered snapshot read address, with
the floorplan of that commit (sync control in the middle rows of the sync
band, equalizer lanes 0 to 2 sized for their share of the shared control,
whose rows 47 to 93 were filled to 67.4 %). Round 2 took the netlist of
bc891bd, which adds the three fixes below. Beside round 2, the same netlist
was routed with a copy of the floorplan in which the sync unit holds its
whole band again (variant B, two threads each, not committed).

## Round 1

No seed met sample_clk, and seed 4 also missed link_clk.

| Clock      | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|------------|-------:|-------:|-------:|-------:|-------:|
| tone_clk   |     75 |  88.13 |  87.36 |  89.97 |  85.62 |
| sample_clk |    100 |  89.69 |  86.16 |  83.52 |  84.33 |
| link_clk   |    100 | 106.28 | 115.94 | 111.64 |  97.48 |
| host_clk   |     50 |  70.19 |  65.24 |  68.68 |  73.99 |
| qspi_sclk  |     50 | 170.36 | 165.86 | 156.81 | 174.55 |

Three causes were found in the routed paths, read with a short script that
walks every register-to-register path of the routed netlist in nextpnr's
route delays.

- On seeds 2, 3 and 4 the worst sample_clk path is the snapshot store's
  end-of-capture compare, from `write_addr` to the state register
  (11.61 to 11.97 ns). One LUT of the six-level compare sat in the monitor
  region at X 96 to 102, so the path made two hops of 3.5 to 4.1 ns across
  the device and back. The floorplan carries the store's clock back through
  the monitor's LUTs to find the cells that belong with the store, but only
  four LUT levels deep.
- On seed 1 the FFT's reset copy (`sample_rsts[2]`, 222 loads over every
  pipeline) reached a delay-line address register through a route of
  10.33 ns.
- On seed 2 the sample control word took 4.96 + 4.36 ns from the
  acknowledge register through the one LUT that enables all 368 word
  registers. On seed 4 the clock monitor's range checks reached the
  verdict's enable through two subtractions and four LUT levels in one
  link_clk cycle (10.26 ns).

## Fixes

- `flow/floorplan.py` carries the clock back until nothing changes, so the
  whole compare goes with the store (bc891bd).
- Each FFT pipeline registers its own reset for its delay lines (bc891bd).
- `cdc_word` takes the word a cycle after the acknowledge, so the word's
  enable is a register (bc891bd).
- The clock monitor registers its range checks in the judge cycle and
  applies them a cycle later (43bc776, after round 2 had started).

## Round 2

Seeds 2, 3 and 4 met every clock, the 14 crossing bounds and the region
check, and seed 1 missed sample_clk. The pnr-seeds verdict passed.

| Clock      | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|------------|-------:|-------:|-------:|-------:|-------:|
| tone_clk   |     75 |  89.48 |  96.22 |  90.29 |  96.38 |
| sample_clk |    100 |  95.30 | 103.51 | 107.14 | 101.64 |
| link_clk   |    100 | 120.99 | 107.81 | 113.68 | 119.02 |
| host_clk   |     50 |  72.55 |  67.02 |  71.57 |  69.94 |
| qspi_sclk  |     50 | 135.50 | 137.67 | 149.01 | 160.98 |
| outside regions (490 allowed) | | 351 | 462 | 386 | 452 |

Seed 1 fails in the sync search, from `max3` through the `have_best`
compare chain to the enable of `best` (a hop of 3.25 ns into the chain and
1.77 ns out of it).

Variant B, with the sync unit over its whole band, met on seeds 1 and 3
(sample_clk 113.42 and 106.17 MHz) and missed on seeds 2 and 4 (97.62 and
93.70 MHz). Its seed 2 failed on the counters' reset copy, which reached a
source register of the sample counter crossing at X 87 through 9.43 ns,
and its seed 4 on the alignment shifter (a hop of 6.07 ns). The middle
region for the sync control stays, because it met on three seeds against
two.

## Round 3

Round 3 took the netlist of 022fe85 from a clean clone (the clock
monitor's registered checks and the folded host read word added), three
threads each. Seeds 2 and 1 met every clock, and seeds 3 and 4 missed
sample_clk at 95.70 and 95.57 MHz, both in the sync search: from the
`max3` and `best` registers through the 18-bit `have_best` compare chain
and two LUTs to the enables of the 37 `best` and `peak` registers, with
hops of 1.97 and 2.10 ns out to the enables. Seed 1 of round 2 had failed
on the same path.

| Clock      | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|------------|-------:|-------:|-------:|-------:|-------:|
| tone_clk   |     75 |  90.07 |  97.49 |  92.91 |  91.95 |
| sample_clk |    100 | 103.49 | 104.55 |  95.70 |  95.57 |
| link_clk   |    100 | 132.28 | 115.04 | 129.30 | 123.53 |
| host_clk   |     50 |  55.82 |  55.27 |  62.38 |  65.79 |

## Round 4

Round 4 took the netlist of 6b453a8, with the control word's acknowledge
moved to the load edge (finding T4 of the design review), from a clean
clone with two threads each, beside seeds 5 and 6 of the same netlist.
Router2 did not converge on seeds 1, 4 and 6: their overuse fell to 500
to 3,000 wires and then rose again, to 6,000 to 10,000 by iteration 30 to
60, as in seed 1 of release-1.0. `flow/congestion.py` on seed 4 placed
36 % of the overuse in sync.control and 17 % in the capture strip, where
rows 47 to 66 of the control region leave it columns 8 to 17 beside the
strip. Seed 5 routed and missed sample_clk at 98.66 MHz. The round was
stopped once the search change below had been routed.

## Fix

The search compare is registered (`take`), and `best` and `peak` take the
winner one step later, with a winner still in flight compared in place of
`best` (f564208). The compare then drives one flip-flop, and `take` drives
the enables.

## Round 5

Round 5 took the netlist of f564208 from a clean clone, two threads each.
All four seeds met every clock, the 14 crossing bounds and the region
check, and router2 converged on each (70 to 92 iterations). The run took
21 min 20 s.

| Clock      | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|------------|-------:|-------:|-------:|-------:|-------:|
| tone_clk   |     75 |  95.68 |  82.75 | 100.31 |  89.09 |
| sample_clk |    100 | 104.01 | 113.82 | 108.40 | 107.67 |
| link_clk   |    100 | 133.80 | 138.97 | 122.61 | 137.46 |
| host_clk   |     50 |  67.87 |  69.34 |  68.18 |  68.60 |
| qspi_sclk  |     50 | 123.81 | 125.14 | 148.52 | 156.15 |
| outside regions (490 allowed) | | 403 | 424 | 324 | 403 |

Variant B was routed on the same netlist beside it and stopped unfinished
once round 5 had met on all four seeds.

`flow/route_paths.py` read the named paths of seeds 2 and 3 in nextpnr's
route delays, with each LUT taken at 0.22 ns and the launch at 0.46 ns:

| Path | Seed 2, ns | Seed 3, ns |
|------|-----------:|-----------:|
| sync state to measuring (2 LUTs) | 3.38, hop 1.22 | 3.19, hop 1.12 |
| split freed counts to room (5 LUTs) | 5.11 | 5.23 |
| split room to slot tag enables (2 LUTs) | 5.35, hop 2.63 | 6.28, hop 3.14 |
| split drop to drop count | 4.93 | 4.91 |
| clock monitor verdict to clock_good_pipe | 2.18 | 1.46 |
| clock_good_pipe to the framer | 0.44 | 0.37 |
| host bus_addr to the read words (8 LUTs) | 13.94 | 13.31 |
| read words and monitor word to read_hold | 6.54 | 6.36 |

## Not checked

Hold was not bounded on these routes, and the bitstream was not packed.
The seed figures of the release come from its own routes of the final
netlist from a clean checkout (run release-2.0).
