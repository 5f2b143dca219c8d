# torugart-dmt

Receive lane of an intensity-modulated DMT optical link for the LFE5U-85F
in CABGA554, speed grade 7 since release 2.0 and grade 8 before. The lane
takes 800 MS/s from a two-port 8-bit ADC on 16 LVDS pairs, finds symbol
timing, runs two real 1,024-point symbols through one packed complex FFT,
equalizes each of the 495 data tones with one adaptive tap, removes the
common phase and timing slope measured on 16 pilots, and sends hard bits
to the FEC device on an 8-pair 3.2 Gb/s link. The per-pair input delays
are trained at bring-up against a pattern from the converter. It is written
in SystemVerilog, with a bit-exact Python model (package `dmt` in `model/`)
that every testbench compares against.

The design is specified in `doc/specification.rst`, its pins, host protocol
and registers in `doc/interface.rst`, and the plan review with its cover in
`doc/design_review.rst`. Run records are in `runs/`.

## Test command

```
bash .ci/run
```

`.ci/run` checks the tools, installs the Python packages it uses (numpy,
pytest) and runs `make ci`, which lints the design, runs the model tests,
the ten model runs across timing jumps and the 24 jumps between a search
and its probe, the 48 rounds, 144 dropouts, 64 acquisitions and 6
switches to data, the stretch run, the two 10 dB reset runs and the
three peaky runs of `test-lock`, every unit testbench, the 41 top-level
cases against the
model, the three runs of the
deskew training through the pins, the quad-SPI read timing bench, the pin
check, the check of every synchronizer's input, synthesis of the whole
design and packing for the device, the hold check's own cases and the
planted-fault check. The targets run four at a time. Each target's log is
kept in `build/ci/`, and the run ends with one line `ci: N passed, N
failed, T s`. On a clean clone of b82a41c with an empty HOME, `make ci`
gave 21 of 21 targets in 893 s and `.ci/run` took 14 min 56 s in all, on
15 cores shared with the end of a release run (run top-ci); on 33e1d03,
alone on the machine, the same took 528 s and 8 min 51 s. test-top, with
41 cases, sets that length.

The tools are the open ECP5 flow as installed on the build machine: yosys
0.69 with `read_slang` built in, nextpnr-ecp5 0.11, ecppack, Verilator
5.046, Icarus Verilog 13 and Python 3.11 with numpy.

## Layout

The repository is laid out as follows.

| Folder        | Content                                                         |
|---------------|-----------------------------------------------------------------|
| `rtl/`        | SystemVerilog, one folder a unit, shared cells in `rtl/common`  |
| `model/dmt/`  | bit-exact model, test transmitter, channel and lane chain       |
| `model/tools/`| figure runs, top-level comparison                               |
| `tb/`         | unit testbenches, top-level testbench, ECP5 primitive models    |
| `tests/`      | committed cases (`tests/cases`), model tests from the specification (`tests/model`), planted-fault table (`tests/mutants`) |
| `constraints/`| pin and clock constraints                                       |
| `flow/`       | synthesis, place-and-route, pin, crossing and report scripts    |
| `mk/`         | make fragments, one a unit or stage                             |
| `doc/`        | specification, interface, design review                         |
| `runs/`       | run records and placement pictures                              |

`build/` holds every output and is never committed.

## Make targets

The main targets are listed below. Each unit also has `lint-<unit>`,
`test-<unit>` and `ooc-<unit>` (out-of-context timing, each clock a third
above its own rate).

