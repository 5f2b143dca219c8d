# model-level-steps  Received level steps that the taps follow

## 1 Run

`make level-runs` at commit 18cf154, from a clean work tree with BUILD
outside the checkout. The target runs `model/tools/level_runs.py` in four
processes and took 7 min 21 s. Each run builds the full-load stream of
`dmt.cases` for 2,200 symbols with every data tone at 2, 4 or 6 bits,
mu_shift 2 from power-up and 4 from lane symbol 300, and steps the received
level at transmitted symbol 1,200. Every frame is placed by where its window
lies in the ADC stream and compared with the payload sent there. A step is
followed when each of the 398 symbols from transmitted symbol 1,800 on
leaves a valid frame without a bit error. A pass from -1 to -12 dB in 1 dB
steps is refined in 0.1 dB steps above its first step not followed, and
the steps up named in specification section 10.4 are run once.

## 2 Result

The clipped column gives the ADC samples clipped before and after the step.
Unlocked and fit refused count every symbol after the step.

```
== level runs  commit 18cf154
full-load stream of 2200 symbols, step at transmitted symbol 1200, mu_shift 4 from lane symbol 300, judged on transmitted symbols 1800 on
coarse pass, 1.0 dB apart
bits    step  SNR before  SNR after  judged  valid  wrong symbols  wrong bits  unlocked  fit refused  acquisitions    clipped  outcome
   2    -1.0      30.29      29.34     398    398              0           0         0            0             1     1    0  followed
   2    -2.0      30.29      28.37     398    398              0           0         0            0             1     1    0  followed
   2    -3.0      30.29      27.36     398    398              0           0         0            0             1     1    0  followed
   2    -4.0      30.29      26.38     398    395              0           0         9            0             1     1    0  not followed
   2    -5.0      30.29      25.30     398    371              0           0        63            0             1     1    0  not followed
   2    -6.0      30.29      23.35     398    306              0           0       213            0             1     1    0  not followed
   2    -7.0      30.29      14.08     252    130              0           0       339            0            20     1    0  not followed
   2    -8.0      30.29       5.01      36      5              0           0       100            0            21     1    0  not followed
   2    -9.0      30.29        nan       4      0              0           0        10            0             4     1    0  not followed
   2   -10.0      30.29        nan       2      0              0           0         6            0             2     1    0  not followed
   2   -11.0      30.29        nan       0      0              0           0         4            0             1     1    0  not followed
   2   -12.0      30.29        nan       0      0              0           0         4            0             1     1    0  not followed
   4    -1.0      30.34      29.33     398    398              0           0         0            0             1     0    0  followed
   4    -2.0      30.34      28.35     398    398              0           0         0            0             1     0    0  followed
   4    -3.0      30.34      27.35     398    398              0           0         0            0             1     0    0  followed
   4    -4.0      30.34      13.93     398    390            390      193437        13            0             1     0    0  not followed
   4    -5.0      30.34      13.93     398    369            369      183023        63            0             1     0    0  not followed
   4    -6.0      30.34      13.91     398    322            322      159737       196            0             1     0    0  not followed
   4    -7.0      30.34      13.89     285    150            150       74700       347            0            18     0    0  not followed
   4    -8.0      30.34      13.97     104     24             24       12204       146            0            29     0    0  not followed
   4    -9.0      30.34        nan      12      0              0           0        39            0            12     0    0  not followed
   4   -10.0      30.34        nan       2      0              0           0        12            0             5     0    0  not followed
   4   -11.0      30.34        nan       0      0              0           0         4            0             1     0    0  not followed
   4   -12.0      30.34        nan       0      0              0           0         4            0             1     0    0  not followed
   6    -1.0      30.33      29.35     398    398              0           0         0            0             1     0    0  followed
   6    -2.0      30.33      18.63     398    398            398      228450         0            0             1     0    0  not followed
   6    -3.0      30.33      18.63     398    396            396      229367         5            0             1     0    0  not followed
   6    -4.0      30.33      18.63     398    393            393      230884        17            0             1     0    0  not followed
   6    -5.0      30.33      19.22     398    368            368      365882        79            0             1     0    0  not followed
   6    -6.0      30.33      19.17     398    322            322      320913       227            0             3     0    0  not followed
   6    -7.0      30.33      19.06     270    140            140      140859       316            0            26     0    0  not followed
   6    -8.0      30.33      18.18      36      5              5        5690        85            0            26     0    0  not followed
   6    -9.0      30.33      17.81       6      1              1        1235        22            0             6     0    0  not followed
   6   -10.0      30.33        nan       0      0              0           0         6            0             2     0    0  not followed
   6   -11.0      30.33        nan       0      0              0           0         4            0             1     0    0  not followed
   6   -12.0      30.33        nan       0      0              0           0         4            0             1     0    0  not followed
   2    +6.0      30.29      36.01     398    398              0           0         0            0             1     1    2  followed
   4    +6.5      30.34      36.51     398    398              0           0         0            0             1     0    4  followed
   6    +3.0      30.33      33.31     398    398              0           0         0            0             1     0    0  followed
fine pass, 0.1 dB apart
bits    step  SNR before  SNR after  judged  valid  wrong symbols  wrong bits  unlocked  fit refused  acquisitions    clipped  outcome
   2    -3.1      30.29      27.26     398    398              0           0         0            0             1     1    0  followed
   2    -3.2      30.29      27.17     398    398              0           0         0            0             1     1    0  followed
   2    -3.3      30.29      27.06     398    398              0           0         0            0             1     1    0  followed
   2    -3.4      30.29      26.95     398    398              0           0         0            0             1     1    0  followed
   2    -3.5      30.29      26.85     398    398              0           0         0            0             1     1    0  followed
   2    -3.6      30.29      26.76     398    397              0           0         2            0             1     1    0  not followed
   2    -3.7      30.29      26.69     398    396              0           0         2            0             1     1    0  not followed
   2    -3.8      30.29      26.57     398    396              0           0         3            0             1     1    0  not followed
   2    -3.9      30.29      26.48     398    396              0           0         6            0             1     1    0  not followed
   4    -3.1      30.34      27.27     398    397              0           0         1            0             1     0    0  not followed
   4    -3.2      30.34      27.19     398    397              0           0         1            0             1     0    0  not followed
   4    -3.3      30.34      27.06     398    394              0           0         4            0             1     0    0  not followed
   4    -3.4      30.34      25.31     398    394            394        4743         4            0             1     0    0  not followed
   4    -3.5      30.34      20.71     398    393            393       31768         6            0             1     0    0  not followed
   4    -3.6      30.34      15.88     398    393            393      117747         7            0             1     0    0  not followed
   4    -3.7      30.34      14.19     398    392            392      182663         9            0             1     0    0  not followed
   4    -3.8      30.34      13.94     398    392            392      194021         9            0             1     0    0  not followed
   4    -3.9      30.34      13.93     398    392            392      194418        10            0             1     0    0  not followed
   6    -1.1      30.33      29.24     398    398              0           0         0            0             1     0    0  followed
   6    -1.2      30.33      29.13     398    398              0           0         0            0             1     0    0  followed
   6    -1.3      30.33      29.03     398    398              0           0         0            0             1     0    0  followed
   6    -1.4      30.33      28.87     398    398            317         453         0            0             1     0    0  not followed
   6    -1.5      30.33      26.97     398    398            398       12877         0            0             1     0    0  not followed
   6    -1.6      30.33      22.31     398    398            398       82922         0            0             1     0    0  not followed
   6    -1.7      30.33      19.58     398    398            398      177541         0            0             1     0    0  not followed
   6    -1.8      30.33      18.74     398    398            398      222336         0            0             1     0    0  not followed
   6    -1.9      30.33      18.63     398    398            398      228374         0            0             1     0    0  not followed
bits  levels  threshold  followed  not followed  no wrong bit  wrong bits
   2       2       none   -3.5 dB       -3.6 dB      -12.0 dB           -
   4       4   -3.52 dB   -3.0 dB       -3.1 dB       -3.3 dB     -3.4 dB
   6       8   -1.34 dB   -1.3 dB       -1.4 dB       -1.3 dB     -1.4 dB
all checks passed
```

