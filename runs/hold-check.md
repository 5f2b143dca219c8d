# hold-check  Hold check of the routed seeds and the cases built to fail it

## Cause

`hold-seeds` grepped each seed log for "hold slack", which nextpnr-ecp5
0.11 never prints, so it failed on every seed whatever the routing. The
installed binary holds the strings `%zu Hold/min time violations (showing
10 worst paths):` and `Hold/min time violation for path '` (`strings` on
`/usr/local/bin/nextpnr-ecp5`), and nextpnr prints them only when its own
analysis finds a violation. A clean log therefore cannot be told from a
log without hold analysis, and the question was whether that analysis can
find a violation at all.

## Fix

`flow/check_hold.py` passes a seed only when its log has finished routing,
has a timing report after `Routing complete.`, holds no hold violation
line, and the bound of `flow/hold_bound.py` on the seed's routed netlist
ends on a pass. It exits 1 on a violation and 2 when a log, report or
verdict is missing. The bound runs inside nextpnr (`--run`) and is
described in section 8.4 of `doc/interface.rst`. The seed rule now writes
`routed.json`, and `hold-seeds` runs the bound and the check on each of the
four seeds without starting a place and route. `make hold-cases` (in CI)
routes the designs of `tests/cases/hold_skew.sv` and requires each verdict.

## Runs

`make hold-cases` was run at commit 31a5eba and took 29 s. Table 1 gives its
result, with the verdict that the earlier grep would have given.

| Design            | Clock                    | nextpnr exit | nextpnr hold line | Bound worst slack | Check  | Grep   |
|-------------------|--------------------------|-------------:|-------------------|------------------:|--------|--------|
| hold_capture_late | capture through 8 LUTs   |            0 | none              |         -3.906 ns | exit 1 | FAIL   |
| hold_launch_late  | launch through 8 LUTs    |            1 | -2.93 ns          |         +4.506 ns | exit 1 | FAIL   |
| hold_global       | global, 32 registers     |            0 | none              |         +0.334 ns | pass   | FAIL   |
| hold_multiplier   | global, with MULT18X18D  |            0 | none              |         +0.334 ns | pass   | FAIL   |

```
as expected  hold_capture_late
as expected  hold_launch_late
as expected  hold_global
as expected  hold_multiplier
as expected  log cut after routing
as expected  bound missing
```

The failing case is the one nextpnr misses. Its capture clock arrives
8.139 ns after the clock pin in the slow corner and the data at 4.464 ns.
nextpnr's report of the pair shows the 1.44 ns of LUT delay as a
clock-to-clock delay in its favour and counts only the last clock net of
each end:

```
Info: clk-to-clk  1.44  1.44 Net  (59,47) -> (58,47)
Info:   clk-skew  3.16  4.60 Net  (59,47) -> (58,47)
```

The mirror pair, which meets hold by several nanoseconds, is the one
nextpnr reports, with the least clock-to-Q (0.33 ns, against 0.40 ns in
its setup path) and the same 0.52 ns of routing as its setup path:

```
ERROR: Hold/min time violation for path 'posedge clock_tap[8]' -> 'posedge clk$TRELLIS_IO_IN':
Info: clk-to-clk -1.44 -1.44 Net  (62,39) -> (63,39)
Info:   clk-skew -2.11 -3.55 Net  (62,39) -> (63,39)
Info:   clk-to-q  0.33 -3.22 Source launch_TRELLIS_FF_Q.Q
Info:    routing  0.52 -2.70 Net launch (62,39) -> (63,39)
Info:       hold -0.23 -2.93 Source capture_TRELLIS_FF_Q.M
```

A Python script run by hand with `--run` on the routed hold_capture_late
printed `ctx.getPipDelay` of every routed pip and `ctx.getNetinfoRouteDelay`
of every sink. The pips have distinct least and greatest figures, 1.1
times those of the Trellis `interconnect.json` (0.154 and 0.169 ns on a
f_to_span2hw_w1 pip, Trellis 0.140 and 0.153 ns), and the route delay of
each sink is the sum of the greatest figures. The bound repeats that
comparison on every sink it reads.

