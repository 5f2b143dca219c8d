# crossing-reset  Board reset of the request toggle listed, unlisted crossings failed

## Cause

host_rst asserts the asynchronous reset of the quad-SPI request toggle,
a flip-flop on qspi_sclk. The path was in no row of Table 8.1 of the
specification, and `flow/check_crossings.py` printed crossings in no
table without failing on them. Any new unlisted path whose delay stayed
within the bound of its clock pair therefore passed. A path was also
taken as listed whenever one of its ends lay in the split, link or
monitor unit, whatever its clocks.

## Fix

The clear is row 28 of Table 8.1 (host_clk to qspi_sclk, async clear,
10 ns). Section 8 of the specification gives the argument. While host_rst
is asserted the toggle stays at zero, and the synchronizer and edge
detector of row 1 are cleared in host_clk no later than one edge after the
falling toggle enters them, so no strobe rises. The release can only meet
an SCLK edge that flips the toggle with the hold registers loaded on the
same edge, so an access at that moment is carried out or lost whole. The
bound of half a host_clk period frees the toggle for the first-cycle
access after a board reset that the reset_host case makes. No RTL was
changed.

The check now fails on every path that matches no row of Table 8.1 and
no clock pair of a unit's own crossing section, with both clocks and
both cells in the message. Each unit section's pairs are those of its
table: sample and tone both ways for the split, tone and link both ways
and sample to link for the link unit, host to tone and sample and back
for the monitor.

## Runs

No completed route exists of the RTL of this branch (that of a0c058a, run
release-2.2), so the tree of 1071135 (RTL, constraints and floorplan of
release 2.1) was routed as in run pnr-checks: seed 2, grade 7, three
threads, with `--timing-allow-fail` so that the report and routed netlist
are written in any case. A first attempt through `make` was stopped
during placement by a termination signal from outside this run (status
143) and was started again. The route took 956 s, and its clocks equal those of pnr-checks:

```
Info: Max frequency for clock '$glbnet$qspi_sclk$TRELLIS_IO_IN': 148.92 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock                '$glbnet$tone_clk': 90.03 MHz (PASS at 75.00 MHz)
Info: Max frequency for clock              '$glbnet$sample_clk': 105.76 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock                '$glbnet$link_clk': 122.01 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock                '$glbnet$host_clk': 67.46 MHz (PASS at 50.00 MHz)
```

The path file was made with `flow/crossing_paths.py` of this branch in
78 s. The crossing check of a1a9d3b and of this branch then gave:

```
before  host_clk       qspi_sclk    reset     2.095       -  dropped_event.dst_rst_TRELLIS_FF_Q -> host.qspi.request_toggle_TRELLIS_FF_Q.LSR
before  27 table rows, 25 clock pairs, 1478 data paths bounded, 189 reset, 4 clock primitive and 60 RAM paths listed, 0 errors
after    28  host_clk     qspi_sclk        1     2.095  10.000  ok        dropped_event.dst_rst_TRELLIS_FF_Q -> host.qspi.request_toggle_TRELLIS_FF_Q.LSR
after   Crossings in neither the crossing table nor a unit section
after   none
after   28 table rows, 25 clock pairs, 1478 data paths bounded, 189 reset, 4 clock primitive and 60 RAM paths listed, 0 errors
```

The flip-flop that drives host_rst carries the name of one of its loads
after synthesis, so row 28 also matches the routed net `host_rst`. Every
path that the unit sections cover lies in one of their clock pairs.

`make plant-pnr-checks` reads the committed seed's `report.json` and
`crossings.json` in the build folder and starts no route. Without them it
fails at once (`No such file or directory: .../top/seed2/report.json`,
make status 2), so it cannot run in CI without a routed seed. It was run with
`BUILD` set to the folder of the route above and passed, every case as
expected. Table 1 gives the new cases, judged by the check of a1a9d3b and
by that of this branch.

| Input | Before | After |
|-------|--------|-------|
| route of 1071135, seed 2 | pass, 27 rows, one crossing printed as in no table | pass, 28 rows, 0 errors |
| a host_clk register read by a tone_clk flip-flop at 2 ns | pass, printed as in no table | fail, 1 error |
| a split register read by a host_clk flip-flop at 2 ns | pass, counted in the split's section | fail, 1 error |
| route of 1071135 against a table without row 28 | not a case | fail, 2 errors: row 28 has no table row, and the clear of the toggle is in no table |
| read data 25 ns behind a reset path of 30 ns | fail, 32 errors | fail, 33 errors, the reset path also over row 28 |

The failing lines of the new cases:

```
ERROR host_clk -> tone_clk: host.planted_TRELLIS_FF_Q -> eq.planted_TRELLIS_FF_Q.DI (data, 2.000 ns) is in no row of the crossing table and in no unit's crossing section
ERROR sample_clk -> host_clk: split.planted_TRELLIS_FF_Q -> host.planted_TRELLIS_FF_Q.DI (data, 2.000 ns) is in no row of the crossing table and in no unit's crossing section
ERROR host_clk -> qspi_sclk: dropped_event.dst_rst_TRELLIS_FF_Q -> host.qspi.request_toggle_TRELLIS_FF_Q.LSR (reset, 2.095 ns) is in no row of the crossing table and in no unit's crossing section
```

## Not checked

The route is of release 2.1's tree, not of a0c058a. Between the two the
host port clears its read data register in host_rst, STATUS masks lock
and alignment with the sample domain's state, and the table-not-ready
event comes from a counter step. None of these adds a path between two
clocks as far as the RTL was read, but no path file of a0c058a exists.
Seeds 1, 3 and 4 and grade 8 were not routed. The argument for row 28 was
not simulated again; the testbench and its reset_host case were not run.
The rows of the unit sections are matched by instance and clock pair,
not by register, so a new crossing inside one of those units in a listed
pair still passes.
