# pnr-first  First place and route of the whole lane

## Runs

All runs used the netlist of synth-first, nextpnr-ecp5 0.11 on grade 8 in
CABGA554, the committed LPF and `--placer static`. They were
characterization runs with `--timing-allow-fail`, because timing was
expected to fail. The machine was running out-of-context unit runs at the
same time, so the times are only a guide.

The first run used seed 1 and the default router1. Placement took 545 s
of simulated annealing. The router never converged. After 100,000
iterations and 835 s it still had 145,947 of its 210,278 arcs to route,
and each batch of 1,000 iterations had slowed from 2 s to 223 s:

```
Info: Routing 210278 arcs.
Info:     100000 |    19784      79728 |  486   514 |    145947|     188.14     834.63|
```

The second run repeated seed 1 with router2. Overuse fell to 421 wires at
iteration 40 and then rose again to 941 at iteration 68, when the run was
stopped. The third run used seed 2 with router2 and routed completely in 61
iterations (302 s of routing). The flow targets now use router2 for every
full-size run.

## Results

Table 1 gives the achieved frequencies. The estimate after placement is
from the seed 1 runs, and the routed figures are from the seed 2 run.

| Clock      | Target  | Seed 1, placed | Seed 2, routed | Result |
|------------|--------:|---------------:|---------------:|--------|
| tone_clk   |  75 MHz |      52.54 MHz |      67.37 MHz | missed |
| link_clk   | 100 MHz |      62.46 MHz |      79.11 MHz | missed |
| sample_clk | 100 MHz |      55.99 MHz |      70.85 MHz | missed |
| host_clk   |  50 MHz |      75.35 MHz |      76.88 MHz | met    |
| qspi_sclk  |  50 MHz |      98.10 MHz |     114.55 MHz | met    |

nextpnr does not report the edge clocks (adc_eclk, link_eclk), which drive
only IOLOGIC cells. The device use after packing was 49,934 of 83,640 LUT
cells (60 %), 44,330 flip-flops (53 %), 58 of 208 block RAMs, 124 of 156
multipliers and 46 pins. The split per unit is in synth-first.

Table 2 gives the worst path of each clock in the routed run.

| Clock      | Delay    | Start                         | End                              | Cause                                     |
|------------|---------:|-------------------------------|----------------------------------|-------------------------------------------|
| tone_clk   | 14.84 ns | tone reset register           | eq.stat_tag_mismatch             | tone_rst crosses the device (5.65 ns hop) |
| link_clk   | 12.64 ns | link reset register           | link.frame_out.mark_due          | link_rst crosses the device (6.17 ns hop) |
| sample_clk | 14.12 ns | sync.search.accumulators RAM  | sync.search.max1                 | 25 logic levels in the peak search        |
| host_clk   | 13.01 ns | host.qspi.bus_addr            | host.qspi.read_hold              | register read mux, meets 50 MHz           |

The tone and link paths are 92 % and 82 % routing. Each domain reset left
a single register at one corner of the device and fanned out to every unit
of the domain, and some units use it in logic as well as in their
flip-flops. The sample path is logic in the sync unit's peak search and
belongs to that unit.

`flow/check_crossings.py` passed on the routed run. All 15 clock pairs
that nextpnr reports were within their bounds. The largest were
host_clk to tone_clk at 7.86 ns against 13.33 ns (the held request address
into the equalizer) and tone_clk to link_clk at 7.90 ns against 10 ns.

The placement picture (runs/pnr-first.png, one block per tile, coloured by
the unit that owns most of its cells) shows the equalizer lanes over the
upper half of the device, the FFT across the middle, the sync unit at the
bottom, the pilot estimate and output link in the lower right next to bank
3, the capture unit along the left edge next to bank 6, and the host port
in the upper left next to bank 0. Colours: equalizer blue, FFT green, sync
orange, pilot purple, link magenta, split cyan, capture red, host yellow,
cells that could not be assigned grey.

## Fix

Each unit now gets its own registered copy of its domain reset
(`domain_reset`, parameter COPIES), marked keep so that synthesis does not
merge the copies. The copies assert with the domain reset and release one
cycle after it. The request bridge keeps the original reset, because its
argument about the two ends depends on it. The re-run is recorded in
pnr-reset-copies.

## Not done

No run has met tone_clk, link_clk or sample_clk. Seeds 3 and 4 and grade 7
were not run, no bitstream was made, and the SNR, PRBS and snapshot unit is
not in the netlist. Seed 1, the committed seed at the time, did not route
with this netlist.
