# top-train  Deskew training through the pins of the top-level testbench

## 1 Result

`make test-train` was run on the branch after main had taken the pattern
checker (99b0728) and the sync unit's training hold (e594f47), with
Verilator 5.046. It passes, and `make test-top` runs it after the 20
cases, which still pass. The converter model sends the 16 pairs
-1,577 to +1,433 ps ahead of the DCO, delays the DCO by 1,650 ps and moves
every data and frame edge by a uniform +/-50 ps. The host follows the
register sequence of section 4.6 of the interface document with 2^6 words
a setting.

| Run          | What is judged                                                 | Result                         | Wall time  |
|--------------|----------------------------------------------------------------|--------------------------------|-----------:|
| train        | 16 centres within 2 steps, then 54 frames and the PRBS counts  | pass, 54 of 54 equal, 0 errors | 135-151 s  |
| train_stuck  | pair 9 held at 0 is refused, 15 centres within 2 steps         | pass, pair 9 refused           | 129-143 s  |
| train_offset | pair 4 50 steps off its centre must fail the comparison        | fails, 73 PRBS errors, caught  | 3-4 s      |

The wall times are those of two runs on the shared machine at a load of
about 8. `make test-top` took 8 min 20 s from an empty build folder, the
build included, against 3 min 16 s before the training runs. The
simulated time of train is 3.0 ms, of which 2.1 ms are the six settings of
the first pass that reached the time-out of 0.35 ms + 2^L x 10 ns, where
the frame pair is sampled on its transitions (settings 15 to 17 and 115 to
117).

Table 2 gives each pair's longest passing run, its trained centre and the
centre that the skew and insertion delay give, in steps. The median eye
width W was 96 steps.

| Pair | Run       | Found | True   | Error |
|-----:|-----------|------:|-------:|------:|
|    0 | 19-114    |    66 |  66.00 |  0.00 |
|    1 | 0-50      |     2 |   2.92 | -0.92 |
|    2 | 76-127    |   124 | 123.32 |  0.68 |
|    3 | 0-59      |    11 |  11.52 | -0.52 |
|    4 | 67-127    |   115 | 114.76 |  0.24 |
|    5 | 0-72      |    24 |  24.36 | -0.36 |
|    6 | 58-127    |   106 | 105.64 |  0.36 |
|    7 | 0-80      |    32 |  32.32 | -0.32 |
|    8 | 53-127    |   101 | 100.32 |  0.68 |
|    9 | 0-89      |    41 |  41.48 | -0.48 |
|   10 | 44-127    |    92 |  91.88 |  0.12 |
|   11 | 3-98      |    50 |  50.16 | -0.16 |
|   12 | 36-127    |    84 |  83.16 |  0.84 |
|   13 | 10-105    |    57 |  57.84 | -0.84 |
|   14 | 27-122    |    74 |  74.52 | -0.52 |
|   15 | 20-115    |    67 |  67.48 | -0.48 |

```
train: testbench 56 passed, 0 failed, 311460 link words, 2360 frames, 151 s
train       pass  latency_us 14.01 latency_symbols 10.62 centre_error_steps -0.92 ... prbs_bits 2880 prbs_errors 0 frames 54 compared 54 matched 54 ...
caught  pair 4 half a unit interval off its centre:
FAIL train: PRBS copy shows 73 bit errors in 2688 bits, where the case needs bits and no error
```

## 2 Fault found: DELAYF model under Verilator

The DELAYF model delayed its input by `Z <= #(setting * 25) A`. Verilator
5.046 holds the process of such an assignment until it is made, so an
edge that arrives while an older one is in the line is lost. With a
1,500 ps setting and edges 1,000 ps apart the Verilator build lost edges
that Icarus delivered. In the lane a setting above 100 steps (one bit time)
would have lost data edges. The model now runs each edge in a process of
its own and keeps the plain assignment at setting 0, so it is the
transport delay of section 3.1.3 of the specification in both simulators.
The logs of the 20 cases were unchanged by it.

## 3 Checks seen to fail

| Input                                                       | Check that failed                          |
|-------------------------------------------------------------|--------------------------------------------|
| converter insertion delay 1,750 ps (`+insertion_ps=1750`)   | all 16 centres off by about 4 steps        |
| train_stuck with no pair held (`+stuck_pair=-1`)            | pair 9 without transitions refused         |
| the train spans left out of the model                       | 0 of 54 frames equal                       |
| pair 4 50 steps off its centre (train_offset)               | PRBS copy shows 73 bit errors in 2688 bits |

The first three were run once by hand and are not part of a target. The
last is part of `make test-train`. Before the checker was merged, the same
traffic with pair 4 moved 47 steps down passed, and with 49 steps it
showed 9 PRBS errors, so the eye of the converter model ends where its
skew and jitter put it.

## 4 Not run

The four-state run covers normal and reset only, as before, and none of
the training runs. Only one jitter seed and one set of skews was run. No
reset of the sample domain fell in a measurement, so the repeat of a
setting after one was not exercised. The planted faults of `make faults`
leave the training runs out of `test-top-quick`.
