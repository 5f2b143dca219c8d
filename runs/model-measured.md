# model-measured  Bring-up with the loading from the lane's own SNR

## 1 Run

`python3 model/tools/figures.py measured` at commit d0d12fb, in a fresh
clone. The tool first runs `converge` and averages the error power of every
tone over the last 200 training symbols before the swap, as a host would
read it. It builds the gap loading of section 11.4 of the specification from
that SNR, with the same gap and margin but no allowance for the lane, and
runs the same stream again with this table as table 1. Up to the swap both
streams are identical, so the first run stands for the errors that the host
reads before it writes table 1.

## 2 Result

```
payload bits, link figure less 1 dB  2067
payload bits, measured SNR           2140
data SNR after the swap              26.45 dB
valid frames with payload            2359
bits compared, errors (unclipped)    5001180, 0
clipped symbols, their bit errors    22, 0
frames not matched                   0
run time                             37.3 s
all checks passed
```

The measured loading carries 73 bits a symbol more than the one from the
link figure, because above tone 480 the DAC image adds to the tone when
there is no sampling offset, while the link figure counts it as noise.

## 3 Not Checked

The measured loading was not run with a sampling offset, where the tones
above 480 lose that gain. The SNR unit of the hardware is not modelled, so
the per-tone error power is taken from the model's own records.