## 3 Cause and Fix

Table 10.3 of the specification had been filled from runs that are not in
the repository, on the model before the copy test of section 3.2.3. The
table below sets its old pairs against this run.

| Bits | Followed, before | Not followed, before | Followed, now | Not followed, now | Wrong bits from, now |
|-----:|-----------------:|---------------------:|--------------:|------------------:|---------------------:|
|    2 |          -6.0 dB |                 none |       -3.5 dB |           -3.6 dB |                 none |
|    4 |          -3.3 dB |              -3.5 dB |       -3.0 dB |           -3.1 dB |              -3.4 dB |
|    6 |          -1.3 dB |              -1.4 dB |       -1.3 dB |           -1.4 dB |              -1.4 dB |

The change comes from the criterion and not from the copy test. The old
figures counted bit errors over the valid frames only, so a symbol marked
out of lock did not count against a step. To check this, the same script
was run on ten of the steps against the model package as it stood at
4cb2a7b, the commit that added section 10.4, taken with `git archive` into
the build folder. Its outcomes match those above, with small differences in the
counts of invalid frames. At 2 bits and -6.0 dB 95 of the 398 frames judged
were invalid and none carried a wrong bit, which the old count read as
followed.

```
bits    step  SNR before  SNR after  judged  valid  wrong symbols  wrong bits  unlocked  fit refused  acquisitions    clipped  outcome
   2    -3.0      30.29      27.36     398    398              0           0         1            0             1     1    0  followed
   2    -3.6      30.29      26.77     398    397              0           0         7            0             1     1    0  not followed
   2    -4.0      30.29      26.38     398    396              0           0         9            0             1     1    0  not followed
   2    -6.0      30.29      23.41     398    303              0           0       209            0             1     1    0  not followed
   4    -3.1      30.34      27.27     398    396              0           0         2            0             1     0    0  not followed
   4    -3.3      30.34      27.07     398    396              0           0         2            0             1     0    0  not followed
   4    -3.4      30.34      25.30     398    397            397        4772         2            0             1     0    0  not followed
   4    -3.5      30.34      20.70     398    395            395       31959         4            0             1     0    0  not followed
   6    -1.3      30.33      29.03     398    398              0           0         0            0             1     0    0  followed
   6    -1.4      30.33      28.87     398    398            317         453         0            0             1     0    0  not followed
```

