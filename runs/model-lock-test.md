# model-lock-test  Copy test margins and timing jumps

## 1 Run

`make lock-runs` (`model/tools/lock_runs.py`) at commit b21e2ef, the lock
test of section 3.2.3 of the specification with the probe's copy test, the
strict limit after a symbol that did not pass, the flywheel step on a
failed copy test, the guard of 4 at backoff 8 and track_kp 8,192. The
first part takes every tracked symbol of a 6,000-symbol stream at the
design loading and gives the left side of the copy test over its right
side, the strict limit where it applies, a failure above 1. The second
part sends a jump of the transmitter timing at transmitted symbol 120 over
the 2 GHz link with the converter's noise only (16 ADC steps RMS, 60 dB),
1 to 6 bits a tone, and counts the valid frames with wrong bits, the
epochs and the lock losses. Both signs of the offset are run, with the
sign of section 11.3.

## 2 Margins in lock

```
copy test, left side over right side in lock (a loss above 1)
25 km              50 ppm  60 dB  symbols  5982  losses 0  mean 0.035  99 % 0.070  99.9 % 0.091  largest 0.105
25 km             -50 ppm  60 dB  symbols  5983  losses 0  mean 0.035  99 % 0.071  99.9 % 0.102  largest 0.188
25 km               0 ppm  60 dB  symbols  5982  losses 0  mean 0.002  99 % 0.008  99.9 % 0.011  largest 0.021
25 km              50 ppm  20 dB  symbols  5983  losses 0  mean 0.078  99 % 0.143  99.9 % 0.166  largest 0.191
25 km             -50 ppm  20 dB  symbols  5984  losses 0  mean 0.078  99 % 0.144  99.9 % 0.175  largest 0.204
2 GHz              50 ppm  60 dB  symbols  5982  losses 0  mean 0.053  99 % 0.154  99.9 % 0.243  largest 0.419
2 GHz             -50 ppm  60 dB  symbols  5983  losses 0  mean 0.055  99 % 0.174  99.9 % 0.263  largest 0.423
2 GHz               0 ppm  60 dB  symbols  5982  losses 0  mean 0.036  99 % 0.169  99.9 % 0.296  largest 0.649
2 GHz              50 ppm  20 dB  symbols  5983  losses 0  mean 0.084  99 % 0.172  99.9 % 0.237  largest 0.389
2 GHz             -50 ppm  20 dB  symbols  5984  losses 0  mean 0.085  99 % 0.175  99.9 % 0.220  largest 0.307
2 GHz, ideal DAC   50 ppm  60 dB  symbols  5982  losses 0  mean 0.062  99 % 0.237  99.9 % 0.379  largest 0.907
2 GHz, ideal DAC  -50 ppm  60 dB  symbols  5983  losses 0  mean 0.065  99 % 0.259  99.9 % 0.441  largest 0.473
2 GHz, ideal DAC    0 ppm  60 dB  symbols  5975  losses 1  mean 0.060  99 % 0.305  99.9 % 0.971  largest 1.660
2 GHz, ideal DAC   50 ppm  20 dB  symbols  5983  losses 0  mean 0.088  99 % 0.211  99.9 % 0.320  largest 0.689
2 GHz, ideal DAC  -50 ppm  20 dB  symbols  5984  losses 0  mean 0.089  99 % 0.218  99.9 % 0.318  largest 0.390
```

The 25 km link of section 11.3 keeps the copy test below a fifth of its
limit at both signs of the offset, and its tail falls off like that of
noise. The wide links leave the ringing of a sharp band edge in the ends
of the prefix. With an ideal DAC at 0 ppm one symbol in 5,975 failed at
1.66 of its limit and cost one flywheel step, so the false-loss rate of
such links is not shown to meet one a year. Table 3.2.3 of the
specification (`make loop-runs`) gives the lock losses over three low-pass
channels at both signs of the offset, one long run and 20 runs from a
reset each, with none lost.

## 3 Timing jumps

Positive jumps arrive later. No valid frame carried a wrong bit. Every
jump beyond the FFT window ended the lock through the flywheel, and the
lane came back in a new epoch.