| Target            | What it does                                                   |
|-------------------|----------------------------------------------------------------|
| `ci`              | the CI set above                                               |
| `test-top`        | 39 short top-level cases, every frame compared with the model, and `test-train` |
| `test-train`      | deskew training through the pins: all pairs trained then data decoded, a stuck pair refused, a pair half a bit off failing |
| `test-top-quick`  | normal and reset only, the check of top-level planted faults   |
| `test-jumps`      | ten lane model runs across timing jumps, a clock skip and a deskew move, every frame against where its window lies |
| `sweep-jumps`     | outside CI, 269 such runs: jumps of 5 to 31 samples both ways at backoffs 2, 8, 24 and 31, clock stops of 8 to 16 samples, the deskew move with 65 to 68 words held back by each of its two moves, and five jumps in a row (about 4.5 min on four workers) |
| `test-probe-jumps` | part of `test-jumps`, 24 lane model runs at full load with a jump of 1 to 4 samples past the FFT window between a search and its probe, later at backoffs 24 to 28 and earlier at 6 to 8 |
| `sweep-probe-jumps` | outside CI, 384 such runs at twelve points of the gap between the search and the probe (about 15 min on four workers) |
| `forced-probes`   | outside CI, 8,640 probes of the sync model forced 1 or 2 samples past the FFT window at backoffs 6 to 8 and 24 to 28, none of which may leave a valid pair outside its symbol |
| `test-lock`       | part of CI, 48 lane model rounds from a sample-domain reset over the one-pole 0.5 and 0.7 channels at 20 dB and +-50 ppm, which must lose no lock, 144 dark dropouts of one to two symbols, which must keep the epoch, 64 acquisitions from a reset with no failing symbol in the first 24 after each lock, 6 switches from the bring-up table to data with no failing symbol, one run through the payload's ordered stretch at 10.5 steps RMS with no failing symbol after each lock, two streams of 12 sample resets at 10 dB, of which 7 or more must lock within 120 us, and one run and the two top-level peaky cases with a drawn table at 20 dB against the data signal through the stretch, with one acquisition a reset and no failing symbol |
| `sweep-lock`      | outside CI, 160 such rounds, 480 dropouts, 1,280 acquisitions, 176 switches, 37 runs through the ordered stretch, 8 streams of 12 resets at 10 dB and 452 peaky runs over the one-pole 0.7, one-pole 0.5 and bench channels (833 runs, about 12 min on four workers) |
| `loop-runs`       | outside CI, lock losses and slips over three low-pass channels at both signs of the offset, one long run and 20 runs from a reset each (Table 3.2.3 of the specification) |
| `check-sync`      | every two-flop synchronizer takes its input straight from a flip-flop of another clock, judged on the RTL as yosys elaborates it |
| `test-top-long`   | 3,000-symbol full-load run at the clock limits                 |
| `sim-top-4state`  | normal and reset in Icarus, no unknown control output          |
| `test-read-timing` | quad-SPI reads at the protocol's limits over every host_clk phase |
| `plant-top`       | planted faults that the top-level checks must catch            |
| `model-figures`   | the model's long runs recorded in `runs/model-*.md`            |
| `lock-runs`       | outside CI, the copy test's margins over three links at both signs of the offset and jumps of 5 to 31 samples at four backoffs (run model-lock-test) |
| `level-runs`      | outside CI, steps of the received level at 2, 4 and 6 bits a tone (run model-level-steps) |
| `cases`           | regenerates `tests/cases` and fails on any difference          |
| `synth`, `pack`   | whole-design synthesis and packing                             |
| `usage`, `loads`  | resources by unit, nets above 500 loads                        |
| `pnr`             | place and route of the committed seed, no allow-fail           |
| `pnr-seeds`       | the committed seed and three others side by side (`make -j4`)  |
| `hold-seeds`      | hold verdict and hold bound of every routed seed               |
| `plant-pnr-checks` | planted copies of the committed seed's report that the clock and crossing verdicts must fail |
| `hold-cases`      | small designs that the hold check must fail or pass            |
| `ooc`             | every unit's `ooc-<unit>`, fails if any fails                  |
| `check-constraints` | pins, banks, I/O standards and frequencies equal to release 1.0 |
| `check-growth`    | no unit, synthesized alone, above 1.10 times its release 1.0 figure, with the count by name printed beside it (section 3.10 of the specification) |
| `plant-grade7`    | planted changes that the two checks above must catch           |
| `pin-paths`       | io release after cs_n in the committed seed's routed delays    |
| `bit`             | bitstream of the committed seed's route, after `pnr` passes    |
| `release`         | every release check from a clean checkout (section 14 of the specification) |
| `faults`          | the planted-fault check                                        |

The make variable `SPEED` selects the speed grade of every place and
route, whole device and out of context, and of the hold bound. It is 7 by
default, and `make release SPEED=8` rebuilds the grade 8 flow. A seed
routed for another grade fails its verdict instead of being read.
`flow/seed` gives the committed seed of each grade, one line of grade and
seed each, and the verdict fails on a grade that it does not list.

The verdict of every seed names each clock of `TOP_CLOCKS` at the
frequency of its FREQUENCY statement (`flow/fmax.py`), so a clock that
nextpnr timed at another target or not at all fails. It bounds every
routed path between two clocks, found inside nextpnr by
`flow/crossing_paths.py`, against its pair and its row of the crossing
table (`flow/check_crossings.py`, sections 8 and 14.1 of the
specification).

Every whole-device place and route runs `flow/floorplan.py` before
placement, which gives each unit a region along the data flow (section
8.5 of `doc/interface.rst`), and the verdict of every seed checks the
placed cells against their regions (`flow/check_regions.py`). When a seed
does not route, `flow/congestion.py` reads its log and router2 heatmaps
and names where the overuse sits.

## Status

The RTL, model and tests of b82a41c mend finding R39 of
`doc/design_review.rst`, but their layout did not finish. The release run
of b82a41c from a clean clone passed its simulation, coverage, growth and
constraint parts, and no seed met every clock: seeds 2 and 4 routed with
sample_clk at 89.38 and 98.15 MHz, and seeds 1 and 3 diverged in the sync
band (run release-2.6, known issue 47). The last finished layout is
release 2.5, commit 9c7a859, on speed grade 7 with the pins, clocks and
rates of release 1.0. Its release run from a clean clone passed every part
(run release-2.5): the committed seed and two others met every clock, all
four seeds met hold, every crossing was bounded, and the bitstream
packed. Each row below names the commit of its figure. Release 2.4 is 82a6073
(release-2.4), release 2.3 is d1e9ee0
(release-2.3), release 2.2 is e6e820b
(release-2.2), release 2.1 is 1990cba (release-2.1), release 2.0 is
f75db27 (release-2.0), and release 1.0 is 4307922 on grade 8
(release-1.0). Commits after b82a41c change documents and records only.

b82a41c mends finding R39: at backoffs 7 to 22 the copy test takes the
smaller mismatch of the lock window and of the near window, which ends 2
samples before the tail, for the probe, the confirmation and every later
symbol, and the confirmation takes the larger of the probe's and its own
energy as the reference (run lock-2.6). Release 2.5 mends findings R37 and R38 of `doc/design_review.rst`: the
search gives the least sum of its span with the peak, the probe moves only
above 2E / 64 plus twice the search's mean window mismatch, the
confirmation's copy limit adds that mismatch, and a decision after a slip
takes no whole-sample move (run lock-2.5). Its floorplan sizes the sync
band at 0.68, which the larger sync control needed (run release-2.5).
Release 2.4 completes the mend of finding R36: the acquisition search
takes the least mismatch of the span of both edge windows in place of the
largest correlation, and the probe moves above 2E / 64 (run lock-2.4).
Its snapshot takes a pair one cycle after the
pair's first cycle from registered tags, which the layout needed (run
release-2.4). Release 2.3 holds the earlier mends of the lock test of
findings R35 and R36: the confirmed acquisition with references
from the smaller of the probe's and the confirmation's values, the
edge-window timing detector, the guards with two samples of play, the
strict limit only after a symbol that did not pass, and the probe's and
the loop's whole-sample moves (run lock-2.3). Release 2.2 holds the
earlier mends of the lock test (R21, R28 to R33), the masked status in a
clock stop (R22), the refused-fit error (R23), the reset registers (R24),
the snapshot status flip-flops (R25), the clock and crossing verdicts
(R26, R27, R34) and a floorplan that sizes its regions without the
multiplier sites. The rows below give release 2.5 figures unless they name
an earlier commit.