The invalid frames come from the bright test of section 3.2.3. The runs at
2 bits and -3.6 and -5.0 dB and at 4 bits and -3.1 dB were repeated with the
lock measurement of `SymbolSync` wrapped to log every failing tracked
symbol. All 2, 63 and 1 of them had 2E below 32 min_energy = 2,048, and
none failed the correlation or the copy test. At the level of 10.5 steps
RMS the mean 2E of the lock window is 96 x 10.5^2 = 10,584, only 7.1 dB
above the dark bound, so a step of about 3 dB brings the tail of the window
energy below it. That wrapper was a one-off and is not committed.

The first sweep, at 462f5dc, failed its own placement check at 4 bits and
-7 and -8 dB.

```
FAIL 4 bits, -7.0 dB: frame matched to symbol 1945 lies at symbol 2134
FAIL 4 bits, -8.0 dB: frame matched to symbol 1329 lies at symbol 1861
```

Those runs acquire 18 and 29 times. The tag epoch has four bits, and the
lane model's `BitChecker` follows an acquisition by its segment and epoch,
so after a wrap it counted from the anchor of an older acquisition and
compared the frame at symbol 2134 with the payload of symbol 1945 (972
wrong bits). It also leaves unmatched every valid frame with more than a
tenth of its probe bits wrong, and a count over matched frames misses
those. From 3db0c87 the script compares each valid frame with the payload
at its own window, and acquisitions are counted from epoch changes. Between
the two sweeps the outcome of every step and the pairs were unchanged.

The summary checks were also run on a bad input,
`level_runs.py --bits 6 --deepest -1`, which has no step that is not
followed. It exited 1 with `FAIL 6 bits: every step down was followed`.

## 4 Not Checked

Every run uses seed 1 and the ideal back-to-back link of the full-load
run. The pairs that dark windows set are a rate, about one dark window in
the 398 symbols judged, so another seed or a longer window can move them by
a few tenths of a dB. No run was made at 1, 3 or 5 bits, on the 25 km link,
at another min_energy or with a gradual fade. Only the steps up named in
section 10.4 were run, and no limit above them was sought. They clipped 2
and 4 ADC samples at 2 and 4 bits, and every 2-bit stream clipped one
sample before its step, which the level figure of section 11.7 does not
cover because it measures the long runs only. The rate at which windows
fall dark at the nominal level, without a step, was not measured, and the
false-loss figures of section 3.2.4 count bright windows only. The RTL was
not run.
