# ooc-grade7  Out-of-context timing of every unit on grade 7

## Run

`make ooc OOC_JOBS=2` was run on the RTL of f564208 (the grade 7 timing
changes, the registered read words, the control word load flag and the
registered search compare), speed grade 7, seed 1, beside the grade 7
routes of the whole lane. Each clock of each unit is constrained a third
above its own frequency (133 MHz for sample_clk and link_clk, 100 MHz for
tone_clk, 67 MHz for host_clk and qspi_sclk). Every unit met every clock,
and the load and logic-depth checks of the sync unit and the split passed.
The run took 7 min 46 s.

## Results

Table 1 gives the achieved frequency of each clock in MHz, with a first
run of `make ooc` on grade 7 at 3fd3e70, which held every change but the
split drop pulse, the control word load flag, the FFT pipeline resets,
the clock monitor's registered checks, the folded host read word and the
registered search compare.

| Unit      | Clock      | Constraint | 3fd3e70 | f564208 |
|-----------|------------|-----------:|--------:|--------:|
| FFT       | sample_clk |        133 |  154.63 |  153.94 |
| pilot     | tone_clk   |        100 |  161.92 |  161.92 |
| sync      | sample_clk |        133 |  141.88 |  133.92 |
| split     | sample_clk |        133 |  147.04 |  147.04 |
| split     | tone_clk   |        100 |  153.00 |  131.84 |
| link      | link_clk   |        133 |  147.80 |  142.51 |
| link      | sample_clk |        133 |  383.58 |  411.35 |
| link      | tone_clk   |        100 |  143.99 |  140.98 |
| equalizer | tone_clk   |        100 |  130.74 |  130.74 |
| host      | host_clk   |         67 |  138.45 |  136.37 |
| host      | qspi_sclk  |         67 |  193.61 |  174.79 |
| host      | tone_clk   |        100 |  295.95 |  221.73 |
| monitor   | host_clk   |         67 |  192.94 |  197.16 |
| monitor   | sample_clk |        133 |  157.68 |  157.21 |
| monitor   | tone_clk   |        100 |  136.63 |  145.88 |

The equalizer, which holds the tone loop that the requirements name as
the hardest, keeps 130.74 MHz against 100 MHz, unchanged, because no
change touched it.

The sync unit has the least margin, 0.9 MHz over its constraint, against
8.9 MHz before the search change. Its
worst path is the new search compare loop, from `take` through the select
of the value compared (18 loads), the 18-bit compare and two LUTs back to
`take`, 7.47 ns. Before the change the compare drove the enables of the
37 best and peak registers, which failed sample_clk on three whole-device
routes (run pnr-grade7-merged). The state-to-measuring
depth check gave 2 LUT levels against 3 allowed.

```
clk-to-q 0.46 0.46 search.take_TRELLIS_FF_Q
routing  1.02 1.48 -> search.take_LUT4_D_Z_LUT4_Z_6
...
routing  0.55 7.47 -> search.take_TRELLIS_FF_Q
```

## Not checked

Grade 8 was not run out of context on this RTL. Hold is not timed out of
context.
