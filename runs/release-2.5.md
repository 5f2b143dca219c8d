# release-2.5  Release runs of the lock-test mends on grade 7

## First run, 2be4048

`make release` on a clean clone of 2be4048, grade 7, three threads a
seed. The simulation, coverage, growth and constraint parts passed
(check-growth: sync alone 6,056 LUTs against the limit of 6,260;
test-top-long 2,996 of 2,996 frames, 757,651 symbols/s, 14.92 us; cover-top
96.8 %; sim-top-4state), and the run was stopped in routing.

The floorplan took a density of 0.74, against 0.71 for release 2.4. The
sync control had grown from 3,575 to 3,703 LUTs with the least sum, the
probe's bound and the confirmation's limit. At the sync band's density of
0.67 it needed 5,527 sites, above the 5,440 of its rows above the capture
strip, so the band took another column and every other region was packed
denser. Router2 diverged on three seeds, the overuse falling to about 20
wires near iteration 100 and then rising again:

```
seed 1: iter=281 wires=1074891 overused=2520 overuse=2547
seed 2: iter=215 wires=1074502 overused=2372 overuse=2395
seed 4: iter=248 wires=1073389 overused=2179 overuse=2199
seed 3: ERROR: Max frequency for clock '$glbnet$sample_clk': 93.63 MHz (FAIL at 100.00 MHz)
```

Seed 3 routed and missed sample_clk on a path inside the monitor's
snapshot, from `valid_q` into the clock enable of `done`, 8.75 ns of its
10.68 ns in routing.

9495c65 sizes the sync band at 0.69. The control then fills its rows to
66 %, as in release 2.4, and every other region fits at 0.71 again (the
floorplan script run alone on the netlist of 2be4048 at both settings).

## Second run, 9495c65

`make release` on a clean clone of 9495c65 (sync band at 0.69), stopped in
routing. The floorplan took 0.71, but router2 diverged on every seed by
iteration 60 to 105, with 7,000 to 7,900 wires overused. `flow/congestion.py`
on seeds 1 and 2 put the hot spots in the sync band, where the rest of the
unit filled 69 % of its rows:

```
router2: 106 iterations, overused wires after each tenth:
  1:66010  11:1200  21:332  31:220  41:203  51:178  61:310  71:652  81:1530  91:3163  101:5611  106:6981
  X  8-15  Y 48-55    1084  sync
  X  8-15  Y 40-47    1024  sync.control, sync, none
```

9c7a859 takes 25 LUTs out of the sync control (the probe's bound as one
adder, the confirmation through the probe's comparator) and sizes the
band at 0.68. The control then fills rows 3 to 46 of columns 2 to 18 to
68 % and the rest of the unit its other rows to 67 %, the layout of
release 2.4 with 103 more LUTs in the control.

## Third run, 9c7a859

`make release` on a clean clone of 9c7a859, grade 7, three threads a
seed. The run took 30 min. Every part passed.

```
check-pins       pass
check-constraints pass
check-growth     pass   sync alone 6,040 of 5,691 (limit 6,260), every unit within 1.10
test-top-long    pass   2,996 of 2,996 frames, 757,651 symbols/s, 14.92 us, 0 bit errors in 7,009,200
cover-top        pass   96.8 % of the lines of rtl/ against 90 %
gate-top         pass   normal case on the netlist, 60 of 60 frames; monitor netlist
sim-top-4state   pass   normal and reset, 60 and 43 frames equal
pnr-seeds        pass   seeds met: 2 3 4
hold-seeds       pass   seeds with clocks and hold met: 2 3 4, hold bound met on all four, worst slack 0.329 ns
pin-paths        pass   io release after cs_n: worst 7.421 ns against 10.0 ns
bit              pass   1,361,154 bytes from seed 2
```

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|-------------|-------:|-------:|-------:|-------:|-------:|
| tone_clk    | 75     | 93.23  | 94.80  | 100.39 | 93.33  |
| sample_clk  | 100    | 96.35  | 107.52 | 101.90 | 103.63 |
| link_clk    | 100    | 115.34 | 111.73 | 113.51 | 103.43 |
| host_clk    | 50     | 68.83  | 70.54  | 66.93  | 69.49  |
| qspi_sclk   | 50     | 128.52 | 160.31 | 143.62 | 121.17 |

The committed seed 2 and seeds 3 and 4 met every clock and hold. Seed 1
missed sample_clk by 3.7 % on a path from the sync's `probe_step` through
`passed` and `resume` into `search_start`, 9.07 ns of its 10.38 ns in
routing. Seed 2's worst sample_clk path runs from `slip_q` into the
schedule's `following`, 7.61 ns of its 9.30 ns in routing.

Each seed found all 28 rows of the crossing table with no path in no
table and bounded 1,478 data paths of 25 clock pairs. The worst data path
runs from host_clk to tone_clk, 10.516 ns against 13.333 on seed 2 (9.329
to 10.207 on the others), and row 28 lies at 2.628 to 3.904 ns against 10
ns. The region check left 370 to 419 cells outside their region against
495 allowed. Resources of the whole design: 26,261 LUT4, 10,353 CCU2C,
46,027 FF, 457 distributed RAMs, 80 EBR, 136 MULT18X18D.

![placement of seed 2](release-2.5.png)

## Repeat on 2448b82

2448b82 adds the top-level cases lowpass_stretch and acquire_10db, the
test-lock runs and the documents to 9c7a859, with the same RTL,
constraints and flow. `make release` on a clean clone of it passed every
part in 42 min, beside a CI run, with the same figures: seeds 2, 3 and 4
met every clock (seed 2's sample_clk at 107.52 MHz, seed 1's 96.35 MHz),
hold was met on all four, coverage was 96.8 % over the 39 cases, and the
bitstream was 1,361,154 bytes.
