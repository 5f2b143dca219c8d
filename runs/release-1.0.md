# release-1.0  Release run from a clean checkout

## Run

`make release` was run once on a clean clone of commit 4307922 with an
empty build folder, on the 15-core build machine. 4307922 brings the unit
regions of run pnr-regions into the floorplan and the region check into
the seed verdict. The RTL and the constraints are those of f345b3e. The
run took 46 min of wall time and passed every part. Two grade 7 routes
(run pnr-grade7) and then CI ran beside it.

```
check-pins       pass
test-top-long    pass
cover-top        pass
gate-top         pass
sim-top-4state   pass
pnr-seeds        pass
hold-seeds       pass
bit              pass
```

## Results

Table 1 gives the figures of each part.

| Check | Result | Figures |
|-------|--------|---------|
| Pins | pass | 46 ports, 74 pins, the pin table of doc/interface.rst equal to the constraints |
| Full-length run | pass | 2,996 of 2,996 frames equal to the model, 757,652 symbols/s, worst latency 14.92 us (11.30 symbols), 7,009,200 payload bits with 0 errors, ADC clock +100 ppm, oscillator -100 ppm |
| Line coverage | pass | 97.6 % (3,609 of 3,698 lines) over the 20 CI cases |
| Netlist smoke test | pass | normal case, 60 of 60 frames equal; DP16KD model check passed; monitor netlist 13 of 13 |
| Four-state run | pass | normal (25 testbench checks) and reset (15), no unknown control output, 60 and 43 frames equal |
| Place and route | pass | all four seeds met every clock and all 14 crossing bounds, 339 to 420 constrained cells outside their regions (at most 489) |
| Hold | pass | all four seeds, no hold line from nextpnr, bound met on 79,687 to 79,689 capture pins, worst slack 0.295 ns |
| Bitstream | pass | 1,354,735 bytes from the route of seed 2 |

`make synth` gave the netlist of the earlier runs: 25,736 LUT4, 10,363
CCU2C, 45,426 TRELLIS_FF, 454 TRELLIS_DPR16X4, 80 DP16KD and 136
MULT18X18D. Table 2 gives the routed frequency of each clock in MHz.

| Clock      | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|------------|-------:|-------:|-------:|-------:|-------:|
| tone_clk   |     75 | 117.03 | 106.83 | 109.97 | 102.77 |
| sample_clk |    100 | 116.04 | 116.05 | 111.92 | 121.15 |
| link_clk   |    100 | 129.08 | 127.83 | 123.24 | 121.60 |
| host_clk   |     50 |  64.03 |  60.93 |  62.76 |  62.14 |
| qspi_sclk  |     50 | 171.97 | 154.80 | 130.98 | 147.02 |

The figures equal those of the runs of c42c5a5 in pnr-regions. Each seed
took 22 to 27 minutes from start to report, router2 344 to 480 s.

```
seeds met: 2 1 3 4
seeds with clocks and hold met: 2 1 3 4
```

## Not checked

Grade 7 was routed only as characterization (run pnr-grade7). The
commits after 4307922 change documents and run records only.

## Second run, 7689189, multiplier bands

`make release` was run once on a clean clone of commit 7689189 with an
empty build folder, on the 15-core build machine. The RTL and the
constraints of 7689189 are those of f345b3e, and the flow differs from the
first run below in the two fixed verdicts and a 50-minute stop on a route.
It took 1 h 02 min of wall time and passed every part. Two grade 7 routes
(run pnr-grade7) ran beside it with two threads each.

```
check-pins       pass
test-top-long    pass
cover-top        pass
gate-top         pass
sim-top-4state   pass
pnr-seeds        pass
hold-seeds       pass
bit              pass
```

### Results

Table 1 gives the figures of each part.

| Check | Result | Figures |
|-------|--------|---------|
| Pins | pass | 46 ports, 74 pins, the pin table of doc/interface.rst equal to the constraints |
| Full-length run | pass | 2,996 of 2,996 frames equal to the model, 757,652 symbols/s, worst latency 14.92 us (11.30 symbols), 7,009,200 payload bits with 0 errors, ADC clock +100 ppm, oscillator -100 ppm |
| Line coverage | pass | 97.6 % (3,609 of 3,698 lines) over the 20 CI cases |
| Netlist smoke test | pass | normal case, 60 of 60 frames equal; DP16KD model check passed; monitor netlist 13 of 13 |
| Four-state run | pass | normal and reset, no unknown control output, 60 and 43 frames equal |
| Place and route | pass | seeds 2 (committed), 3 and 4 met every clock and all 14 crossing bounds; seed 1 stopped at 50 minutes |
| Hold | pass | seeds 2, 3 and 4, no hold line from nextpnr, bound met on 79,689 capture pins, worst slack 0.295 ns on every clock |
| Bitstream | pass | 1,352,166 bytes from the route of seed 2 |

`make synth` gave the same netlist figures as the first run: 25,736 LUT4,
10,363 CCU2C, 45,426 TRELLIS_FF, 454 TRELLIS_DPR16X4, 80 DP16KD and 136
MULT18X18D. Table 2 gives the routed frequency of each clock in MHz.

