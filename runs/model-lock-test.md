# model-lock-test  Copy test margins and timing jumps

## 1 Run

`make lock-runs` (`model/tools/lock_runs.py`, here with `--jobs 2`) at
commit e8506dd, the lock test of section 3.2.3 of the specification with
the copy test, the quiet rule of the mismatch reference and its bound at
ref / 32. The first part takes every tracked symbol of a 6,000-symbol
stream at the design loading and gives the left side of the copy test
over its right side, a loss above 1. The second part sends a jump of the
transmitter timing at transmitted symbol 120 over the 2 GHz link with the
converter's noise only (16 ADC steps RMS, 60 dB), 1 to 6 bits a tone, and
counts the valid frames with wrong bits, the epochs and the lock losses.

## 2 Margins in lock

```
copy test, left side over right side in lock (a loss above 1)
25 km              50 ppm  60 dB  symbols  5982  losses 0  mean 0.032  99 % 0.058  99.9 % 0.069  largest 0.076
25 km               0 ppm  60 dB  symbols  5982  losses 0  mean 0.002  99 % 0.007  99.9 % 0.009  largest 0.010
25 km              50 ppm  20 dB  symbols  5983  losses 0  mean 0.078  99 % 0.142  99.9 % 0.174  largest 0.214
2 GHz              50 ppm  60 dB  symbols  5982  losses 0  mean 0.051  99 % 0.150  99.9 % 0.232  largest 0.305
2 GHz               0 ppm  60 dB  symbols  5982  losses 0  mean 0.037  99 % 0.192  99.9 % 0.338  largest 0.503
2 GHz              50 ppm  20 dB  symbols  5983  losses 0  mean 0.090  99 % 0.183  99.9 % 0.235  largest 0.294
2 GHz, ideal DAC   50 ppm  60 dB  symbols  5982  losses 0  mean 0.062  99 % 0.250  99.9 % 0.409  largest 0.654
2 GHz, ideal DAC    0 ppm  60 dB  symbols  5982  losses 0  mean 0.063  99 % 0.339  99.9 % 0.625  largest 0.907
2 GHz, ideal DAC   50 ppm  20 dB  symbols  5983  losses 0  mean 0.099  99 % 0.244  99.9 % 0.363  largest 0.546
```

The 25 km link of section 11.3 keeps the copy test below a quarter of its
limit, and its tail falls off like that of noise. The wide links leave the
ringing of a sharp band edge in the ends of the prefix, and with an ideal
DAC the largest figure reached 0.91 in 6,000 symbols, so their false-loss
rate is not shown to meet one a year. Table 3.2.3 of the specification,
10,000 symbols over three low-pass channels at 20 and 25 dB
(`tb/unit/sync/loop_runs.py`), was run again on the lock test of e0b4b10,
where a window that fails the copy test ends the lock at once:

```
bench, 4 taps          20 dB  50 ppm  pairs 4995  unlocked 0  losses 0  slips 0 / 528
one pole 0.5, 8 taps   20 dB  50 ppm  pairs 4991  unlocked 1  losses 1  slips 0 / 524
one pole 0.7, 12 taps  20 dB  50 ppm  pairs 4990  unlocked 0  losses 1  slips 0 / 525
one pole 0.7, 12 taps  25 dB  50 ppm  pairs 4990  unlocked 0  losses 1  slips 0 / 526
```

The other nine runs lost no lock. Before that rule, with the
flywheel taking every failing symbol, the one-pole 0.7 channel at 20 dB and
50 ppm lost lock 5 times in 3,000 symbols and stayed in one epoch.

## 3 Timing jumps

Positive jumps arrive later. Every jump either ended the lock, and the lane
came back in a second epoch, or was followed in the first, and no valid
frame carried a wrong bit.

