# release-gate  Netlist smoke test with every DP16KD form

## 1 Result

`make gate-top` passes again on the current lane. It was run on a clean
export of commit 6609512 (`git archive`) with `tb/prim/dp16kd.v` of commit
3192e65 put in its place. The commits after 6609512 up to ddf36f2 change
only documents, the DP16KD check and `mk/release.mk`, so the RTL, the
testbench and the netlist recipe of the run are those of ddf36f2.

Synthesis took 214 s and the Verilator build of the netlist 20 minutes,
while a second build of the same netlist ran beside it (section 3). The
normal case simulated its 143 us in 14.7 s. All 60 frames equalled the
model, the testbench passed its 25 checks, and the 512 link words logged
at the pins were identical in value and time to those of the RTL run of
the same export. The other log lines differed from the RTL run only by the
1 ps delay of the probes.

```
normal: testbench 25 passed, 0 failed, 14065 link words, 107 frames
normal      pass  latency_us 13.99 latency_symbols 10.60 crossings 0/0 frames 60 compared 60
            matched 60 empty 47 valid 49 model_valid 57 payload_frames 20 ... high_pairs_held 2
1 passed, 0 failed
```

The two checks that now run ahead of the netlist simulation passed on a
clean export of ddf36f2. `gate-model` compared 679,966 reads of 20 DP16KD
forms with its reference and found none wrong. `gate-monitor` passed 13 of
13 checks of the monitor unit test on the monitor's own netlist, and the
snapshot replay equalled the model on 15 pairs.

Table 1 compares the check before and after the change. The lane figures
before are those recorded in `runs/release-first.md` for c7e51d7, where
the run stopped on the same 4-bit snapshot store.

| Figure                              | Before                      | After                          |
|-------------------------------------|-----------------------------|--------------------------------|
| DP16KD forms the model covers       | 18/18 and 36/36, no OUTREG  | every width, mode and decode   |
| `gate-top` on the normal case       | stops at time 0             | pass                           |
| Frames equal to the model           | none                        | 60 of 60                       |
| Testbench checks                    | none                        | 25 passed, 0 failed            |
| Link words equal to the RTL run     | not reached                 | 512 of 512                     |
| Model alone (`gate-model`)          | not checked                 | 679,966 reads, 0 wrong         |
| Monitor netlist (`gate-monitor`)    | stops at time 0             | 13 of 13, replay pass          |

The whole target was then run once more, on a clean export of e317dc5,
which holds the reset change of `domain_reset.sv` made meanwhile.
`make -j3 gate-top` ran `gate-model`, `gate-monitor`, synthesis (194 s)
and the Verilator build in 22 minutes in all and passed. The netlist held
the same 80 DP16KD in the same three forms, and the normal case simulated
in 13.5 s.

```
normal: testbench 25 passed, 0 failed, 14065 link words, 107 frames
normal      pass  latency_us 14.00 latency_symbols 10.61 crossings 0/0 frames 60 compared 60
            matched 60 empty 47 valid 49 model_valid 57 payload_frames 20 ...
1 passed, 0 failed
```

## 2 Cause and Fix

The lane netlist holds 80 DP16KD in three forms. These are 54 in the
pseudo dual-port form at 36 bits, 10 at 18 bits and 16 at 4 bits, the
last being the snapshot store of the monitor. Every one is NOREG with
RESETMODE ASYNC, reset pins and chip selects at 0 and WEB at 0. The
true dual-port forms are READBEFOREWRITE. The model knew only the first
two forms and stopped the run on the third.

The model now holds one array of 1,024 rows of 18 bits and places every
width in it. Ports of 9 and 18 bits see whole 9-bit bytes, and ports of 1,
2 and 4 bits see the 16 bits of a row that are not the ninth bit of a
byte, in order. This is the layout in which yosys packs INITVAL. It was
read from the INITVAL of ROMs of 1, 2, 4 and 9 bits that yosys mapped,
which a script decoded with no mismatch. The three write modes, OUTREG,
CSDECODE, inverted clocks and both reset modes are modelled. An illegal
width, an unknown mode or decode string, a write on the read port of the
pseudo dual-port form, or a reset in the same cycle as a write on a true
dual-port port stops the run with `$fatal`. The last case is refused because its outcome
in the silicon is not known, and the lane never does it.

