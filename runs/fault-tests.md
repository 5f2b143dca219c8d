# fault-tests  Tests of five faults found after release 2.1

## 1 Runs

The tests were added in 3793a7b and 63e4ac6 on top of 1071135, with the
RTL and the lane model of release 2.1 unchanged. Every run was made on
that design, where each new test must fail. Table 1 gives the runs.

| Target                  | Content                                         | Result            | Time       |
|-------------------------|-------------------------------------------------|-------------------|------------|
| `make test-top-pending` | 8 top-level cases, Verilator, against the model | 0 passed, 8 failed | 72 s      |
| `make test-jumps`       | 8 lane model runs on two workers                | 2 passed, 6 failed | 28 s      |
| `make sweep-jumps`      | 269 lane model runs on four workers             | 131 passed, 138 failed | 4 min 29 s |
| `make check-sync`       | 53 synchronizers of the elaborated RTL          | 52 passed, 1 failed | 8 s      |
| `make test-top`         | the 22 CI cases and the training runs           | all pass          | 14 min     |
| `make sim-top-4state`   | normal and reset in Icarus                      | both pass         | 2 min 55 s |
| `make test-model`       | 93 case files against the generator, 47 tests   | all pass          | 97 s       |
| `make test-spectests`   | 147 tests                                       | all pass          | 73 s       |

The case check of `make test-model` took 48 s before the new cases and
about 80 s with them. test-jumps and check-sync run in CI as targets of
their own. `make ci` as a whole, `make faults`, `make plant-top` and the
netlist smoke test were not run.

## 2 Lock Test

A window holds its symbol when it starts 0 to 32 samples from the start
of the prefix, less the channel's memory. The window starts at m - 1023 - B
(section 3.2.1 of the specification), 32 - B samples into the prefix, so a
jump of J samples moves the start to 32 - B + J when the symbols arrive
earlier and to 32 - B - J when they arrive later. The cases run over an
ideal channel with a whole-sample delay, whose memory is zero. From the
second window that reaches past an event on, a frame whose window does not
hold its symbol must be invalid, and every valid frame must carry exactly
the transmitted bits as `BitChecker` counts them. The first window that
reaches past the event may leave a valid frame with its window outside or
with wrong bits, because the two-symbol limit lets one symbol pass at the
new timing.

The top-level cases give every frame equal to the model and fail only on
the window rule.

```
FAIL jump_early: frame (0, 73) valid, its window starts at +35.0 in symbol 81
FAIL jump_late: frame (0, 73) valid, its window starts at -5.0 in symbol 81
FAIL clock_skip: frame (0, 73) valid, its window starts at +34.0 in symbol 81
FAIL deskew_move: frame (0, 74) valid, its window starts at +39.0 in symbol 83, 85 wrong bits
FAIL jump_repeat: frame (0, 83) valid, its window starts at +33.0 in symbol 91
jump_early  FAIL  back_after none outside_valid 55 wrong_valid 0 windows_out 66 ... compared 140 matched 140
jump_repeat FAIL  back_after none outside_valid 677 wrong_valid 27 windows_out 751 bits 125836 bit_errors 48179
```

The sweep fails in two ways, and a third kind of run passes with frames
lost. Table 2 gives the jumps, in samples, of
each kind at each backoff, negative where the symbols arrive earlier.

| Backoff | Valid with the window outside | Valid with wrong bits, window inside | Lock lost every few symbols, window inside |
|--------:|-------------------------------|--------------------------------------|--------------------------------------------|
|       2 | -5 to -23                     | +16 to +22                           | +13 to +15                                 |
|       8 | -10 to -23                    | +16 to +22                           | +13 to +15                                 |
|      24 | +8 to +22                     | -17 to -23                           | -14 and -15                                |
|      31 | +5 to +22                     | -17 to -23                           | -14 and -15                                |

The last column passes, since it costs frames but no wrong bit. Clock stops
of 10 to 16 samples fail at every one of the four points of the symbol,
and those of 8 and 9 samples pass. The deskew move held back 68 and 66
words in `deskew_move`, and of the 16 counts of 65 to 68 words per move
only 68 and 68 pass. A move that holds back 130 to 134 words in all keeps
the lock with the later frames one transmitted symbol off, which
`BitChecker` counts as about half the bits wrong.