```
jumps at transmitted symbol 120, 2 GHz link, converter noise only
backoff  jump  frames with wrong bits  wrong bits  epochs  lock losses
      2    -5                       0           0       2            1
      2    -7                       0           0       2            1
      2    -9                       0           0       2            1
      2   -11                       0           0       2            1
      2   -13                       0           0       2            1
      2   -16                       0           0       2            1
      2   -20                       0           0       2            1
      2   -26                       0           0       2            1
      2   -31                       0           0       2            1
      2    +5                       0           0       1            0
      2    +7                       0           0       1            0
      2    +9                       0           0       1           16
      2   +11                       0           0       2            4
      2   +13                       0           0       2            2
      2   +16                       0           0       2            1
      2   +20                       0           0       2            1
      2   +26                       0           0       2            1
      2   +31                       0           0       2            1
      8    -5                       0           0       1           14
      8    -7                       0           0       2            1
      8    -9                       0           0       2            1
      8   -11                       0           0       2            1
      8   -13                       0           0       2            1
      8   -16                       0           0       2            1
      8   -20                       0           0       2            1
      8   -26                       0           0       2            1
      8   -31                       0           0       2            1
      8    +5                       0           0       1            2
      8    +7                       0           0       2            7
      8    +9                       0           0       2            1
      8   +11                       0           0       2            1
      8   +13                       0           0       2            1
      8   +16                       0           0       2            1
      8   +20                       0           0       2            1
      8   +26                       0           0       2            1
      8   +31                       0           0       2            1
     24    -5                       0           0       1           14
     24    -7                       0           0       2            1
     24    -9                       0           0       2            1
     24   -11                       0           0       2            1
     24   -13                       0           0       2            1
     24   -16                       0           0       2            1
     24   -20                       0           0       2            1
     24   -26                       0           0       2            1
     24   -31                       0           0       2            1
     24    +5                       0           0       1            2
     24    +7                       0           0       2            7
     24    +9                       0           0       2            1
     24   +11                       0           0       2            1
     24   +13                       0           0       2            1
     24   +16                       0           0       2            1
     24   +20                       0           0       2            1
     24   +26                       0           0       2            1
     24   +31                       0           0       2            1
     31    -5                       0           0       1            0
     31    -7                       0           0       1            0
     31    -9                       0           0       1           12
     31   -11                       0           0       2            2
     31   -13                       0           0       2            2
     31   -16                       0           0       2            2
     31   -20                       0           0       2            2
     31   -26                       0           0       2            2
     31   -31                       0           0       2            2
     31    +5                       0           0       2            6
     31    +7                       0           0       2            2
     31    +9                       0           0       2            2
     31   +11                       0           0       2            2
     31   +13                       0           0       2            2
     31   +16                       0           0       2            2
     31   +20                       0           0       2            2
     31   +26                       0           0       2            2
     31   +31                       0           0       2            2
valid frames with wrong bits after a jump: 0
```

## 4 Before the mend

The same jumps on the lock test of release 2.1 (commit 1071135, the lane
model of that commit) left valid frames with wrong bits, 7 of them for a
jump of 12 samples earlier at backoff 8 in a 230-symbol run, as found in
the check of release 2.1. The first version of the copy test, with a
mismatch reference that followed every passing symbol, left 38 such frames
at backoff 31 (jumps of 5 and 7 samples later) and 655 in the top-level
case `lane_jump_repeat`, where passing symbols at the moved window and a
probe at a moved window raised the reference until the test was open. The
quiet rule and the bound at ref / 32 removed both.

## 5 Not run

The margins were taken on one seed per setting and not at 1e-13 a symbol,
so the one-a-year figure on the 25 km link rests on the light tail seen
here and on the noise analysis of section 3.2.4. The jumps ran on the
2 GHz link only and at one point of a symbol. The RTL runs the top-level
cases `jump_early`, `jump_late`, `clock_skip`, `deskew_move` and
`jump_repeat`, and the model runs of `make sweep-jumps` judge every window
against the symbol it must hold.
