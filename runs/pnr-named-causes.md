# pnr-named-causes  Whole device after the fixes of the named causes, no floorplan

## Netlist

The netlist of merge 67c0e5d holds the fixes of the causes named in
pnr-reset-logic. The FFT and equalizer products sit in hand-instantiated
MULT18X18D cells with their own input and output registers, the sync
unit's word enable is split into kept copies of at most about 300 loads,
and the reset is off the data registers of the FFT, sync, equalizer and
monitor. `make synth` and `make loads` (flow/fanout.py) on the netlist of
37bc4d6, which adds the clock monitor's own reset and the
shared multiplier cell, give:

| Figure                         | 076b4de  | 37bc4d6  |
|--------------------------------|---------:|---------:|
| LUT4                           |   25,790 |   25,828 |
| CCU2C                          | not kept |   10,364 |
| TRELLIS_FF                     |   53,172 |   45,424 |
| TRELLIS_DPR16X4                | not kept |      454 |
| DP16KD                         |       80 |       80 |
| MULT18X18D                     |      136 |      136 |
| Nets above 500 loads, no clock |        6 |        1 |

The one net above 500 loads is host_rst (1,493 loads, 1,446 of them
flip-flop resets), in the 50 MHz host domain. Before, the list was
sync.en 4,222, host_rst 1,467, sync.cor_new 914, eq.rst 903 and two
equalizer slot bits of 624 and 576 loads.

## Runs

`make -j4 pnr-seeds PNR_THREADS=3` on the netlist of 67c0e5d, grade 8,
`--placer static --router router2`, no allow-fail option. Table 1 gives
nextpnr's estimate after placement in MHz.

| Clock      | Target | Seed 1    | Seed 2    | Seed 3    | Seed 4    |
|------------|-------:|----------:|----------:|----------:|----------:|
| tone_clk   |     75 |     91.12 | **74.33** |     98.36 |     83.22 |
| link_clk   |    100 | **96.06** | **77.09** | **83.77** | **93.77** |
| sample_clk |    100 | **83.70** | **86.82** | **98.52** |    108.92 |
| host_clk   |     50 |     56.62 |     53.03 | **46.50** | **43.87** |
| qspi_sclk  |     50 |     98.46 |    114.55 |    112.16 |     88.72 |

None of the four routed. router2 brought the overused wires from about
66,000 down to 391, 770, 2,838 and 1,457 (seeds 1 to 4, at iterations 29,
21, 20 and 27), after which the count rose again, to 1,843, 2,155, 3,471
and 1,986 when the runs were stopped after 70 minutes. A placement-only
run of seed 1 on the netlist of 37bc4d6 gave sample_clk 84.36, link_clk
59.10 and host_clk 48.80 MHz; nextpnr writes no critical path to the
report of a run without routing, so its paths are not known.

## Where the overuse sits

router2's heat maps of a seed 2 run of the same netlist (iteration 57)
place the overused wires in one block of the device's centre, columns 48
to 88 and rows 40 to 72, and on every kind of general wire (H02 600, V02
405, V06 471, H06 185, H01 101, H00 99, V01 88 at that iteration), not on
the clock or DSP wires. The nets with the most overused wires are
host_rst, the host bus (bus_wdata, bus_addr) and the host port's register
decode, and the FFT butterflies. The static placer packs every unit
towards the centre, where the host bus and reset meet the data path.

## Not checked

Hold, the crossing bounds and the bitstream were not reached, because no
seed routed. The fix taken next is a floorplan of unit regions along the
data flow (pnr-floorplan).
