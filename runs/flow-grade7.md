# flow-grade7  Grade 7 as the default flow

## Run

The flow now takes its speed grade from `SPEED`, 7 by default, for pack,
every place and route, the hold bound and the hold cases, and each
out-of-context target routes one grade with every clock held a third
above its own rate. The runs below were made on branch flow7 after those
changes, seed 1 out of context, one nextpnr thread each, three targets
at a time: `make hold-cases` on grade 7 and with `SPEED=8`,
`make ooc-monitor`, `make ooc OOC_JOBS=3` (about 14 minutes), and
`make lint-top` and `make test-top` after the ADC sequencer's reset
change. No whole-device place and route was run.

## Clock Constraints Out of Context

`--freq` gives one frequency to every clock, so a second way was needed.
A two-clock test design routed out of context with an LPF file of
`FREQUENCY NET` lines stopped before placement:

```
Info: constraining clock net 'a_clk' to 100.00 MHz
ERROR: IO 'yb[15]' is unconstrained in LPF (override this error with --lpf-allow-unconstrained)
```

The LPF route would need `--lpf-allow-unconstrained`, which the flow does
not use. A pre-pack script of `ctx.addClock` lines constrained both
clocks, and the report carried each constraint. `flow/ooc.sh` now writes
that script from the target's clock list, for example
`host_clk=67,sample_clk=133,tone_clk=100` for the monitor. Without a
constraint a clock is timed at nextpnr's 12 MHz default, and for a net
name that does not exist nextpnr only warns and goes on:

```
Warning: net 'bogus_clk' does not exist in design, ignoring clock constraint
```

`flow/fmax.py` therefore fails on a named clock missing from the report,
a clock in the report that is not named, and a constraint other than the
named one.

## Results

Table 1 gives the grade 7 figures of every unit in MHz. The earlier
figures come from runs ooc-units, ooc-split, ooc-pilot and ooc-fft, where
every clock of a unit had one target.

| Unit      | Clock      | Constraint before | Constraint now | Grade 7 | Result |
|-----------|------------|------------------:|---------------:|--------:|--------|
| fft       | sample_clk |               133 |            133 |  154.63 | met    |
| sync      | sample_clk |               133 |            133 |  138.81 | met    |
| split     | sample_clk |               133 |            133 |  140.33 | met    |
| split     | tone_clk   |               133 |            100 |  139.16 | met    |
| pilot     | tone_clk   |               100 |            100 |  161.92 | met    |
| equalizer | tone_clk   |               100 |            100 |  130.74 | met    |
| link      | link_clk   |               133 |            133 |  143.10 | met    |
| link      | sample_clk |               133 |            133 |  393.70 | met    |
| link      | tone_clk   |               133 |            100 |  139.41 | met    |
| monitor   | tone_clk   |               133 |            100 |  132.80 | met    |
| monitor   | sample_clk |               133 |            133 |  158.15 | met    |
| monitor   | host_clk   |               133 |             67 |  264.76 | met    |
| host port | host_clk   |                67 |             67 |  116.54 | met    |
| host port | qspi_sclk  |                67 |             67 |  164.20 | met    |
| host port | tone_clk   |                67 |            100 |  260.76 | met    |

```
tone_clk                                   132.80 MHz  target  100.00  met
```

`make ooc` passed. The sync unit's load check found no net above 500
loads, and the split's two crossings took 2.468 and 1.298 ns against
10 ns. The monitor's tone_clk, which failed the old 133 MHz target by
0.2 MHz, now meets its own. The figures of sync, split, equalizer, link
and monitor are those of the earlier runs to the hundredth, so the lower
constraints did not change the seed 1 placement or routing of these
units.

`make ooc-monitor SPEED=8` and `make ooc-host SPEED=8` were then run
as well. Both passed, with the figures of the earlier grade 8 runs, and
Table 2 gives them in MHz.

| Unit      | Clock      | Constraint | Grade 8 |
|-----------|------------|-----------:|--------:|
| monitor   | tone_clk   |        100 |  161.42 |
| monitor   | sample_clk |        133 |  182.08 |
| monitor   | host_clk   |         67 |  255.30 |
| host port | host_clk   |         67 |  138.39 |
| host port | qspi_sclk  |         67 |  184.74 |
| host port | tone_clk   |        100 |  301.20 |

## Hold Cases

`make hold-cases` passed on both grades. Every case ended as its table
requires, and the grade 7 run used the cell hold time of the grade 7
database (0.268 ns against 0.231 ns on grade 8). Table 3 gives the worst
slack of each case's bound in ns.

| Case              | Wanted                  | Grade 7 | Grade 8 |
|-------------------|-------------------------|--------:|--------:|
| hold_capture_late | bound fails             |  -5.166 |  -3.906 |
| hold_io_late      | bound fails at TXDATA0  |  -6.255 |  -5.361 |
| hold_launch_late  | nextpnr hold line       |   5.099 |   4.506 |
| hold_global       | pass                    |   0.367 |   0.334 |
| hold_multiplier   | pass                    |   0.367 |   0.334 |

The cut log and the missing bound left the check undecided on both
grades, as required.

## Checks Seen to Fail

Each new or changed check was run once on a bad input, as Table 4 gives.

| Check                  | Bad input                                         | Result                                        |
|------------------------|---------------------------------------------------|-----------------------------------------------|
| `fmax.py`              | monitor report judged with tone_clk=133 named     | FAIL, constrained to 100, 133 wanted          |
| `fmax.py`              | tone_clk left out of the list                     | FAIL, tone_clk not named                      |
| `fmax.py`              | link_clk named for the monitor                    | FAIL, no figure in the report                 |
| `fmax.py`              | report copy with tone_clk constrained to 133.01   | FAIL, 132.80 MHz missed                       |
| `fmax.py`              | report without an fmax section                    | exit 1, no fmax section                       |
| `ooc.sh`               | clock list with a net that does not exist         | exit 1, no figure in the report               |
| seed verdict           | seed folder of grade 7 judged with `SPEED=8`      | FAIL, not routed for speed grade 8            |
| hold bound rule        | the same folder, and one without a grade file     | stops before nextpnr, exit 2 from make        |
| `check_constraints.py` | tone_clk FREQUENCY line changed to 70 MHz         | FAIL, the line of each side printed           |
| `check_constraints.py` | commit 1234567, and git not on the path           | exit 1, each with its cause                   |
| `plant-grade7`         | both plants                                       | both caught                                   |

The checks of `check_growth.py` are given in run baseline-1.0.

## Reset Synchronizer

After the ADC start-up sequencer was given the clock monitor's
synchronizer in place of its own, `make lint-top` passed and `make
test-top` passed 20 of 20 cases and the divider phase 1 run. The netlist
keeps 45,426 flip-flops, and `flow/clock_loads.py` shows one
`monitor_rst` with 52 flip-flop resets, as before the change.

## CI

`make ci CI_JOBS=2 FAULT_JOBS=2` passed at commit 808525f, 17 of 17
targets in 27 min 42 s of wall time with three cores in use, synthesis
included. The planted-fault check caught 24 of 24 faults, and the hold
cases ran on grade 7.

```
ci: 17 passed, 0 failed, 1661 s
```

## Not Checked

No whole-device route was made on either grade, so `pnr-seeds`,
`hold-seeds` and `bit` have not run with the grade files and the grade
in the stamp. `make release SPEED=8` was checked only with `make -n
pnr-seeds bit`, which gives `--speed 8` to every nextpnr call and writes
8 into every seed folder. On grade 8 only the monitor and the host port
were run out of context.