| Target | Figure | Status | Commit | Run |
|--------|--------|--------|--------|-----|
| 800 MS/s sustained at the clock limits | 757,651 symbols/s, 2,996 of 2,996 frames equal to the model, ADC clock +100 ppm, oscillator -100 ppm, RTL | met | b82a41c, 9c7a859 | release-2.6, release-2.5 |
| Latency below 32 symbols (42.2 us), pin to pin | 14.92 us, 11.3 symbols, RTL, full load | met | b82a41c, 9c7a859 | release-2.6, release-2.5 |
| Invalid mark within two symbols (2.64 us) | 0.10 to 1.66 us over the clock stop, signal loss, resets, fast-clock cases, the 12 dB level step and the backoff relock, RTL | met | 95dd50a | top-ci |
| Reacquire and reconverge within 2,000 symbols | 9, 8 and 7 symbols after a clock stop, a dark input and a noise-only input (model-rerun, model-reconverge); within the 2,000 that the model tests assert after a 12 dB level step with a 300-sample jump and after a timing jump at backoff 24 | met | 3192e65, 95dd50a | model-rerun, model-reconverge, top-ci |
| Deskew training, pairs across the capture budget | 16 pairs at settings 2 to 124, every centre within 0.92 steps of the true one against 2, then 54 of 54 frames equal and 0 PRBS errors; a stuck pair refused; a pair 50 steps off fails the comparison, RTL | met | 95dd50a | top-train, top-ci |
| Pilot timing range | backoffs 0, 8, 16 and 24 with channel delays of -4, 0 and +4 samples and +-50 ppm at 10 dB: 3 fit_ok clears and 0 slips in 400,000 symbols each, as at zero timing error, no fit_ok on a wrong table, model | met | 80a403a | pilot-range |
| Backoff written in lock, one-symbol dropout | 0 bit errors and no frame valid with wrong bits (RTL case backoff_relock, model test) | met | 95dd50a | top-ci |
| Bit-exact model, CI cases | 41 of 41 top-level cases and the train run, every data frame equal, RTL; `make ci` 21 of 21 targets | met | b82a41c | top-ci |
| Invalid mark within two symbols where the window no longer holds the symbol | top-level cases jump_early, jump_late, clock_skip, deskew_move, jump_repeat, probe_jump and probe_jump_early pass, RTL; 263 of 269 sweep-jumps runs and 384 of 384 sweep-probe-jumps runs pass, and no probe forced past the FFT window leaves a valid pair outside its symbol in 8,640, model (known issues 10 and 33) | met in probability | b82a41c | lock-2.6 |
| No symbol failing in lock while the FFT window holds it, after a reset over the one-pole channels and at the switch from the bring-up table to data | top-level cases lowpass_acquire, lowpass_early_window, bringup_switch, lowpass_resets, lowpass_stretch, lowpass_peaky_late and lowpass_peaky_early pass, the last two with one acquisition and no lock loss in each segment, RTL; 80 of 80 runs of 16 acquisitions pass with no failing symbol and no lock loss in 1,280 acquisitions, 176 of 176 switches at backoffs 8 and 26 to 31 pass, 37 of 37 runs at 10.5 steps RMS through the payload's ordered stretch leave no failing symbol in 39,560, and 452 of 452 runs of a drawn table at 20 dB against the data signal through the stretch leave no failing symbol in 404,708 with one acquisition for each of 4,720 resets, model (known issue 11) | met | b82a41c | lock-2.6, top-ci |
| Acquisition after a sample reset at 10 dB no slower than a single probe test gives | top-level case acquire_10db: 9 of 12 resets show sym_lock at the link pins within 120 us, median 49.3 us, RTL; 90 of 96 such resets in 8 model streams, median 31 us (known issue 32) | met | b82a41c | lock-2.6, top-ci |
| Every reset alone in mid-traffic, access in the first cycle after it | sample, tone, link and board resets and quad-SPI frames cut by chip select, each against Table 7.3 of the specification | met | 95dd50a | top-ci |
| Monitor at the top level | snapshot of 15 pairs read over quad-SPI and replayed, SNR reads equal to the model, PRBS counters equal at three copies | met | 95dd50a | top-ci |
| ADC setup port at the top level | 101 checks at the pins in 4- and 3-wire mode, divider 0 stored as 1, `adc_spi_master.sv` 97.5 % line coverage (release 1.0) | met | 95dd50a, 4307922 | top-ci, release-1.0 |
| ADC clock at the wrong rate | 2 % and 1 % fast, frames invalid about 1.04 us after the step | met | 95dd50a | top-ci |
| Zero PRBS errors at full load over 2,000 symbols | 7,003,260 bits, 0 errors (model); 7,009,200 bits, 0 errors (RTL) | met | 3192e65, 1990cba | model-rerun, release-2.1 |
| Hitless table swap both ways | four swaps, 0 errors, 157 not-ready symbols invalid (model); swap case equal (RTL) | met | 3192e65, 95dd50a | model-rerun, top-ci |
| Sampling offset of +-50 ppm | 33 word crossings each way, no loss of lock, 0 errors, model | met | 3192e65 | model-rerun |
| Every unit a third faster than its clock, grade 7 | every unit and clock out of context against its own constraint; least margin the equalizer at 131.16 MHz against 100, the split 141.14 MHz and the sync unit of 9c7a859 at 145.82 MHz against 133.01 on sample_clk; the monitor of 82a6073 at 163.13, 144.51 and 199.24 MHz on sample_clk, tone_clk and host_clk; the capture has no out-of-context target (known issue 4). The sync unit of b82a41c reaches 130.89 MHz against 133.01 (known issue 48) | met (9c7a859), not met (b82a41c) | ac3a844, 89850b6, 9c7a859, 82a6073, b82a41c | release-2.1, lock-2.5, release-2.4, lock-2.6 |
| Every unit a third faster than its clock, grade 8 | every unit and clock out of context on the RTL of release 2.0 | met | 6edcf66 | grade8-2.0 |
| Whole device meets every clock, grade 7, committed seed and one other | 9c7a859: committed seed 2 at tone 94.80, sample 107.52, link 111.73, host 70.54, qspi 160.31 MHz; seeds 3 and 4 meet every clock, seed 1 misses sample_clk at 96.35 MHz (known issue 41). b82a41c: seeds 2 and 4 miss sample_clk at 89.38 and 98.15 MHz, seeds 1 and 3 diverged (known issue 47) | met (9c7a859), not met (b82a41c) | 9c7a859, b82a41c | release-2.5, release-2.6 |
| Whole device meets every clock, grade 8 | release 1.0: all four seeds met every clock. RTL of release 2.0: all four seeds met every clock and hold, committed seed 1 at tone 107.35, sample 113.51, link 157.75, host 84.31, qspi 175.25 MHz; not run on the RTL of release 2.1 | met (release 2.0) | 4307922, 6edcf66 | release-1.0, grade8-2.0 |
| Hold on every clock, grade 7 | seeds 1 to 4: no nextpnr hold line, hold bound met with the grade 7 figures, worst slack 0.329 ns; not taken on b82a41c | met (9c7a859) | 9c7a859 | release-2.5 |
| Every crossing listed and bounded in routed delays | seeds 1 to 4, grade 7: all 28 rows of Table 8.1 found, no path in no table, 1,478 data paths of 25 clock pairs within their bounds, worst 10.516 ns against 13.333 (host_clk to tone_clk, seed 2); host_rst to the quad-SPI request toggle 2.628 to 3.904 ns against 10 ns; not taken on b82a41c | met (9c7a859) | 9c7a859 | release-2.5, crossing-reset |
| Every synchronizer fed by a flip-flop of its source clock | 53 of 53 synchronizers (`check-sync`, three reset views accepted by name, known issue 35) | met | b21e2ef | lock-rules |
| Units within a tenth of release 1.0 | every unit synthesized alone within 1.10 of release 1.0 in LUTs, flip-flops, EBR and multipliers; the sync unit at 6,166 LUTs against 6,260 | met | b82a41c | release-2.6 |
| Constraints unchanged from release 1.0 | every pin, bank, I/O standard and FREQUENCY statement equal to 4307922 | met | b82a41c | release-2.6 |
| Line coverage of the RTL at least 90 % | 96.8 % over the CI cases of b82a41c | met | b82a41c | release-2.6 |
| Smoke test on the synthesized netlist | normal case, 60 of 60 frames equal to the model; monitor netlist passes; not run to the end on b82a41c | met (9c7a859) | 9c7a859 | release-2.5 |
| Four-state run, no unknown control output after reset | normal and reset in Icarus, 60 and 43 frames equal | met | b82a41c, 9c7a859 | release-2.6, release-2.5 |
| Bitstream packs | from the grade 7 route of committed seed 2, 1,361,154 bytes; not taken on b82a41c, which has no seed that meets every clock | met (9c7a859) | 9c7a859 | release-2.5 |
| Every port has its pin and I/O standard | 46 ports, 74 pins, check-pins and the pin table | met | 1990cba | release-2.1 |
| Every external interface has a timing budget | ADC capture 1,290 and 1,067 ps on grades 8 and 7 with the trained centre's error of 2 steps (top-train, doc/interface.rst 2.3); link 590 and 532 ps a side, quad-SPI read 10.1 and 9.7 ns, quad-SPI input 4.95 and 4.90 ns, ADC setup SPI 19.4 and 19.1 ns at divider 1 (io-budgets); io release after cs_n 7.421 ns against 10 ns in the routed delays of grade 7 seed 2; assumed figures marked | met | 9c7a859, ce683d3 | release-2.5, top-train, io-budgets |
| Resources | 26,454 LUT4, 10,366 CCU2C, 46,098 FF, 457 distributed RAMs, 80 EBR, 136 of 156 MULT18X18D | reported | b82a41c | release-2.6 |
| Planted faults caught by CI | 27 of 27 caught (25 in the RTL, 2 in the pin constraints), 3 equivalent, 2 that do not build and 2 whose line is gone kept with their reasons | met | b82a41c | top-ci, table tests/mutants/table.tsv |

