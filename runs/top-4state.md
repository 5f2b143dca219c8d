# top-4state  Four-state run of the top level in Icarus

## 1 Result

`make sim-top-4state` was run at commit 7a01c79 with Icarus 13.0 and
Python 3, and again with the same result at 82be482. It compiles the whole top level with the behavioural primitives
of `tb/prim` and the top-level testbench, and runs the normal case to its
end (142.8 us of simulated time) in 64 s. The testbench checks the control
and link pins for unknown bits 1 us after the PLL lock bit rises and again
at the end of the case. Both checks pass, with the other 23 checks of the
case. The log is then
compared with the model, and every one of the 60 frames is equal.

```
normal: testbench 25 passed, 0 failed, 14070 link words, 107 frames
normal      pass  latency_us 14.00 latency_symbols 10.61 crossings 0/0 frames 60 compared 60 matched 60 ...
1 passed, 0 failed
```

The link words and frame codes of the Icarus log are identical to those
of the Verilator run of the same case. The host polls end up to 19 ns
apart in the two simulators, which moves no frame.

Table 1 compares the target before and after the change.

| Figure                          | Before                          | After                    |
|---------------------------------|---------------------------------|--------------------------|
| Icarus compile                  | refused, `eq_cordic.sv` line 26 | passes                   |
| Testbench start                 | not reached                     | runs                     |
| Testbench checks                | none                            | 25 passed, 0 failed      |
| Unknown control pins            | not checked                     | none after reset         |
| Frames equal to the model       | none                            | 60 of 60                 |
| Time                            |                                 | 64 s                     |

## 2 Cause and Fix

Icarus refused three constructs of the equalizer: the unpacked array
localparam of the CORDIC angles, a function with unpacked array ports that
picked the decision, and a member select on an element of the unpacked
slot pipeline, which stopped the compiler on an internal assertion
(`elab_expr.cc:2677`). Elements 0 of four delay arrays driven by `assign`,
and a whole unpacked array assigned in one statement, were refused next.
The angles are now a function of the stage, the slot pipeline is a packed
array of structures shifted in one statement, and the other two are
written out. `make test-eq` is bit-exact as before (2,602 checks), and
`make lint-eq` now also elaborates the unit with Icarus.

With the equalizer compiled, vvp crashed before time 0 in
`dobject_size_compiletf`, because Icarus 13 cannot take the size of a
queue in an automatic task (`burst_write`, `load_table`). Two further
faults of Icarus 13 were then found in small tests. A `case` on a string
takes its first item whatever the value, with a `VVP ERROR` message, and
`$isunknown` of a concatenation of known bits returns 1, so the after-reset
check failed with every pin at 0 or 1.

The testbench itself is left as it is for Verilator. The target makes a
copy in the build folder in which `burst_write`, `load_table` and
`load_sparse` are static and clear their queues on entry, each item of the
case sequence compares the case name, and the unknown checks use a
reduction XOR (`1'bx !== ^(...)`). The target refuses the copy when any of
these edits no longer applies, fails on any vvp runtime error, and sets the
default timescale to 1 ps / 1 fs as the Verilator build does.

## 3 Planted Faults

Each check of the target was seen to fail once, in a copy of the
repository in the build folder. Table 2 lists the faults.

| Planted fault                                           | Caught by                                     |
|---------------------------------------------------------|-----------------------------------------------|
| reset of `sym_lock` removed in `symbol_sync`            | "no unknown on control outputs after reset"   |
| `case (case_name)` line of the testbench changed        | copy refused before compiling                 |
| case edit left out of the target                        | `VVP ERROR` in the run output                 |

```
FAIL normal: no unknown on control outputs after reset at 3000001000 ps
normal: testbench 24 passed, 1 failed, 14070 link words, 107 frames
```

## 4 Not Checked

Only the normal case is run. The pins are checked for unknown bits at two
instants, not in every cycle, and internal nets are not checked. The
testbench copy differs from the committed testbench in the three places of
section 2, so those lines run in Verilator only in their committed form.
Icarus prints 71 notes that it makes a process sensitive to a whole vector
where the source selects constant bits, which can only add evaluations.

## 3 Testbench Compiled As It Is, Two Cases

The four-state run now compiles `tb/top/tb_top.sv` itself, with no patched
copy, and runs normal and reset. At merge 67c0e5d and at 37bc4d6 the
testbench checks of both cases passed but the comparison stopped on the
normal log, whose last ERROR read was `0000002X`. adc_clock_good was
unknown from PLL lock until link_clk started, because the clock monitor's
reset acted only on a link_clk edge, and the host copy took the unknown
into the sticky adc_clock_lost bit. Commit 09eaba2 clears the verdict
asynchronously.

```
normal: testbench 25 passed, 0 failed, 14096 link words, 107 frames
reset: testbench 15 passed, 0 failed, 14328 link words, 109 frames
normal      pass  latency_us 14.01 latency_symbols 10.62 ... frames 60 compared 60 matched 60
reset       pass  latency_us 14.01 latency_symbols 10.61 mark_us 0.46 ... frames 43 compared 43 matched 43
2 passed, 0 failed
```

| Figure                     | 37bc4d6                  | 09eaba2                  |
|----------------------------|--------------------------|--------------------------|
| ERROR at the end of normal | `0000002X`               | `00000024`               |
| Testbench checks           | 25 and 15 passed         | 25 and 15 passed         |
| Comparison                 | stops on the normal log  | 2 passed, 0 failed       |
| Time, both cases           | 5 min 32 s               | about 8 min              |

The control word checker of `tb/top/cdc_checks.sv` is bound to the
design, and Icarus has no bind, so it does not run in this target.