| Clock      | Target | Seed 2 | Seed 3 | Seed 4 |
|------------|-------:|-------:|-------:|-------:|
| tone_clk   |     75 | 103.36 | 106.86 | 115.49 |
| sample_clk |    100 | 107.24 | 114.67 | 104.08 |
| link_clk   |    100 | 123.14 | 109.95 | 125.23 |
| host_clk   |     50 |  72.09 |  78.52 |  62.09 |
| qspi_sclk  |     50 | 111.43 | 106.50 | 106.30 |

The three seeds gave the figures of the first run, because the netlist and
the placer are deterministic. Router2 took 450 to 538 s, and each seed
took 25 to 30 minutes from start to report. Seed 1 again did not converge:
its overuse fell to 218 wires at iteration 28 and then rose to 2,374 at
iteration 129, when the 50-minute stop ended it (exit status 124), so
`hold-seeds` had no route to bound and listed the seed as failed.

```
seed 1: no report, nextpnr exit 124
seeds met: 2 3 4
seeds with clocks and hold met: 2 3 4
```

### Not checked

Seed 1's failure to converge was not analysed further than its overuse
count. Grade 7 was routed only as characterization (run pnr-grade7). The
hold case of an I/O-cell register on a late clock was added in d515bfd,
after this run, and is run by `hold-cases` in CI, not by the release.

## First run, f345b3e

`make release` was run once on a clean clone of commit f345b3e, the last
commit that changed the RTL or the constraints, with an empty build
folder, on the 15-core build machine. It took 1 h 18 min of wall time.
The simulations ran beside the four place and route seeds, with about two
more nextpnr runs of other work on the machine. Seed 1 was stopped by hand
after 66 minutes (below).

```
check-pins       pass
test-top-long    pass
cover-top        pass
gate-top         pass
sim-top-4state   pass
pnr-seeds        FAIL
hold-seeds       FAIL
bit              pass
```

### Results

| Check | Result | Figures |
|-------|--------|---------|
| Pins | pass | 46 ports, 74 pins, the pin table of doc/interface.rst equal to the constraints |
| Full-length run | pass | 2,996 of 2,996 frames equal to the model, 757,652 symbols/s, worst latency 14.92 us (11.30 symbols), 7,009,200 payload bits with 0 errors, ADC clock +100 ppm, oscillator -100 ppm |
| Line coverage | pass | 97.6 % (3,609 of 3,698 lines) over the 20 CI cases, `adc_spi_master.sv` 97.5 % (39 of 40) |
| Netlist smoke test | pass | normal case, 60 of 60 frames equal; DP16KD model check passed; monitor netlist 13 of 13 |
| Four-state run | pass | normal 25 and reset 15 testbench checks, no unknown control output, 60 and 43 frames equal |
| Place and route | FAIL as run | seeds 2 (committed), 3 and 4 met every clock and all 14 crossing bounds; seed 1 did not route |
| Hold | FAIL as run | the bound stopped on 4 SIOLOGIC cells, for which it had no rule |
| Bitstream | pass | 1,352,166 bytes from the route of seed 2 |

`make synth` in the run gave 25,736 LUT4, 10,363 CCU2C, 45,426
TRELLIS_FF, 454 TRELLIS_DPR16X4, 80 DP16KD and 136 MULT18X18D.

The routed frequencies of each seed are in pnr-floorplan. Seed 1 had
3,763 overused wires at router2 iteration 141, rising since iteration 100,
when it was stopped by hand. The release then still required all four
seeds to meet every clock, which the requirements do not ask.

### Fixes after the run

Two checks failed for reasons in the checks, not in the design.

1. `pnr-seeds` and `hold-seeds` demanded every seed. Commit 32c671f
   judges them as the requirements do: the committed seed and at least
   one of the three others must meet every clock and crossing bound, and
   hold, with all four reported. A route is stopped after 50 minutes in
   place of 80. The new verdict was seen to fail with only the committed
   seed met.
2. The hold bound had no rule for the quad-SPI registers in the I/O cells
   (SIOLOGIC, mode IREG_OREG). Commit 397c54c adds the Trellis IREG, OREG
   and TSREG figures.

The two verdicts were then run by hand on the routed seeds of this run
with the scripts of 397c54c:

```
seed 2: hold bound pass, worst slack 0.295 ns, 79,689 capture pins; check_hold pass
seed 3: hold bound pass, worst slack 0.295 ns; check_hold pass
seed 4: hold bound pass, worst slack 0.295 ns; check_hold pass
seeds met (clocks and crossings): 2 3 4
```

So on the routed seeds of f345b3e the committed seed and two others meet
every clock, every crossing bound and hold. The run of 7689189 above
repeated the whole target with the two fixed verdicts. The worst hold slack of every
clock is the same 0.295 ns, on a register that feeds its own input.

### Not checked

Grade 7 was not placed and routed. Seed 1's failure to route was not
analysed. The SIOLOGIC rule of the hold bound had no case of its own that
must fail.