## Known issues

Each entry gives the issue and its reason. The entries are
weaknesses, limits of the checks and margins that a later change may use
up.

1. Grade 8 was not closed again for releases 2.1 to 2.5. Its latest figures are
   those of the RTL of release 2.0 (run grade8-2.0), on which seed 2 left
   538 constrained cells outside their regions against the 490 then
   allowed, though it met every clock and hold, so `flow/seed` names seed
   1 for grade 8 and seed 2 for grade 7. The simulations of a grade 8
   release were not run again.
2. The growth check takes its verdict on each unit synthesized alone, and
   every unit is within 1.10 of release 1.0. The count by name is printed
   beside it and still marks the host port (1,822 LUTs against 626 on
   82a6073),
   because synthesis named the host read multiplexer after the monitor in
   release 1.0 and after the host port once each group registered its read
   word (section 3.10 of the specification, run release-2.1). The
   capture's flip-flops stand at 403 of the 404 that a tenth allows (1.095,
   with the pattern checker) and the pilot's at 1.083, so a later change of
   either has little room. The sync unit's LUTs stand at 6,040 of the
   6,260 allowed (run release-2.5).
3. The grade 7 closure of release 2.1 is thin on sample_clk. Committed
   seed 2 meets it at 105.76 MHz and seed 1 at 100.17 MHz, and seeds 3
   and 4 miss it at 99.61 and 99.73 MHz, by 0.4 % and 0.3 %. The worst path
   of seeds 1 and 2 is the pick of the measurement words by `measure_lane`
   in the sync unit, with 8.2 to 8.9 ns of its 9.5 to 10 ns in routing
   (run release-2.1), and the same pick is the worst sample_clk path of
   a0ef11a's seed 2 (93.41 MHz, run lock-rules). Five floorplan rounds
   were needed (run pnr-grade7-2.1) and four more for release 2.2 (run
   pnr-grade7-2.2). router2 diverged on three or four seeds in three of
   them, at the top of equalizer lanes 2 to 5 under the right end of the
   host strip, until the strip was made 16 rows deep, and why round 2
   routed every seed with the same strip as round 3 was not found. A later
   change of the host port, the sync unit or the capture may bring the
   divergence or the sample_clk miss back. The floorplan leaves about
   2,000 of 101,061 packed cells to the placer, and 370 to 419 constrained
   cells (run release-2.5) end outside their region and margin against the
   495 (0.5 %) that
   `flow/check_regions.py` allows, because the annealing of nextpnr 0.11
   moves a displaced cell without testing its region.
