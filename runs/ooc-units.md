# ooc-units  Out-of-context timing of the units changed since their first runs

The equalizer, link, sync and monitor units changed after the runs of
ooc-eq, ooc-link, ooc-sync and ooc-monitor (multipliers in their own
registers, resets on control only, the split sync enables, the shared Gray
functions, the clock monitor's own reset and the verdict pipeline). `make
ooc-eq ooc-link ooc-sync ooc-monitor` was run again on the RTL of f345b3e,
seed 1, one unit at a time beside the release run. Table 1 gives the
achieved frequencies in MHz against the constraint of each target.

| Unit      | Clock      | Constraint | Grade 8 | Grade 7 | Result |
|-----------|------------|-----------:|--------:|--------:|--------|
| equalizer | tone_clk   |        100 |  143.93 |  130.74 | met    |
| link      | link_clk   |        133 |  168.46 |  143.10 | met    |
| link      | tone_clk   |        133 |  158.28 |  139.41 | met    |
| link      | sample_clk |        133 |  472.59 |  393.70 | met    |
| sync      | sample_clk |        133 |  162.81 |  138.81 | met    |
| monitor   | tone_clk   |        133 |  161.42 |  **132.80** | missed on grade 7 |
| monitor   | sample_clk |        133 |  182.08 |  158.15 | met    |
| monitor   | host_clk   |        133 |  255.30 |  264.76 | met    |

The sync unit's check of net loads passed (largest net below 500 loads,
none above). `ooc-monitor` constrains each of its clocks to 133 MHz, and
on grade 7 the tone_clk paths reach 132.80 MHz. The tone clock runs at
75 MHz, so a third in hand is 100 MHz, which both grades meet, but the
target as set in `mk/monitor.mk` is missed by 0.2 MHz and the target
fails. The failing paths were not read.
