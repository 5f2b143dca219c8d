# release-first  First run of the release checks

## 1 Result

The release checks were run on a clean export of commit f93bdae
(`git archive`), with the files of `mk/release.mk`, `flow/coverage.py`,
`tb/gate` and the two new models of `tb/prim` added from the working tree.
Each part was run as its own target, and `make release` was not run as a
whole. The four seeds were run side by side by hand with the nextpnr-ecp5
command of `pnr-seeds`, because that target runs them one after another.
They used `--threads 4` where the target has 8. Seed 1 was routed again
with `--threads 8` (section 3), and its figures were the same to the last
digit.

Table 1 gives the result of each part.

| Check              | Target           | Result  | Figures                                                    |
|--------------------|------------------|---------|------------------------------------------------------------|
| Full-length run    | `test-top-long`  | pass    | 2,996 of 2,996 frames equal, 757,652 symbols/s, 0 bit errors |
| Line coverage      | `cover-top`      | pass    | 96.3 % (3,083 of 3,202 lines of `rtl/`), 94.2 % on c7e51d7 |
| Netlist smoke test | `gate-top`       | pass    | 60 of 60 frames equal; fails on c7e51d7 (DP16KD width 4)   |
| Four-state run     | `sim-top-4state` | FAIL    | Icarus 13 cannot compile the top level                     |
| Place and route    | `pnr-seeds`      | FAIL    | sample_clk and link_clk missed on all four seeds           |
| Hold               | `hold-seeds`     | FAIL    | nextpnr-ecp5 0.11 reports no hold analysis                 |
| Bitstream          | `bit`            | not run | `pnr` fails timing, so `ecppack` is never reached          |

## 2 Full-length Run and Coverage

`make test-top-long` ran the model's 3,000-symbol full-load stream with the
ADC clock 100 ppm fast and the oscillator 100 ppm slow. Verilator simulated
the 4 ms in 45 s. The throughput fitted over the full frames is 757,652
symbols/s, which is 757,576 symbols/s at the ADC clock offset. The worst
latency from pins to pins was 14.89 us (11.28 symbols) and the frame FIFO
peaked at 48 of 256 entries.

```
full_load   pass  latency_us 14.89 latency_symbols 11.28 symbols_per_s 757652 full_frames 2364
            bits 7009200 bit_errors 0 ... frames 2996 compared 2996 matched 2996 ...
1 passed, 0 failed
```

`make cover-top` ran the nine CI cases with line coverage in 9 s after a
47 s build. Every case ran to its end and wrote its data. The comparison
with the model gave 7 of 9 cases passing, with reset and clock_loss failing
on the stale pilot estimates after a sample-domain reset, as in the CI
record of the top level. The merged coverage is 96.3 %. The twiddle ROM
(`fft_twiddle_rom.sv`) holds 1,125 of the 3,202 lines, and without it the
figure is 94.6 %. The files under the bar are listed below.

| File                        | Lines | Hit | Cover  |
|-----------------------------|------:|----:|-------:|
| `rtl/host/adc_spi_master.sv` |    40 |  15 | 37.5 % |
| `rtl/eq/eq_lane.sv`          |   234 | 204 | 87.2 % |
| `rtl/host/host_port.sv`      |   111 |  99 | 89.2 % |

The monitor unit (`rtl/monitor`) is not instantiated by `dmt_rx_top` at
f93bdae, so it has no coverage points and stays outside the total.
`link_tx.sv`, `link_unit.sv` and `domain_reset.sv` hold only assigns and
instances, which Verilator does not count as lines.

`make cover-top` was run again on a clean export of c7e51d7, 70 commits
later, where the monitor is instantiated. On the same export
`test-top-long` passed with 2,996 of 2,996 frames equal, 757,651
symbols/s and a worst latency of 14.91 us (11.29 symbols). All nine cases then passed the
comparison, and the coverage was 94.2 % (3,448 of 3,661 lines), or 91.8 %
without the twiddle ROM. The monitor files added four under the bar.

