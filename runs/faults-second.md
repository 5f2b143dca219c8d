# faults-second  Planted faults in the equalizer, split, monitor, host port and top level

## Runs

Rows 12 to 27 of tests/mutants/table.tsv were drawn with seeds 20261223 to
20261227, one seed a unit, and committed at 6dc99d4 before any run. The
first run took rows 12 to 24 at three jobs held to three cores, in 8 min
8 s, and two faults were missed.

```
fault 17: MISSED by test-split (56 s)
fault 22: MISSED by test-host (246 s)
faults: 11 passed, 2 failed
```

The top-level rows were not run at first, because `make test-top` fails on
the unchanged design (reset_link, section 13.6 of the specification), so
every fault routed to it would have counted as caught. `mutants.py run`
now runs every named check once on an unchanged copy and treats a fault as
undecided when that run fails (52a06af). Top-level faults go to
`test-top-clean`, which leaves out reset_link.

| Fault | Line | First result | Cause and action |
|------:|------|--------------|------------------|
| 17 | `split_buffers.sv` 134, `bin_valid \|\| bin_first` | missed by test-split | the bench held the tags for the whole frame, though they are valid with `bin_first` only. Later words now carry inverted tags (43c84d4), and the bench reports "frame 0 tags wrong" |
| 22 | `cdc_pulse.sv` 35, `!dst_rst \|\| ...` | missed by test-host | `cdc_pulse` sits only in the top level. The host bench now carries its events through it and counts one pulse per event (b314958), and four checks fail with the fault |
| 25 | `dmt_rx_top.sv` 71, PLL STDBY tied high | not run before the fix | the EHXPLLL model never read STDBY. It now stops its outputs while STDBY is high (06da486), and the normal case ends on "FAIL normal: time-out" |
| 26 | `dmt_rx_top.sv` 68, PLL PHASEDIR tied high | not run | equivalent, because PHASESTEP is tied low and DPHASE_SOURCE is DISABLED, so no phase step is taken |
| 27 | `dmt_rx_top.sv` 728, `WIDTH(33)` | lint fails | kept as no-build, WIDTHEXPAND on both ports |

Rows 28 and 29 were drawn with seed 20261228 to replace 26 and 27 and
committed at 8e6661a. At three jobs, `test-top-clean` passed on the
unchanged tree in 703 s and faults 25, 28 and 29 were caught in 456, 557
and 403 s.

The first full run of `make faults` (four jobs, held to three cores) at
06da486 failed as it should: `test-top-clean` ran past the 900 s limit on
the unchanged tree, and faults 25, 28 and 29 were reported undecided. The
limit is now 1,800 s and the top-level runs start first (af678ec). The
second full run at af678ec passed.

```
check test-top-clean passes on the unchanged tree (946 s)
fault 25: caught by test-top-clean (586 s)
fault 28: caught by test-top-clean (620 s)
fault 29: caught by test-top-clean (623 s)
faults: 24 passed, 0 failed

real	23m38.443s
```

| Figure | Before (9f4bb03) | After (af678ec) |
|--------|------------------|-----------------|
| Rows | 11 | 29 |
| Listed and caught | 8 | 24 |
| Equivalent | 2 | 3 |
| Do not build | 1 | 2 |
| Checks run on the unchanged tree | none | 11, all pass |
| Wall time of `make faults` | 103 s, CI, four jobs | 23 min 38 s, four jobs on three cores |

## Not Checked

`make faults` has not been timed on the CI machine with the new rows, and
`make ci` was not run. The miss of fault 25 before the model change is read
from the model, which did not use STDBY, and was not run. Whether the
device ignores STDBY while STDBY_ENABLE is DISABLED is not known, so the
model takes the safe side. The equivalence of fault 26 rests on the PLL's
phase-step inputs as the open ECP5 tools use them, not on a device. No row
is drawn from `rtl/common`, which has no check of its own. reset_link still
fails on the design and is left out of `test-top-clean`.

## Top-level faults on two cases, in CI

Each top-level fault built the testbench and ran 19 cases, which kept
`make faults` far over the CI time. From e29ab7a the top-level rows are
judged by `test-top-quick` (normal and reset, and normal in the other
divider phase), and `make faults` runs six jobs beside the other CI
targets. `tools/mutants.py run 25 28 29` at four jobs: the unchanged tree
passed `test-top-quick` in 343 s and faults 25, 28 and 29 were caught in
351, 376 and 335 s (6 min 18 s in all). In the CI run of 26f9b9f:

```
fault 25: caught by test-top-quick (408 s)
fault 28: caught by test-top-quick (387 s)
fault 29: caught by test-top-quick (371 s)
faults: 24 passed, 0 failed
PASS  faults            566 s
```
