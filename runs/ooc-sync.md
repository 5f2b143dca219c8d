# ooc-sync  Out-of-context timing of the symbol sync

## 1 Result

`make ooc-sync` synthesizes `symbol_sync` with yosys (`read_slang`,
`synth_ecp5`) and places and routes it out of context with nextpnr-ecp5 0.11
on the LFE5U-85F in CABGA554 at 133 MHz, seed 1, grade 8 and grade 7. The
unit runs on sample_clk at 100 MHz, so 133 MHz keeps a third in hand. The
same netlists were also routed with seeds 2, 3 and 4 by calling nextpnr-ecp5
with the options of `flow/ooc.sh` and another `--seed`.

Table 1 gives the achieved frequency of the final design in MHz.

| Grade | Seed | clk (sample_clk) |
|-------|------|-----------------:|
| 8     | 1    |           161.81 |
| 8     | 2    |           162.39 |
| 8     | 3    |           155.57 |
| 8     | 4    |           152.98 |
| 7     | 1    |           138.89 |
| 7     | 2    |           136.20 |
| 7     | 3    |           140.98 |
| 7     | 4    |           134.93 |

Every run meets 133 MHz. The tightest figure is 134.93 MHz on grade 7,
seed 4, which is 1.5 % over the target and 35 % over 100 MHz. On seeds 2
to 4 the longest paths run from a block RAM output through a routed hold
selection into its register (6.54 ns on grade 8 seed 4, 7.34 ns on grade 7
seed 2), so the grade 7 margin is thin.

```
Info: Max frequency for clock 'clk': 161.81 MHz (PASS at 133.00 MHz)
Info: Max frequency for clock 'clk': 138.89 MHz (PASS at 133.00 MHz)
```

The longest path of seed 1 is the running compare of the search peak on
grade 8 (6.18 ns) and the lock test compare on grade 7 (7.20 ns). The
alignment shifter, a named critical path of the plan, does not appear among
them, since each of its three stages is one 2:1 selection.

Table 2 compares the resources with the customer's estimate for symbol
sync, prefix strip and pairing.

| Resource             | Used  | Estimate | Note                                    |
|----------------------|------:|---------:|-----------------------------------------|
| LUT4                 | 5,628 |    4,000 | TRELLIS_COMB 6,372, carry cells as two  |
| Flip-flops           | 8,267 |          |                                         |
| EBR (DP16KD)         |    10 |       12 | delay line 2, search 4, pair buffer 4   |
| MULT18X18D           |    16 |        8 | squares of sum and difference, 8 each   |

The multipliers are twice the estimate because the lock test needs the
energy of both windows beside the correlation. The LUTs are 41 % over,
mostly in the correlator, which keeps four words of prefix sums for both
window lengths and both products.

## 2 Closure

The first complete run reached 44.36 MHz on grade 7. Its grade 8 run was
removed before it finished (section 3).

```
Warning: Max frequency for clock 'clk': 44.36 MHz (FAIL at 133.00 MHz)
```

Its critical path ran from the lock decision through the loop frequency
update, its saturation, the phase sum, the slip compare, the next tail and
the capture start into the capture queue, all in one cycle. The loop and the
scheduling were spread over eight cycles after the measurement, which the
next symbol leaves ample room for, and the window start of a capture became
one subtraction from a register set at acquisition.

The next runs were limited by block RAM outputs read without the output
register (4.26 ns clock to output) and used in the same cycle, by the
64-input zero test of the input word, which fed the enable of every pipeline
register, and by the start match of the search and of the capture. The RAM
outputs of the delay line, the search accumulators and the pairing buffer
gained a register, the enable became a register, and both start matches are
now made one word ahead. The search counters are preset while the search is
armed, so the first word of a search needs no address selection.

| Run | Change                                         | Grade 8 | Grade 7 |
|-----|------------------------------------------------|--------:|--------:|
| 1   | first complete design                          |       - |   44.36 |
| 2   | loop spread over stages                        |   72.12 |       - |
| 3   | RAM outputs registered                         |  114.52 |       - |
| 4   | search start matched a word ahead              |  117.34 |   91.74 |
| 5   | enable registered, measurement lane registered |  128.93 |  116.52 |
| 6   | loop split once more                           |  156.76 |  138.12 |
| 7   | faint-window rule added                        |  153.00 |  132.26 |
| 8   | slip decision registered                       |  145.14 |  123.93 |
| 9   | search counters preset, read wrap fixed        |  120.71 |       - |
| 10  | capture start matched a word ahead             |  161.81 |  138.89 |

The figures move by up to 15 % between runs with small changes, so the
placement of seed 1 decides much of the difference between neighbouring
rows. Run 8 on grade 7 was limited by the address selection at the start of
a search, and run 9 on grade 8 by the capture queue, whose shifting entries
and start compare were routed across the device.

## 3 Faults Found on the Way

The grade 8 run of run 1 and the grade 7 runs of runs 2, 3 and 9 were
removed unfinished when the next change was ready. Run 9 showed that the
search read its accumulators at the wrong address for the first two words
of every block after the first. The bench had passed, because no search
peak of the cases fell in those words. The bench now compares every summed
value of the last symbol of each search, and the old fault planted again
fails it (48 of 12,672 values differ).

## 4 Not Checked

`adc_capture` does not build out of context. nextpnr refuses a DELAYF that
is not driven by a top-level pad, so its timing is left to the top-level
run. Its fabric logic synthesizes to 503 LUT4, 187 carry cells and 366
flip-flops. Hold time is not reported by these runs, and the figures are of
the unit alone, without the pins and the other units of the lane.