| File                              | Lines | Hit | Cover  |
|-----------------------------------|------:|----:|-------:|
| `rtl/host/adc_spi_master.sv`      |    40 |  15 | 37.5 % |
| `rtl/eq/eq_cordic.sv`             |    33 |  19 | 57.6 % |
| `rtl/monitor/monitor_snapshot.sv` |    75 |  47 | 62.7 % |
| `rtl/monitor/monitor.sv`          |   106 |  67 | 63.2 % |
| `rtl/eq/eq_lane.sv`               |   236 | 206 | 87.3 % |
| `rtl/host/host_port.sv`           |   112 | 100 | 89.3 % |

## 3 Place and Route

The netlist of `make synth` was placed and routed on grade 8 with the
committed LPF, the static placer and router2. Each seed took about 21
minutes with four threads while other jobs ran. nextpnr filled 50,124 of
83,640 LUT sites, 50,961 flip-flops, 58 of 208 block RAMs and 124 of 156
multipliers.

Table 2 gives the routed maximum frequency of each clock in MHz.

| Clock      | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|------------|-------:|-------:|-------:|-------:|-------:|
| sample_clk |    100 |  97.83 |  79.30 |  91.32 |  94.40 |
| link_clk   |    100 |  91.72 |  92.52 |  97.28 |  76.31 |
| tone_clk   |     75 |  99.16 |  71.23 |  79.28 |  80.28 |
| host_clk   |     50 |  97.34 |  86.96 |  77.12 |  84.19 |
| qspi_sclk  |     50 |  97.03 | 102.80 |  88.21 |  93.63 |

No seed meets every clock. sample_clk and link_clk miss on all four, and
tone_clk misses on seed 2. The two edge clocks at 200 MHz drive only the
IDDRX2F and ODDRX2F cells and have no register path of their own in the
report. `flow/check_crossings.py` found every bounded crossing within its
limit on all four seeds (15 clock pairs, 0 errors). The longest path of
seed 1 on link_clk runs twice across the device between the framer's
`kind` register and its status logic, and the one on sample_clk is a
delay-line write of the FFT, both mostly routing.

```
Critical path report for clock '$glbnet$link_clk' (posedge -> posedge):
  clk-to-q  0.40  0.40 Source link.frame_out.kind_TRELLIS_FF_Q_1.Q
   routing  3.78  4.17 Net link.frame_out.kind[0] (107,72) -> (73,38)
   routing  3.96  8.32 Net link.frame_out.cut_LUT4_Z_C_LUT4_C_Z[0] (73,38) -> (107,72)
     setup  0.29  10.90 Source link.frame_out.mark_due_TRELLIS_FF_Q.LSR
1.58 ns logic, 9.32 ns routing
```

nextpnr-ecp5 0.11 times setup only, and neither its log nor its report
holds a hold figure, so hold is unchecked on every seed and `hold-seeds`
fails.

The same command was run again on a netlist of c7e51d7, with three
threads per seed. Seed 1 finished in 31 minutes and now meets link_clk,
but misses sample_clk. Seeds 2, 3 and 4 were still in router2 with 22 to
2,085 overused wires when this record was written, and have no routed
figure.

| Clock      | Target | Seed 1, c7e51d7 |
|------------|-------:|----------------:|
| sample_clk |    100 |           82.71 |
| link_clk   |    100 |          117.55 |
| tone_clk   |     75 |           87.20 |
| host_clk   |     50 |           74.88 |
| qspi_sclk  |     50 |           95.11 |

To check that the device configuration packs at all, seed 1 was routed
once more with `--timing-allow-fail --textcfg`, outside any make target,
and `ecppack --compress` wrote a bitstream of 1,290,935 bytes in 3 s. This
run is a characterization only and is never a sign-off.

## 4 Netlist Smoke Test

`make gate-top` passed on its third form. It synthesized the lane in 197 s,
built the netlist into the testbench with Verilator in 18 minutes, and
simulated the 135 us of the normal case in 14 s. All 60 frames equalled
the model, the testbench reported 13 checks passed and none failed, and
the 488 link words at the pins matched those of the RTL run in value and
time. Every other log line differed from the RTL run only by the 1 ps
delay of the probes.

```
normal      pass  latency_us 13.98 latency_symbols 10.59 crossings 0/0 frames 60 compared 60
            matched 60 empty 41 valid 49 model_valid 57 payload_frames 20 ... high_pairs_held 2
1 passed, 0 failed
```

