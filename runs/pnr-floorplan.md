# pnr-floorplan  Multiplier bands along the data flow, whole device closed on three seeds

## Cause

After the fixes of pnr-named-causes no seed routed (overuse of 391 to
2,838 wires at best, then rising). Two further runs without a floorplan
did not route either. HeAP in place of the static placer (09eaba2, seeds
1 and 2) estimated sample_clk at 78.3 and 83.1 MHz and link_clk at 65.4
and 62.0 MHz after placement, with 3,406 wires still overused at router2
iteration 35. `--placer-heap-beta 0.7`, to lower the placer's density in
the crowded centre, gave the same placement figure for figure, so this
nextpnr does not act on it for this design.

A Python dump of seed 2's HeAP placement, run before routing, listed the
longest register nets of each clock. They ran across the device:

```
 167  link_clk    adc_clock_good     link.monitor (21, 7)          -> link.frame_out.flags (111, 84)
 163  link_clk    monitor_rst        adc_start.rst (119, 2)        -> capture.gearbox_rst (2, 48)
 125  sample_clk  sync.en_early[3]   sync square_dif (16, 74)      -> shares a DSP slice with eq.lane[2] (101, 34)
  95  sample_clk  fft.pipe[3].twiddle2.x_ir[4]   operand (19, 33)  -> fft.pipe[3].twiddle2.multiply_ir (114, 34)
```

The first column is the Manhattan distance in tiles. The placer had put
the FFT's operand registers beside the rest of the FFT on the left and its
multipliers at the right end of the DSP rows, and the sync unit's squares
in the equalizer's columns. With 136 of the 156 MULT18X18D sites in use, a
unit's multipliers went wherever a site was free, and the logic around
them was pulled across the device to meet them.

## Fix

Commit f345b3e gives each unit with multipliers a band of columns, in
data-flow order from the ADC bank to the link bank (section 8.5 of the
interface document), and constrains its MULT18X18D cells to the band. The
adc_clock_good verdict reaches the framer through two registers, and the
ADC sequencer was given a reset synchronizer of its own, which synthesis
merges with the monitor's, so that part has no effect in the netlist.

Regions holding every cell of a unit, sized at 72 to 75 % of their LUT
sites, were tried on a branch before the bands. HeAP stopped in
legalization in each of four runs, on a distributed RAM cluster of
`pilot.fifo_est`, on a carry chain, on a cell of `sync.align` and on a
cell of `capture.gearbox_rst`, and the static placer was still legalizing
after more than 30 minutes. Both placers honour a region: a test of the
host port constrained to columns 90 to 113 and rows 50 to 73 placed all
3,396 of its cells inside with either.

## Runs

`make release` on a clean checkout of f345b3e, grade 8, `--placer static
--router router2 --threads 3`, no allow-fail option, four seeds side by
side with the release simulations. Table 1 gives the routed frequencies in
MHz, and the no-floorplan figures of pnr-named-causes for comparison.

| Clock      | Target | 67c0e5d, best estimate | Seed 2 (committed) | Seed 3 | Seed 4 |
|------------|-------:|-----------------------:|-------------------:|-------:|-------:|
| tone_clk   |     75 |                  98.36 |             103.36 | 106.86 | 115.49 |
| link_clk   |    100 |              **96.06** |             123.14 | 109.95 | 125.23 |
| sample_clk |    100 |                 108.92 |             107.24 | 114.67 | 104.08 |
| host_clk   |     50 |                  56.62 |              72.09 |  78.52 |  62.09 |
| qspi_sclk  |     50 |                 114.55 |             111.43 | 106.50 | 106.30 |
| Overused wires at the end | | 1,843 to 3,471, stopped | 0 | 0 | 0 |
| Place and route time | |          70 min, stopped | 28 min | 28 min | 23 min |

The no-floorplan column gives the best placement estimate of any seed
for each clock, none of which routed. Seeds 2, 3 and 4 met every clock
and nextpnr exited with status 0. `flow/check_crossings.py` found the 14
clock pairs within their bounds on all three. Seed 1 had 3,763 wires
overused at router2 iteration 141 after 66 minutes, with the count rising
since iteration 100 (1,359), and was stopped by hand. Its placement
estimate had met every clock (sample_clk 104.73, link_clk 100.62 MHz).
The placer's wirelength at refinement iteration 30 was 461,624 and
500,547 for seeds 1 and 2 without the floorplan, against 422,892 and
408,885 with it.

## Worst Paths

```
seed clock   ns     route  from -> to
2    host    13.87  11.72  host.qspi.bus_addr -> host.qspi.read_hold
2    qspi     8.97   7.75  host.qspi.command -> qspi_io[0] I/O register
2    tone     9.68   8.56  eq.next_sym -> eq.pass_hold
2    sample   9.32   6.74  sync.search.best -> sync.search.peak
2    link     8.12   5.53  link.monitor.history[0] -> link.monitor.adc_clock_good
3    host    12.74  11.08  host.qspi.bus_addr -> host.qspi.read_hold
3    qspi     9.39   8.23  host.qspi.command -> qspi_io[3] I/O register
3    tone     9.36   7.78  eq.lane[2].unit.d_im6 -> eq.lane[2].unit.product_err_ir
3    sample   8.72   7.41  observe.snapshot.first_addr -> observe.snapshot.store
3    link     9.10   7.61  link.frame_out.adc_clock_good -> link.frame_out.payload_ready
4    host    16.11  14.27  host.qspi.bus_addr -> host.qspi.read_hold
4    qspi     9.41   8.18  host.qspi.command -> qspi_io[3] I/O register
4    tone     8.66   7.36  eq.lane[1].unit.d_im6 -> eq.lane[1].unit.product_err_ii
4    sample   9.61   8.31  split.pilot_freed_cross.sync.q -> split.slot_tag_b
4    link     7.98   6.66  link.frame_out.adc_clock_good -> link.frame_out.table_ready
```

Every worst path is mostly routing. The host paths run from the quad-SPI
address register through the read mux of the whole register map.

## Not checked

Seed 1 did not route, and its cause was not looked into. The bands
constrain only the multipliers, so the sync unit's logic spreads into the
FFT band (see the picture). No run on grade 7 was made.

![placement of seed 2](pnr-floorplan.png)
