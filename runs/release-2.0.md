# release-2.0  Grade 7 release run from a clean checkout

## Run

Release 2.0 is commit f75db27. `make release` was run on a clean clone of
it with an empty build folder, on the 15-core build machine, alone, with
the default speed grade 7 and three threads a seed. It took 16 min 31 s of
wall time. f75db27 differs from d68b785, whose release run is recorded
below, only in `flow/seed`, which gives a committed seed per speed grade
(run grade8-2.0). Its RTL, constraints and netlist are those of d68b785,
and every figure of the two runs is the same: the seed verdicts, the hold
bounds, the pin paths, the growth table, the full-length run, coverage
and the bitstream size were compared.

The run on d68b785 was made from a clean clone in the same way, beside
other work, and took 26 min 12 s. d68b785 holds the grade 7 timing
changes of runs pnr-grade7-merged, host-read and ooc-grade7 and the fixes
of the third design review. In both runs every part passed but the
growth check, which fails the host port's LUT figure (see Growth below).

```
check-pins        pass
check-constraints pass
check-growth      FAIL
test-top-long     pass
cover-top         pass
gate-top          pass
sim-top-4state    pass
pnr-seeds         pass
hold-seeds        pass
pin-paths         pass
bit               pass
```

An earlier run on bd7de09 stopped in gate-top: the snapshot edge reads
added to the monitor test probe the store's internal registers, which the
monitor's netlist does not have, and the netlist run did not build.
d68b785 leaves those reads out of the netlist run (13 of 13 there, 14 of
14 on the RTL).

## Results

Table 1 gives the figures of each part.

| Check | Result | Figures |
|-------|--------|---------|
| Pins | pass | 46 ports, 74 pins, banks 0 and 1 at 3.3 V, 3 and 6 at 2.5 V, the pin table of doc/interface.rst equal to the constraints |
| Constraints | pass | 6 FREQUENCY NET, 3 FREQUENCY PORT, 46 IOBUF PORT and 46 LOCATE COMP statements equal to those of 4307922 |
| Growth | FAIL | host port 1,754 LUTs against 626 (limit 688); every other unit and figure within 1.10 |
| Full-length run | pass | 2,996 of 2,996 frames equal to the model, 757,651 symbols/s, worst latency 14.92 us (11.30 symbols), 7,009,200 payload bits with 0 errors, ADC clock +100 ppm, oscillator -100 ppm |
| Line coverage | pass | 97.4 % (3,639 of 3,737 lines) over the 20 CI cases |
| Netlist smoke test | pass | normal case, 60 of 60 frames equal; DP16KD model 679,966 reads, 0 wrong; monitor netlist 13 of 13 |
| Four-state run | pass | normal (25 testbench checks) and reset (15), no unknown control output, 60 and 43 frames equal |
| Place and route | pass | all four seeds met every clock, all 14 crossing bounds and the region check, 324 to 424 constrained cells outside their regions (at most 490) |
| Hold | pass | all four seeds, no hold line from nextpnr, bound met with the grade 7 figures on 79,908 capture pins, worst slack 0.290 ns (tone_clk) |
| Pin paths | pass | io released 7.997 ns after cs_n at the worst of the four io pins, against 10 ns |
| Bitstream | pass | 1,347,232 bytes from the route of seed 2 |

`make synth` gave 25,643 LUT4, 10,357 CCU2C, 45,616 TRELLIS_FF, 454
TRELLIS_DPR16X4, 80 DP16KD and 136 MULT18X18D. Table 2 gives the routed
frequency of each clock in MHz. The figures equal those of round 5 of run
pnr-grade7-merged, which routed the same netlist with two threads a seed.

| Clock      | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|------------|-------:|-------:|-------:|-------:|-------:|
| tone_clk   |     75 |  95.68 |  82.75 | 100.31 |  89.09 |
| sample_clk |    100 | 104.01 | 113.82 | 108.40 | 107.67 |
| link_clk   |    100 | 133.80 | 138.97 | 122.61 | 137.46 |
| host_clk   |     50 |  67.87 |  69.34 |  68.18 |  68.60 |
| qspi_sclk  |     50 | 123.81 | 125.14 | 148.52 | 156.15 |

