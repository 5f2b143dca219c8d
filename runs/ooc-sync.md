# ooc-sync  Out-of-context timing of the symbol sync

## 1 Result

`make ooc-sync` synthesizes `symbol_sync` with yosys (`read_slang` with the
ECP5 cells read as a library, `synth_ecp5`) and places and routes it out of
context with nextpnr-ecp5 0.11 on the LFE5U-85F in CABGA554 at 133 MHz,
seed 1, grade 8 and grade 7. The unit runs on sample_clk at 100 MHz, so
133 MHz keeps a third in hand. The same netlists were also routed with seeds
2, 3 and 4 by calling nextpnr-ecp5 with the options of `flow/ooc.sh` and
another `--seed`.

Table 1 gives the achieved frequency of the final design in MHz.

| Grade | Seed | clk (sample_clk) | Longest path                          |
|-------|------|-----------------:|---------------------------------------|
| 8     | 1    |           163.93 | search RAM to its register            |
| 8     | 2    |           165.89 | lock state to the next capture entry  |
| 8     | 3    |           165.73 | lock state to the schedule            |
| 8     | 4    |           167.03 | pairing buffer RAM to its register    |
| 7     | 1    |           139.16 | search RAM to its register            |
| 7     | 2    |           146.74 | lock state to the schedule            |
| 7     | 3    |           143.20 | search RAM to its register            |
| 7     | 4    |           143.74 | pairing buffer RAM to its register    |

Every run meets 133 MHz. The tightest figure is 139.16 MHz on grade 7,
seed 1, which is 5 % over the target and 39 % over 100 MHz.

```
clk                                        163.93 MHz  target  133.00  met
clk                                        139.16 MHz  target  133.00  met
```

The alignment shifter, a named critical path of the plan, is not among the
longest paths, since each of its three stages is one 2:1 selection.

Table 2 compares the resources with the customer's estimate for symbol
sync, prefix strip and pairing.

| Resource             | Used  | Estimate | Note                                    |
|----------------------|------:|---------:|-----------------------------------------|
| LUT4                 | 5,158 |    4,000 | TRELLIS_COMB 5,804, carry cells as two  |
| Flip-flops           | 7,459 |          |                                         |
| EBR (DP16KD)         |    10 |       12 | delay line 2, search 4, pair buffer 4   |
| MULT18X18D           |    16 |        8 | squares of sum and difference, 8 each   |

The multipliers are twice the estimate because the lock test needs the
energy of both windows beside the correlation. The LUTs are 29 % over,
mostly in the correlator, which forms prefix sums and window sums of the
product and the energy in all eight lanes, although the lock test reads the
24-sample sums at one position a symbol.

## 2 Closure

The first complete run reached 44.36 MHz on grade 7.

```
Warning: Max frequency for clock 'clk': 44.36 MHz (FAIL at 133.00 MHz)
```

Its critical path ran from the lock decision through the loop frequency
update, its saturation, the phase sum, the slip compare, the next tail and
the capture start into the capture queue, all in one cycle. The loop and the
scheduling were spread over eight cycles after the measurement, which the
next symbol leaves ample room for, and the window start of a capture became
one subtraction from a register set at acquisition.

The next runs were limited in turn by block RAM outputs used in the cycle
they were read (4.26 ns clock to output), by the 64-input zero test of the
input word on the enable of every pipeline register, by the start matches of
the search and of the capture, by the lock decision driving the whole
schedule update, and at last by the multipliers. The RAM outputs gained a
register, the enable became a register, both start matches are made one word
ahead, the keep-lock decision is made a step before the update, and the 16
multipliers are instantiated with their own input and output registers.
Yosys leaves those registers in the fabric, and the routing to and from them
took 2.2 and 1.5 ns around the 3.5 ns multiplier on grade 7.

| Run | Change                                          | Grade 8 | Grade 7 |
|-----|-------------------------------------------------|--------:|--------:|
| 1   | first complete design                           |       - |   44.36 |
| 2   | loop spread over stages                         |   72.12 |       - |
| 3   | RAM outputs registered                          |  114.52 |       - |
| 4   | search start matched a word ahead               |  117.34 |   91.74 |
| 5   | enable and measurement lane registered          |  128.93 |  116.52 |
| 6   | loop split once more                            |  156.76 |  138.12 |
| 7   | faint-window rule added                         |  153.00 |  132.26 |
| 8   | slip decision registered                        |  145.14 |  123.93 |
| 9   | search counters preset, read wrap fixed         |  120.71 |       - |
| 10  | capture start matched a word ahead              |  161.81 |  138.89 |
| 11  | frame start flag reset, sym_lock over gaps      |  125.94 |       - |
| 12  | keep-lock decided a step earlier                |  151.70 |  130.43 |
| 13  | multipliers with their own registers            |  162.68 |  136.95 |
| 14  | next word index in a register                   |  168.80 |  146.33 |
| 15  | product and energy formed before the sums       |  166.09 |  139.31 |
| 16  | lock test sum a cycle before the compare        |  163.93 |  139.16 |

All figures are seed 1. The figures move by up to 20 % between runs with
small changes, so the placement of seed 1 decides much of the difference
between neighbouring rows. Run 10 met on all four seeds (153 to 162 MHz on
grade 8, 135 to 141 MHz on grade 7), and run 12 missed on three grade 7
seeds (123 to 134 MHz) with the multiplier paths longest. Run 15 cut 486
LUT4 and 466 flip-flops by forming the product and the energy of each sample
before the prefix sums, so the 32-sample window runs on the product alone,
and missed once on grade 7 (132.47 MHz, seed 4) in the lock test compare,
which run 16 splits. A dash marks a run that was removed unfinished when the
next change was ready.

## 3 Faults Found on the Way

Run 9 showed that the search read its accumulators at the wrong address for
the first two words of every block after the first. The bench had passed,
because no search peak of the cases fell in those words. The bench now
compares every summed value of the last symbol of each search, and the old
fault planted again fails it (48 of 12,672 values differ). A first version
of the registered multiplier tied its shift inputs to zero, which nextpnr
could not route (`Failed to find a route for arc 354 of net
$PACKER_GND_NET`). They are left open now.

## 4 Not Checked

The synthesized multiplier instance is not simulated. Verilator and Icarus
run the behavioural square in `sync_square.sv` that stands in for it outside
synthesis. The synthesized netlist of `sync_square` was read once to confirm
the instance: both operands are the sign-extended 9-bit value, P0 to P16
drive the square, the input and output registers are clocked by clk with CE0
on the enable, and the pipeline register is off. No repeatable check keeps
the two equal until a gate-level run covers the unit. `adc_capture` does not build out of context, because
nextpnr refuses a DELAYF that is not driven by a top-level pad, so its
timing is left to the top-level run. Its fabric logic synthesizes to 503
LUT4, 187 carry cells and 366 flip-flops. Hold time is not reported by these
runs, and the figures are of the unit alone, without the pins and the other
units of the lane.
