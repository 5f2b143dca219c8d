# read-timing  Quad-SPI read service time at the pins

## 1 Result

`make test-read-timing` was run at commit f14a646 with Verilator 5.046,
and again with the same figures on a clean export of commit e763afd
(`git archive`). The build took about 1 min 45 s on two cores and the
run 26 to 35 s for 3.2 ms of simulated time. The testbench drives the top
level through its pins with qspi_sclk at exactly 50 MHz, the minimum cs_n
times of Table 3.2 of the Receive Lane Interface (10 ns to the first
edge, 10 ns after the last, 20 ns between frames) and the oscillator
100 ppm slow, which the PLL passes on to host_clk (20.002 ns measured).
It passes.

```
worst phase 0.000 ns, service 80.1 ns of 120.0 ns, slack 39.9 ns or 1.99 host_clk cycles
6075 passed, 0 failed
```

The sweep runs a sequence of 5 writes and 8 reads, every frame at the
minimum gap after the last. The phase is the time from a host_clk rising
edge to the SCLK edge that samples the last address nibble of a read. At
each of 81 phases from 0 to 20 ns in 0.25 ns steps the sequence runs 8
times, each time with one of its reads placed exactly at the phase, so
648 sequences run and every read meets the coincident host_clk edge. A
check confirms that the placed read lands within 10 ps of its phase.
Table 1 gives the reads. Each read word differs from the word of the read
before it, so a stale word cannot pass.

| Read         | Preceded by                         | Expected                                   |
|--------------|-------------------------------------|--------------------------------------------|
| ID           | write of SCRATCH                    | 0x444D5401                                 |
| SCRATCH      | ID read                             | the pattern just written                   |
| SYNC_TRACK   | write of SYNC_TRACK                 | the value just written                     |
| DESKEW n     | write of DESKEW n (n = seed mod 16) | the 7-bit value just written               |
| LINK_COUNT0  | DESKEW read                         | never falling, within 2 counts of the trend of all 648 reads |
| SNR_CONTROL  | write of SNR_CONTROL                | the period_log2 just written               |
| SCRATCH      | write of the complement pattern     | the complement                             |
| ERROR        | SCRATCH read                        | zero                                       |

The service time was then measured at 21 phases 1 ns apart. The dummy
window, from the address edge to the edge that launches the first data
nibble, is shortened below its 120 ns until ID comes back wrong, to a
step of 0.1 ns, with SCRATCH read just before. This runs the dummy cycles
faster than the host may, and is only a measurement. Table 2 gives part
of it.

| Phase (ns) | Service (ns) | Slack (ns) | Slack (host_clk cycles) |
|-----------:|-------------:|-----------:|------------------------:|
|      0.000 |         80.1 |       39.9 |                    1.99 |
|      1.000 |         79.1 |       40.9 |                    2.04 |
|     10.000 |         70.1 |       49.9 |                    2.49 |
|     19.000 |         61.1 |       58.9 |                    2.94 |
|     20.000 |         60.1 |       59.9 |                    2.99 |

The worst phase is an address edge at the same instant as a host_clk
edge, which that edge does not take in the simulation. The service time
is then four host_clk periods (80.008 ns), the bound of section 3.2 of
the interface, and the testbench checks that bound too. The slack is that
of the RTL without routing. Section 3.2 spends it on the routed address
and read data buses (below 10 ns each), which this run does not model.

## 2 Failing Runs

Each check was seen to fail on a changed copy of the design or of the
testbench at commit f14a646, built in the build folder and never
committed. Table 3 gives the runs. Every run ended with a non-zero exit
and `make` failed.

| Run         | Change                                             | Result                   | Checks that failed |
|-------------|----------------------------------------------------|--------------------------|--------------------|
| bad5        | DUMMY_CYCLES of the host port 5, testbench at 6    | 1462 passed, 4416 failed | bring-up, the 6 non-zero read compares of every sequence, 484 of 648 counter reads, every probe, service bound |
| bad4        | DUMMY_CYCLES 4 in the host port and the testbench  | 6037 passed, 13 failed   | all 8 reads at phase 0.000 and two at 0.007 ns, the stale counter read and the next (below it), the probe at phase 0.000, service bound |
| bench_lead  | lead of the first read one write frame short       | 5994 passed, 81 failed   | placement of the first read, at all 81 phases (28 to 30 ps off) |
| bench_osc   | oscillator at 0 ppm, time-out at 1 ms              | 1619 passed, 2 failed    | host_clk tolerance, time-out |
| no_reset    | rst_n held low                                     | 1945 passed, 3933 failed | bring-up, the 6 non-zero read compares of every sequence, counter steps forward, every probe, service bound |

With 5 dummy cycles the port launches each word one SCLK period early,
so the host takes it one nibble late. ERROR reads zero either way, so its
compare cannot fail in this run.

```
FAIL ID at 94.749 us phase 0.000 ns, read 44d54010, expected 444d5401
```

bad4 leaves the port a window of 80 ns, the service time itself. Only the
reads whose address edge falls within 8 ps of a host_clk edge fail, and
each returns the word of the read before it:

```
FAIL ID at 13.261 us phase 0.000 ns, read 00000001, expected 444d5401
FAIL SCRATCH after a write at 18.202 us phase 0.000 ns, read 444d5401, expected a15bc1e2
FAIL LINK_COUNT0 on its trend at 2967.438 us phase 0.000 ns, read 00000044, trend 22.8
```

At commit 14b2b87, before the reads were placed one by one, the same
change failed the ID read alone, because the later reads of a sequence
drift 2 ps a host_clk cycle from the first and missed the 8 ps.

The make rule was also run on a stand-in binary that exits 0. It failed
when the binary printed `3 passed, 1 failed` and when it printed no
summary line.

## 3 Not Covered

The run is of RTL with no delays. The read data valid window of Table
3.2 (5.2 ns to 7.3 ns after the edge), io setup and hold, and SCLK high
and low times below 10 ns are not exercised. The oscillator was run at
-100 ppm only. The ADC input is idle, so no symbol is decoded and the
tone-domain memory window, the snapshot and PRBS registers and the burst
write are not read or used. The testbench has not been run in Icarus, and
`test-read-timing` is not part of `ci`.