4. The capture has no out-of-context target, because nextpnr places a
   DELAYF only next to a top-level pad, so its timing is judged in the
   whole-device routes only. A route of the capture alone with its pins,
   made by hand on 3c30d6c, reached 164.2 and 163.7 MHz against 133 MHz
   (run capture-checker), and no target repeats it. On seed 4 of round 3
   of run pnr-grade7-2.1 the capture's settle compare was the worst
   sample_clk path (10.01 ns). Out of context the least margin of the
   other units is the split's sample_clk, 141.14 MHz against 133.01
   (run release-2.1).
5. host_rst drives 1,446 flip-flop resets, the only net above 500 loads.
   It is in the 50 MHz host domain, and no host_clk worst path starts at
   it in the release run, so it was left as it is (runs pnr-named-causes,
   release-1.0).
6. nextpnr-ecp5 does not check hold: it times hold on the greatest route
   delays, counts global clock nets as zero delay and counts a clock
   delayed through LUTs in the wrong direction. `hold-seeds` therefore
   bounds hold from each routed seed, the least routed delay of every
   register-to-register connection within one clock against the cell hold
   time of the Trellis database (`flow/hold_bound.py`), and also fails on
   any hold violation line from nextpnr (section 8.4 of
   `doc/interface.rst`, run hold-check). The bound takes the clock tree
   above its last fixed wire as common to both ends, with no skew.
7. Resources above the customer's estimate: the equalizer lanes take about
   18,300 LUTs against 10,200 because the six rotating CORDICs (about
   8,600 LUT4) sit in the lanes, and 48 multipliers against 36 because the
   three-multiplier complex product needs 19-bit operands. The sync unit
   takes 16 multipliers against 8 for the energies of the lock test, the
   monitor 12 against 0 and 22 EBR against 20, the split 17 EBR against 16.
   The design uses 136 of 156 multipliers, which leaves 20 for the grade 7
   change.
8. The ADC clock monitor can pass a clock between 0.984 and 0.996 or
    1.004 and 1.016 of nominal, and marks a clock just outside 1.6 % only
    after up to 2.88 us. The 1 % case was caught by the monitor in the run,
    so no case shows a rate that it passes.
9. The pilot prediction keeps every alias of the slope 19 samples outside
   its bound only while the timing stays within 5 samples of the backoff
   slope. The 4-sample channel offset behind that figure is an assumed
   link figure, and while the loop learns 50 ppm after an acquisition the
   window lags up to 3.9 samples, which leaves 16. The figure runs of
   Table 3.5.4 draw the pilot noise apart from the sync unit's and leave
   out the FFT, the split, interference between tones and the bend of the
   channel phase (run pilot-range).
10. The sync loop slips once in 13 to 17 symbols either way at 0 ppm,
    with track_kp at 8,192 and the whole-sample move of section 3.2.5 of
    the specification (Table 3.2.3, run lock-2.3). Every slip is tagged
    and followed by the pilot prediction. A
    timing move beyond what the FFT window can take is caught by the copy
    test of section 3.2.3 of the specification in probability, not with
    certainty. At the first breaking move a symbol passes it with a
    probability of about 0.17 when the lock window holds 4 unmatched
    samples (backoffs 4 and 28), and a symbol after one that did not pass
    returns to lock only within the strict limit, with a probability of
    about 0.016, for a white signal at high SNR. In `make sweep-jumps`
    (269 model runs, at b82a41c as at 9c7a859 and 146d784) 263 pass. Jumps of 5 and 6 samples
    earlier at backoff 2 and one of 5 later at backoff 31, 3, 4 and 4
    samples past the FFT window with 3, 4 and 4 unmatched samples in the
    lock window, left 3, 3 and 4 valid frames with their windows past the prefix and no
    wrong bit, and the DESKEW runs are entry 33. On 7d7914e 264 passed, the
    jump of 6 at backoff 2 among them. A jump between a search and its probe locks at the moved window
    only if the probe passes its copy test and the confirmation passes its
    own, widened by the search's mean window mismatch, about 0.03 for 4
    unmatched samples, 8e-3 for 5 and 2e-3 for 6 at high SNR and 0.024,
    6e-3 and 1e-3 at 20 dB, and the references then take the smaller
    values of the two windows. `make sweep-probe-jumps` passed 384 of 384
    runs on b82a41c, 9c7a859, 146d784 and 7d7914e (380 on 4564c2c), and in `make forced-probes` no probe forced 1
    or 2 samples past the FFT window left a valid pair outside its symbol
    in 8,640 (264 on 4564c2c).