```
seeds met: 2 1 3 4
seeds with clocks and hold met: 2 1 3 4
```

Router2 converged on every seed (70 to 92 iterations, 203 to 227 s).
Table 3 gives the worst path of each clock, from the report of each seed.

| Seed | Clock      | ns    | From                               | To                                   | Longest hop |
|------|------------|------:|------------------------------------|--------------------------------------|------------:|
| 1    | tone_clk   | 10.45 | pilot.rss_chosen                   | pilot.state                          | 3.81 |
| 1    | sample_clk |  9.61 | observe.snapshot.word_q            | sync correlator multiplier, lane 3   | 4.66 |
| 1    | link_clk   |  7.47 | link.monitor.history[0]            | link.monitor.window_ok_q             | 1.88 |
| 1    | host_clk   | 14.73 | host.qspi.bus_addr                 | host.memory_word                     | 5.94 |
| 1    | qspi_sclk  |  8.08 | host.qspi.read_load                | host.qspi.hold_addr                  | 2.07 |
| 2    | tone_clk   | 12.08 | eq.lane[4].unit.sum_im             | eq.lane[4].unit.write_value          | 5.58 |
| 2    | sample_clk |  8.79 | sync.slip_q                        | sync.following                       | 4.50 |
| 2    | link_clk   |  7.20 | link.frame_fifo.rd_ptr             | link.frame_fifo.rd_ptr               | 1.45 |
| 2    | host_clk   | 14.42 | link_count_sync[2] synchronizer    | host.count_word                      | 2.33 |
| 2    | qspi_sclk  |  7.99 | host.qspi.read_load                | host.qspi.hold_addr                  | 1.53 |
| 3    | tone_clk   |  9.97 | observe.prbs.history               | observe.prbs.block_sum[1]            | 1.52 |
| 3    | sample_clk |  9.23 | sync.measure_lane                  | sync.early_word                      | 3.83 |
| 3    | link_clk   |  8.16 | link.monitor.history[0]            | link.monitor.short_bad_q             | 1.89 |
| 3    | host_clk   | 14.67 | host.reset_sample                  | observe.snap_rdata                   | 4.67 |
| 3    | qspi_sclk  |  6.73 | host.qspi.command                  | host.qspi.hold_addr                  | 1.23 |
| 4    | tone_clk   | 11.22 | observe.snr.rsp_valid              | host.bridge.tone_rsp_symbol          | 4.01 |
| 4    | sample_clk |  9.29 | sync.measure_lane                  | sync.early_word                      | 4.04 |
| 4    | link_clk   |  7.28 | link.frame_out.kind                | link.frame_fifo.rd_ptr               | 1.57 |
| 4    | host_clk   | 14.58 | host.qspi.bus_addr                 | host.memory_word                     | 6.79 |
| 4    | qspi_sclk  |  6.40 | host.qspi.read_load                | host.qspi.hold_addr                  | 1.50 |

The committed seed 2 has the least tone_clk margin, 12.08 ns against
13.33 ns, on the equalizer's tap write-back in lane 4, the tone loop that
the requirements name as the hardest, with one hop of 5.58 ns.

The hold bound of seed 2 gives the worst slack of each clock:

```
Clock                                       Pins  Worst ns  Failing
host_clk                                    4480     0.329        0
link_clk                                    1711     0.329        0
qspi_sclk$TRELLIS_IO_IN                      226     0.329        0
sample_clk                                 40638     0.329        0
tone_clk                                   32853     0.290        0
```

The pin path check of seed 2 read the routed delays of the cs_n, enable
and io nets:

```
qspi_io[3]  buffer 1.055  route 1.229  clear 1.000  route 0.889  lut 0.208  route 0.833  pad 2.783  total 7.997 ns
io release after cs_n: worst 7.997 ns against 10.0 ns, grade 7: pass
```

## Named causes

Table 4 gives each cause named for grade 7 with its figure before and
after, on grade 7 seed 2 unless stated.

