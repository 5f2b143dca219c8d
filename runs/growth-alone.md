# growth-alone  Units synthesized alone against release 1.0

## Cause

The growth check counted cells by name in the flat netlist of the whole
lane. When the host read words were registered, synthesis named the host
read multiplexer after the host port instead of the monitor, and the host
port's LUT figure rose from 626 to 1,754 by name while host port and
monitor together barely changed (run release-2.0). The count measured
where a name landed, not the size of a unit.

## Change

`make check-growth` now synthesizes every unit alone, once from the
sources of release 1.0 (commit 4307922, taken with `git archive` into the
build folder) and once from the checkout. Each unit starts from its
top-level module with the parameters of its instance, read with
`read_slang --keep-hierarchy` and synthesized with `synth_ecp5 -top`, as
the whole lane is. The link unit is `link` plus `serializer`, the monitor
counts as `snr`, and the top level is synthesized with the ten unit
instances as black boxes. The verdict is taken on these figures, and the
count by name is printed beside them with its own marks. The figures of
4307922 must also equal Table 3.10.1 of the specification.

## Run

The run was made on a fresh clone of commit 0e20a4c with an empty build
folder, `make -j3 check-growth`, on the 15-core build machine beside other
work (load average about 9). The RTL of 0e20a4c is that of 66511b5. The
run took 1 min 47 s of wall time and passed. Most of it is the flat
synthesis of the whole lane for the count by name, which took 1 min 36 s
by itself in the working tree. A second run redid no synthesis and took
4 s. The working tree and an earlier clone gave the same figures, so each
unit was synthesized three times with equal results.

Table 1 gives the units alone. EBR and MULT are equal in every unit on
both measures and are left out. The ratio is the largest over LUT, FF,
EBR and MULT.

| Unit    | LUT 1.0 | LUT now | FF 1.0 | FF now | Largest ratio |
|---------|--------:|--------:|-------:|-------:|---------------|
| capture |     879 |     887 |    368 |    368 | 1.009 LUT     |
| sync    |   5,691 |   5,713 |  6,476 |  6,566 | 1.014 FF      |
| fft     |  10,091 |  10,096 |  9,769 |  9,780 | 1.001 FF      |
| split   |   1,862 |   1,902 |  2,267 |  2,329 | 1.027 FF      |
| eq      |  18,991 |  18,868 | 17,858 | 17,858 | 1.000         |
| pilot   |   4,475 |   4,500 |  2,505 |  2,505 | 1.006 LUT     |
| link    |   2,360 |   2,373 |  1,289 |  1,292 | 1.006 LUT     |
| snr     |   3,649 |   3,684 |  2,546 |  2,599 | 1.021 FF      |
| host    |   2,105 |   1,729 |  1,201 |  1,296 | 1.079 FF      |
| top     |   1,024 |   1,026 |  1,379 |  1,381 | 1.002 LUT     |

No unit is above 1.10. The closest is the host port's flip-flop count, 95
more than in release 1.0, which the registered read words account for
(section 3.9.5 of the specification). The release 1.0 column was typed
into Table 3.10.1.

Table 2 gives the count by name of the same run against Table 3.10.2.

| Unit    | LUT 1.0 | LUT now | FF 1.0 | FF now | Mark |
|---------|--------:|--------:|-------:|-------:|------|
| capture |     869 |     864 |    370 |    370 | ok   |
| sync    |   5,661 |   5,672 |  6,413 |  6,503 | ok   |
| fft     |  10,071 |  10,072 |  9,756 |  9,765 | ok   |
| split   |   1,810 |   1,837 |  2,181 |  2,226 | ok   |
| eq      |  18,259 |  18,295 | 17,851 | 17,851 | ok   |
| pilot   |   4,405 |   4,412 |  2,506 |  2,506 | ok   |
| link    |   1,985 |   1,829 |  1,304 |  1,271 | ok   |
| snr     |   4,121 |   3,125 |  2,491 |  2,580 | ok   |
| host    |     626 |   1,765 |  1,202 |  1,297 | FAIL |
| top     |     471 |     402 |  1,352 |  1,354 | ok   |

```
host     alone      1,729 of  2,105   1,296 of  1,201       2 of      2       0 of      0  ok
         by name    1,765 of    626   1,297 of  1,202       2 of      2       0 of      0  FAIL LUT above 1.10 x baseline
units alone: pass, limit 1.10 x release 1.0
count by name: FAIL host, limit 1.10 x baseline, not part of the verdict
growth: pass
```

The units alone of release 1.0 add up to 51,127 LUTs against 48,278 in
its whole netlist, because a unit alone keeps the logic behind outputs
that the top level leaves open.

## Planted faults

`make -j3 plant-grade7` took 20 s after the check and caught each plant:

```
caught  tone_clk at 70 MHz, FAIL only in 4307922: FREQUENCY NET "tone_clk" 75 MHz;
caught  equalizer LUT alone 0, FAIL release 1.0 differs from its table (LUT 0)
caught  equalizer LUT by name 0, FAIL LUT above 1.10 x baseline
caught  link frame FIFO 1,024 deep, FAIL EBR above 1.10 x release 1.0
caught  equalizer netlist missing, FAIL under test eq: [Errno 2] No such file or directory: ...
```

The FIFO plant is the link unit's frame FIFO at `ADDR_W(10)` instead of 8
in a copy of the RTL, which takes the unit from 2 to 4 EBR. The by-name
plant is caught by its mark only, since the count by name does not set
the exit status. By hand, copies of the specification without the alone
table, without the pilot row, with a row short of one figure, with a
header changed, with a figure written `2.105` and with the section title
changed each stopped the check with exit 1, and so did a unit netlist cut
short, one without a top module, one without cells, a netlist of no unit,
a missing folder of unit netlists and a missing whole netlist. A shallow clone without 4307922
failed at `git archive`.

## Elaboration

The hierarchy is kept at elaboration so that every unit carries the
parameters of its instance without a copy of them in the makefile. The
flat elaboration that `make synth` uses, started at each unit module of
the working tree, gave LUT figures within 1.0 % of the kept hierarchy for
every unit but the host port (1,667 flat, with its two parameters of the
top level, against 1,729). The flip-flop, EBR and multiplier figures were
equal. Both trees are measured the same way, so the ratios are not
affected. The top level could not be read flat with its units as black
boxes, because `read_slang` then gives the black-box instances their loop
variables as parameters and synthesis stops on them.

## Not checked

`make release` was not run, so the release's wall time with the unit
syntheses beside the seeds was not measured. The seeds now wait only for
the netlist of the whole lane (`release-netlist`), not for the growth
check. The instance and module list of the makefile and the unit map of
`flow/unit_usage.py` are kept by hand. A part in one and not the other
fails the check, as a missing netlist or as a netlist of no unit.
