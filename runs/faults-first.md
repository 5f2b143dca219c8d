# faults-first  First runs of the planted-fault check

## Runs

`python3 tools/mutants.py run` was run on the first eight faults of
tests/mutants/table.tsv (six RTL lines of the finished units, two lines of
the LPF), drawn with seeds 20261220 and 20261221 and committed before the
run. It took 17 minutes, because one fault hung its check.

| Fault | Line                                  | First result          | Cause and action                                                        |
|------:|---------------------------------------|-----------------------|-------------------------------------------------------------------------|
| 2     | `sync_square.sv`, MULT18X18D C11 tied 1 | missed by test-sync | the benches simulated a behavioural square in place of the multiplier; the instance is now simulated with tb/prim/mult18x18d.v, and C is unused in SOURCEB_MODE B_SHIFT, so the fault is kept as equivalent |
| 3     | `link_tx.sv`, `j <= 8`                | does not build        | kept as no-build                                                        |
| 4     | `adc_capture.sv`, aligned never set   | test-sync timed out   | the capture bench waited forever for an aligned word; it now fails after 20,000 cycles |
| 6     | `adc_capture.sv`, `<` to `<=`         | missed by test-sync   | the branch already requires target != setting, so kept as equivalent   |
| 10    | `clock_monitor.sv`, `==` to `!=`      | missed by test-link   | the bench logged the release time after a clock stop without a bound; it now fails outside 7.36 to 7.70 us |

Three more faults (9 to 11) were drawn with seed 20261222 to replace 2, 3
and 6. The run at commit 361dafc caught all eight listed faults, and the CI
run of 9f4bb03 did so again in 103 s.

## Not Checked

No fault has been drawn in the equalizer, the split, the monitor, the host
port or the top level.
