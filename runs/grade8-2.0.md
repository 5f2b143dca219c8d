# grade8-2.0  Grade 8 flow on the RTL of release 2.0

## Run

`make -j4 pnr-seeds SPEED=8`, then `make hold-seeds SPEED=8` and `make ooc
SPEED=8 OOC_JOBS=3` were run on a clean clone of 6edcf66, whose RTL,
constraints and flow are those of d68b785, the first release 2.0 run, to show that
grade 8 still builds with one make variable. The seeds took 21 min.

## Results

Every seed met every clock, the 14 crossing bounds and the hold bound with
the grade 8 figures (worst slack 0.295 ns on each). Seeds 1, 3 and 4 met
the region check. The committed seed 2 left 538 constrained cells outside
their regions against the 490 allowed, so its verdict fails and both
pnr-seeds and hold-seeds fail on it:

```
seeds met: 1 3 4
FAIL the committed seed 2
```

Table 1 gives the routed frequency of each clock in MHz.

| Clock      | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|------------|-------:|-------:|-------:|-------:|-------:|
| tone_clk   |     75 | 107.35 | 113.26 | 105.49 |  92.55 |
| sample_clk |    100 | 113.51 | 120.16 | 123.72 | 108.10 |
| link_clk   |    100 | 157.75 | 145.22 | 142.13 | 135.30 |
| host_clk   |     50 |  84.31 |  71.90 |  76.35 |  79.40 |
| qspi_sclk  |     50 | 175.25 | 174.73 | 189.21 | 175.87 |
| outside regions (490 allowed) | | 448 | 538 | 441 | 383 |

Out of context every unit met each of its clocks a third over its own:

| Unit      | Clock      | Constraint | MHz    |
|-----------|------------|-----------:|-------:|
| FFT       | sample_clk |        133 | 180.73 |
| pilot     | tone_clk   |        100 | 178.16 |
| sync      | sample_clk |        133 | 152.77 |
| split     | sample_clk |        133 | 173.19 |
| split     | tone_clk   |        100 | 172.12 |
| link      | link_clk   |        133 | 172.89 |
| link      | sample_clk |        133 | 439.95 |
| link      | tone_clk   |        100 | 162.95 |
| equalizer | tone_clk   |        100 | 143.93 |
| host      | host_clk   |         67 | 161.89 |
| host      | qspi_sclk  |         67 | 198.97 |
| host      | tone_clk   |        100 | 274.50 |
| monitor   | host_clk   |         67 | 191.39 |
| monitor   | sample_clk |        133 | 183.45 |
| monitor   | tone_clk   |        100 | 167.00 |

## Committed seed for grade 8

Seed 1 met every check on grade 8, so `flow/seed` now gives seed 1 for
grade 8 and keeps seed 2 for grade 7. The verdicts were run again on the
same routes with that file:

```
seeds met: 1 3 4
seeds with clocks and hold met: 1 3 4
io release after cs_n: worst 7.660 ns against 10.0 ns, grade 8: pass
ecppack --compress build/top/seed1/dmt_rx_top.config build/top/dmt_rx_top.bit
```

The bitstream of grade 8 seed 1 has 1,347,064 bytes. A copy of
`flow/seed` without a grade 8 line failed hold-seeds with `FAIL no
committed seed for speed grade 8 in flow/seed`.

## Cause and what follows

The committed seed is shared by both grades. The region check counts the
cells that the annealing of nextpnr 0.11 swaps out of their regions
(known issue 3 of the README), and on grade 8 seed 2 it moved 48 more
than the limit. The other parts of a grade 8 release (simulations,
bitstream) do not depend on the grade and were not run.
