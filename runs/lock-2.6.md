# lock-2.6  Near window of the copy test and the confirmation's energy reference

## Cause

Over the one-pole 0.7 channel at 14.4 to 15.0 steps RMS, 20 dB below the
data signal, +-50 ppm and the default controls, with a drawn table of
1-bit, training and unused tones, the lane of 9c7a859 failed symbols in
lock where the payload passes its ordered stretch. Most 1-bit tones there
take the same point, so the symbols are peaky. The lock window is samples
4 to 27 of the prefix copy at guard 4, and over this channel its samples
4 to 10 still carry the tail of the previous symbol. That part of the
mismatch follows how the end of the previous symbol differs from the
samples ahead of the copy, while the limit follows the mean energy and
the noise. After a failure the strict limit and the rule that a failing
symbol does not feed the loop held the window, and the next peaky symbols
failed again.

In 50 lane model streams over this channel (9c7a859, 53,161 symbols in
lock), the copy test's left side over its limit at window offsets from
the loop's position was as follows. The near window ends 2 samples before
the tail, and the last row takes the smaller of the two windows. These
figures come from a script outside the tree that logged every decision.

| Offset (samples)                  | -4   | -3   | -2   | -1   | 0    | +1   | +2   | +3    |
|-----------------------------------|-----:|-----:|-----:|-----:|-----:|-----:|-----:|------:|
| lock window, largest              | 7.90 | 4.41 | 1.91 | 1.05 | 0.61 | 0.42 | 7.04 | 16.60 |
| lock window, symbols above 1      | 1098 | 139  | 13   | 1    | 0    | 0    | 9    | 203   |
| smaller of lock and near, largest | 1.91 | 1.05 | 0.61 | 0.34 | 0.34 | 0.42 | 7.04 | 16.60 |
| smaller, symbols above 1          | 13   | 1    | 0    | 0    | 0    | 0    | 9    | 203   |

The tests of b2f8a78 found two more faults of the
same kind. A peaky confirmation failed its copy test and cost a second
acquisition (seed 4010 at both signs). In lowpass_peaky_late the probe
window held 2E of 5,586 and the confirmation 2,952, against a mean near
20,000. The confirmation set ref to the smaller, so the in-lock limit was
about 970 and the next symbols, with 2E - 4C of 1,128 to 1,420 in the
better window, failed and ended the lock.

```
P pass  2E  5586  lim  349  m(-12,-8,-6,-4,-2,0)  1326   522  326  226  234  252
C pass  2E  2952  lim  856  m(-12,-8,-6,-4,-2,0)  2490   646  234  196  198  246
L pass  2E  5434  lim  920  m(-12,-8,-6,-4,-2,0)  1240   552  462  358  542 1918
L FAIL  2E 17128  lim  970  m(-12,-8,-6,-4,-2,0) 26560 17988 4618 1420 1128 2808
```

## Attempts

1. The late window, which the loop already picks, in place of the lock
   window when smaller, in lock only. `make sweep-jumps` failed 8 of 269:
   the six of release 2.5 and the DESKEW runs that hold back 65 and 66 or
   66 and 65 words. Those move the timing 8 samples later, which the FFT
   window holds. The lock window saw 7 unmatched samples and the lane
   reacquired, the late window 3, so the lane kept its lock and counted
   the frames after the lost symbol one symbol off (known issue 33).
   Not kept.
2. The near window, 2 samples before the tail, in lock only. sweep-jumps
   263 of 269 with the six of release 2.5, sweep-probe-jumps 384 of 384,
   forced-probes 0 of 8,640. lowpass_peaky_early and its model runs
   passed, but lowpass_peaky_late and seed 4010 still failed on the
   confirmation and on the quiet reference above.
3. The near window in the probe's, the confirmation's and every later
   copy test, and ref from the larger of the probe's and the
   confirmation's 2E (b82a41c). Kept.

## Results

Lane model runs on the model of b82a41c, against the model of 9c7a859
where the tree holds that run.

| Run                                    | 9c7a859             | b82a41c             |
|----------------------------------------|---------------------|---------------------|
| sweep-lock, all runs                   | 828 of 833          | 833 of 833          |
| peaky runs                             | 447 of 452, 6 failing symbols, 3 losses, 4 second acquisitions | 452 of 452, 0 failing in 404,708 symbols |
| 10 dB, 96 resets within 120 us         | 87, median 39 us    | 90, median 31 us    |
| 1,280 acquisitions, failing symbols    | 0                   | 0                   |
| stretch runs, failing symbols          | 0 in 39,560         | 0 in 39,560         |
| sweep-jumps                            | 263 of 269          | 263 of 269, same six |
| sweep-probe-jumps                      | 384 of 384          | 384 of 384          |
| forced-probes, valid pair outside      | 0 of 8,640          | 0 of 8,640          |
| loop-runs, lock losses                 | 0                   | 0                   |

The 9c7a859 column of sweep-lock is the run of the new tests on that
model (b2f8a78). loop-runs changed one row of Table 3.2.3: one pole 0.7
at 0 ppm slips 264 / 263 against 257 / 256, because the larger reference
raises the whole-sample move's bound after an acquisition. Four rows at
25 dB moved by 1 to 11 slips.

RTL: `make test-sync` passes 710, 145 and 46 checks. Case 1 of the symbol
sync bench moves one sample of six decisions by 72 steps, 26 samples
before the tail, into the lock window ahead of the near window. With the
RTL of 9c7a859 against the new model and bench, 367 of 710 checks and 25
of 145 in the four-state run fail. `make test-top` passed 41 of 41 cases
on the working tree of b82a41c, lowpass_peaky_late and lowpass_peaky_early
with one acquisition and no loss in each of their four segments, and
acquire_10db locked 9 of 12 resets within 120 us (median 49.25 us). On
9c7a859 the two peaky cases fail their counters in the last segment (2
acquisitions and 1 loss, and 1 acquisition and 2 losses).

## Out of context

`make ooc-sync`, grade 7, seed 1, against 133.01 MHz:

| Form                                                  | Fmax       |
|-------------------------------------------------------|------------|
| 9c7a859                                               | 145.82 MHz |
| near pick in the control, noise update through passed | 126.01 MHz |
| near pick in the control, noise update registered     | 143.82 MHz |
| b82a41c, pick in sync_near, min taken at the load     | 130.89 MHz |

The path of b82a41c runs from `measure_lane` across 2.36 ns of routing
into the select of the near value ahead of the compare.

Seeds 2 to 4 of the same netlist gave 129.18, 133.62 and 145.20 MHz. A
form that registers the select of the near value beside it gave 127.71
MHz on seed 1, with its path from `fast_bound` into the probe's move
compare, and 150.47, 148.06 and 149.41 MHz on seeds 2 to 4. It was not
kept, because it changes the netlist of the layout run (release-2.6)
without closing seed 1.
