# release-2.6  Release run of the near window on grade 7

## Run of b82a41c

`make release` on a clean clone of b82a41c, grade 7, three threads a
seed. The simulation, coverage, growth and constraint parts passed, and
no seed met every clock. The run was stopped after seeds 2 and 4 had
routed and seeds 1 and 3 had diverged. The netlist smoke test (gate-top)
was still building when the run was stopped, so it was not run on
b82a41c.

```
check-pins       pass
check-constraints pass
check-growth     pass   sync alone 6,166 of 5,691 (limit 6,260), every unit within 1.10
test-top-long    pass   2,996 of 2,996 frames, 757,651 symbols/s, 14.92 us, 0 bit errors in 7,009,200
cover-top        pass   96.8 % of the lines of rtl/ against 90 %
sim-top-4state   pass   normal and reset, 2 of 2
gate-top         not run to the end
pnr-seeds        FAIL   seeds met: none
```

| Clock (MHz) | Target | Seed 1   | Seed 2 | Seed 3   | Seed 4 |
|-------------|-------:|---------:|-------:|---------:|-------:|
| tone_clk    | 75     | diverged | 92.83  | diverged | 83.65  |
| sample_clk  | 100    |          | 89.38  |          | 98.15  |
| link_clk    | 100    |          | 123.43 |          | 113.69 |
| host_clk    | 50     |          | 60.15  |          | 68.65  |
| qspi_sclk   | 50     |          | 137.04 |          | 145.52 |

The floorplan took a density of 0.72, against 0.71 for release 2.5. The
sync band kept columns 0 to 21. Router2's overused wires after each tenth
of its iterations were:

```
seed 1: 1:67239 11:1307 21:396 31:337 41:496 51:1079 55:1615   stopped
seed 2: 1:65908 11:965  21:142 31:35  41:22  51:18   101:1     routed at 102
seed 3: 1:66703 11:1465 21:474 31:587 41:1233 47:2023          stopped
seed 4: 1:66955 11:1087 21:131 31:51  41:31  71:8              routed at 77
```

`flow/congestion.py` on seed 1 put the overuse in the sync band and the
capture strip beside it, as on the diverging routes of release 2.5:

```
  X  8-15  Y 48-55     585  sync
  X  0-7   Y 48-55     445  capture.check, none, sync
  X  0-7   Y 56-63     351  capture.check, none, sync
  X  8-15  Y 40-47     340  sync.control, sync, none
```

The critical paths of the two routed seeds were mostly routing:

```
seed 2: sync.win_second -> observe.snapshot.take_first -> sync.win_start
        -> snapshot window_position DPRAM WRE       1.56 ns logic, 9.63 ns routing
seed 4: capture.word[20] -> sync.en_next -> correlator lane 0 enable
                                                     1.08 ns logic, 9.10 ns routing
```

## Density of the floorplan

The floorplan sizes every region from the units that the netlist's cell
names give (`flow/unit_names.py`), and yosys names a merged cell after one
of the nets it touches. Four syntheses of equal logic took 0.72 to 0.74.
About 750 LUTs of the monitor's read multiplexer were named after the
host's bus or after the monitor's `in_window`, and about 400 of the
equalizer's host tap access after one lane's `slot_host` or after the
shared `req_write`. Sized for its own count, that one lane needed an
eighth column at 0.71, which the monitor band then lacked. b82a41c was
committed in the form that gave 0.72. Classifying those names by rule,
the pick of the lock window's energy in the rest of the sync unit and
sizing each lane for the mean of its copies gave 0.72 to 0.75 on the same
netlists, so none of those changes was kept.

## Not done

No other seed was routed, and the grade 8 flow was not run. The hold
bound, the crossing verdicts, the pin paths and the bitstream of
b82a41c were not taken, since no seed met every clock.
