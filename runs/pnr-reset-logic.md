# pnr-reset-logic  Resets out of the next-state logic, with the monitor joined

## Cause

In pnr-reset-copies the worst link_clk and sample_clk paths started at a
unit's reset copy and ran through logic, not only into flip-flop resets.
The FFT's frame positions (`fft_tag`) forced their next values to zero
under reset in combinational logic, and those next values drive the stage
controls of all four pipelines. The framer's flush was the OR of the link
reset and the synchronized tone reset, and it entered the frame sequence
logic ahead of `mark_due`.

## Fix

Commit 14d6d8b moves both resets onto the flip-flops. The frame position
registers of `fft_tag` take the reset on their own, and the next values no
longer see it. The framer is flushed by the synchronized tone reset alone,
because the link reset already clears every register that the flush acts
on. Commit 61005c9 also takes the write out of the frame FIFO's pointer
subtraction (see ooc-link), and commit ebe4228 gives every pilot reference
its own adder with a select decoded a stage early (see ooc-pilot).

A second register per unit after the copy ring was tried in a62aaa8 and
withdrawn in cb1c6ee. The second registers were placed at the centroid of
units spread over the device, and on seed 2 the equalizer's register sat
5.4 ns from the logic that uses the reset in its enables.

## Runs

Every run used nextpnr-ecp5 0.11 on grade 8 with router2, `--placer static`
and `--threads 3`, without `--timing-allow-fail`, on a netlist synthesized
from a clean export of the named commit. Up to four full-size runs of
other work were on the machine at the same time. Table 1 gives the achieved
frequencies in MHz. The first column is the best run of pnr-reset-copies,
before the monitor unit was joined.

| Clock      | Target | Copies, seed 2 | 14d6d8b, seed 2 | 14d6d8b, seed 3 | 14d6d8b, seed 4 | 2c73657, seed 2 | 2c73657, seed 3 |
|------------|-------:|---------------:|----------------:|----------------:|----------------:|----------------:|----------------:|
| tone_clk   |     75 |          86.88 |           97.52 |           95.50 |           75.62 |       **67.49** |          100.39 |
| link_clk   |    100 |      **96.79** |          111.91 |          112.15 |       **95.72** |          111.73 |          117.41 |
| sample_clk |    100 |      **96.06** |       **92.58** |          101.20 |       **63.24** |       **88.91** |       **77.87** |
| host_clk   |     50 |          78.83 |           77.19 |           78.48 |           54.19 |           54.87 |           72.19 |
| qspi_sclk  |     50 |         101.85 |           67.80 |           86.81 |           76.06 |           85.76 |           78.93 |

Figures in bold miss their target. Seed 3 of 14d6d8b met every clock and
nextpnr exited with status 0. `flow/check_crossings.py` found all 15 clock
pairs within their bounds on seeds 2, 3 and 4 of 14d6d8b. No log holds a
hold (min delay) violation line, which nextpnr prints when it finds one.

Seed 1 of 14d6d8b was stopped after 85 router2 iterations with 448 wires
still overused. Seeds 1 and 4 of 2c73657 were stopped during routing with
6,153 and 559 wires overused, when the reset change was withdrawn.

`make -j4 pnr-seeds` on cb1c6ee (the fixes of 14d6d8b, 61005c9 and
ebe4228 with one reset register per unit) was stopped during routing at
the end of the time set for closure. After placement nextpnr estimated
every clock met on seed 1 (sample_clk 105.43, tone_clk 87.76, link_clk
112.94 MHz), but its router had 203 wires overused after 175 iterations.
Seeds 2, 3 and 4 still had 1,129, 937 and 658 overused after 29 to 44
iterations, and seed 3's placement estimate missed sample_clk (70.49 MHz)
and link_clk (85.21 MHz).

## Worst Paths

```
14d6d8b seed 2  sample 10.80 ns  split.sample_rst -> split.slot_tag_a CE       copy 4.38 ns from the split
14d6d8b seed 3  sample  9.88 ns  fft.pipe[3].twiddle1.w_ir -> MULT -> mult_ir   2.37 + 4.05 ns routing
14d6d8b seed 4  sample 15.81 ns  sync.en -> sync.correlator.c32 CE              one net, 15.42 ns routing
14d6d8b seed 4  link   10.45 ns  link.frame_out.word2 -> word_share             8.60 ns routing
14d6d8b seed 4  tone   13.22 ns  pilot.stage_idx[5] -> pilot.ref_phase         13 levels
2c73657 seed 2  tone   14.82 ns  eq.lane[0].unit.rst -> eq.hrsp_rdata LSR       5.44 + 8.51 ns routing
2c73657 seed 3  sample 12.84 ns  fft.pipe[1].twiddle3.w_ii -> MULT -> mult_ii   operand 5.92 ns from the MULT
```

The reset paths of pnr-reset-copies no longer appear on the FFT or the
framer. The sample_clk paths that remain are of two kinds. The FFT's
multipliers are placed far from their operand registers, because the lane
uses 136 of the 156 MULT18X18D sites and the DSP rows are fixed. The sync
unit's word enable `en` is one register that drives the clock enables of
about 4,000 flip-flops, and on seed 4 the unit was spread across the
device. Both vary strongly with the seed.

## Not Done

The committed seed (2) has not met sample_clk on any netlist, so no run
meets the sign-off rule, and `make bit` was not run. The `pnr` target ran
on 2c73657 only and failed on tone_clk and sample_clk. No routed run of
cb1c6ee, the current netlist, finished. Grade 7 was not run.
The sync unit's enable was not duplicated, because it is outside the reset
lines of that unit. The FFT multipliers were not moved to hand-placed
MULT18X18D cells with their own input and output registers, which would
remove both routing hops, because the FFT bench would then need the
multiplier model.