The first form read the ECP5 `cells_sim.v` of yosys for every cell. The
lane never locked, and the testbench timed out after 2 ms. A test of the
sync unit alone, its RTL against its netlist on the same words, found the
first difference at the read port of the delay-line RAM, which returned
zeros. The DP16KD of `cells_sim.v` declares its ports and parameters and
has no contents. A DP16KD model was written (`tb/prim/dp16kd.v`), and
`cells_sim.v` was replaced by the two library files that it includes, so
that the stub no longer shadows the model. The unit test then showed no
difference in the correlator and the same acquisition count.

The second form simulated the netlist that place and route reads. All 60
frames equalled the model, but the comparison failed on the log, not on
the lane. The pass lines showed `est_tag` as zero, and the split slot
count as zero. In that netlist yosys leaves both nets undriven, because
their logic was merged into the logic that reads them, while the lane's
own mismatch counter (TONE_COUNT3) read 0.

```
FAIL normal: 59 passes used the estimate of another symbol, first symbol 1 with the estimate of 0
FAIL normal: TONE_COUNT3 mismatches 0, 59 in the log
```

The third form sets keep on every probed net before `synth_ecp5`, and the
probes are delayed by 1 ps so that the testbench reads each one before the
clock edge, as in RTL. Keep left 169 more LUT4, 146 more flip-flops and 12
more distributed RAMs in the netlist than `make synth` gives, which are the
kept nets and their drivers.

| Form                                  | Lock | Frames equal | Comparison |
|---------------------------------------|------|-------------:|------------|
| `cells_sim.v`, netlist of `make synth` | no   |            0 | time-out   |
| DP16KD model, netlist of `make synth`  | yes  |     60 of 60 | FAIL (log) |
| DP16KD model, probed nets kept         | yes  |     60 of 60 | pass       |

On c7e51d7, where the monitor unit is instantiated, `gate-top` fails at
time 0. The snapshot store of the monitor is mapped to DP16KD at a width
of 4 bits, which the model does not cover, and the model stops the run as
intended. The model must be extended to the widths of 1, 2, 4 and 9 bits,
with the initial-value layout that yosys uses for them, before the smoke
test can pass on the current lane. This was not done.

```
DP16KD tb_top.dut.gate.observe.snapshot.store.0.0: widths 4 and 4 are not modelled
FAIL normal: no word reached the sync unit
```

## 5 Planted Faults

`make plant-release` planted three faults, and every one was caught.

```
caught  coverage counts cleared, FAIL coverage: 0.0% of the lines of rtl/ against 90%
caught  coverage data of a case missing
caught  multiplier sign extension dropped, FAIL normal: frame (0, 24): table 1, model 0
```

The third fault drops the sign extension of operand A in a copy of the
MULT18X18D model and runs `gate-top` with that copy, on the netlist with
the probed nets kept. Only 29 of the 60 frames then equalled the model,
against 60 of 60 with the model as committed. The same fault had already
shown 29 of 60 on the netlist of `make synth`.

```
normal      FAIL  latency_us 13.98 latency_symbols 10.59 crossings 0/0 frames 60 compared 60
            matched 29 empty 41 valid 49 model_valid 57 payload_frames 3 ...
```

`hold-seeds` fails on the four real seed logs, which is its only run so
far. No log with a hold figure was available to show it passing.

## 6 Not Checked

* `make release` was not run as a whole from a clean checkout. Its parts
  were run one by one, and the seeds by hand with four threads.
* Hold timing was not analysed on any seed.
* The four-state run did not start. At f93bdae Icarus 13 refuses the
  unpacked array parameter at line 26 of `eq_cordic.sv` and the foreach
  loop at line 713 of `tb_top.sv`. At c7e51d7 it compiles the top level
  with warnings, and vvp stops at once with a segmentation fault.
* The netlist smoke test runs only the normal case, at zero delay, so it
  shows the logic of the netlist and nothing of its timing. Its netlist
  holds the kept probe nets, so it is not exactly the netlist that was
  placed and routed.
* The DP16KD and MULT18X18D models were checked only through the lane.
  Widths other than 18 and 36, output registers and the shift and cascade
  paths of the multiplier are not modelled, so the smoke test fails on
  c7e51d7.
* `bit` was not reached, because `pnr` fails timing on the committed seed.
