# baseline-1.0  Unit resources of release 1.0

## Run

Commit 4307922 was checked out into a scratch worktree with an empty
build folder. `make synth` wrote the netlist (25,736 LUT4, 10,363 CCU2C,
454 TRELLIS_DPR16X4, 45,426 TRELLIS_FF, 80 DP16KD, 136 MULT18X18D, the
figures of run release-1.0), and `make usage` counted it by unit.

```
Unit           LUT    est.      FF   EBR  est.  MULT  est.
capture        869    1500     370     0     0     0     0
sync          5661    4000    6413    10    12    16     8
fft          10071   16000    9756     9    40    60    64
split         1810    3200    2181    17    16     0     0
eq           18259   10200   17851    18    18    48    36
pilot         4405    7500    2506     0     8     0     0
link          1985    3500    1304     2     8     0     0
snr           4121    3000    2491    22    20    12     0
host           626    2000    1202     2     2     0     0
top            471       0    1352     0     0     0     0
total        48278   50900   45426    80   124   136   108
```

The LUT, FF, EBR and MULT columns were typed into the resource baseline
of the specification (section 3.10), which `make check-growth` reads.

## Check

`flow/check_growth.py` passed on the baseline netlist itself, every unit
at exactly its figures. It was then run on copies of the specification
with one row changed, and failed on each:

| Change to the table                       | Result                                      |
|-------------------------------------------|---------------------------------------------|
| eq LUT cut from 18,259 to 16,000          | FAIL, eq LUT 18,259 above 1.10 x 16,000     |
| snr MULT cut from 12 to 0                 | FAIL, a zero baseline grows to 12           |
| top row removed                           | FAIL, top not in the baseline table         |
| host row with one figure left out         | exit 1, baseline row not understood         |
| section title changed                     | exit 1, no section titled Resource Baseline |

A missing netlist stops the script with an error and exit 1.

The netlist of the grade 7 branch, after the change of the ADC
sequencer's reset, was then checked: every unit within 1.10 of its
baseline, and the largest growth 6.8 % of LUTs in `top` (503 of 471) and
2.0 % in `snr` (4,205 of 4,121). The flip-flop, EBR and multiplier counts
equal the baseline.

## Not checked

The netlist of 4307922 was not synthesized a second time, so the spread
of the LUT count between two syntheses of one design was not measured.
The small LUT changes of the grade 7 netlist (for example capture 860 of
869) come with one reset synchronizer removed from the top level and no
other RTL change, so they are taken as that spread.