```
FAIL  backoff  8 jump -12   epochs 1  windows out  63  valid out  59  valid wrong   0  back after 63
FAIL  backoff  8 jump +18   epochs 2  windows out   0  valid out   0  valid wrong   4  back after 10
      frame (0, 93) valid with 778 wrong bits
pass  backoff  8 jump  -6   epochs 1  windows out   0  valid out   0  valid wrong   0  back after 0
timing jumps: 131 passed, 138 failed
```

With lock_frac set to 6 in a copy of the runs, which is not a mend, jumps
of 12 and 14 samples earlier at backoff 8 reacquired, but 12 and 6 frames
with the window 35 and 37 samples into the prefix still left valid before
the lock ended, and the jump of 18 samples later still gave a valid frame
with 778 wrong bits. No mend of the lock test was tried.

## 3 Status, Errors and Registers

`stop_status` stops adc_dco for 20 us in traffic. `fit_refused` sends
symbols 44 and 45 with their 16 pilots turned by random phases.
`reset_registers` reads SCRATCH and a 24-bit SPI_RDATA of ones, pulls rst_n
low for 1.5 us, reads ID 0.3 us into it and SPI_RDATA after it.

```
status 73030621 stop 0000001e
FAIL stop_status: STATUS.sym_lock low while the sample domain is in reset
FAIL stop_status: STATUS.aligned low while the sample domain is in reset
FAIL stop_status: ERROR.lock_lost set once the clock stop has ended the lock
status 99227646 frames 20 14 pins 272 193
status 94227089 fit 00000020 2
FAIL fit_refused: ERROR.table_not_ready clear after refused pilot fits
status 81858767 in_reset 5a327442
FAIL reset_registers: read while rst_n is low returns zero
status 83809864 spi_rdata 00ffffff
FAIL reset_registers: SPI_RDATA at its reset value after the board reset
```

14 of the 20 frames sent in the sample reset carried sym_lock, and 193 of
272 samples of the status pins had sym_lock or aligned high. In a copy of
the design that masked the host views and pins with the sample domain's
reset and the frame flag with adc_clock_good, took the not-ready event
from the condition that counts stat_not_ready, and cleared read_hold and
rdata in reset, the three cases passed with every frame equal to the
model. That copy was made only to show that the cases can pass.

## 4 Synchronizer Inputs

```
FAIL  observe.snap_state_sync                        2  host_clk   from -
        bit 0 from $eq (rtl/monitor/monitor_snapshot.sv:135.17-135.30)
        bit 1 from $logic_or (rtl/monitor/monitor_snapshot.sv:55.20-55.54)
53 synchronizers, 1 failed
```

With busy and done registered in a copy of the design the check gave 53
synchronizers and none failed. The reset views of the memory bridge and
of the monitor take an OR of three host_clk flip-flops. They pass only by
name and only while their input keeps that form.

## 5 Not Checked

The window rule was judged over a channel without memory only. The 269
swept runs use the model alone, and the RTL runs one case of each kind.
The deskew move ran on behavioural delay models, at one phase of the write.
Reconvergence within 2,000 symbols is not asserted, and a run is failed
for not coming back only when none of its last 20 frames is valid. A
window one sample past the prefix is judged outside, which a lock test
must resolve to pass `jump_repeat`, whose first jump leaves the window 33
samples into the prefix. `check-sync` judges the synchronizers built from
`cdc_bit` on the elaborated RTL and not the synthesized netlist. Taps that
adapt on bad windows and then stay wrong on a few tones were not seen.
`jump_repeat` loads tones 96 to 143 only, and in the model run with every
tone loaded the wrong bits after the five jumps came only with windows
outside their symbols.

## 6 After the Mends

On main at e8506dd, with the copy test of section 3.2.3 of the
specification and the mends of the stop status, the refused fit, the reset
registers and the snapshot levels, the eight top-level cases passed with
every frame equal to the model (`make test-top-pending`, 8 of 8), and they
joined the CI set. `check-sync` gave 53 synchronizers and none failed, and
`test-jumps` passed 8 of 8. At e0b4b10, after a window that fails the copy
test was made to end the lock at once, `make sweep-jumps` passed 264 of 269
runs: jumps of 5 and 6 samples earlier at backoff 2 left 3 valid frames
each past the prefix with no wrong bit, and the three deskew runs that hold
back exactly 132 words stay in lock one transmitted symbol off (README
known issues 10 and 33).