```
jumps at transmitted symbol 120, 2 GHz link, converter noise only
backoff  jump  frames with wrong bits  wrong bits  epochs  lock losses
      2    -5                       0           0       3            5
      2    -7                       0           0       3            5
      2    -9                       0           0       3            5
      2   -11                       0           0       3            5
      2   -13                       0           0       3            5
      2   -16                       0           0       3            5
      2   -20                       0           0       3            5
      2   -26                       0           0       3            5
      2   -31                       0           0       3            5
      2    +5                       0           0       2            5
      2    +7                       0           0       1            0
      2    +9                       0           0       3            5
      2   +11                       0           0       3            5
      2   +13                       0           0       3            5
      2   +16                       0           0       3            5
      2   +20                       0           0       3            5
      2   +26                       0           0       3            5
      2   +31                       0           0       3            5
      8    -5                       0           0       1            1
      8    -7                       0           0       2            2
      8    -9                       0           0       2            1
      8   -11                       0           0       2            1
      8   -13                       0           0       2            1
      8   -16                       0           0       2            1
      8   -20                       0           0       2            1
      8   -26                       0           0       2            1
      8   -31                       0           0       2            1
      8    +5                       0           0       1            5
      8    +7                       0           0       2            1
      8    +9                       0           0       2            1
      8   +11                       0           0       2            1
      8   +13                       0           0       2            1
      8   +16                       0           0       2            1
      8   +20                       0           0       2            1
      8   +26                       0           0       2            1
      8   +31                       0           0       2            1
     24    -5                       0           0       1            1
     24    -7                       0           0       2            2
     24    -9                       0           0       2            1
     24   -11                       0           0       2            1
     24   -13                       0           0       2            1
     24   -16                       0           0       2            1
     24   -20                       0           0       2            1
     24   -26                       0           0       2            1
     24   -31                       0           0       2            1
     24    +5                       0           0       1            5
     24    +7                       0           0       2            1
     24    +9                       0           0       2            1
     24   +11                       0           0       2            1
     24   +13                       0           0       2            1
     24   +16                       0           0       2            1
     24   +20                       0           0       2            1
     24   +26                       0           0       2            1
     24   +31                       0           0       2            1
     31    -5                       0           0       1            1
     31    -7                       0           0       1            0
     31    -9                       0           0       2            4
     31   -11                       0           0       2            3
     31   -13                       0           0       2            3
     31   -16                       0           0       2            3
     31   -20                       0           0       2            3
     31   -26                       0           0       2            3
     31   -31                       0           0       2            3
     31    +5                       0           0       2            3
     31    +7                       0           0       2            3
     31    +9                       0           0       2            3
     31   +11                       0           0       2            3
     31   +13                       0           0       2            3
     31   +16                       0           0       2            3
     31   +20                       0           0       2            3
     31   +26                       0           0       2            3
     31   +31                       0           0       2            3
valid frames with wrong bits after a jump: 0

```

At backoffs 2 and 31 the lock window ends 1 sample from one end of the
prefix, and after the reacquisition of a jump the lane lost lock 3 to 5
times and took a third epoch at backoff 2. The windows that failed held
the pulse tails of the 2 GHz link, with 2 P- at 4 to 5 % of a 2E up to
four times the reference, against a limit of a sixteenth of the reference.
A jump of 7 samples later at backoff 2 stays within the window and cost
nothing.

## 4 Before the mend

On the copy test of a1a9d3b, where a window that failed it ended the lock
at once, the same jumps left no valid frame with wrong bits, and the
margin runs gave a largest figure of 0.91 with an ideal DAC at 0 ppm.
Table 3.2.3 run on that lock test (`tb/unit/sync/loop_runs.py` with the
model of a1a9d3b) lost lock 54 times, 18 of them in the 20 runs from a
reset over the one-pole 0.7 channel at 20 dB and -50 ppm, and the jumps
of 5 samples at backoffs 8 and 24 cost 14 lock losses.

## 5 Not run

The margins were taken on one seed per setting and not at 1e-13 a symbol,
so the one-a-year figure on the 25 km link rests on the light tail seen
here and on the noise analysis of section 3.2.4. The jumps ran on the
2 GHz link only and at one point of a symbol. The RTL runs the top-level
cases `jump_early`, `jump_late`, `clock_skip`, `deskew_move`,
`jump_repeat` and `probe_jump`, and the model runs of `make sweep-jumps`
and `make sweep-probe-jumps` judge every window against the symbol it must
hold.
