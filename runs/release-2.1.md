# release-2.1  Grade 7 release run of the training, prediction and faint bound

## Run

Release 2.1 is commit 1990cba. `make release` was run on a clean clone of
it with an empty build folder, on the 15-core build machine, with the
default speed grade 7 and three threads a seed. It took 18 min 37 s of wall
time. 1990cba adds to release 2.0 the deskew training (pattern checker,
training registers and procedure), the pilot timing prediction with the
21-bit slope field, the bound on the faint hold with faint failing
symbols tagged lock 0, the growth check on units synthesized alone and
the floorplan of run pnr-grade7-2.1. Every part passed.

```
check-pins        pass
check-constraints pass
check-growth      pass
test-top-long     pass
cover-top         pass
gate-top          pass
sim-top-4state    pass
pnr-seeds         pass
hold-seeds        pass
pin-paths         pass
bit               pass
```

Every seed figure, the hold bounds and the io release equal those of round
5 of run pnr-grade7-2.1, which routed the same netlist in the working
tree.

## Results

Table 1 gives the figures of each part.

| Check | Result | Figures |
|-------|--------|---------|
| Pins | pass | 46 ports, 74 pins, banks 0 and 1 at 3.3 V, 3 and 6 at 2.5 V, the pin table of doc/interface.rst equal to the constraints |
| Constraints | pass | 6 FREQUENCY NET, 3 FREQUENCY PORT, 46 IOBUF PORT and 46 LOCATE COMP statements equal to those of 4307922 |
| Growth | pass | every unit synthesized alone within 1.10 of release 1.0; by name the host port 1,559 LUTs against 626, printed and not part of the verdict |
| Full-length run | pass | 2,996 of 2,996 frames equal to the model, 757,651 symbols/s, worst latency 14.92 us (11.30 symbols), 7,009,200 payload bits with 0 errors, ADC clock +100 ppm, oscillator -100 ppm |
| Line coverage | pass | 96.7 % (3,714 of 3,839 lines) over the 22 CI cases |
| Netlist smoke test | pass | normal case, 60 of 60 frames equal; DP16KD model 679,966 reads, 0 wrong; monitor netlist 13 of 13 |
| Four-state run | pass | normal (25 testbench checks) and reset (15), no unknown control output, 60 and 43 frames equal |
| Place and route | pass | seeds 2 (committed) and 1 met every clock, all 14 crossing bounds and the region check; seeds 3 and 4 missed sample_clk by 0.39 % and 0.27 %; 421 to 462 constrained cells outside their regions (at most 495) |
| Hold | pass | all four seeds, no hold line from nextpnr, bound met with the grade 7 figures on 81,011 capture pins, worst slack 0.329 ns |
| Pin paths | pass | io released 8.491 ns after cs_n at the worst io pin, against 10 ns |
| Bitstream | pass | 1,365,239 bytes from the route of seed 2 |

`make synth` gave 26,043 LUT4, 10,416 CCU2C, 46,160 TRELLIS_FF, 460
TRELLIS_DPR16X4, 80 DP16KD and 136 MULT18X18D. Table 2 gives the routed
frequencies in MHz.

| Clock      | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|------------|-------:|-------:|-------:|-------:|-------:|
| tone_clk   |     75 |  89.32 |  90.03 |  98.17 |  86.35 |
| sample_clk |    100 | 100.17 | 105.76 |  99.61 |  99.73 |
| link_clk   |    100 | 140.11 | 122.01 | 132.22 | 125.13 |
| host_clk   |     50 |  66.12 |  67.46 |  65.16 |  64.97 |
| qspi_sclk  |     50 | 148.41 | 148.92 | 132.50 | 131.67 |

Table 3 gives the worst path of each clock of committed seed 2 and the
worst sample_clk path of the other seeds, from the nextpnr report.

| Seed | Clock      | Source                              | Sink                                    |
|------|------------|-------------------------------------|-----------------------------------------|
| 2    | sample_clk | sync.measure_lane                   | sync.early_word (9.45 ns, 8.16 routing) |
| 2    | tone_clk   | split.pair_ready                    | eq.req_bound                            |
| 1    | sample_clk | sync.measure_lane                   | sync.late_word (9.98 ns, 8.88 routing)  |
| 3    | sample_clk | sync.correlator.cor3                | sync.correlator.base32_cor              |
| 4    | sample_clk | observe.snapshot.window_count       | observe.snapshot.read_data              |

The growth check printed these units alone against release 1.0, each
within 1.10: capture 759 of 879 LUTs and 403 of 368 flip-flops, sync
5,905 of 5,691 and 6,654 of 6,476, FFT 10,098 of 10,091 and 9,780 of
9,769, split 1,925 of 1,862 and 2,329 of 2,267, equalizer 19,032 of 18,991
and 17,863 of 17,858, pilot 4,763 of 4,475 and 2,714 of 2,505, link 2,371
of 2,360 and 1,292 of 1,289, monitor 3,692 of 3,649 and 2,599 of 2,546,
host port 1,773 of 2,105 and 1,299 of 1,201, top level 1,030 of 1,024 and
1,498 of 1,379. EBR and multipliers are unchanged. The capture's
flip-flops are at 1.095 and the pilot's at 1.083 of their release 1.0
figures.

## Out of context

`make ooc SPEED=7` on ac3a844, whose RTL is that of 1990cba but for the
faint rule of the sync unit, and `make ooc-sync SPEED=7` on 89850b6, whose
RTL is that of 1990cba, met every clock of every unit against its own
constraint a third above its rate.

| Unit    | Clock      | Constraint | MHz    |
|---------|------------|-----------:|-------:|
| fft     | clk        |     133.01 | 156.03 |
| eq      | clk        |     100.00 | 131.16 |
| pilot   | clk        |     100.00 | 154.63 |
| sync    | clk        |     133.01 | 146.78 |
| split   | sample_clk |     133.01 | 141.14 |
| split   | tone_clk   |     100.00 | 144.86 |
| link    | link_clk   |     133.01 | 146.01 |
| link    | sample_clk |     133.01 | 411.35 |
| link    | tone_clk   |     100.00 | 147.78 |
| monitor | host_clk   |      67.00 | 203.29 |
| monitor | sample_clk |     133.01 | 160.54 |
| monitor | tone_clk   |     100.00 | 142.96 |
| host    | host_clk   |      67.00 | 131.49 |
| host    | qspi_sclk  |      67.00 | 176.21 |
| host    | tone_clk   |     100.00 | 219.11 |

The capture has no out-of-context target, because nextpnr places a DELAYF
only next to a top-level pad (section 3.2.11 of the specification). A
route of the capture alone with its pins, made by hand on 3c30d6c, reached
164.2 and 163.7 MHz against 133 MHz (run capture-checker).

## Not checked

Grade 8 was not routed for this release. The simulations of the training
cases (`make test-train`) are not part of the release run. They ran in
CI on the same RTL (run top-ci).
