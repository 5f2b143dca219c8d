# host-read  Registered read words on the host bus

## Cause

On the grade 7 route with the unit regions (run pnr-grade7, seed 2) the
worst host_clk path was a register read in one cycle, 18.70 ns of the
20 ns period. It ran from `host.qspi.bus_addr` across the device to the
monitor's read multiplexer (6.35 ns), back to the host port's multiplexer
(3.10 ns) and on to `host.qspi.read_hold`. host_clk reached 53.48 MHz
against 50 MHz.

## Fix

`bus_addr` now copies the held address on every host_clk edge and has
settled one edge before `bus_valid` rises. The host port's control and
status, ADC setup and memory window, sync and deskew and counter groups
and the monitor each register their own read word and address match from
it on every edge, and `read_hold` takes the OR of the words on the edge
after the strobe, as before. No path runs from `bus_addr` through more than
one group's multiplexer. The refusal of an access to a domain in reset is
still taken in the strobe cycle from the registered match and the live
domain state, because a refusal registered one edge earlier would refuse
an access whose strobe rises in the first cycle after the reset ends, and
the top-level case for that access requires it to be carried out. The
argument for the address copy and the read service budget are in sections
3.2 and 3.4 of the interface document, and the read side effects in its
section 7.1.

The monitor testbench now presents the address at least half a cycle
ahead of the strobe, as the quad-SPI slave does, and in the two tests of
the first access after a reset it sets the address before the reset ends.

## Tests

The following were run on the committed RTL and all passed.

| Target                        | Result                                         |
|-------------------------------|------------------------------------------------|
| `make test-host`              | 285 passed, 0 failed, and 7 passed, 0 failed   |
| `make test-monitor`           | 13 passed, 0 failed, replay check passed       |
| `make -j2 test-top`           | 20 of 20 cases and the divider phase case pass |
| `make lint-top lint-monitor`  | no warning                                     |
| `make sim-top-4state`         | normal 25 and reset 15 checks passed, 60 and 43 frames equal to the model |
| `tools/mutants.py run 24`     | the planted fault in `host_port.sv` (line now 188) is still caught by `test-host` |

The host testbench gained reads at the earliest SCLK timing: 50 MHz, six
dummy cycles, host_clk 100 ppm slow (20.002 ns), and the last address edge
placed 0.001 to 20.001 ns after a host_clk edge in seven steps. The
words of the control, sync and deskew, memory and SPI groups and of a
stand-in unit are read at each phase, and an assertion requires
`read_hold` to hold the word four host_clk periods after the last address
edge. The counter group is read only while refused, because its counts
move. Refused counter and unit reads at the same timing must raise the
error flag's set input in exactly one cycle each.

Both checks were seen to fail on a changed copy of the RTL that was not
committed. With `read_hold` loaded one host_clk cycle later, the assertion
failed on 50 of the 63 timed reads, and every word at the pins was still
right, so the pins alone would not have shown it. The 13 that passed were
refused reads of zero that followed another zero. With the counter
refusal held for two cycles, the count check failed on all 7 refused
counter reads.

## Out of context

`make ooc-host` (67 MHz) and `make ooc-monitor` (133 MHz) were run before
the change on the RTL of e298491 and after it, seed 1. Table 1 gives the
achieved frequencies in MHz.

| Unit      | Clock      | Grade 8 before | Grade 8 after | Grade 7 before | Grade 7 after |
|-----------|------------|---------------:|--------------:|---------------:|--------------:|
| host port | host_clk   |         138.39 |        168.41 |         116.54 |        138.45 |
| host port | qspi_sclk  |         184.74 |        215.75 |         164.20 |        193.61 |
| host port | tone_clk   |         301.20 |        303.67 |         260.76 |        295.95 |
| monitor   | host_clk   |         255.30 |        233.15 |         264.76 |        201.78 |
| monitor   | sample_clk |         182.08 |        171.03 |         158.15 |        154.85 |
| monitor   | tone_clk   |         161.42 |        167.00 |     **132.80** |        148.54 |

Both targets pass on both grades after the change. Before it, the
monitor's grade 7 tone_clk missed 133 MHz as in run ooc-units. The tone
logic did not change, so the gain of 15.7 MHz is placement alone.

The worst host_clk path of the host port on grade 7 is now a write, from
`bus_addr` through the write decode to the request queue of the memory
bridge:

