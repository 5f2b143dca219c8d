.. ==========================================================================
.. clocks.rst  Clock plan, reset plan, crossings and interface budgets
.. ==========================================================================

7 Clocks and Resets
===================

7.1 Clock Plan
--------------

The oscillator PLL and the ADC's own clock feed two independent clock
trees. The PLL (EHXPLLL) takes the 25 MHz oscillator on a PCLK pin of bank
1, with CLKI_DIV 1, CLKFB_DIV 8 and feedback from CLKOP, so its VCO runs at
25 MHz x 8 x 3 = 600 MHz. The ADC bit clock (DCO) enters on the PCLK pair
H3/J3 of bank 6 and drives the left edge clock through an ECLKSYNCB with no
PLL, so a stopped ADC clock stops sample_clk and the clock monitor sees it
at once. Table 7.1 gives the clocks.

==========  ========  ===============================  =========================
Clock       Freq.     Source                           Logic
==========  ========  ===============================  =========================
adc_eclk    200 MHz   adc_dco, ECLKSYNCB (bank 6)      IDDRX2F
sample_clk  100 MHz   adc_eclk, CLKDIVF /2             capture to split write
link_eclk   200 MHz   PLL CLKOP (DIV 3), ECLKSYNCB     ODDRX2F
                      (bank 3)
link_clk    100 MHz   link_eclk, CLKDIVF /2            framer, clock monitor
tone_clk    75 MHz    PLL CLKOS (DIV 8)                tone buffer read to packer
host_clk    50 MHz    PLL CLKOS2 (DIV 12)              registers, request queue
qspi_sclk   50 MHz    host pin E13 (PCLKT1_1)          quad-SPI shift logic
osc_25m     25 MHz    oscillator pin D13 (PCLKT1_0)    PLL reference only
==========  ========  ===============================  =========================

All ADC pairs share bank 6 and all output pairs share bank 3, so each side
needs one edge clock and no ECLKBRIDGECS. The ECLKSYNCB STOP and CLKDIVF RST
inputs are tied low. Each side has a single divider, so the phase of its
CDIVX against its edge clock is fixed by construction, and the capture unit
finds the word alignment from the FCO pattern after every start of the ADC
clock. The tone, link and host clocks share the VCO but every crossing among
them is designed as asynchronous.

7.2 Resets
----------

Each domain has its own reset, asserted asynchronously and released on its
own clock by a ``reset_sync`` of 12 stages, so a reset lasts at least 12
cycles and the host view (two host_clk flops) never misses one. The host
clock itself uses three stages. Every unit receives its own registered
copy of its domain reset, which asserts with the domain reset and releases
one cycle after it, so that no reset net has to cross the device. The
request bridge to the tone domain uses the reset itself.

The FFT frame positions and the framer take their reset on the
flip-flops alone (LSR), not in the next-state logic, because that logic
drives the stage controls of all four FFT pipelines and the frame sequence.
The FFT delay lines and multiplier pipes carry no reset, since every value
they hold is qualified by a frame position. Other units still use their
reset in enable and ready logic, for example the sync unit's peak search
and the split buffers' frame start. Table 7.2 gives the sources.

===========  ===================================================================
Domain       Held in reset while
===========  ===================================================================
host         rst_n is low or the PLL is unlocked
sample       as host, or RESET.sample is set, or the clock monitor reports the
             ADC clock bad
tone         as host, or RESET.tone is set
link         as host, or RESET.link is set
qspi_sclk    cs_n is high (frame counters only)
===========  ===================================================================

The host sees each domain through ``domain_reset``: its view is set by the
RESET bit at once and cleared only after the domain's own reset has been
seen to end through a two-flop synchronizer. Every host access to a domain
is checked against this view. No host port accepts a transfer while the
logic behind it is in reset.

Table 7.3 gives what a reset of one domain alone does.

===========  ===================================================================
Domain       Effect of its reset alone
===========  ===================================================================
sample       Capture, sync, FFT and the write side of the split buffers restart.
             The split buffers discard the pairs they hold. The sync controls
             and deskew settings are kept in host_clk and apply again when the
             reset ends. Lock is lost, so frames are marked invalid until the
             lane reacquires. Counter and snapshot reads are refused
tone         Pilot estimate, equalizer control, packer and the read side of the
             split buffers restart. Taps and loading tables keep their block RAM
             contents. Queued and in-flight host memory requests complete as
             refused. The framer sends empty invalid frames after two symbol
             periods without a symbol
link         Framer, frame FIFO read side, clock monitor and serializers restart.
             The output pairs send zeros. The sample domain is not reset by the
             monitor while the link domain is in reset
host         Only with the whole device (rst_n or PLL lock)
===========  ===================================================================

7.3 Quasi-Static Controls
-------------------------

mu_shift, freeze and the table ready bits cross to tone_clk, and the sync
controls and deskew settings to sample_clk, through ``cdc_bit``. They change
only by host write, at most once per quad-SPI frame (280 ns), and the
receiving units take them at a symbol or pass boundary.