11. The false-loss rate of the lock test is analytic for noise (section
    3.2.4 of the specification). The mismatch that the link leaves in the
    lock window is measured only (run model-lock-test, 2ca7d53). On the
    25 km link the copy test reached at most 0.21 of its limit in 6,000
    symbols at either sign of the offset, on a link with 2 GHz optics 0.65,
    and with an ideal DAC as well one symbol failed at 1.66 at 0 ppm and
    cost one flywheel step, so one false loss a year is not shown for such
    wide links. On the 2 GHz link the lane lost lock 3 to 5 times after
    the reacquisition that follows a jump at backoffs 2 and 31. That run
    used the guards and the detector of release 2.2 and was not made
    again. At backoff 31 the lock window still starts 1 sample inside the
    prefix copy. Over the low-pass channels of Table 3.2.3 no run of the
    sync model lost lock, at either sign of 50 ppm and in 20 runs from a
    reset each (`make loop-runs`). In the lane model `make sweep-lock`
    passes 833 of 833 runs on b82a41c, with no failing symbol in the
    first 24 after each of 1,280 acquisitions from a reset over the
    one-pole channels, none at 176 switches from the bring-up table to
    data, none in 39,560 symbols of 37 runs at 10.5 steps RMS through
    the payload's ordered stretch, and none in 404,708 symbols of 452
    peaky runs with a drawn table at 20 dB (run lock-2.6). Over the
    one-pole 0.7 channel the lock window fits the copy only within about
    2 samples of where the loop settles. In 50 streams of the model of
    9c7a859 the smaller mismatch of the lock and near windows reached at
    most 0.61 of the limit at windows up to 2 samples before the loop's
    position and 0.42 one sample after it, and it was above the limit on
    9 of 53,161 symbols 2 samples after it, where the end of the window
    leaves the copy (run lock-2.6, measured outside the tree). These are model runs
    of finite length, so they bound the rate of such failures and do not
    show one false loss a year for them. On 9c7a859, 5 of the 452 peaky
    runs failed, with 6 failing symbols, 3 lock losses and 4 second
    acquisitions, and only 1 of them was a drawn run (1 of 448). The lane
    model did not show the rate of about one run in five that was seen
    with three resets of 260 symbols, so the peaky checks rest on the
    pinned run and the two top-level cases.
12. The test transmitter's level of 10.5 ADC steps RMS leaves 1.3 dB to
    clipping and depends on the loading table. The 25 km link carries 1,683
    to 1,795 bits a symbol at that level, and full load (6 bits on 495 tones)
    is shown back to back only, because tones 505 to 511 meet their own DAC
    image on the assumed optics.
13. The model does not model tone-domain resets, idle passes, empty frames,
    the live flags or the training hold's timing. The top-level comparison
    takes them, and the spans of words taken with train high, from the
    RTL's probes.
14. The top-level SFO cases (+-100 ppm, a test-only offset) show one word
    crossing each. Full wraps of the alignment shifter in both directions
    are shown in the sync unit bench and the model run sfo.
15. The four-state run covers normal and reset only, and the control word
    checker of `tb/top/cdc_checks.sv` is left out of it, because Icarus has
    no bind. The training runs are not run in Icarus or on the netlist.
16. The netlist smoke test runs the normal case at zero delay on a netlist
    synthesized with the probed nets kept, about 170 LUTs and 150 flip-flops
    more than the placed netlist.
17. The interface budgets take their cell figures from the Trellis
    database, but every figure at the pins and the routing next to a pin
    are assumed, because nextpnr does not time paths to pins. No grade 7
    figure of the data sheet was found, so the grade 7 pin figures are the
    grade 8 ones times 1.22 (section 2.2 of `doc/interface.rst`, run
    io-budgets). The capture budget takes the trained centre's error of 2
    steps, measured in simulation at 0.92 steps at most, on behavioural
    models: the IDDRX2F model has no setup or hold window, the DCO no
    jitter, and one jitter seed and one set of skews were run (run
    top-train).
18. The edge clock start-up sequence is shown on behavioural models only.
    Their gearboxes realign on any reset released on SCLK, so the stop and
    divider reset steps are checked for their order but have no effect of
    their own in simulation. For 0.34 us after each ADC start-up the clock
    monitor holds its verdict, so a clock lost just then is marked up to
    1.3 us after the sequence began.
19. The FFT assumes well-formed frames of 256 cycles and flags none that is
    not.
20. The acquisition epoch is kept through a sample-domain reset, so a
    pilot estimate queued before the reset could match a later tag only
    after 16 further acquisitions. No case holds an estimate that long.
21. A host write that the tone domain finished just before a reset still
    reports refused, as Table 7.2 of `doc/interface.rst` states.
22. The split's wait of eight cycles in its HOLD state guards a late far
    reset that the simulation cannot produce, so a fault on that line would
    be missed.
23. `IO_TYPE=LVDS25` stops nextpnr 0.11 during routing, so the constraints
    use `LVDS`, the 2.5 V standard of the ECP5.
24. `make faults` runs each top-level fault on normal and reset only
    (`test-top-quick`), to keep CI near 20 minutes; the full 20 cases took
    23 min 38 s (run faults-second). No fault is drawn from `rtl/common`,
    which has no check of its own. The EHXPLLL model stops its clocks while
    STDBY is high even with STDBY_ENABLE disabled, which the device may not
    do.
