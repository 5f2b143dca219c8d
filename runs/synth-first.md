# synth-first  First synthesis of the whole lane

## Run

`make synth` ran yosys 0.69 with `read_slang` and `synth_ecp5 -top dmt_rx_top`
on every unit of the lane, on top of commit b3118c8. The working tree also
held uncommitted edits of other units at the time, so the netlist is close to
that commit but not exactly it. Synthesis took 3 minutes. `make pack`
(nextpnr-ecp5 0.11, `--pack-only`, grade 8) then packed the netlist with the
committed LPF and finished without warnings.

The per-unit split below comes from `flow/unit_usage.py`, which assigns each
flattened cell to the unit named by the first part of its cell name. Cells
named after a top-level net count under "top", so the split is close but
not exact. LUT counts LUT4 cells, two per CCU2C carry cell and four per
16x4 distributed RAM.

| Unit     |    LUT | Estimate |     FF | EBR | Estimate | MULT | Estimate |
|----------|-------:|---------:|-------:|----:|---------:|-----:|---------:|
| capture  |    843 |    1,500 |    367 |   0 |        0 |    0 |        0 |
| sync     |  5,827 |    4,000 |  7,579 |  10 |       12 |   16 |        8 |
| fft      | 10,116 |   16,000 |  9,510 |   9 |       40 |   60 |       64 |
| split    |  1,776 |    3,200 |  2,207 |  17 |       16 |    0 |        0 |
| eq       | 17,935 |   10,200 | 18,228 |  18 |       18 |   48 |       36 |
| pilot    |  4,372 |    7,500 |  2,460 |   0 |        8 |    0 |        0 |
| link     |  1,947 |    3,500 |  1,288 |   2 |        8 |    0 |        0 |
| snr      |      0 |    3,000 |      0 |   0 |       20 |    0 |        0 |
| host     |  1,559 |    2,000 |  1,160 |   2 |        2 |    0 |        0 |
| top      |    470 |        0 |  1,531 |   0 |        0 |    0 |        0 |
| total    | 44,845 |   50,900 | 44,330 |  58 |      124 |  124 |      108 |

The packer reported these lines for the device:

```
Info: 	          TRELLIS_FF:   44330/  83640    53%
Info: 	        TRELLIS_COMB:   49934/  83640    59%
Info: 	              DP16KD:      58/    208    27%
Info: 	          MULT18X18D:     124/    156    79%
Info: 	             IOLOGIC:      27/    224    12%
```

## Findings

The lane fits with room to spare in LUTs and block RAM. Three figures stand
out against the customer's estimate. The equalizer lanes use 1.8 times their
LUT estimate and 18,228 flip-flops, and 48 multipliers against 36. The sync
unit uses 16 multipliers against 8. Together the multipliers reach 124 of
156 (79 %), which leaves 32 for the SNR unit and any growth at grade 7. The
FFT and pilot estimate are well under their estimates, and the FFT keeps
most of its delay lines out of block RAM. These figures belong to the
units' own sections, and none of them stops placement.

The SNR, PRBS counter and snapshot unit has not been written, so its
3,000 LUTs and 20 block RAMs are not in the netlist.

## Not checked

Synthesis is not timed. The netlist was not simulated.

## With the monitor unit

The SNR, PRBS counter and snapshot unit (instance ``observe``) was joined
to the top level later the same day, with the per-unit reset copies of
pnr-reset-copies. `make synth pack` passed on that tree. Table 2 gives the
new split. The attribution of cells near the host bus moved to "top" when
the bus became shared, so the host figure dropped without a change in its
logic.

| Unit     |    LUT | Estimate |     FF | EBR | Estimate | MULT | Estimate |
|----------|-------:|---------:|-------:|----:|---------:|-----:|---------:|
| capture  |    837 |    1,500 |    369 |   0 |        0 |    0 |        0 |
| sync     |  5,136 |    4,000 |  7,384 |  10 |       12 |   16 |        8 |
| fft      | 10,148 |   16,000 | 14,628 |   9 |       40 |   60 |       64 |
| split    |  1,809 |    3,200 |  2,187 |  17 |       16 |    0 |        0 |
| eq       | 18,390 |   10,200 | 19,471 |  18 |       18 |   48 |       36 |
| pilot    |  4,321 |    7,500 |  2,490 |   0 |        8 |    0 |        0 |
| link     |  1,864 |    3,500 |  1,260 |   2 |        8 |    0 |        0 |
| snr      |  2,484 |    3,000 |  2,332 |  22 |       20 |   12 |        0 |
| host     |    609 |    2,000 |  1,163 |   2 |        2 |    0 |        0 |
| top      |  1,746 |        0 |  1,563 |   0 |        0 |    0 |        0 |
| total    | 47,344 |   50,900 | 52,847 |  80 |      124 |  136 |      108 |

The packer reported 52,431 LUT cells (62 %), 52,847 flip-flops (63 %),
80 block RAMs and 136 of 156 multipliers (87 %). This netlist has not been
placed and routed.
