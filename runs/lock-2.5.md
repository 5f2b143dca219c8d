# lock-2.5  Probe move bound, confirmation limit and the loop's move after a slip

## Cause

Over the one-pole 0.7 channel at the level of section 11.7 (10.5 steps
RMS), 20 dB, +-50 ppm, backoff 8 and min_energy 16, with 1 bit on the
lower 70 % of the data tones, the lane of 6661fc2 lost lock after a sample
reset while the FFT window still held every symbol. A trace of the lane
model's decisions in one failing acquisition (+50 ppm) showed the probe
window with 2E of 2,238, a fifth of the mean, and an edge difference of
52. That is noise, but it exceeded 2E / 64 of so weak a window, so the
confirmation and the first captured symbol moved 2 samples earlier, into
the soft start of the prefix copy. The next symbols failed the copy test
(2E - 4C of 798, 878 and 832 against 667), and 2 lock losses followed.

```
P tail  8001  pass 1  2E  2238  mis 106           edges  -52  fast 1
C tail  9055  pass 1  2E  6338  mis  66  lim  691 edges  252
3 tail 10111  pass 0  2E 10822  mis 798  lim  667 edges 6912
```

In lock, a whole-sample move decided at symbol n applies to symbol n + 2,
so the decision of n + 1 measures the same window and moves it again.
One wide edge difference therefore took the window 2 samples off. Over the
one-pole 0.7 channel the lock window fits the copy only within about 2
samples of where the loop settles. In one model stream the copy test's
left side over its limit, at window offsets from the loop's position, was:

| Offset (samples)       | -3   | -2   | -1   | 0    | +1   | +2   | +3   |
|------------------------|-----:|-----:|-----:|-----:|-----:|-----:|-----:|
| 99.9th percentile      | 1.82 | 0.89 | 0.52 | 0.28 | 0.22 | 0.77 | 2.02 |
| share above the limit  | 1.1 %| 0.1 %| 0    | 0    | 0    | 0    | 0.4 %|

At 10 dB the confirmation had to pass the probe's copy test against its
own energy, so an attempt succeeded with about the square of the probe's
0.13. Twelve sample resets on each of 6 streams (ideal channel, 16 steps
RMS, default controls) locked a median of 346 us after the reset, 24 %
within 120 us, and 17 % not within 1 ms.

## Fix

2be4048 changes the sync unit and its model together, and 9c7a859 gives
the probe's bound its present form with fewer LUTs (sections 3.2.2, 3.2.3
and 3.2.5 of the specification):

- the search gives its least sum S with the peak, and 16 S is the mean
  mismatch of one window of the span without a timing error
- the probe moves only when its edges differ by more than 2E / 64 + 32 S
  (2be4048 took the larger of the two terms)
- the confirmation passes 16 (2E - 4C) <= 2E + 256 S, through the probe's
  comparator with S loaded by the probe's pass
- a decision after one that slipped takes no whole-sample move, by a fast
  bound of all ones

## Results

Lane model runs, 6661fc2 against 9c7a859 (`make sweep-lock`, `make
sweep-probe-jumps`, `make forced-probes`, `make sweep-jumps`, `make
loop-runs`, each at 14 workers). The first column of sweep-lock,
sweep-probe-jumps, forced-probes and loop-runs is that of run lock-2.4 on
146d784, whose model 6661fc2 holds unchanged. The other rows of that column
were run on 6661fc2. The rows "10 dB resets", "locked windows 2 samples
early" and the share above the limit in the table under Cause come from
scripts outside the tree (the sync model alone over 12 resets on each of 6
streams, and lane-model rounds with a window-offset trace); the sweep-lock
rows repeat the 10 dB measure with the tree's own runs.

| Run                                           | 6661fc2           | 9c7a859           |
|-----------------------------------------------|-------------------|-------------------|
| sweep-lock, runs of release 2.4 passed        | 336 of 336        | 336 of 336        |
| probes moved without a jump                   | 560 of 1,285      | 139 of 1,280      |
| acquisitions not confirmed                    | 5                 | 0                 |
| sweep-probe-jumps                             | 384 of 384        | 384 of 384        |
| forced-probes, valid pair outside             | 0 of 8,640        | 0 of 8,640        |
| sweep-jumps                                   | 263 of 269        | 263 of 269, same six |
| loop-runs, lock losses                        | 0                 | 0                 |
| 10 dB resets, median lock                     | 346 us            | 39 us             |
| 10 dB resets within 120 us                    | 24 %              | 88 %              |
| sweep-lock 10 dB runs, resets within 120 us   | -                 | 87 of 96 (91 %)   |
| sweep-lock stretch runs, failing symbols      | -                 | 0 in 39,560       |
| locked windows 2 samples early (2be4048)      | 1.43 %            | 0.71 %            |

The last row comes from 96 runs of four rounds over the one-pole 0.7 and
bench channels at 10.5 steps RMS. The confirmation's limit widens with the
search's noise, so at 20 dB a probe at a moved window now passes both
tests with about 0.024, 6e-3 and 1e-3 for 4, 5 and 6 unmatched samples,
against 0.018, 4e-3 and 8e-4 before (a Monte Carlo of white data); at high
SNR the figures are unchanged.

`make test-sync` passes 705 and 46 checks, the faint bench judging the new
probe move and confirmation limit by its own rule. Out of context on grade
7 (`make ooc-sync`, 133.01 MHz) the unit met 124.01 MHz with the slip gate
after the edge compare, on a path from the edge difference through the
compare and the gate into `fast`, and 135.87 MHz with the gate in the
bound, its worst path from `passed` into the enable of the mismatch
reference with 6.07 ns of routing.
