# capture-checker  Pattern checker for the deskew training

## Cause

The DESKEW registers set the DELAYF of each ADC pair, but nothing in the
design measured a pair at a setting, so the settings could not be found.
The capture held 864 LUTs and 370 flip-flops by name against growth limits
of 955 and 407, so a checker of 16 error bits, 16 toggle bits, a 17-bit
word count and done did not fit as the unit stood.

## Fix

The checker sits in `adc_capture` after the word alignment (section 3.1.5
of the specification). Room came from the delay control and the alignment,
with `word`, `word_valid` and `aligned` unchanged:

- each setting counter steps through one adder, +1 or +127, where synthesis
  had built an incrementer and a decrementer (239 LUTs alone);
- the FCO line takes MOVE and DIRECTION of pair 0 and has no counter of its
  own (9 flip-flops), and the load count runs on as the step phase (2);
- the checker's word count is also the alignment's settle count (4).

The result crosses to host_clk as one 33-bit `cdc_word` at the top level,
and `cdc_word` gained a load flag for the clear.

## Figures

Synthesis alone used the options of `make synth`. The whole-design figures
are `make usage` on the netlist of `make synth`, before at 66511b5 and after
at 8f5f3cb.

| Count                        | LUT before | FF before | LUT after | FF after |
|------------------------------|-----------:|----------:|----------:|---------:|
| `adc_capture` alone          |        886 |       368 |       783 |      403 |
| capture, by name             |        864 |       370 |       713 |      406 |
| host, by name                |      1,765 |     1,297 |     1,775 |    1,269 |
| top, by name                 |        402 |     1,354 |       407 |    1,469 |

`flow/check_growth.py` passes the capture (713 of 869, 406 of 370) and
fails only the host port's LUT figure, as it did before.

`make pnr-try` on 3c30d6c, grade 7, committed seed 2, took 15 min 32 s and
routed in 93 iterations. Every clock met: host_clk 73.09, link_clk 127.83,
qspi_sclk 142.27, sample_clk 109.99 and tone_clk 89.54 MHz. The sample_clk
critical path ran from `sync.correlator.index_out` to
`sync.search.start_hit` (9.09 ns). 360 cells lay outside their regions, of
490 allowed.

```
sample_clk -> host_clk     6.62 ns  bound  10.00  ok
  host_clk -> sample_clk   7.22 ns  bound  10.00  ok
  tone_clk -> sample_clk  10.66 ns  bound  10.00  EXCEEDED  eq.lane[1].unit.y_im6 -> eq.lane[1].unit.product_err_ir.multiplier
14 clock pairs, 1 errors
```

The new crossing lies within the two sample and host pairs, whose worst
paths are other crossings. The exceeded pair is not a crossing. The placer
put `fft.pipe[3].twiddle2.multiply_rr` on X69, the last column of the FFT
band, in the DSP slice whose other sites from X70 hold equalizer
multipliers. The slice's CLK0 is then sample_clk and the equalizer
multipliers clock their registers from CLK2 (tone_clk), and nextpnr times
them on CLK0, so a tone_clk path of 10.66 ns is judged against 10 ns. The
band edge of the floorplan cuts a DSP slice, and the crossing check fails
on such a placement.

A route of the unit alone was made by hand: `adc_capture` with its ADC
pins from `constraints/dmt_rx.lpf`, ECLKSYNCB and CLKDIVF, its controls from
a 134-bit shift register and its outputs reduced to one pin, sample_clk
constrained to 133 MHz. It reached 164.18 MHz on grade 7 seed 1 (6.09 ns,
`capture.count` to `capture.train_done`) and 163.67 MHz on seed 2 (6.11 ns,
`capture.bits_prev` to `capture.train_error`).

## Tests

`make lint test-sync test-host test-read-timing test-top` passed on the
committed RTL: capture bench 28 of 28 in both divider phases, host bench
290 and 13, read timing 6,075, sync 710, four-state 150, search 192, and
20 of 20 top-level cases.

The checker was seen to fail the capture bench in copies with six skipped
words, loss of alignment taken from `word_valid` alone, toggled from two
bits, the length without its limit and an alignment one cycle early. The
old and new units were compared in every cycle of the capture bench in both
divider phases and did not differ. These runs were made by hand.

Not run: the release seeds, the hold bound, the gate-level and four-state
top-level runs and the full-length run.