| Cause | Before | After | Run |
|-------|--------|-------|-----|
| Sync state to measurement control | 4 LUT levels, one hop of 4.23 ns | 2 LUT levels, 3.38 ns in all, longest hop 1.22 ns | pnr-grade7, ooc-decode-room, pnr-grade7-merged |
| Split slot allocation | 10.35 ns (9.97 on seed 3) | room register to slot tag enable 5.35 ns | pnr-grade7, pnr-grade7-merged |
| Split drop decision from the reset copy | reset copy 4.22 ns away, 10.26 ns | drop count 4.93 ns | pnr-grade7, pnr-grade7-merged |
| Clock monitor verdict to the framer | one hop of 3.63 ns (seed 3) | 2.18 ns to the stage, 0.44 ns to the framer | pnr-grade7, pnr-grade7-merged |
| Host register read | host_clk 53.48 MHz | 69.34 MHz; bus_addr to read words 13.94 ns, words to read_hold 6.54 ns | pnr-grade7, host-read |
| Tone loop, equalizer out of context | 130.74 MHz | 130.74 MHz, against 100 MHz | ooc-units, ooc-grade7 |
| Out-of-context constraints | every monitor clock at 133 MHz | each clock a third over its own | flow-grade7, ooc-grade7 |
| Reset synchronizers | merged by synthesis | one synchronizer by intent (section 8.3 of the interface document) | flow-grade7 |

## Growth

Table 5 gives each unit's figures against the baseline of release 1.0
(section 3.10 of the specification).

| Unit    | LUT before | LUT after | FF before | FF after | EBR | MULT | Result |
|---------|-----------:|----------:|----------:|---------:|----:|-----:|--------|
| capture |        869 |       851 |       370 |      370 |   0 |    0 | ok |
| sync    |      5,661 |     5,673 |     6,413 |    6,453 |  10 |   16 | ok |
| fft     |     10,071 |    10,072 |     9,756 |    9,757 |   9 |   60 | ok |
| split   |      1,810 |     1,812 |     2,181 |    2,182 |  17 |    0 | ok |
| eq      |     18,259 |    18,264 |    17,851 |   17,851 |  18 |   48 | ok |
| pilot   |      4,405 |     4,398 |     2,506 |    2,506 |   0 |    0 | ok |
| link    |      1,985 |     1,914 |     1,304 |    1,295 |   2 |    0 | ok |
| snr     |      4,121 |     3,031 |     2,491 |    2,551 |  22 |   12 | ok |
| host    |        626 |     1,754 |     1,202 |    1,297 |   2 |    0 | LUT above 1.10 |
| top     |        471 |       404 |     1,352 |    1,354 |   0 |    0 | ok |

EBR and multiplier counts are unchanged in every unit. The count by name
moves the host read multiplexer between units. In release 1.0 it formed
one cone with the monitor's read word and synthesis named its 1,198 LUTs
after a monitor net, so they counted as snr. With a registered read word
per group they are named after the host port. Host port and monitor
together hold 4,785 LUTs against 4,747 (0.8 % more). The host port alone,
synthesized with its counters as ports, has 1,589 LUT4 and 39 carry cells
against 2,081 and 39 in release 1.0, and 1,296 flip-flops against 1,201.
Two changes were made for the host figures: the sync and deskew read word
was folded into the memory word, which brought the flip-flops from 1,329
to 1,297 (limit 1,322), and a count of each LUT by the registers it
feeds was tried, which also gave the host port more than a tenth over its
baseline (1,838 against 1,029) and was not kept. The LUT figure stays a
miss.

## Model

No change of release 2.0 is seen by the model: the search's later done,
the control word's load flag, the clock monitor's registered checks and
the split's drop pulse move no symbol, frame or tap, and the registered
read words add no cycle to a quad-SPI read. `make cases` at b959f77 found
the 60 committed case files equal to the generator, and every top-level
case of the release and of CI is equal to the model.

## Not checked

Grade 8 is recorded in run grade8-2.0. The netlist smoke test runs the
normal case only, at zero delay. The commits after f75db27 change
documents and run records only.