The old model stopped with `$finish`, which leaves Verilator with exit
status 0, so only the missing frames failed the run. `$fatal` fails the
simulation itself.

No top-level case writes the snapshot store, so the 4-bit form is never
exercised by the normal case. `gate-monitor` therefore runs the monitor
unit test, which fills and reads back the snapshot, on the netlist of the
monitor alone. With the old model it stops at time 0 as the lane did.

```
DP16KD tb_monitor.dut.snapshot.store.0.9: widths 4 and 4 are not modelled
```

## 3 Planted Faults

Three faults were planted in copies of the model and run through
`gate-model`, and each failed it. The first was also run through
`gate-monitor` and, on a second build of the lane netlist, through
`gate-top`. Table 2 gives the outcome.

| Fault in a copy of the model               | `gate-model` | `gate-monitor`       | `gate-top`    |
|--------------------------------------------|--------------|----------------------|---------------|
| port B reads the row two above its address | FAIL         | FAIL, 2 of 13 checks | FAIL, no lock |
| 4-bit words ignore the ninth bits          | FAIL         | not run              | not run       |
| READBEFOREWRITE on port B returns new data | FAIL         | not run              | not run       |

```
FAIL DP16KD 36/9 port B at 20000: read 0000001ff, expected 000000000
FAIL DP16KD 4/4 port A at 20000: read 00005, expected 0000a
FAIL DP16KD 4/4 port B at 20000: read 000000004, expected 000000003
FAIL snapshot words, windows and tags: 8192 errors
```

With the first fault the lane netlist never locked, and the testbench
stopped on its 2 ms time-out with a non-zero exit status, so `gate-top`
failed before its comparison with the model. That comparison, run by hand
on the partial log, failed with no frame of the model matched.

```
[2000000000000] %Fatal: tb_top.sv:815: Assertion failed in tb_top.unnamedblk27: time-out
normal      FAIL  crossings 0/0 frames 0 compared 0 matched 0 empty 1513 valid 0 model_valid 0 ...
```

A DP16KD with widths of 18 and 36 bits, which is not a legal form, was
built alone in Verilator. It stopped at time 0 with exit status 1.

```
[0] %Fatal: dp16kd.v:151: Assertion failed in bad.ram: DP16KD bad.ram: widths 18 and 36 are not a DP16KD configuration
```

## 4 Not Checked

* Only the normal case was run on the lane netlist, at zero delay, as
  before. The netlist holds the kept probe nets, so it is not exactly the
  netlist that place and route reads.
* The reference of `gate-model` was written from the same reading of the
  ECP5 memory organization as the model. Mixed widths on the two ports,
  OUTREG and chip select decode are checked only against it, because
  yosys gives the lane none of them.
* The ASYNC reset mode and the inverted clocks are modelled but not
  exercised. Every reset pin of the netlist is tied to 0, and the random
  check uses SYNC reset and true clocks only.
* The bit layout of widths 1, 2 and 4 is the one that yosys assumes for
  INITVAL. It was not checked against the silicon.
* The planted faults of the 4-bit layout and of READBEFOREWRITE were not
  run through `gate-top` or `gate-monitor`. The first cannot fail
  `gate-monitor`, because a store written and read at one width is
  consistent in any layout.
* The new checks `gate-model` and `gate-monitor` ran on a second export,
  of ddf36f2, in 62 s. They were not run in the export of 6609512, because
  the changed `mk/release.mk` would have made its lane netlist
  resynthesize.
* The yosys ROMs and the script that decoded their INITVAL were a one-off
  run in the build folder and are not part of the repository.
* `make release` and `make plant-release` were not run.