No seed of the current netlist was routed. The seed rule for seed 1
(`make PNR_THREADS=3 build/top/seed1/report.json`, with `--write`) on the
netlist of `make synth` at 67c0e5d was terminated by a signal after 37
minutes, in router2 iteration 50 with 918 wires overused. The current
netlist has not been routed on any seed (README, status of the whole
device). The
whole lane was then placed and routed at 14d6d8b, the last netlist that
met every clock (run pnr-reset-logic), with the seed rule's command, seed
3, `--threads 3` and `--write`. It routed in 25 minutes, met every clock
with the figures of pnr-reset-logic to the last digit (sample_clk 101.20,
tone_clk 95.50, link_clk 112.15 MHz), and its log holds no hold line.
`make hold-seeds TOP_BUILD=... PNR_SEEDS=3 TOP_LPF=...` on that seed made
the bound in 3.7 minutes and passed:

```
Clock                                       Pins  Worst ns  Failing
host_clk                                    3937     0.295        0
link_clk                                    1668     0.295        0
qspi_sclk$TRELLIS_IO_IN                      226     0.295        0
sample_clk                                 41606     0.295        0
tone_clk                                   33426     0.295        0

nextpnr route delay of the 287811 sinks read: 233562 equal to the sum of greatest pip delays, 54249 zero, 0 other
clock nets on global or edge clock networks: 5, with 11001 fixed joints counted as zero delay

hold bound: pass, worst slack 0.295 ns
hold: pass, no violation in build/old14d/build/top/seed3/pnr.log, bound in build/old14d/build/top/seed3/hold_bound.txt met
```

The worst connection on every clock is a register that feeds its own slice
through a LUT: clock 0.249 ns, clock-to-Q 0.328 ns, route 0.199 ns, hold
0.232 ns. With the slice DI and M hold times raised by 0.6 ns in a copy of
the database (`TRELLIS_DB`), the same netlist failed with 14,522 capture
pins below zero and the worst at -0.305 ns, and the check exited 1.

Three faults of the bound were found on the way and fixed before the
committed figures. It stopped on the global clock of hold_global ("broken
route"), because the global network joins its pips by fixed wires. It ran
for 30 minutes on the whole lane without an answer. It then stopped on the
IOLOGIC modes IDDRXN and ODDRXN, which nextpnr uses for the gearboxes.

## Not Checked

* No routed netlist of the current design exists, so `hold-seeds` has not
  passed on it. On the current tree it fails with no log or bound for
  seeds 2, 3 and 4 and an unfinished log for seed 1.
* The routed registered multipliers of the lane (c0edd28 and later) were
  bounded only in hold_multiplier, not in a routed lane.
* The skew of the global and edge clock networks above the last fixed
  spine, tap or branch wire is taken as zero, because neither nextpnr nor
  the Trellis database has a figure for those wires. The worst slack of
  0.295 ns on the lane is the margin for it.
* Grade 7 was not bounded. `HOLD_SPEED=7` reads its database, but no grade
  7 route exists.
* Paths from pins and to pins, the IOLOGIC reset and alignment inputs,
  which have no hold figure in the database, and paths between clock roots
  are not part of the bound.

## I/O-cell case

The bound's rule for the quad-SPI registers in the I/O cells (397c54c) had
no case that must fail. d515bfd adds `hold_io_late`, whose capture register
is packed into the SIOLOGIC of pin A5 (`syn_useioff`) on the clock delayed
through the eight LUTs. `make hold-cases` at d515bfd fails it at the
I/O-cell input, as required, in 45 s for all five designs:

```
clk$TRELLIS_IO_IN: slack -5.361 ns, launch_TRELLIS_FF_Q -> q$tr_io$IOL.TXDATA0, slow corner,
  data 3.476 ns, capture clock 8.837 ns, hold 0.000 ns
as expected  hold_io_late
```

With the OREG capture left out of the rule, the bound found no register
pair on the same route and the case was missed.