25. The verdict of the clock monitor reaches the framer three link_clk
    cycles later than before f345b3e, two for the registers in front of
    the framer and one for the registered range checks of 43bc776, which
    moves the invalid mark after a clock loss by 30 ns.
26. The monitor test on the monitor's netlist (part of `gate-top`) leaves
    out the snapshot reads at the edges of a capture, because they probe
    the store's internal registers, which the netlist does not keep. They
    run on the RTL in `test-monitor`.
27. Since f564208 the symbol search raises done six words after the last
    word of its block, one later than before. A sample reset in those six
    words drops a peak that the model still lists, and no case resets
    there. A search armed to start on the word right after the previous
    one ended is missed until the word index wraps, before and after
    f564208, but the sync unit never arms a search while one runs (section
    4 of `doc/design_review.rst`).
28. A faint symbol that fails in lock is tagged lock 0 and holds sym_lock
    low, so the frames of a fade are marked invalid although the lock
    state and the phase history are kept. Without that rule a signal back
    12 dB weaker with a timing jump of 32, 64 or 100 samples left the 16
    held symbols' frames valid with about half their bits wrong, because
    pilots 32 tones apart fit a window 32 samples off, and the first
    invalid mark came 12.67 us after the step (finding R20 of
    `doc/design_review.rst`). The faint hold bound itself is reached only
    when the signal returns at a symbol start; a step inside a symbol
    gives a failing symbol that is not faint, and the flywheel ends the
    lock as before.
29. The training runs of `make test-train` take 292 and 279 s in
    Verilator (run side by side, on 77f6288), most of it in time-outs of
    settings that lose the word alignment. The procedure of section 4.6 of `doc/interface.rst` turns
    the converter to its pattern before it enables the checker, so about
    150 pattern words reach the symbol sync before it is held. RTL and
    model agree on this, and enabling the checker first would avoid it. A
    repeat of a setting after a sample-domain reset was not exercised.
30. The level-step cases use an ideal DAC, 20 ADC steps RMS, 40 dB SNR
    and a minimum energy of 4, so that QPSK still decodes 12 dB down and
    the weaker signal can be acquired again. The top-level comparison does
    not compare a frame's sym_lock flag with the model, and the sync bench
    checks sym_lock against the rule.
31. The crossing check bounds every routed path between two clocks only
    since run pnr-checks, and fails on a path in no crossing table since
    run crossing-reset. Both judged committed seed 2 of the release 2.1
    tree, and the release run of this tree is recorded in run
    release-2.2. The path file keeps the worst path of each clock into
    each capture pin, so a second register of the same clock into that
    pin is bounded by it but not named. The crossings of the split, link
    and monitor units are matched by instance and clock pair, not by
    register. `plant-pnr-checks` needs a routed committed seed and is
    not part of CI.
32. The probe's copy test compares the mismatch with the probe's own
    energy, so a prompt acquisition needs about 13 dB at the converter.
    An attempt succeeds with a probability of 0.86 at 13 dB, 0.61 at 12 dB
    and 0.13 at 10 dB for windows of mean energy, and less on a low-pass
    channel, whose window energy varies from symbol to symbol (section
    3.2.4). The confirmation's limit adds the search's mean window
    mismatch and passes with 0.98 or more from 10 dB. At 10 dB the
    top-level case acquire_10db locks 9 of 12 resets within 120 us
    (median 49.3 us on b82a41c), 2 above the 7 that its check asks. Below
    13 dB a symbol after a failure also seldom meets the strict limit, so
    one failure then often costs a reacquisition. In the faint-bound bench
    a signal that returned 12 dB down at 10 dB reacquired after 20 symbols
    with a second lock loss, and that case now runs from 28 dB. The PRBS
    case counts its errors at 10.5 dB instead of 9 dB, and it acquires at
    12.5 dB and steps 2 dB down before its payload, because at a flat
    10.5 dB the model needed 7 searches.
33. A DESKEW move in traffic holds back words twice (section 3.1.1 of the
    specification). When the two moves hold back exactly 132 words, one
    whole symbol, the window keeps its timing, the lane stays in lock and
    one transmitted symbol is lost without a mark; the frames after it are
    counted one symbol off. Three of the 16 held-word pairs of `make
    sweep-jumps` do this. The mend would hold the sync unit through a move
    as the training hold does, which was not made.
34. The frames' sym_lock flag is masked by the clock monitor's verdict, so
    for up to 0.64 us after the ADC clock stops, before the monitor judges
    it, the flag, STATUS and the pins can still show the frozen lock; the
    two-symbol mark is met. TRAIN_STATUS and STATUS.train_done keep their
    value from before a board reset until the sample domain's word crosses
    again, as Table 7.2 of `doc/interface.rst` allows.
35. Snapshot busy and done are flip-flops, but both change on the step from
    CAPTURE to HELD, so for one host_clk cycle SNAP_STATUS can show neither
    or both. `check-sync` accepts three reset-view synchronizers by name
    (the memory bridge's and the monitor's), whose input is an OR of
    host_clk flip-flops, and judges only synchronizers built from `cdc_bit`
    on the elaborated RTL.
36. The floorplan sizes the sync band at a density of 0.68 and every other
    region at the lowest density from 0.55 at which all fit, 0.71 on
    9c7a859, and fails above 0.75 (run pnr-grade7-2.2). The grade 7 margin
    then rests on the synthesis of the whole design. The sync control of
    9c7a859 fills its rows to 68 % (66 % in release 2.4). On 2be4048 the
    control needed another column at 0.67, every other region rose to
    0.74, and three seeds diverged; with the band at 0.69 the rest of the
    unit filled 69 % of its rows and every seed diverged there (run
    release-2.5). On a0ef11a the regions needed 0.74 as well (run
    lock-rules). The floorplan also depends on the names that yosys gives
    merged cells: four syntheses of the logic of b82a41c took 0.72 to
    0.74, because about 750 LUTs of the monitor's read multiplexer and
    about 400 of the equalizer's host tap access changed unit with their
    names (run release-2.6). No rule tried on those names brought them to
    0.71.
