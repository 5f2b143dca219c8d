# ooc-decode-room  Sync decision enables and split room, out of context

## Cause

The grade 7 routes of run pnr-grade7 missed or nearly missed sample_clk
on two paths whose logic depth left no room for a long hop between
regions. In the sync unit (unit regions, seed 2, 10.12 ns) the state
register reached the `measuring` flip-flop through five LUTs of the
shared decision enables, one of them followed by a hop of 4.23 ns.
In the split (unit regions, seed 3, 9.97 ns) the synchronized freed count
went through the Gray-to-binary conversion, the held subtraction, the
room compare, `split_start` and the slot decode to the slot tags in one
cycle. With the band floorplan (seed 2) the split's reset copy reached
the `pair_drops` enable through `split_drop` over two hops.

```
routing  4.23  sync.pending_a_..._LUT4_Z -> sync.pending_a_..._LUT4_Z (sync.current_..._D[1])
routing  2.22  sync.pending_a_..._LUT4_D -> sync.search.done_LUT4_D_Z_LUT4_Z
setup    0.00  sync.measuring_TRELLIS_FF_Q
routing  3.64  split.alloc_slot_TRELLIS_FF_Q_DI_LUT4_C -> split.slot_tag_b_TRELLIS_FF_Q_80
```

## Fix

In `symbol_sync` the last step register of a measurement is replaced by
two decision enables, `probe_step` and `track_step`, registered from
`step7` together with the state of that cycle. The state moves only at a
decision, at `search_done` or at the trigger, and no measurement runs in
IDLE or SEARCH, so each enable equals the old `step8` with the present
state. The decisions are taken ahead of the state's own transitions, so
the state decode no longer sits inside the enables of the schedule. The
unit testbench compares both enables with the decision cycle and its
state in every cycle out of reset. Nothing the model sees moves.

In `split_buffers` the room test is registered a cycle ahead of
`frame_done`, and the drop decision is registered before `pair_drops` and
`overflow` are updated. `alloc_count` steps only at a split start, so it
cannot change in the cycle before a frame end. The freed counts reach the
room register one sample cycle later than they reached the decision
before, which adds 0.01 us to the slot hold time of section 3.4.6 of the
specification (5.03 us against two pair periods of 5.26 us). The split
testbench checks at every frame end that `room` equals the room of the
present `alloc_count` and of the freed counts one cycle old, and a new
case frees one of three held pairs in 25 rounds a sample cycle apart so
that the free reaches the sample side in the last cycle of a full frame
and in the cycle before. `pair_drops` and `overflow` now change one cycle
after the drop.

The split's reset input was not registered again inside the unit.
Section 3.4.7 of the specification has the sample side stop in the cycle
`sample_rst` rises and run again at the end of the first cycle after it
ends, taking a frame that starts in that cycle, and a local register
would move both edges by a cycle. The reset now reaches `pair_drops` and
`overflow` only at their LSR and the drop register through two LUTs.

## Results

`make ooc-sync` and `make ooc-split` ran on the RTL before (e298491) and
after (af91a71 for the sync unit, 1cad53f for the split), seed 1. The same
netlists were then placed and routed with seeds 2 and 3 by calling
nextpnr-ecp5 with the options of `flow/ooc.sh` and another `--seed`.
Table 1 gives the LUT levels that `flow/logic_depth.py` counts in the
synthesized netlists, a carry chain as one level. The lane column is the
netlist of `make synth` on 1cad53f.

| Path                                                  | Before | After | After, lane |
|-------------------------------------------------------|-------:|------:|------------:|
| sync state to `measuring`                             |      4 |     2 |           2 |
| sync state to any register of the unit                |      4 |     3 |           4 |
| split freed counts to slot tags, allocation and drops |      5 |  none |        none |
| split freed counts to `room`                          |      - |     4 |           4 |
| split reset to `pair_drops`, `overflow`, drop register |     4 |     2 |           2 |
| split reset to any register of the unit               |      4 |     3 |           3 |

The one path of four levels from the sync state in the lane netlist ends
at `probe_steps`, the count of a probe for the epoch, through the 16-bit
match of the word index. It has three levels in the unit netlist.

Table 2 gives the achieved frequency in MHz at the 133 MHz constraint.

