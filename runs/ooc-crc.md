# ooc-crc  Framer CRC depth on link_clk

## Cause

On grade 7 with the unit regions the whole lane kept only 102.24 and
106.76 MHz on link_clk (run pnr-grade7, seeds 2 and 3). Both worst paths
ran inside the framer from `word2` to `word_share`, the share of the word
in the CRC step:

```
clk-to-q  0.46  link.frame_out.word2_TRELLIS_FF_Q_4
...       eight more LUT4, all short hops in the link region
setup     9.78  link.frame_out.word_share_TRELLIS_FF_Q_12   (seed 2)
setup     9.37  link.frame_out.word_share_TRELLIS_FF_Q_16   (seed 3)
```

Each bit of that share is the XOR of at most 17 bits of `word2`, which
three LUT4 levels can hold. The framer wrote the step as the bit-serial
loop of the CRC-32, so the netlist reached ABC as XOR chains shared
between bits. ABC keeps that sharing wherever the path is not the worst of
the whole design, and in the whole lane the share came out nine LUT4
levels deep and the CRC register eight.

## Fix

Commit 752525b forms the CRC-32 matrix once, as a constant, from the same
polynomial, and writes each bit as one XOR over its row. Because the word
enters at the top of the register, the step of the CRC over a word equals
the step of the CRC XOR the word over zero, so the same rows serve
`word_share` and the CRC register. Stages, registers and the link words
are unchanged. The rows are held in one 1,024-bit parameter because Icarus
does not take a packed array parameter.

Levels were counted with `flow/lut_depth.py`, which gives the LUT4 levels
into every bit of a register in a synthesized netlist. It reports a
register that it cannot find and exits with an error, as it did for a
misspelled `link.frame_out.word_shar`. Its count for the old netlist
matches the nine LUT4 of the routed path above.

The script was written beside `flow/logic_depth.py`, which counts the same
levels between named registers for the depth checks of the sync unit and
the split, and it was later removed in its favour. It stands at 53fad6a.
`flow/logic_depth.py` counts a carry chain as one level, where this
script counted none, so its figures for these paths can be higher.

## Results

Table 1 gives the LUT4 levels into the two CRC registers, from
`make synth` (whole lane) and from the netlist of `make ooc-link`.

| Netlist    | Register   | Before, worst | Before, bits at worst | After, worst | After, bits at worst |
|------------|------------|--------------:|----------------------:|-------------:|---------------------:|
| whole lane | word_share |             9 |                     3 |            5 |                    1 |
| whole lane | crc        |             8 |                    15 |            4 |                   16 |
| link unit  | word_share |             5 |                    18 |            5 |                    1 |
| link unit  | crc        |             6 |                     1 |            4 |                   15 |

Table 2 gives `make ooc-link` (133 MHz, seed 1) before, at e298491, and
after, at 752525b, in MHz.

| Grade | Clock      | Before | After  |
|-------|------------|-------:|-------:|
| 8     | link_clk   | 168.46 | 171.23 |
| 8     | tone_clk   | 158.28 | 169.41 |
| 8     | sample_clk | 472.59 | 414.94 |
| 7     | link_clk   | 143.10 | 147.80 |
| 7     | tone_clk   | 139.41 | 143.99 |
| 7     | sample_clk | 393.70 | 383.58 |

Out of context the CRC was not the worst link_clk path either before or
after, which is why link_clk moves little there. Before the change the
worst ran from the descriptor FIFO's read pointer to `payload_ready` (13
logic cells with the carry chain, 6.99 ns on grade 7), and after it from
the clock monitor's `history` to its verdict (14 cells, 6.77 ns). The
tone_clk and sample_clk logic is unchanged, and their figures follow the
placement.

Table 3 gives the unit's resources from `stat.txt` of `make ooc-link`
and the packed cells from the nextpnr report.

| Resource     | Before | After | Change   |
|--------------|-------:|------:|---------:|
| LUT4         |  2,048 | 1,879 |  -8.3 %  |
| PFUMX        |    495 |   386 |          |
| L6MUX21      |    131 |   100 |          |
| TRELLIS_FF   |  1,289 | 1,289 |      0   |
| TRELLIS_COMB |  2,664 | 2,495 |  -6.3 %  |

The whole lane has 25,802 LUT4 after the change against 25,736 before and
the same 45,426 flip-flops. `flow/unit_usage.py` gives the link unit 1,857
LUTs against 1,985 before, but its split of cells between the monitor, the
host port and the top level moved by up to 1,045 LUTs between the two
syntheses, so only the totals are compared.

## Equivalence and Tests

The framer of 752525b, in an earlier form that held the rows as a packed
array, was proven equal to the framer of e298491 with yosys `equiv_make`
and `equiv_simple -seq 2` (479 equivalence cells, all proven, 30 minutes).
The committed form was not put through that proof. Its step function was
simulated against the bit-serial one in Icarus on zero, the 32 unit
vectors and 100,000 random words. Both are linear, so the unit vectors
decide, and no vector differed. With one row bit flipped, 75,206 of the
vectors differed.

`make lint-link` gave no warning. `make test-link` passed its 15 cases and
the edge-clock start-up check, `make icarus-link` passed its 6 cases, and
`make test-top` passed all 20 cases and the divider phase case, with every
frame equal to the model.

## Not Done

`make plant-link` caught the planted CRC, empty-frame, mark, rate and
order faults, but reports the Gray plant as missing because its line moved
from `demap_pack.sv` to `gray_pkg.sv` in 49a301d. That fails at e298491
too and is listed in the known issues. Hold was not checked, and seeds 1
and 4 were not run.
