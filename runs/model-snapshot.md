# model-snapshot  Replay of 15 pairs from raw samples and tags

## 1 Run

`python3 model/tools/figures.py snapshot` at commit 89ea9c2 (the run
`snapshot` of `dmt.cases`, 1,400 symbols on the 25 km link at 30 dB and
+50 ppm, at a received level of 10.5 ADC steps RMS). At the first pair
after lane symbol 1,000 the tool keeps a copy of the tone-domain state and
takes 32,768 raw samples from the window start of the pair's first symbol. It then rebuilds all 31 windows from the recorded
tags alone, each starting 1,056 samples plus its slip after the previous
one, runs the 15 whole pairs through a lane started from the copied state,
and compares the 30 frames with those of the live lane.

The figures below are from that command in a fresh clone of that commit.
`make model-figures` at commit f7ca76d gave the same figures with the old
label of the last line.

## 2 Result

```
snapshot start, sample               1064972
snapshot start, word and lane        (133121, 4)
first symbol (tag number)            1000
slips inside the snapshot            [1]
last window ends at snapshot sample  32705
pairs replayed                       15
frames identical to the live lane    30 of 30
samples taken from                   the capture of the lane model, not the snapshot unit
all checks passed
```

## 3 Not Checked

The replay uses the capture and state of the lane model, not the snapshot
unit or its model. The run contains one slip. A snapshot that starts off a
word boundary (here lane 4) is covered, a snapshot across a reacquisition
is not.