| Unit, clock        | Grade | Seed 1 before | Seed 1 after | Seed 2 before | Seed 2 after | Seed 3 before | Seed 3 after |
|--------------------|------:|--------------:|-------------:|--------------:|-------------:|--------------:|-------------:|
| sync, clk          |     8 |        162.81 |       164.02 |        166.20 |       170.13 |        163.32 |       175.28 |
| sync, clk          |     7 |        152.44 |       141.88 |        153.23 |       150.44 |        146.24 |       145.48 |
| split, sample_clk  |     8 |        172.21 |       167.11 |        168.78 |       160.46 |        165.15 |       175.35 |
| split, sample_clk  |     7 |        140.33 |       147.04 |        148.52 |       145.71 |        136.69 |       145.65 |
| split, tone_clk    |     8 |        172.06 |       172.00 |        172.56 |       175.44 |        159.59 |       171.35 |
| split, tone_clk    |     7 |        139.16 |       153.00 |        139.30 |       146.86 |        144.09 |       144.55 |

Every run meets 133 MHz. Out of context the worst paths are mostly block
RAM outputs, whose clock-to-output time is 5.05 ns on grade 7, so the
figures follow the placement of the RAMs more than the fixes. Table 3
gives the worst path of seed 1 from `flow/path_levels.py`.

| Run              | Worst path                                   | Delay   | Levels |
|------------------|----------------------------------------------|--------:|-------:|
| sync g8, before  | `passed` to `freq_next`                      | 6.14 ns |      3 |
| sync g7, before  | pairing buffer RAM to `read_a_q`             | 6.56 ns |      1 |
| sync g8, after   | `phase_next` to `phase_adjusted`             | 6.10 ns |      5 |
| sync g7, after   | search RAM to `search.stored`                | 7.05 ns |      1 |
| split g8, before | `zero2` to `xa_low`                          | 5.81 ns |      4 |
| split g7, before | `alloc_count` to `slot_tag_a`                | 7.13 ns |      5 |
| split g8, after  | `zero2` to `xb_low`                          | 5.98 ns |      4 |
| split g7, after  | frame buffer RAM to `frame_bin`              | 6.80 ns |      1 |

The split's slot allocation was the worst path of grade 7 before the fix
and is not among the worst paths of any run after it. The crossing delays
of the split stay within their 10 ns bound (2.491 and 1.166 ns on grade 7
after). Table 4 gives the resources from `stat.txt` of the grade 8 run,
with carry cells counted as two LUTs.

| Resource    | Sync before | Sync after | Split before | Split after |
|-------------|------------:|-----------:|-------------:|------------:|
| LUT4        |       2,160 |      2,149 |        1,678 |       1,672 |
| CCU2C       |       1,547 |      1,547 |          104 |         104 |
| LUTs in all |       5,254 |      5,243 |        1,886 |       1,880 |
| Flip-flops  |       6,476 |      6,477 |        2,267 |       2,269 |
| DP16KD      |          10 |         10 |           17 |          17 |
| MULT18X18D  |          16 |         16 |            0 |           0 |

A first form of the sync change, which kept the state's case statement
and added the decisions after it, took 158 more LUT4 for the priority of
the three assignments, so the decisions now come first and the case
statement is their else branch.

## Tests and checks

`make test-sync` passed 710 checks in Verilator and 150 in the four-state
Icarus run, `make test-split` passed 457, and `make test-top` passed 20 of
20 cases and the divider phase case. `make lint-sync lint-split` reports
nothing. The new `depth-sync` and `depth-split` targets, part of
`ooc-sync` and `ooc-split`, fail on the netlists from before the fix
(four levels against three, and a path from the freed counts where none
may be) and pass after it.

Faults planted in copies of the RTL, not committed:

| Fault                                                | Caught by                                      |
|------------------------------------------------------|------------------------------------------------|
| room compare against `SLOTS - 1`                     | room check (6 frame ends) and three other checks |
| room registered two cycles ahead                     | room check alone (1 frame end)                 |
| `track_step` registered from `step6`                 | decision check (597 cycles) and 124 other checks |
| reset term left out of both decision enables         | not caught                                     |

The two-cycle room fault passed the testbench before the case that frees
a pair next to a frame end was added.

## Not checked

The stimulus of the sync testbench has no reset of one cycle that falls
on `step7`, so the reset term of the decision enables is not exercised.
Its resets last four cycles, and the lane's sample reset lasts at least
twelve. Seed 4 was not run out of context, and these runs report no hold
time. `probe_steps` keeps four levels from the state in the lane netlist.
