# ooc-pilot  Out-of-context timing of the pilot estimate

## 1 Result

`make ooc-pilot` synthesizes `pilot_estimate` with yosys (`read_slang`,
`synth_ecp5`) and places and routes it out of context with nextpnr-ecp5 0.11
on the LFE5U-85F in CABGA554 at 100 MHz, seed 1, grade 8 and grade 7. The
unit runs on tone_clk at 75 MHz, so 100 MHz keeps a third in hand. The same
netlists were also routed with seeds 2, 3 and 4 by calling nextpnr-ecp5 with
the options of `flow/ooc.sh` and another `--seed`.

Table 1 gives the achieved frequency of the final design in MHz.

| Grade | Seed | clk (tone_clk) |
|-------|------|---------------:|
| 8     | 1    |         151.91 |
| 8     | 2    |         157.68 |
| 8     | 3    |         154.42 |
| 8     | 4    |         155.45 |
| 7     | 1    |         137.57 |
| 7     | 2    |         138.03 |
| 7     | 3    |         128.62 |
| 7     | 4    |         130.55 |

Every run meets 100 MHz. The tightest figure is 128.62 MHz on grade 7,
seed 3, which is 29 % over the target and 71 % over 75 MHz. The longest
path of seed 1 is the read, add and write of one pilot reference, 6.58 ns
on grade 8 and 7.27 ns on grade 7.

```
Info: Max frequency for clock 'clk': 151.91 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'clk': 137.57 MHz (PASS at 100.00 MHz)
```

Table 2 compares the resources with the customer's estimate for the pilot
phase estimate and rotation. The rotation of the data tones is done by the
CORDICs of the equalizer lanes and is not in these figures.

| Resource             | Used  | Estimate | Note                                  |
|----------------------|------:|---------:|---------------------------------------|
| LUT (TRELLIS_COMB)   | 5,055 |    7,500 | 2,191 LUT4, 1,031 CCU2C, RAM slices   |
| Flip-flops           | 2,504 |          |                                       |
| EBR (DP16KD)         |     0 |        8 |                                       |
| RAM slices (RAMW)    |    64 |          | phase memory, tag slots and FIFO      |
| MULT18X18D           |     0 |        0 |                                       |

The CORDIC alone takes 472 CCU2C, 516 LUT4 and 993 flip-flops in a
separate synthesis. Both table hypotheses have their own fit and residual
path, which is most of the rest.

## 2 Closure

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

## 3 Not Checked

The report of this flow holds setup figures only, so hold was not checked. The unit was timed
alone with unconstrained ports, and the full device was not routed with it.
Grade 7 figures come from the nextpnr timing data for that grade, not from
a device.
