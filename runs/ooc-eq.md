# ooc-eq  Out-of-context timing of the rotation and equalizer lanes

## 1 Result

`make ooc-eq` synthesizes `eq_engine` with yosys (`read_slang`,
`synth_ecp5`) and places and routes it out of context with nextpnr-ecp5 0.11
on the LFE5U-85F in CABGA554 at 100 MHz, seed 1, grade 8 and grade 7. The
unit runs on tone_clk at 75 MHz, so 100 MHz keeps a third in hand. The same
netlist was also routed with seeds 2, 3 and 4 by calling nextpnr-ecp5 with
the options of `flow/ooc.sh` and another `--seed`.

Table 1 gives the achieved frequency of the present design in MHz, with
the estimate tag check and the withdrawal handling of section 3 and the
rewrite for Icarus of section 4.

| Grade | Seed | clk (tone_clk) |
|-------|------|---------------:|
| 8     | 1    |         143.84 |
| 8     | 2    |         142.53 |
| 8     | 3    |         131.11 |
| 8     | 4    |         134.12 |
| 7     | 1    |         123.85 |
| 7     | 2    |         123.47 |
| 7     | 3    |         114.12 |
| 7     | 4    |         125.45 |

Every run meets 100 MHz. The tightest figure is 114.12 MHz on grade 7,
seed 3, which is 14 % over the target and 52 % over 75 MHz.

```
clk                                        143.84 MHz  target  100.00  met
clk                                        123.85 MHz  target  100.00  met
```

The longest path of seed 1 is the binding of a host request at a pass
start on both grades, from the last-column register through the free
decision to the enable of req_armed (6.95 ns with 1.48 ns of logic on
grade 8, 8.07 ns with 1.71 ns on grade 7). The paths of seed 3 end at the
enable of stat_not_ready, with 6.33 and 7.26 ns of routing. The tap loop
is 15 cycles from read to write-back against the bound of 85, so grade 7
did not need any of the 70 stages still in hand.

Table 2 compares the resources with the customer's estimate for the six
equalizer lanes.

| Resource            | Used   | Estimate | Note                                    |
|---------------------|-------:|---------:|-----------------------------------------|
| LUT (TRELLIS_COMB)  | 20,715 |   10,200 | 10,939 LUT4 and 4,060 CCU2C             |
| of which CORDICs    |  8,562 |          | six rotators, separate synthesis        |
| Flip-flops          | 19,470 |          |                                         |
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

## 3 Estimate Tag Check and Withdrawn Pairs

The top-level testbench showed that after a sample-domain reset the split
withdraws its pairs but the estimate FIFO of `pilot_estimate` keeps the
estimates made for them. The engine took the FIFO head for the next pair
and only counted the disagreement, so every later pass used the estimate
of the pair before its own. A symbol whose pilot fit was refused also left
with dec_table_ready set.

The engine now compares the number, epoch and second fields of the FIFO
head with the tag of the next symbol, pops and counts a stale estimate in
stat_tag_mismatch, and waits for its own. The comparison is registered and
is trusted only when neither the head nor the pair tags moved in the cycle
before, which keeps it off the start path. A pair withdrawn while the
engine holds it is not freed and gets no pass b, and the pass in flight
runs to its end with the columns read after the withdrawal held. pair_free
is gated by pair_ready. dec_table_ready and the model's table_ready now
also need fit_ok, and the model's adapt is a Boolean array again.

`make test-eq` was rerun with six withdrawals added to the case (140 pairs
in place of 120). Each new check was seen to fail on a planted fault in a
copy of the unit, and the eight faults of Table 3.6.9 of the specification
were all caught.

```
check: 268 data passes, 54 idle passes, 5 cut by a reset with [18, 65, 48, 83, 0] columns written, 3 requests dropped, 3 withdrawn with [45, 40, 0] columns adapted, 9 estimates discarded, loop depth 15, ...
2602 passed, 0 failed
```

Table 3 gives the figures before and after the change. The figures before
come from a rerun of the unchanged unit, which reproduced the seed 1
results of the first release.

| Figure                              | Before          | After           |
|-------------------------------------|----------------:|----------------:|
| test-eq pairs, data and idle passes | 120, 237, 62    | 140, 268, 54    |
| test-eq checks passed               | 2,559           | 2,602           |
| LUT4 and CCU2C in synthesis         | 11,053 / 4,060  | 10,848 / 4,060  |
| TRELLIS_COMB and flip-flops         | 20,829 / 19,466 | 20,624 / 19,470 |
| EBR and MULT18X18D                  | 18 / 48         | 18 / 48         |
| Grade 8, seed 1 / worst of 1 to 4   | 152.18 / 123.66 | 151.42 / 127.11 |
| Grade 7, seed 1 / worst of 1 to 4   | 136.89 / 122.99 | 129.27 / 109.75 |