37. The timing-jump checks judge a frame from where its window lies in the
    case file, over an ideal channel without memory, so the bound that a
    window holds its symbol when it starts 0 to 32 samples into the prefix,
    less the channel memory, is exact there and was not checked over a
    channel with memory. The first window that reaches past an event may
    leave valid with wrong bits, as the two-symbol limit allows, and a lane
    that never leaves a valid frame again is caught only when none of the
    last 20 frames of a run is valid. Reconvergence within 2,000 symbols is
    not asserted. The 269 swept runs use the model only. The RTL runs one
    case of each kind, and the deskew move was run on behavioural delay
    models only, at one phase of the write.
38. At the test level of 10.5 ADC steps RMS the default min_energy sits
    about 7.1 dB below the mean window energy, so after a step of the
    received level of about 3 dB down single windows go dark, and at 2 and
    4 bits a tone that bounds the steps of Table 10.3 before the slicer
    does (run model-level-steps). The rate of dark windows with no step was
    not measured.
39. `BitChecker` of the lane model places a frame by search on the first
    frame of each acquisition, so after 16 acquisitions its 4-bit epoch
    wraps onto an older anchor, and a frame with more than a tenth of its
    probe bits wrong stays unmatched. The level runs place their frames
    themselves; the other figure runs were not checked for this.
40. The crossing check holds every data path to its pair's bound as well as
    its row's, which is tighter than Table 8.1 for rows 5, 7 and 26 (run
    pnr-checks).
41. Release 2.5 closes grade 7 on three of four seeds. The committed seed
    2 and seeds 3 and 4 meet every clock, seed 2's sample_clk at 107.52
    MHz, and seed 1 misses sample_clk at 96.35 MHz on a path from the
    sync's `probe_step` through `passed` and `resume` into
    `search_start`, 9.07 ns of its 10.38 ns in routing (run release-2.5).
    Release 2.4 met two of four, its seeds 2 and 4 worst on the reset path
    inside the split (`split.sample_rst` to the clock enable of
    `split.slot_tag_a`), which registering the split's start would shorten
    and was not made. Each change of the whole design moves these paths,
    because the floorplan sizes every region anew from the netlist.
42. The faint bench of `make test-sync` runs at backoff 8 and holds no
    failing confirmation. A model that takes both references from the
    probe alone, or that holds the first symbol after the confirmation to
    the strict limit, still passes it. The lane model runs of `make
    test-lock` fail 9 of 34 on the model of 4564c2c, which does both, but
    no check plants either rule alone.
43. On the RTL of 4564c2c the top-level case probe_jump_early fails only
    its frame compare against the present model. With the model of
    4564c2c its valid frames come from windows 1 sample past the prefix
    and carry the transmitted bits, and in about 460 jump positions of
    that model only 4 gave a valid frame with a wrong bit, none of them in
    a short case. The case therefore judges both the bits and where each
    valid window lies, the latter from the model.
44. lowpass_acquire and lowpass_early_window send one bit on every data
    tone over the one-pole 0.7 channel at 20 dB, where the upper tones lie
    about 15 dB below the lower ones, and their valid frames carry 23 bit
    errors in 51,975 and 8 in 26,235 in the model and the RTL alike.
    bringup_switch carries 1 in 8,910 on the first data symbols. The three
    cases judge lock only.
45. The model figure runs recorded in `runs/model-*.md`, run pilot-range
    and the figures of the specification taken from them (among them the
    window lag of up to 3.9 samples after an acquisition at 50 ppm and the
    sampling-offset runs of section 11) were made with the sync unit of
    release 2.2 or earlier and were not run again on 7d7914e, 146d784 or
    9c7a859. The search of 146d784 places the probe differently and
    9c7a859 moves the probe and the loop less often, so the lag figure in
    particular may have changed.
46. A fade costs no acquisition only while its windows are faint, below
    ref / 8. In case 2 of the symbol sync bench, a fade to 0.2 with added
    noise, the first faded window on 146d784 keeps 2E 1.5 % above ref / 8
    and fails, the symbol after the fade fails the strict limit on a copy
    that lies in the fade, and the flywheel of 4 runs out, so the lane
    acquires again (section 3.2.12 of the specification). On 7d7914e the
    same case kept its lock. A fade whose first window lies near the bound
    can therefore cost a reacquisition, here 12 symbols from the start of
    the fade to the new lock.
47. The layout of b82a41c did not finish. Its floorplan took 0.72, seeds
    2 and 4 routed with sample_clk at 89.38 and 98.15 MHz on paths that
    were 9.6 and 9.1 ns of routing (the snapshot's window-position write
    enable and the sync's word enable from the capture), and seeds 1 and
    3 diverged in the sync band beside the capture strip, where the
    diverging routes of release 2.5 were too (run release-2.6). The near
    window adds a second lane pick of the correlator's mismatch in that
    band. The last finished layout, with its hold, crossing, pin-path,
    netlist smoke test and bitstream figures, is that of release 2.5
    (9c7a859), whose RTL still has the fault of finding R39. No other seed and no grade 8
    flow were run on b82a41c.
48. The sync unit of b82a41c reaches 130.89 MHz out of context on seed 1
    against its constraint of 133.01 MHz, a third above sample_clk, on a
    path from `measure_lane` over 2.36 ns of routing into the select of
    the near value ahead of its compare. Seeds 2 to 4 gave 129.18, 133.62
    and 145.20 MHz. A form that registers that select gave 127.71 MHz on
    seed 1 on another path and was not kept (run lock-2.6).
