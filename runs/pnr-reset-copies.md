# pnr-reset-copies  Per-unit reset registers

## Cause

In pnr-first the worst tone_clk and link_clk paths started at the domain
reset register. tone_rst and link_rst each came from one register and
crossed the device to every unit of their domain, with single routing hops
of 5.65 ns and 6.17 ns.

## Fix

`domain_reset` now gives every unit its own registered copy of the domain
reset (5 for sample, 5 for tone, 3 for link). The first version marked the
copies keep, but synthesis still merged them with equal registers inside
the units, so the second run had one register per domain again:

```
tone_clk 14.13 ns  eq.lane[0].unit.rst -> link.packer.len1[3]   hop 9.21 ns  tone_rsts[0]
```

Each copy now takes its neighbour ANDed with the reset as its input. The
value is 0 once the preset is released, so all copies still release in the
same cycle, and the distinct inputs keep them apart. The synthesized
netlist then had a separate register on every copy.

## Results

All runs were on grade 8 with router2 and `--timing-allow-fail`, each on a
fresh synthesis of the working tree at the time, which also held the other
units' latest edits. Table 1 compares them.

| Clock      | Target  | First, seed 2 | Merged copies, seed 1 / 2 | Separate copies, seed 1 / 2 |
|------------|--------:|--------------:|--------------------------:|----------------------------:|
| tone_clk   |  75 MHz |         67.37 |             70.79 / 88.57 |               80.49 / 86.88 |
| link_clk   | 100 MHz |         79.11 |             79.09 / 84.89 |               79.09 / 96.79 |
| sample_clk | 100 MHz |         70.85 |             83.62 / 77.24 |               91.89 / 96.06 |
| host_clk   |  50 MHz |         76.88 |             79.99 / 82.07 |               74.79 / 78.83 |
| qspi_sclk  |  50 MHz |        114.55 |             96.71 / 99.42 |              101.46 / 101.85 |

tone_clk now meets 75 MHz on both seeds. link_clk and sample_clk still miss
100 MHz, by 0.34 ns and 0.41 ns on seed 2. Seed 1 also routed with this
netlist (52 router2 iterations, against none with the first netlist).
`flow/check_crossings.py` found every reported clock pair within its bound
on both seeds.

The worst paths of the seed 2 run were:

```
link_clk   10.33 ns  link.frame_out.rst -> link.frame_out.mark_due         9 levels, 8.03 ns routing
sample_clk 10.41 ns  fft.mult_tag[1].tag.rst -> fft.pipe[0].stage6.rotate   hop 6.25 ns  sample_rsts[2]
tone_clk   11.51 ns  pilot.stage_idx[5] -> pilot.ref_phase[10]             13 levels
host_clk   12.69 ns  host.qspi.bus_addr -> host.qspi.read_hold             register read mux
```

The remaining link and sample paths still start at a reset copy. One copy
per unit is not enough where a unit is spread over much of the device (the
FFT here, and the equalizer on seed 1 with an 11.74 ns hop), so those units
need their own reset registers nearer their flip-flops, or a second level of
copies. The committed seed is now 2. The placement picture of this run is
runs/pnr-reset-copies.png, with the colours of pnr-first.

## Not done

link_clk and sample_clk do not meet 100 MHz on any run. Seeds 3 and 4 and
grade 7 were not run, the `pnr` target without allow-fail was not run on
this netlist because it would fail on these two clocks, and no bitstream
was made.