The LUT count fell because the 32-bit number compare of the old mismatch
counter is gone. The worst grade 7 seed lost 13 MHz on the host binding
path, which the extra terms of the start decision lengthen. It still meets
100 MHz.

`make lint-eq` is clean. `make test-spectests` passes (126 tests). `make
test-model` fails at its first step, `dmt.cases --check`, because the
committed `tests/cases/lane_idle_gap.frames` was generated before the
change: frames 34 to 37 of that case have a refused pilot fit and now
carry flags 30 in place of 38. The pytest part of the target, run alone,
passes (34 tests). The case files belong to the lane model and were not
regenerated here.

The top-level testbench (`make test-top`) was also run, on an export of
the change with the lane cases regenerated there. The reset case now
matches the model in 43 of 43 frames (42 before) and clock_loss in 32 of
34 (18 before). The two frames left in clock_loss are out-of-lock
symbols 14 and 15 of the second segment, whose pilot estimate names table 1
in the RTL and table 0 in the model. Both passes used the estimate of
their own symbol. The comparison also reads 2 in the upper half of
TONE_COUNT3, which now counts discarded estimates, where it expects 0.

The comparison model skips the withdrawn pairs for the pilot estimate as
well, while the RTL pilot side had estimated them and adapted its
reference phases. A copy of the comparison in the build folder that runs
the pilot model on every pair the RTL pilot side freed, and pairs the
estimates by tag as the engine now does, matched 34 of 34 frames in
clock_loss and 43 of 43 in reset, with the tap read of reset equal. Only
the TONE_COUNT3 expectation then failed. Neither the comparison nor the
committed case files were changed.

## 4 Rewrite for Icarus

Icarus 13 could not compile the unit, so the top level had no four-state
run. It refused the unpacked array localparam of the CORDIC angles, the
unpacked array ports of the function that picked the decision D, and a
member select on an element of the unpacked slot pipeline, where it
stopped on an internal assertion. Once those were rewritten it refused
element 0 of the tap and X' delay arrays driven by `assign` and the
assignment of the whole pos_5 and neg_5 arrays in one statement.

The angles are now a function of the stage number, taken as a localparam
in each stage. The slot pipeline is a packed array of slot_t shifted in
one statement. D is picked by a conditional in place, element 0 of each
delay array is set in an `always_comb`, and pos_5 and neg_5 are copied
element by element. `make lint-eq` now also elaborates the unit with
Icarus, and it failed on the old `eq_cordic.sv` in a copy of the
repository. The CORDIC alone was proved equal to the old one by
`equiv_make`, `equiv_simple -seq 2` and `equiv_induct` in yosys (1,026
equivalence cells proven), and the same proof failed with one angle
constant changed by one. The lane was not proved, and rests on the
bit-exact test.

Table 4 gives the figures before and after the rewrite. The test and
synthesis figures before come from the same commands on the unchanged
unit. TRELLIS_COMB and the frequencies before are those that section 1
gave before the rewrite.

| Figure                              | Before          | After           |
|-------------------------------------|----------------:|----------------:|
| test-eq checks passed               | 2,602           | 2,602           |
| Icarus compile of the unit          | refused         | passes          |
| LUT4 and CCU2C in synthesis         | 10,848 / 4,060  | 10,939 / 4,060  |
| TRELLIS_COMB and flip-flops         | 20,624 / 19,470 | 20,715 / 19,470 |
| EBR and MULT18X18D                  | 18 / 48         | 18 / 48         |
| CORDIC alone, LUT4 / CCU2C / FF     | 663 / 382 / 791 | 663 / 382 / 791 |
| Grade 8, seed 1 / worst of 1 to 4   | 151.42 / 127.11 | 143.84 / 131.11 |
| Grade 7, seed 1 / worst of 1 to 4   | 129.27 / 109.75 | 123.85 / 114.12 |

The LUT4 count rose by 91 (0.8 %) with the same flip-flops, carry cells,
EBRs and multipliers. This is within the spread of the ABC mapping. Each
of the four edits applied alone to the old unit gave 10,935 to 11,221
LUT4, and the CORDIC edit alone, which leaves the CORDIC netlist unchanged
when synthesized by itself, gave 10,958. The seed 1 frequencies fell by 5
to 8 MHz and the worst of the four seeds rose by 4 on both grades, on
paths in the engine that the rewrite did not touch.

## 5 Not Checked

The runs are out of context, so the timing of the unit's ports to its
neighbours is not constrained, and the host request crossing into tone_clk
lies outside the unit. The LUT figures of the CORDIC and lane come from separate
synthesis and are estimates of their share of the whole. No run was made
with the rest of the design, where routing is longer.

The unit testbench uses a behavioural tone buffer. It moves to another
pair in the cycle in which pair_ready falls, which is earlier than the
split moves its read slot. A stale estimate that equals the next symbol in
number, epoch and second, as after a sample reset within a few symbols of
lock, is not tested, and the engine cannot tell it from its own.
