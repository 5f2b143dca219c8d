# release-2.4  Release runs of the span search on grade 7

## First run, 53d372c

`make release` on a clean clone of 53d372c, grade 7, three threads a
seed. The run took 74 min, with lane model runs and a top-level test on
the same machine. Every simulation, coverage, growth and constraint part
passed, and every seed met hold, but the committed seed 2 missed
sample_clk, so pnr-seeds failed and pin-paths and bit were not made.

```
check-growth     pass   sync alone 5,943 of 5,691 (limit 6,260), every unit within 1.10
test-top-long    pass   2,996 of 2,996 frames, 757,651 symbols/s, 14.92 us, 0 bit errors in 7,009,200
cover-top        pass   96.8 % of the lines of rtl/ against 90 %
pnr-seeds        FAIL   seeds met: 1 3 4
hold-seeds       FAIL   seeds with clocks and hold met: 1 3 4
```

Seed 2 met sample_clk at 94.36 MHz only. Its worst path ran from the sync
unit's `fft_tag_a` register over 3.67 ns of routing into the snapshot's
32-bit compare of the pair's tag number with the first window's number,
and from the compare over 2.95 ns into the clock enable of `pair_count`,
8.09 ns of its 10.60 ns in routing. The smaller sync unit had left the
floorplan one column narrower there (columns 2 to 18 against 2 to 19).

82a6073 registers the pair's first flag, both tags, the capture state and
the number compare in the snapshot and takes the pair one cycle later with
the same `pair_count`, so the same pairs are recorded with the same tags.
The monitor unit bench passed 14 of 14 checks, `make test-top` 37 of 37
cases, and `make ooc-monitor` met 163.13, 144.51 and 199.24 MHz on
sample_clk, tone_clk and host_clk against 133.01, 100 and 67.

## Second run, 82a6073

`make release` on a clean clone of 82a6073, grade 7, three threads a
seed. The run took 60 min. Every part passed.

```
check-pins       pass
check-constraints pass
check-growth     pass   sync alone 5,943 of 5,691 (limit 6,260), monitor FF 2,714 of 2,546, every unit within 1.10
test-top-long    pass   2,996 of 2,996 frames, 757,651 symbols/s, 14.92 us, 0 bit errors in 7,009,200
cover-top        pass   96.8 % (3,768 of 3,894 lines of rtl/) against 90 %
gate-top         pass   normal case on the netlist, 60 of 60 frames; monitor netlist
sim-top-4state   pass   normal 25 and reset 15 checks, 60 and 43 frames equal
pnr-seeds        pass   seeds met: 2 1
hold-seeds       pass   seeds with clocks and hold met: 2 1, hold bound met on all four, worst slack 0.329 ns
pin-paths        pass   io release after cs_n: worst 8.403 ns against 10.0 ns
bit              pass   1,363,690 bytes from seed 2
```

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|-------------|-------:|-------:|-------:|-------:|-------:|
| tone_clk    | 75     | 92.45  | 87.93  | 92.17  | 93.09  |
| sample_clk  | 100    | 105.25 | 105.31 | 98.17  | 94.06  |
| link_clk    | 100    | 120.11 | 114.52 | 118.25 | 113.99 |
| host_clk    | 50     | 71.20  | 69.22  | 70.41  | 69.57  |
| qspi_sclk   | 50     | 132.08 | 158.20 | 127.16 | 134.48 |

The committed seed 2 and seed 1 met every clock and hold, which the
release check asks of the committed seed and one other. Seeds 3 and 4
missed sample_clk by 1.8 and 5.9 %. Seed 4's worst path is the split's
reset path of README known issue 41, from `split.sample_rst` over 3.39 ns
of routing into the clock enable of `split.slot_tag_a`, 9.55 ns of its
10.63 ns in routing, and the same path is seed 2's worst at 105.31 MHz.
Seed 3's runs from the snapshot's `window_count` through the host read
multiplexer into `read_data`, 8.24 ns of its 10.19 ns in routing. Seed 2
meets tone_clk with 17.2 % to spare, against 3.2 % in release 2.3, where
its worst path lay inside the monitor's PRBS checker.

Each seed found all 28 rows of the crossing table with no path in no
table and bounded 1,478 data paths of 25 clock pairs. The worst data path
runs from host_clk to tone_clk, 9.567 ns against 13.333 on seed 2 and at
most 10.605 ns on seed 3, and row 28 lies at 4.167 to 4.711 ns against 10
ns. The floorplan took a density of 0.71, and the region check left 391 to
411 cells outside their region against 493 allowed.

![placement of seed 2](release-2.4.png)

## CI

| Commit  | Machine       | make ci | .ci/run     | Targets  |
|---------|---------------|--------:|------------:|----------|
| c6c9c7b | otherwise idle | 1,391 s | 23 min 13 s | 21 of 21 |
| 880ea42 | otherwise idle | 931 s   | 15 min 35 s | 21 of 21 |

Both ran `.ci/run` on a clean clone with an empty HOME. On c6c9c7b
test-top took 1,391 s: its Verilator build ended about 10 min after the
start, the three training runs took 361, 326 and 78 s side by side, and
the 37 cases then ran one after another. 880ea42 runs the cases four at a
time, and test-top took 931 s.

## Not run

Grade 8 was not run. The crossing plants of `make plant-pnr-checks` were
not run on this route. The model figure runs of `runs/model-*.md` were not
run again (README known issue 45).