7.4 Interface Budgets
---------------------

Figures marked (a) are assumed and must be confirmed against the board and
the host's data sheet. The FPGA figures are the typical ranges of an ECP5
LVCMOS33 pin at 8 mA with fast slew and of a primary clock tree, also
marked (a), because nextpnr does not time paths to pins.

Table 7.4 gives the quad-SPI input budget at 50 MHz. The host launches a
nibble on a falling edge and the lane samples it on the next rising edge,
half a period later.

======================================  ========
Item                                    Value
======================================  ========
Half period at 50 MHz                   10.0 ns
Host clock to output, max (a)           4.0 ns
Board skew, io against sclk (a)         0.5 ns
Input buffer and routing, io path (a)   2.5 ns
SCLK pin to flop through the tree (a)   -3.0 ns
Flop setup                              0.2 ns
Setup margin                            5.8 ns
======================================  ========

Hold is met by half a period less the same figures.

Table 7.5 gives the quad-SPI read budget. The lane drives a nibble from the
falling edge and the host samples it on the next rising edge.

======================================  ========
Item                                    Value
======================================  ========
Half period at 50 MHz                   10.0 ns
SCLK pin to flop through the tree (a)   3.0 ns
Flop clock to output                    0.5 ns
Routing and output buffer, 8 mA (a)     6.0 ns
Board delay (a)                         0.5 ns
Host input setup (a)                    2.0 ns
Margin                                  -2.0 ns
======================================  ========

At 50 MHz the read path misses by about 2 ns on these figures. The host must
sample read data one half period later (delayed sampling, which common
quad-SPI masters offer), which adds 10 ns and leaves 8 ns. Without it, reads
are limited to about 40 MHz. The dummy cycles of a read do not depend on
this.

Table 7.6 gives the ADC setup SPI budget. The master raises SCLK and samples
the data in the same host_clk edge, so the ADC has one SCLK low phase,
(divider + 1) x 20 ns, from the falling edge to valid data at the flop.

======================================  ========
Item                                    Value
======================================  ========
SCLK low phase, divider 1               40.0 ns
SCLK flop to pin (a)                    6.0 ns
Board, both ways (a)                    1.0 ns
ADC clock to data out, max (a)          10.0 ns
Input buffer and routing (a)            3.0 ns
Flop setup                              0.2 ns
Margin                                  19.8 ns
======================================  ========

Divider 0 (25 MHz) leaves 20 ns against 20.2 ns and is not allowed. MOSI
and SCLK leave the same host_clk edge, so the ADC sees half a period of
setup and of hold less their skew.

8 Clock Crossings
=================

Table 8.1 lists the crossings of the top level and the host port. The
crossings inside units are listed in their own sections. The bound is the
largest routed delay from the source flop to the first destination flop
that the design tolerates. nextpnr does not take false paths, so these are
checked on the routed design and not by its timing report.

===  =====================  =====================================  ===============  ===================
No.  From, to               Signal                                 Kind             Bound
===  =====================  =====================================  ===============  ===================
1    qspi_sclk, host_clk    request toggle                         two-flop         20 ns
2    qspi_sclk, host_clk    hold address, data, write flag         held, timed      40 ns
3    host_clk, qspi_sclk    read data register                     held, timed      10 ns
4    host_clk, tone_clk     memory request toggle                  two-flop         13.3 ns
5    host_clk, tone_clk     held request (write, addr, data)       held, timed      26.6 ns
6    tone_clk, host_clk     memory acknowledge toggle              two-flop         20 ns
7    tone_clk, host_clk     response data and symbol               held, timed      40 ns
8    host_clk, tone_clk     mu_shift, freeze, table ready          two-flop         13.3 ns
9    host_clk, sample_clk   sync controls, deskew settings         two-flop         10 ns
10   link, sample, tone,    ADC clock good, aligned, symbol lock,  two-flop         20 ns
     host_clk               table in use
11   sample, tone,          split overflow, frame drop, table not  toggle, two-flop 20 ns
     host_clk               ready
12   sample, tone, link,    counters, one per instance             Gray, two-flop   10 ns skew
     host_clk
13   each domain, host_clk  domain reset state                     two-flop         20 ns
14   host_clk, each domain  RESET bits                             reset_sync       async assert
15   link_clk, sample_clk   ADC clock bad (sample_reset_req)       reset_sync       async assert
16   pin, all               rst_n and PLL lock                     reset_sync       async assert
17   pin, qspi_sclk         cs_n to frame counters                 async clear      none
18   host_clk, tone_clk     host end reset of the request crossing two-flop         13.3 ns
===  =====================  =====================================  ===============  ===================

For the two-flop crossings the bound is one destination period, so a change
is seen within three destination cycles. For the held buses the bound keeps
the data stable for at least one destination cycle before the synchronized
toggle is used. For the Gray counters the bound is the skew among the bits
of one counter, which must stay below the fastest source period.