```
clk-to-q  0.46   0.46 qspi.bus_addr_TRELLIS_FF_Q_9
routing   1.05   7.00 bridge.accept_LUT4_Z -> bridge.queue.0.1
setup     0.23   7.22 bridge.queue.0.1
```

The monitor's host_clk figure fell because out of context its read
multiplexer ran from input ports to output ports and was not timed. It is
now timed into the registered word (4.96 ns on grade 7, from the Gray
count of `periods_sync` to `read_word`).

Table 2 gives the resources of the grade 8 netlists.

| Unit      | LUT4 before | LUT4 after | FF before | FF after |
|-----------|------------:|-----------:|----------:|---------:|
| host port |       2,081 |      1,598 |     1,201 |    1,328 |
| monitor   |       2,766 |      2,771 |     2,546 |    2,581 |

## Whole device

`make synth` gave 25,711 LUT4, 10,363 CCU2C and 45,588 TRELLIS_FF, 25
LUT4 fewer and 162 flip-flops more than the netlist of the release run.
It was placed and routed with `make pnr-try SEED=2 PNR_THREADS=2`, once
with `SPEED=7` and once with `SPEED=8` (the second from a copy of the
netlist in a build folder of its own, so that both ran side by side).
Both routed with no overused wire (router2 54 and 103 iterations). Table 3
gives the routed frequencies in MHz, against the same seed before the
change in runs pnr-grade7 (regions, grade 7) and release-1.0 (grade 8,
three threads).

| Clock      | Target | Grade 7 before | Grade 7 after | Grade 8 before | Grade 8 after |
|------------|-------:|---------------:|--------------:|---------------:|--------------:|
| tone_clk   |     75 |          91.22 |         92.88 |         106.83 |        108.47 |
| sample_clk |    100 |      **98.83** |     **93.27** |         116.05 |        110.96 |
| link_clk   |    100 |         102.24 |        112.85 |         127.83 |        128.97 |
| host_clk   |     50 |          53.48 |         76.69 |          60.93 |         80.11 |
| qspi_sclk  |     50 |         132.68 |        124.01 |         154.80 |        159.18 |

Figures in bold miss their target. host_clk gains 23.2 MHz on grade 7 and
19.2 MHz on grade 8. Its worst path on both grades is no longer a read. It
runs from a host reset register through the sample domain's host view to
the monitor's snapshot result register, across the device:

```
clk-to-q  0.46   0.46 host.reset_sample_TRELLIS_FF_Q (88,13)
routing   4.69   6.46 sample_reset.view.q_LUT4_C (88,20) -> observe.sample_end_view.d_LUT4_Z (28,53)
routing   3.98  10.65 observe.sample_end_view.d_LUT4_Z (28,53) -> observe.snap_read_ack_seen_LUT4_D_Z_LUT4_C (108,51)
setup     0.00  13.04 observe.snap_rdata_TRELLIS_FF_Q_21 (109,53)
```

The grade 7 route does not pass as a whole. sample_clk reaches 93.27 MHz,
below the 98.83 MHz of the same seed before, and 495 constrained cells
end outside their regions against the 490 that `flow/check_regions.py`
allows (103 of them of the snapshot store), so `pnr-try` failed at its
region check. The host port and the monitor hold about 0.5 % of the
cells, so the change of sample_clk comes from the placement, which a
changed netlist moves as a whole. The worst sample_clk path was not read.
The grade 8 route meets every clock and passes the region check (411
cells outside).

`flow/check_crossings.py` found all 14 clock pairs within their bounds
on both routes. The worst qspi_sclk to host_clk path, which also bounds
the free-running copy of the held address, is 3.28 ns on grade 7 and
1.91 ns on grade 8 (hold_data to bus_wdata), against 10 ns. The worst
host_clk to qspi_sclk path is the reset pin of the request toggle (3.92
and 2.70 ns), so the read data crossing is at most that long. A copy of
the script with the qspi_sclk to host_clk bound set to 1 ns failed the
grade 7 report with status 1 and `EXCEEDED` on that pair. The script
keys on clock names and not on cells, so it needed no change.

The hold bound of section 8.4 of the interface document was run on both
routes (`flow/hold_bound.py` with `HOLD_SPEED` 7 and 8, then
`flow/check_hold.py`). Both pass with no hold line from nextpnr, worst
slack 0.329 ns on grade 7 and 0.295 ns on grade 8.

## Not checked

The change was not put through the design review of the plan. Seeds 1,
3 and 4 were not routed, and neither route is a sign-off, because both
used `--timing-allow-fail`.
