# ooc-pilot  Out-of-context timing of the pilot estimate

## 1 Result

`make ooc-pilot` synthesizes `pilot_estimate` with yosys (`read_slang`,
`synth_ecp5`) and places and routes it out of context with nextpnr-ecp5 0.11
on the LFE5U-85F in CABGA554 at 100 MHz, seed 1, grade 8 and grade 7. The
unit runs on tone_clk at 75 MHz, so 100 MHz keeps a third in hand. The same
netlists were also routed with seeds 2, 3 and 4 by calling nextpnr-ecp5 with
the options of `flow/ooc.sh` and another `--seed`.

Table 1 gives the achieved frequency in MHz of the design with the window
term removed (commit e1ed68b) and of the design before it.

| Grade | Seed | Without window term | With window term |
|-------|------|--------------------:|-----------------:|
| 8     | 1    |              150.49 |           151.91 |
| 8     | 2    |              144.47 |           157.68 |
| 8     | 3    |              146.18 |           154.42 |
| 8     | 4    |              141.18 |           155.45 |
| 7     | 1    |              119.18 |           137.57 |
| 7     | 2    |              131.03 |           138.03 |
| 7     | 3    |              130.33 |           128.62 |
| 7     | 4    |              131.68 |           130.55 |

Every run meets 100 MHz. The tightest figure is 119.18 MHz on grade 7,
seed 1, which is 19 % over the target and 59 % over 75 MHz. The longest
path of grade 8, seed 1 is still the read, add and write of one pilot
reference (6.65 ns). On grade 7, seed 1 it is the pilot value removal into
its register (8.39 ns), one LUT and an 18-bit carry chain behind a route of
4.13 ns between placement regions.

```
clk                                        150.49 MHz  target  100.00  met
clk                                        119.18 MHz  target  100.00  met
```

Table 2 compares the resources with the customer's estimate for the pilot
phase estimate and rotation. The rotation of the data tones is done by the
CORDICs of the equalizer lanes and is not in these figures.

| Resource             | Used  | Before | Estimate | Note                                |
|----------------------|------:|-------:|---------:|-------------------------------------|
| LUT (TRELLIS_COMB)   | 4,976 |  5,055 |    7,500 | 2,136 LUT4, 1,023 CCU2C, RAM slices |
| Flip-flops           | 2,489 |  2,504 |          |                                     |
| EBR (DP16KD)         |     0 |      0 |        8 |                                     |
| RAM slices (RAMW)    |    64 |     64 |          | phase memory, tag slots and FIFO    |
| MULT18X18D           |     0 |      0 |        0 |                                     |

## 2 Window Term Removed

The estimate no longer subtracts the phase that the tag's window field
predicts, and its slope is the fitted slope alone. This removes the window
phase generator, one 16-bit subtraction and the 24-bit slope sum with its
saturation, 79 LUTs and 15 flip-flops. The unit is otherwise unchanged.
The grade 8 figures fell by 1 to 14 MHz and grade 7 seed 1 by 18 MHz,
while grade 7 seeds 3 and 4 rose. No path through the removed logic was
critical before, so the change is read as placement spread of the
out-of-context runs, which place the unit with unconstrained ports.

The CORDIC alone takes 472 CCU2C, 516 LUT4 and 993 flip-flops in a
separate synthesis. Both table hypotheses have their own fit and residual
path, which is most of the rest.

## 3 Closure

The first run missed on grade 8 and stopped before grade 7.

```
Warning: Max frequency for clock 'clk': 59.34 MHz (FAIL at 100.00 MHz)
```

The critical path ran from the residual magnitude through the shift-and-add
square of the fit error, eight carry chains in one cycle (16.8 ns). The rows
of the square are now added as a tree over three register stages, and the
rounding of the fit error and its magnitude got their own stages. The error
pass grew from 22 to 25 cycles, which the pair budget absorbs.

The second run met both grades but used 6,277 LUTs. yosys built each CORDIC
micro-rotation as an adder, a subtractor and a multiplexer, 845 CCU2C for
the CORDIC alone. The direction now enters as an inversion of the second
operand with a carry-in, one adder per word, and the table gap is
registered before the fit_ok compare. The third run's longest path went
from the pilot index through the sign lookup, the pilot value removal and
the half-plane fold into the first CORDIC register. The removal now has its
own register, which costs one cycle of latency.

Table 3 gives the runs on seed 1.

| Run | Change                                   | Grade 8 | Grade 7 |      LUT |       FF |
|-----|------------------------------------------|--------:|--------:|---------:|---------:|
| 1   | first build                              |   59.34 | not run | not kept | not kept |
| 2   | square over three stages                 |  132.15 |  117.54 |    6,277 |    2,433 |
| 3   | one adder per CORDIC word, gap register  |  136.50 |  120.93 |    5,002 |    2,460 |
| 4   | pilot value removal registered           |  151.91 |  137.57 |    5,055 |    2,504 |
| 5   | window term removed                      |  150.49 |  119.18 |    4,976 |    2,489 |

## 4 Reference Update for the Full Lane

In the full lane the read, add and write of one pilot reference became the
longest tone_clk path on seed 4 (13.2 ns against 13.3 ns), with a 6 ns
route on the stage index. Each reference now has its own adder, and its
select is decoded from the stage index one stage early, so the index reaches
only a clock enable. `make ooc-pilot` at commit ebe4228 gave the figures of
Table 3, in MHz, on seed 1. Seeds 2 to 4 were not rerun.

| Grade | Before | After  |
|-------|-------:|-------:|
| 8     | 150.49 | 171.47 |
| 7     | 119.18 | 166.14 |

The unit now takes 4,999 LUT cells and 2,505 flip-flops, against 4,976 and
2,489 before. `make test-pilot test-pilot-4state` passed (335 checks each).

## 4 Not Checked

The report of this flow holds setup figures only, so hold was not checked. The unit was timed
alone with unconstrained ports, and the full device was not routed with it.
Grade 7 figures come from the nextpnr timing data for that grade, not from
a device.
