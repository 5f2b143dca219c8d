# pnr-checks  Named clock verdict and bounds on every crossing path

## Cause

The seed verdict of `mk/top.mk` called `flow/fmax.py` with no clock
names, so each clock in the report was judged only against the target
that nextpnr had applied to it. nextpnr drops a FREQUENCY NET line whose
net no longer exists and times that clock at its default target, and a
clock with no register path has no figure at all. A report with
sample_clk at 60 MHz against 12 MHz and no link_clk passed as met.

`flow/check_crossings.py` read the one worst path that nextpnr reports
for each pair of clocks and skipped a pair whose worst path ended at an
LSR pin. LSR is the set and reset input of every ECP5 flip-flop, so every
data path of such a pair went unbounded whenever the reset path was the
longer. That includes host_clk to qspi_sclk, which carries the read data
register of row 3 of Table 8.1 of the specification (10 ns). On the route
of this run four pairs were skipped:

```
  host_clk -> link_clk     4.37 ns  reset pin, not bounded
  link_clk -> sample_clk   4.96 ns  reset pin, not bounded
  link_clk -> tone_clk     2.84 ns  reset pin, not bounded
  tone_clk -> sample_clk   4.70 ns  reset pin, not bounded
14 clock pairs, 0 errors
```

Because nextpnr's worst path of a pair is taken over every endpoint, the
data paths of these four pairs were in fact below 4.96 ns, so the verdict
on this route was not wrong. It would have passed any data path shorter
than a reset path longer than the bound.

## Fix

The verdict now passes `TOP_CLOCKS` (sample_clk, tone_clk, link_clk,
host_clk, qspi_sclk) and the constraints to `flow/fmax.py`, which takes
each frequency from its FREQUENCY statement. A named clock that is
missing or constrained otherwise fails, and so does a clock in the
report that is not named. `fmax.py` no longer runs without names.
`pnr-try` prints the same verdict, and `pnr`, `pnr-seeds`, `hold-seeds`
and the release take it through `PNR_CHECK`.

nextpnr reports only the worst path of each pair, and its
`set_false_path` does nothing, so the reset paths cannot be set aside in
its report. Its `--detailed-timing-report` gives an arrival for every
endpoint, but on a route of the host port alone (host_clk and qspi_sclk
at 67 MHz, tone_clk at 100 MHz, seed 1) 28 of its 169 crossing endpoints
held a second entry under the same launching clock with a figure above
nextpnr's own worst path of the pair (5.373 ns on
`qspi.out_shift_TRELLIS_FF_Q_18.DI` against 1.62 ns), so its entries
cannot be read as arrivals. It also cannot be written for an existing
route: a routed netlist loaded again with `--no-route` gets no timing
analysis, and without it the global router fails on the bound clock nets.

`flow/crossing_paths.py` therefore runs inside nextpnr on the routed
netlist (`--run`, as the hold bound does). For each capture pin (flip-flop
DI, M, CE and LSR, distributed RAM write port, EBR, multiplier and I/O
register inputs, ECLKSYNCB STOP and CLKDIVF RST) it finds the worst path
from each other clock, with nextpnr's route delay of every net and the
greatest Trellis cell figures of the grade. An LSR pin of a flip-flop
with SRMODE ASYNC is a reset assertion, and one with a synchronous reset
is a data pin. Each register is also given every name of its output bit
in the synthesized netlist, because the routed net keeps one name only.
`flow/check_crossings.py` now reads that path file, the constraints and
Table 8.1. Every data path is held to one period of the faster clock
(10 ns between host_clk and qspi_sclk) and to its row's bound where that
is tighter. Reset, clock primitive and distributed RAM paths are listed
apart. The check fails on a row with no path, on a clock without a
FREQUENCY statement, and on a worst path of nextpnr's report that the
path file lacks or gives shorter. The old per-pair reading is replaced by
that last comparison.

The method was compared with nextpnr's detailed report on the host port
route above. All 169 crossing endpoints that nextpnr lists are in the
path file, each equal within 2 ps to one of nextpnr's entries, and the
worst path of each of the four pairs equals nextpnr's. The path file has
one endpoint more (`bridge.done_write_TRELLIS_FF_Q.DI` from tone_clk).

## Runs

`make pnr` routed committed seed 2 on grade 7 from the tree of 1071135
(RTL, constraints and floorplan of release 2.1) with three threads in
22 min. The clocks are those of run release-2.1:

```
Info: Max frequency for clock '$glbnet$qspi_sclk$TRELLIS_IO_IN': 148.92 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock                '$glbnet$tone_clk': 90.03 MHz (PASS at 75.00 MHz)
Info: Max frequency for clock              '$glbnet$sample_clk': 105.76 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock                '$glbnet$link_clk': 122.01 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock                '$glbnet$host_clk': 67.46 MHz (PASS at 50.00 MHz)
```

The path file of the seed took 1 min 47 s. `pnr-seeds` makes the path
files of its seeds one after another in its verdict loop, so it will take
about 7 minutes more for four seeds.
With the new scripts `make pnr` passed: every clock named and met, all 27
rows of Table 8.1 found, 1,478 data paths of 25 clock pairs within their
bounds, 189 reset, 4 clock primitive and 60 distributed RAM paths listed,
and the region check. Some lines of the crossing check:

```
  3  host_clk     qspi_sclk       32     2.816  10.000  ok        host.qspi.read_hold_TRELLIS_FF_Q -> host.qspi.out_shift_TRELLIS_FF_Q_4.M
  5  host_clk     tone_clk       161     9.312  13.333  ok        host.bridge.held_addr_TRELLIS_FF_Q_2 -> observe.snr.held_lane_TRELLIS_FF_Q.DI
 23  host_clk     link_clk        12     4.398  80.000  ok        serializer.serializer_rst_LUT4_Z_D_TRELLIS_FF_Q -> link_data[7]$tr_io$IOL.LSR
tone_clk       sample_clk       8     1.346  10.000     3     4.702    11       0  ok
    sample_clk -> tone_clk       4.068 ns  file   4.276  agrees   data  split.pair_tag_b_TRELLIS_FF_Q_30.M
27 table rows, 25 clock pairs, 1478 data paths bounded, 189 reset, 4 clock primitive and 60 RAM paths listed, 0 errors
```

Eleven of nextpnr's fourteen worst paths are equal in the path file. The
other three are longer by 0.030 ns (I/O register setup of 0.130 ns
against nextpnr's 0.1 ns), 0.153 ns (carry chain) and 0.208 ns (wide
multiplexer), where nextpnr splits a Trellis arc between the two halves
of a slice and the script takes the whole arc for each.

`make plant-pnr-checks` (`flow/plant_pnr_checks.py`) writes planted
copies of the seed's report and path file and requires each verdict.
Table 1 gives the result of the old and the new scripts.

| Input | Before | After |
|-------|--------|-------|
| seed 2 report, clocks | pass, each clock against nextpnr's own target | pass, five named clocks at 100, 75, 100, 50 and 50 MHz |
| sample_clk 60 MHz at a 12 MHz target, no link_clk | pass | fail, `CONSTRAINED, 100.00 wanted` and `link_clk no figure in the report` |
| seed 2 report and path file, crossings | pass, 14 pairs, 4 skipped as reset pin | pass, 27 rows, 1,478 data paths |
| host_clk to qspi_sclk worst path a 30 ns reset path, read data paths at 25 ns | pass, `30.00 ns reset pin, not bounded` | fail, 32 errors on row 3 |
| seed 2 with row 3 bounded at 2.316 ns (`--bound 3=2.316`) | no such option | fail, 5 paths of row 3 over it |
| row 3 removed from the path file | no path file read | fail, `row 3 (read data register): no routed path found` |
| path file missing | no path file read | fail |

A missing nextpnr fails the path file rule with status 127, a seed that
was not routed fails it with no rule for `routed.json`, and `fmax.py`
without clock names exits with status 2.

The crossing check prints one path that is in neither Table 8.1 nor a
unit's crossing section: host_rst asserts the reset of the request toggle
on qspi_sclk, 2.095 ns on this route.

## Not checked

Seeds 1, 3 and 4 were not routed, and `pnr-seeds`, `hold-seeds` and
`release` were not run, so the restored checks have judged committed
seed 2 alone. `plant-pnr-checks` needs a routed committed seed and is not
part of CI or the release. Grade 8 was not run. The path file keeps the
worst path of each clock into each pin, so a second register of the
same clock into a pin is covered by that figure but not named. The
distributed RAM paths, up to 6.536 ns from tone_clk to link_clk in the
link FIFOs, and the reset paths are listed without a bound. The patterns
that tie rows to registers follow the names that synthesis gives, and a
rename makes a row fail as not found rather than pass.
