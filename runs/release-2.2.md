# release-2.2  Release run of the lane repairs on grade 7

## Runs

`make release` on clean clones, grade 7, three threads a seed. The first
three attempts did not close, the fourth closed on e6e820b, and a fifth on
a later change of the lock test was stopped and the change taken back.

| Commit  | Part that failed | Figure | Fix that followed |
|---------|------------------|--------|-------------------|
| e8506dd | pnr-seeds (run alone) | sample_clk 81.71, 99.29, 98.72 MHz, fourth seed stopped; worst paths the fan-out of the sync decisions, 9.2 to 10.7 ns of routing | 6deb6b4: the sync control takes the rows its band can spare |
| c668abb | check-growth | sync unit alone 6,348 LUTs against the 6,260 that 1.10 of release 1.0 allows | 5d34087: the copy test takes ref alone, narrower limits (6,187) |
| c668abb | test-top-long | frame (0, 2843) flags 5c against the model's f8 | 5d34087: live flags low within 16 symbols before a failing symbol accepted |
| 5d34087 | pnr-seeds | seed 2 sample_clk 79.27 MHz on the lock word compare; seeds 1, 3, 4 about 9,000 overused wires, stopped | a0c058a registers the compare; router2 then diverged on every seed of a1a9d3b and 703612b, mended by the floorplan of run pnr-grade7-2.2 |
| e6e820b | none | every part passed, seeds 2, 1, 4 met | release 2.2 |
| a0ef11a | pnr-seeds | floorplan at 0.74; seeds 2 and 4 sample_clk 93.41 and 99.95 MHz, seeds 1 and 3 diverging, stopped | a0ba05e takes the change back (run lock-rules) |

## e6e820b

The run took 33 min 27 s.

```
check-pins       pass
check-constraints pass
check-growth     pass   sync alone 6,256 of 5,691 (limit 6,260), every unit within 1.10
test-top-long    pass   2,996 of 2,996 frames, 757,651 symbols/s, 14.92 us, 0 bit errors in 7,009,200
cover-top        pass   96.8 % (3,753 of 3,877 lines of rtl/) against 90 %
gate-top         pass   normal case on the netlist, 60 of 60 frames; monitor netlist
sim-top-4state   pass   normal 25 and reset 15 checks, 60 and 43 frames equal
pnr-seeds        pass   seeds met: 2 1 4
hold-seeds       pass   seeds with clocks and hold met: 2 1 4, worst slack 0.329 ns
pin-paths        pass   io release after cs_n: worst 8.141 ns against 10.0 ns
bit              pass   1,366,914 bytes from seed 2
```

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|-------------|-------:|-------:|-------:|-------:|-------:|
| tone_clk    | 75     | 88.63  | 92.92  | 88.59  | 86.38  |
| sample_clk  | 100    | 108.86 | 102.88 | 90.53  | 107.85 |
| link_clk    | 100    | 131.22 | 115.04 | 135.14 | 128.11 |
| host_clk    | 50     | 72.50  | 62.72  | 75.02  | 61.44  |
| qspi_sclk   | 50     | 153.75 | 137.16 | 135.94 | 117.65 |

Each seed found all 28 rows of the crossing table with no path in no
table, and bounded 1,478 data paths of 25 clock pairs. The worst data path
on seed 2 runs from host_clk to tone_clk at 9.656 ns against 13.333, and
row 28, host_rst to the quad-SPI request toggle, lies at 1.116 to 2.170 ns
against 10 ns. The region check left 382 to 390 cells outside their
region against 497 allowed. Seed 3 misses sample_clk on a reset path in
the split (README known issue 41).

## Not run

Grade 8 was not run. The crossing plants of `make plant-pnr-checks` ran on
the route of release 2.1 (run crossing-reset), not on e6e820b.
