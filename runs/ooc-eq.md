# ooc-eq  Out-of-context timing of the rotation and equalizer lanes

## 1 Result

`make ooc-eq` synthesizes `eq_engine` with yosys (`read_slang`,
`synth_ecp5`) and places and routes it out of context with nextpnr-ecp5 0.11
on the LFE5U-85F in CABGA554 at 100 MHz, seed 1, grade 8 and grade 7. The
unit runs on tone_clk at 75 MHz, so 100 MHz keeps a third in hand. The same
netlist was also routed with seeds 2, 3 and 4 by calling nextpnr-ecp5 with
the options of `flow/ooc.sh` and another `--seed`.

Table 1 gives the achieved frequency of the final design in MHz.

| Grade | Seed | clk (tone_clk) |
|-------|------|---------------:|
| 8     | 1    |         152.18 |
| 8     | 2    |         123.66 |
| 8     | 3    |         140.02 |
| 8     | 4    |         140.13 |
| 7     | 1    |         136.89 |
| 7     | 2    |         122.99 |
| 7     | 3    |         134.99 |
| 7     | 4    |         129.68 |

Every run meets 100 MHz. The tightest figure is 122.99 MHz on grade 7,
seed 2, which is 23 % over the target and 64 % over 75 MHz.

```
Info: Max frequency for clock 'clk': 152.18 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'clk': 136.89 MHz (PASS at 100.00 MHz)
```

The longest path of seed 1 on grade 7 is the rounding and saturation of Y
(7.30 ns, 2.75 ns of logic), and on grade 8 the binding of a host request
at a pass start (6.57 ns). The tap loop is 15 cycles from read to
write-back against the bound of 85, so grade 7 did not need any of the 70
stages still in hand.

Table 2 compares the resources with the customer's estimate for the six
equalizer lanes.

| Resource            | Used   | Estimate | Note                                    |
|---------------------|-------:|---------:|-----------------------------------------|
| LUT (TRELLIS_COMB)  | 20,829 |   10,200 | 11,053 LUT4 and 4,060 CCU2C             |
| of which CORDICs    |  8,562 |          | six rotators, separate synthesis        |
| Flip-flops          | 19,466 |          |                                         |
| EBR (DP16KD)        |     18 |       18 | two for taps, one for tables, per lane  |
| MULT18X18D          |     48 |       36 | eight per lane                          |

The six CORDICs, 1,427 LUT4 sites and 791 flip-flops each when synthesized
alone, do the rotation that the customer's estimate places with the pilot
estimate (7,500 LUTs for both). Without them a lane takes about 1,640 LUT4
sites, and the six lanes with the controller come to about 10,600 against
the 10,200 estimated. Each lane uses eight multipliers, because the
three-multiplier complex product needs 19-bit factors.

## 2 Closure

The first build met grade 8 by 0.2 % and missed grade 7.

```
Info: Max frequency for clock 'clk': 100.19 MHz (PASS at 100.00 MHz)
Warning: Max frequency for clock 'clk': 92.90 MHz (FAIL at 100.00 MHz)
```

On grade 8 the path ran from the column counter through the last-column
compare, the pass start decision and its fan-out to the host request
registers, 1.65 ns of logic and 8.33 ns of routing. The last column, the
pair gap and the busy state of pass b are now registers, so the start
decision sees only flip-flops and the estimate FIFO.

The second build reached 108.74 MHz on grade 8 and 93.52 MHz on grade 7.
On grade 7 the decision D was formed by a subtract, an absolute value, a
multiplexer and a negation in one cycle (10.69 ns). The negated multiples
of 2a are now computed two stages earlier, and D is picked from them by a
four-bit code that the level stage forms. On grade 8 the path ran through
the negation of the angle and the quadrant multiplexer of the CORDIC
(9.20 ns), which the third build still showed at 111.33 MHz on grade 7.
The input and the negated angle now have their own register, which adds a
cycle to the CORDIC and none to the tap loop.

Table 3 gives the runs on seed 1.

| Run | Change                                   | Grade 8 | Grade 7 |   LUT4 |  CCU2C |
|-----|------------------------------------------|--------:|--------:|-------:|-------:|
| 1   | first build                              |  100.19 |   92.90 |  9,740 |  4,046 |
| 2   | registered pass start terms              |  108.74 |   93.52 |  9,730 |  4,048 |
| 3   | D from precomputed signed multiples      |  123.14 |  111.33 | 10,751 |  4,060 |
| 4   | registered CORDIC input and angle        |  152.18 |  136.89 | 11,053 |  4,060 |

Before the first build the CORDIC had 16 stages built by yosys as an adder,
a subtractor and a multiplexer per word, and the whole unit took 11,959
LUT4 and 9,082 CCU2C in synthesis alone. Twelve stages with one adder per
word, and the one's complement fold of the slicer, brought it to the
figures of run 1.

## 3 Not Checked

The runs are out of context, so the timing of the unit's ports to its
neighbours is not constrained, and the host request crossing into tone_clk
lies outside the unit. The LUT figures of the CORDIC and lane come from separate
synthesis and are estimates of their share of the whole. No run was made
with the rest of the design, where routing is longer.
