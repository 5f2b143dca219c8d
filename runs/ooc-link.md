# ooc-link  Out-of-context timing of the link unit

## 1 Result

`make ooc-link` synthesizes `link_unit` with yosys (`read_slang`, `synth_ecp5`)
and places and routes it out of context with nextpnr-ecp5 0.11 on the
LFE5U-85F in CABGA554 at 133 MHz for every clock, seed 1, grade 8 and grade 7.
The same netlists were also routed with seeds 2, 3 and 4 by calling
nextpnr-ecp5 with the options of `flow/ooc.sh` and another `--seed`.

Table 1 gives the achieved frequencies of the final design in MHz.

| Grade | Seed | link_clk | tone_clk | sample_clk |
|-------|------|---------:|---------:|-----------:|
| 8     | 1    |   157.11 |   166.83 |     472.59 |
| 8     | 2    |   163.99 |   166.61 |     454.13 |
| 8     | 3    |   166.97 |   151.45 |     472.59 |
| 8     | 4    |   157.43 |   158.25 |     445.04 |
| 7     | 1    |   140.53 |   142.90 |     411.35 |
| 7     | 2    |   140.06 |   143.33 |     425.53 |
| 7     | 3    |   140.15 |   134.83 |     393.70 |
| 7     | 4    |   138.75 |   140.90 |     411.35 |

Every clock meets 133 MHz on all eight runs. The tightest figure is
134.83 MHz for tone_clk on grade 7, seed 3, a margin of 1.4 % over the
target and 80 % over the 75 MHz at which tone_clk runs. The real link_clk is
100 MHz, against 138.75 MHz at worst on grade 7.

Table 2 compares the resources with the customer's estimate for the
demapper and output framer.

| Resource             | Used  | Estimate | Note                          |
|----------------------|------:|---------:|-------------------------------|
| LUT (TRELLIS_COMB)   | 2,443 |    3,500 | includes carry and RAM slices |
| Flip-flops           | 1,287 |          |                               |
| EBR (DP16KD)         |     2 |        8 | frame FIFO, 256 x 64          |
| RAM slices (RAMW)    |    12 |          | descriptor FIFO, 16 x 46      |
| MULT18X18D           |     0 |        0 |                               |
| ODDRX2F              |    10 |          | `link_tx`, synthesis only     |

## 2 Closure

The first run missed on grade 8 (link_clk 124.97 MHz, tone_clk 132.57 MHz).
In the link domain the read enable of the frame FIFO was formed from the
next state of the framer, which itself came through an adder and a compare
on the payload word index. In the tone domain the free count of the frame
FIFO came straight from the Gray decode of the synchronized read pointer
into the admission check and the write enable.

The fixes were made one at a time and rerun on grade 8, seed 1. The decoded
pointers are registered once more in their receiving domain, and the FIFO
levels that start a frame are registered, with a pop or read in the same
cycle clearing them. The payload index became a down counter with a half
flag, so the last-word test is a compare with zero. This reached 150.31 and
158.55 MHz on grade 8, but grade 7 missed on link_clk.

```
Warning: Max frequency for clock   'link_clk': 127.47 MHz (FAIL at 133.00 MHz)
```

The grade 7 path ran from the EBR output through the half-word mux into the
stage that forms the word. The framer now reads each entry one cycle
earlier and registers the EBR output in the fabric. That passed on seed 1
(134.19 MHz) but missed on seed 3 (125.16 MHz, through the 32-bit CRC update)
and on seed 4 (tone_clk 132.71 MHz, through the write-enable guard of the
FIFO). The CRC update was split, using its linearity, into the share of the
word, formed a cycle ahead, and the share of the CRC register. The FIFO full
flag became a register. The paths left on grade 7 are short of logic and dominated by routing.

```
Info: Max frequency for clock   'tone_clk': 142.90 MHz (PASS at 133.00 MHz)
Info: Max frequency for clock   'link_clk': 140.53 MHz (PASS at 133.00 MHz)
Info: 1.74 ns logic, 5.37 ns routing
```

Table 3 gives the grade 7, seed 1 figures before and after the last two
changes. The last row is the final design, which also holds the packer
pipeline in reset and ends a frame cleanly on a tone reset.

| Change                              | link_clk | tone_clk |
|-------------------------------------|---------:|---------:|
| index counter, registered levels    |   127.47 |   138.47 |
| EBR output registered in the fabric |   134.19 |   136.80 |
| CRC split, full flag registered     |   142.78 |   146.18 |
| final design                        |   140.53 |   142.90 |

The CRC split adds one link cycle to the path from a falling live flag to
the pins, which the testbench bound of 90 ns covers.

### 2.1 Reset and Full Flag for the Full Lane

The framer is now flushed by the synchronized tone reset alone, because the
link reset already clears every register that the flush acts on, and the
link reset no longer passes through the frame sequence logic. The grade 7
run of that change (commit 14d6d8b) gave tone_clk 130.63 MHz through the
frame FIFO's full flag, where the write ran through the pointer
subtraction. The write now only selects between two compares of the
difference. `make ooc-link` at commit 61005c9 gave the figures of
Table 3, in MHz, on seed 1. Seeds 2 to 4 were not rerun.

| Grade | link_clk | tone_clk | sample_clk |
|-------|---------:|---------:|-----------:|
| 8     |   157.90 |   156.91 |     462.75 |
| 7     |   136.41 |   143.49 |     411.35 |

The unit takes 2,525 LUT cells and 1,287 flip-flops. `make test-link`
passed (14 cases), and the six Icarus cases of `make icarus-link` passed
when run from a work folder with a short path. From a longer folder four of
them report unknown outputs on the same netlist, and so does the commit
before the change, so the bench is sensitive to its work path.

## 3 Not Checked

`link_tx` contains only the ten ODDRX2F cells and is synthesized but not
placed, because nextpnr can only place ODDRX2F at an output pin and the
out-of-context run has none. Its timing to the pins belongs to the top level.
Cross-clock paths are not constrained in these runs, and the routed delay
bound of each crossing is left to the top-level flow. Hold time was not
checked.
