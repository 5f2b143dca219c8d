# release-2.3  Release run of the confirmed acquisition on grade 7

## Run

`make release` on a clean clone of d1e9ee0, grade 7, three threads a
seed, whose RTL and model are those of 7d7914e. The run took 68 min,
because `.ci/run` on a second clean clone and lane model runs shared the
15 cores with it. A `make -j4 pnr-seeds` and `make hold-seeds` in the
working tree on the same RTL before it gave the same figures, seed for
seed. Every part passed at the first attempt.

```
check-pins       pass
check-constraints pass
check-growth     pass   sync alone 6,135 of 5,691 (limit 6,260), every unit within 1.10
test-top-long    pass   2,994 of 2,994 frames, 757,651 symbols/s, 14.92 us, 0 bit errors in 7,009,200
cover-top        pass   96.8 % (3,766 of 3,892 lines of rtl/) against 90 %
gate-top         pass   normal case on the netlist, 60 of 60 frames; monitor netlist
sim-top-4state   pass   normal 25 and reset 15 checks, 60 and 43 frames equal
pnr-seeds        pass   seeds met: 2 1 3 4
hold-seeds       pass   seeds with clocks and hold met: 2 1 3 4, worst slack 0.290 ns
pin-paths        pass   io release after cs_n: worst 8.423 ns against 10.0 ns
bit              pass   1,362,142 bytes from seed 2
```

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|-------------|-------:|-------:|-------:|-------:|-------:|
| tone_clk    | 75     | 93.14  | 77.37  | 95.48  | 81.37  |
| sample_clk  | 100    | 108.31 | 103.36 | 101.75 | 105.54 |
| link_clk    | 100    | 118.02 | 124.27 | 127.15 | 108.71 |
| host_clk    | 50     | 63.99  | 76.72  | 63.74  | 68.18  |
| qspi_sclk   | 50     | 156.64 | 148.96 | 159.26 | 111.92 |

All four seeds met every clock, against three of four in release 2.2. The
sync unit alone is 121 LUTs smaller than in release 2.2 (6,256), because
the 32-sample correlation left the correlator. Each seed found all 28
rows of the crossing table with no path in no table, and bounded 1,478
data paths of 25 clock pairs. The worst data path on seed 2 runs from
host_clk to tone_clk at 10.556 ns against 13.333, and row 28 lies at
1.345 to 1.591 ns against 10 ns. The region check left 292 to 452 cells
outside their region against 494 allowed.

The committed seed 2 meets tone_clk with 3.2 % to spare, against 23.9 %
in release 2.2. Its worst path is inside the monitor's PRBS checker,
unchanged since release 2.2, from `observe.prbs.entry5` to the reset of
`observe.prbs.have_previous`, 12.93 ns with 10.30 ns of routing and a
first hop of 3.72 ns. The other three seeds meet it by 8.5 to 27.3 %.

![placement of seed 2](release-2.3.png)

## CI

| Commit  | Machine                        | make ci | .ci/run     | Targets  |
|---------|--------------------------------|--------:|------------:|----------|
| d1e9ee0 | shared with this release run   | 1,371 s | 22 min 53 s | 21 of 21 |
| 03e6966 | otherwise idle                 | 1,347 s | 22 min 30 s | 21 of 21 |
| 77f6288 | otherwise idle                 | 1,179 s | 19 min 41 s | 21 of 21 |
| e822979 | otherwise idle                 | 1,125 s | 18 min 47 s | 21 of 21 |

test-top sets the length, and in it the three training runs took 328, 249
and 52 s one after another. 77f6288 runs them side by side (292, 279 and
62 s), which brought `.ci/run` under 20 minutes.

## Not run

Grade 8 was not run. The crossing plants of `make plant-pnr-checks` were
not run on this route. The model figure runs of `runs/model-*.md` were not
run again (README known issue 45).
