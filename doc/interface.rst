.. ==========================================================================
.. interface.rst  Pins, host protocol and register map
.. ==========================================================================

==========================================
torugart-dmt Receive Lane Interface
==========================================

1 Design
========

The receive lane is seen from outside through four interfaces. The ADC
delivers 16 data pairs with its clock (DCO) and frame (FCO) pairs on the
left banks. The output link sends eight data pairs with a forwarded clock
pair and a frame pair on the right banks. A quad-SPI slave on the top banks
gives the host every register and memory window, and a small SPI master on
the same banks sets up the ADC. A 25 MHz oscillator, a reset input, an
interrupt output and four status outputs complete the pin list.

The host registers live in the host_clk domain (50 MHz). Memories of the tone
domain are reached through a posted request queue. Every other domain is
reached only through synchronized copies of its controls, status and
counters, so no host access can stall the data path.

2 Pins
======

Every differential pair is one top-level port placed on its true pin, with
the complement on the pin given in the table. The LVDS standard is the 2.5 V
standard of the ECP5 (``IO_TYPE=LVDS``), and true LVDS drivers exist only on
PIO A of the left and right banks. Table 2.1 lists every top-level port.

============  ====  =====  ====  ========  ======  ==========================
Port          Pin   Comp.  Bank  Standard  Dir     Use
============  ====  =====  ====  ========  ======  ==========================
adc_dco       H3    J3     6     LVDS      input   ADC bit clock, PCLKT6_1
adc_fco       H2    H1     6     LVDS      input   ADC frame clock
adc_data[0]   K2    J1     6     LVDS      input   port A bit 0
adc_data[1]   K3    L3     6     LVDS      input   port A bit 1
adc_data[2]   L2    M1     6     LVDS      input   port A bit 2
adc_data[3]   K1    L1     6     LVDS      input   port A bit 3
adc_data[4]   N1    N2     6     LVDS      input   port A bit 4
adc_data[5]   N3    M3     6     LVDS      input   port A bit 5
adc_data[6]   P4    P5     6     LVDS      input   port A bit 6
adc_data[7]   P6    N4     6     LVDS      input   port A bit 7
adc_data[8]   R4    T5     6     LVDS      input   port B bit 0
adc_data[9]   R6    T4     6     LVDS      input   port B bit 1
adc_data[10]  V4    U5     6     LVDS      input   port B bit 2
adc_data[11]  U6    U4     6     LVDS      input   port B bit 3
adc_data[12]  W4    V6     6     LVDS      input   port B bit 4
adc_data[13]  W5    W6     6     LVDS      input   port B bit 5
adc_data[14]  T3    U3     6     LVDS      input   port B bit 6
adc_data[15]  R3    P3     6     LVDS      input   port B bit 7
link_clk_out  H24   J24    3     LVDS      output  forwarded 200 MHz clock
link_frame    K25   J26    3     LVDS      output  frame code
link_data[0]  L25   M26    3     LVDS      output  word bits 3:0
link_data[1]  N26   N25    3     LVDS      output  word bits 7:4
link_data[2]  P23   P22    3     LVDS      output  word bits 11:8
link_data[3]  R23   T22    3     LVDS      output  word bits 15:12
link_data[4]  V23   U22    3     LVDS      output  word bits 19:16
link_data[5]  W23   V21    3     LVDS      output  word bits 23:20
link_data[6]  T24   U24    3     LVDS      output  word bits 27:24
link_data[7]  P25   P26    3     LVDS      output  word bits 31:28
qspi_sclk     E13          1     LVCMOS33  input   host SPI clock, PCLKT1_1
qspi_cs_n     C13          1     LVCMOS33  input   host chip select, pull-up
qspi_io[0]    B13          1     LVCMOS33  inout   host data, 8 mA fast
qspi_io[1]    B14          1     LVCMOS33  inout   host data, 8 mA fast
qspi_io[2]    A14          1     LVCMOS33  inout   host data, 8 mA fast
qspi_io[3]    A15          1     LVCMOS33  inout   host data, 8 mA fast
adc_spi_sclk  B4           0     LVCMOS33  output  ADC setup clock
adc_spi_cs_n  A4           0     LVCMOS33  output  ADC setup chip select
adc_spi_mosi  D5           0     LVCMOS33  inout   ADC setup data (SDIO)
adc_spi_miso  C5           0     LVCMOS33  input   ADC setup data out, pull-up
adc_reset     E6           0     LVCMOS33  output  ADC reset, active high
osc_25m       D13          1     LVCMOS33  input   25 MHz oscillator, PCLKT1_0
rst_n         D6           0     LVCMOS33  input   board reset, active low
irq           C6           0     LVCMOS33  output  interrupt, active high
status[0]     B6           0     LVCMOS33  output  ADC clock good
status[1]     A5           0     LVCMOS33  output  word alignment found
status[2]     A6           0     LVCMOS33  output  symbol lock
status[3]     A8           0     LVCMOS33  output  oscillator PLL locked
============  ====  =====  ====  ========  ======  ==========================

The status outputs are driven straight from their domains and are meant
for LEDs and test points, not for timing.

3 Quad-SPI Host Port
====================

3.1 Protocol
------------

The port is a quad-SPI slave in mode 0. Command, address and data all use
the four io lines (4-4-4), most significant nibble first. The slave samples
each nibble on the rising edge of qspi_sclk. Read data also changes just
after a rising edge, and the host samples each nibble on the rising edge
that follows. Addresses are 16-bit word addresses and data words are 32
bits. Table 3.1 gives the three transfers.

=======  ==============  ============================================
Command  Name            Frame after the command byte
=======  ==============  ============================================
0x02     write           address (4 nibbles), data (8 nibbles)
0x0B     read            address (4 nibbles), 6 dummy cycles,
                         data out (8 nibbles)
0x32     burst write     address (4 nibbles), then data words of
                         8 nibbles while cs_n stays low, the address
                         stepping by one after each word
=======  ==============  ============================================

A transfer ends when cs_n rises. Nibbles after the first data word of a
0x02 write, and after the data of a read, are ignored, and so is a frame
with any other command. A burst word that is cut short by cs_n is
discarded. The io lines are driven only from the rising edge that ends the
sixth dummy cycle until cs_n rises, so the host must have released them by
that edge.

3.2 Crossing and Dummy Cycles
-----------------------------

Command, address and data are shifted on qspi_sclk. When the last address
nibble of a read, or the last nibble of each written word, has been
sampled, the slave toggles a request bit and holds the address and data
stable. The toggle is synchronized by two flops in host_clk, and the
register access happens in host_clk. qspi_sclk is not free-running, so no
acknowledge returns. The design instead bounds the service time and sizes
the read dummy cycles to cover it.

The request is captured by the first host_clk edge at most one period
(20 ns) after the toggle, reaches the second synchronizer flop one period
later, raises the bus strobe one period after that, and loads the read data
register on the fourth edge. The read data is therefore stable at most
80 ns after the rising edge that sampled the last address nibble. With six
dummy cycles, the first data nibble is loaded on the rising edge six SCLK
periods after that edge, which is 120 ns at 50 MHz. The 40 ns left covers
the routed delay of the address and read data buses between the two clocks,
each of which must stay below 10 ns. A slower SCLK only adds margin.

A write takes effect in host_clk at most 80 ns after the edge that sampled
its last nibble. The next request can be raised no sooner than 160 ns later
(the next word of a burst), so the hold registers are never overwritten
before they are read.

3.3 Timing
----------

Table 3.2 gives the timing that the host must meet, at the pins of the
lane.

==============================  ========  ========  =====
Parameter                       Min       Max       Unit
==============================  ========  ========  =====
qspi_sclk frequency                       50        MHz
qspi_sclk high or low time      9                   ns
cs_n low to first rising edge   10                  ns
io setup to rising edge         4                   ns
io hold after rising edge       2                   ns
last rising edge to cs_n high   10                  ns
cs_n high between frames        20                  ns
Dummy cycles of a read          6         6         cycles
Rising edge to read data        5.2       7.3       ns
cs_n high to io released                  10        ns
==============================  ========  ========  =====

Each read nibble is launched on the rising edge ahead of the one at which
the host samples it. It is valid from 7.3 ns after one rising edge until
5.2 ns after the next, so at 50 MHz the host has 12.7 ns less its own board
delay and setup. The host must sample on the rising edge. A host that
delays its sampling by half a period would take the next nibble, so
delayed sampling must be off, and no read-capture delay is needed.

3.4 Timing Budgets
------------------

The budgets below use the figures of the device database that nextpnr
reads (Project Trellis timing data, derived from the device data sheet),
marked (d), for grade 8 and grade 7. Figures marked (a) are assumed and
must be confirmed against the board and the host's data sheet. nextpnr
does not time paths to pins, and the primary clock routing and the fabric
routing next to a pin are therefore assumed.

qspi_sclk enters on E13, the PCLKT1_1 input of bank 1, and drives a primary
clock. Each io output register is placed in the pin's I/O cell (OREG). The
output enable stays in a fabric flop, because the pad takes it inverted.

Table 3.3 gives the read budget. The lane launches a nibble on a rising
edge and the host samples it on the next rising edge, one period later.

=========================================  ========  ========
Item                                       Grade 8   Grade 7
=========================================  ========  ========
Period at 50 MHz                           20.000    20.000
Board, SCLK from host to lane (a)          0.500     0.500
SCLK input buffer, PAD to PADDI (d)        0.970     1.055
Primary clock routing to the I/O cell (a)  2.500     2.500
Output register, CLK to IOLDO (d)          1.018     1.109
I/O cell to output buffer (a)              0.200     0.200
LVCMOS33 output buffer, PADDO to PAD (d)   2.193     2.433
Board, data from lane to host (a)          0.500     0.500
Host input setup (a)                       2.000     2.000
Setup margin                               10.119    9.703
=========================================  ========  ========

The data of a nibble changes no sooner than the shortest delay from the
SCLK pin. That is 0.921 ns (d) through the input buffer, 1.5 ns (a) of
clock routing, 1.018 ns (d) in the register and 1.819 ns (d) in the output
buffer, 5.258 ns on grade 8 and more on grade 7. With 0.5 ns (a) of board
delay each way, the host sees the old nibble for 6.258 ns after its own
edge, against a hold time of 2 ns (a), which leaves 4.258 ns.

With the launch on the falling edge, half a period, the same figures leave
0.119 ns on grade 8 and -0.297 ns on grade 7. The launch edge is therefore
the rising edge.

The first nibble is driven together with the enable. The enable path has a
fabric flop (CLK to Q 0.395 ns (d), grade 8), 2.5 ns (a) of routing and the
output buffer's PADDT to PAD delay (2.542 ns (d) grade 8, 2.783 ns (d)
grade 7). That is at most 9.3 ns after the SCLK pin, against the 17.0 ns
that Table 3.3 allows.

cs_n releases the io lines through the asynchronous clear of the enable
flop. The path has the input buffer (0.970 ns (d)), 2.5 ns (a) of routing
to the clear, 1.0 ns (a) from the clear to the flop output, 2.5 ns (a) of
routing and the PADDT to PAD delay. That is 9.5 ns on grade 8 and 9.8 ns on
grade 7, within the 10 ns of Table 3.2.

Table 3.4 gives the input budget. The host launches a nibble on a falling
edge and the lane samples it in a fabric flop on the next rising edge,
half a period later.

=========================================  ========  ========
Item                                       Grade 8   Grade 7
=========================================  ========  ========
Half period at 50 MHz                      10.000    10.000
Host clock to output, max (a)              4.000     4.000
Board skew, io against SCLK (a)            0.500     0.500
io input buffer, PAD to PADDI (d)          0.970     1.055
Routing to the flop (a)                    2.000     2.000
SCLK input buffer, shortest (d)            -0.921    -0.956
Primary clock routing, shortest (a)        -1.500    -1.500
Flop setup (d)                             0.000     0.000
Setup margin                               4.951     4.901
=========================================  ========  ========

Hold is met by half a period less the same figures.

4 Register Map
==============

4.1 Map
-------

All registers are 32 bits wide. Reserved bits read as zero and should be
written as zero. Table 4.1 gives the map. The clock domain column names the
domain whose logic the register controls or reports. A register whose
domain is not host is still held in host_clk and crosses as section 7 of
the specification lists.

===============  ==================  ======  ============  ===============
Address          Name                Access  Reset         Domain
===============  ==================  ======  ============  ===============
0x0000           ID                  RO      0x444D5401    host
0x0001           CONTROL             RW      0x00000006    tone
0x0002           TABLE_READY         RW      0x00000001    tone
0x0003           RESET               RW      0x00000000    host
0x0004           STATUS              RO      see 4.5       all
0x0005           ERROR               W1C     0x00000000    host
0x0006           IRQ_ENABLE          RW      0x00000000    host
0x0007           SCRATCH             RW      0x00000000    host
0x0010 - 0x0013  SAMPLE_COUNT0 - 3   RO      0x00000000    sample
0x0014 - 0x0017  TONE_COUNT0 - 3     RO      0x00000000    tone
0x0018 - 0x001B  LINK_COUNT0 - 3     RO      0x00000000    link
0x0020           SYNC_LOCK           RW      0x00400004    sample
0x0021           SYNC_WINDOW         RW      0x00000408    sample
0x0022           SYNC_TRACK          RW      0x00101000    sample
0x0023 - 0x0027  SYNC_SPARE0 - 4     RW      0x00000000    sample
0x0030 - 0x003F  DESKEW0 - 15        RW      0x00000000    sample
0x0040           SPI_CONTROL         RW      0x04001700    host
0x0041           SPI_WDATA           RW      0x00000000    host
0x0042           SPI_RDATA           RO      0x00000000    host
0x0050           MEM_ADDR            RW      0x00000000    host
0x0051           MEM_WDATA_LO        RW      0x00000000    host
0x0052           MEM_WDATA_HI        RW      0x00000000    host
0x0053           MEM_CMD             WO                    tone
0x0054           MEM_RDATA_LO        RO      0x00000000    host
0x0055           MEM_RDATA_HI        RO      0x00000000    host
0x0056           MEM_STATUS          RO      0x00000000    host
0x0057           MEM_SYMBOL          RO      0x00000000    host
0x0060 - 0x006F  SNR registers       RW      see 3.8       tone
0x0070 - 0x007F  PRBS registers      RW      see 3.8       tone
0x0080 - 0x008F  Snapshot registers  RW      see 3.8       sample
0x1000 - 0x1BFF  MEM_WINDOW          WO                    tone
0x8000 - 0xFFFF  Snapshot window     RO      0x00000000    sample
===============  ==================  ======  ============  ===============

Every other address reads as zero and ignores writes. The SNR, PRBS and
snapshot ranges belong to the monitor unit, and section 3.8 of the
specification gives their registers. An access to one of them while its
domain is in reset reads as zero and sets ERROR.access_refused.

4.2 Control
-----------

Table 4.2 gives the fields of CONTROL, TABLE_READY and RESET.

===========  =====  ===============  ==========================================
Register     Bits   Field            Meaning
===========  =====  ===============  ==========================================
CONTROL      3:0    mu_shift         step size exponent of the tap update,
                                     reset 6
CONTROL      4      freeze           1 holds every tap
CONTROL      5      snapshot         reserved, reads 0
TABLE_READY  0      table0           loading table 0 is ready, reset 1
TABLE_READY  1      table1           loading table 1 is ready, reset 0
RESET        0      sample           1 holds the sample domain in reset
RESET        1      tone             1 holds the tone domain in reset
RESET        2      link             1 holds the link domain in reset
===========  =====  ===============  ==========================================

CONTROL and TABLE_READY reach the tone domain together as one word, at
most 207 ns after the write takes effect in host_clk (section 7.3 of the
specification). The equalizer takes them at the start of a pass (section
3.6 of the specification).

4.3 Sync Controls and Deskew
----------------------------

The sync controls set the symbol sync unit (section 3.2 of the
specification). Table 4.3 gives their fields. Their reset values are those
of the model's defaults.

===========  =====  ===========  ============================================
Register     Bits   Field        Meaning
===========  =====  ===========  ============================================
SYNC_LOCK    3:0    lock_frac    lock when the correlation reaches
                                 lock_frac/16 of the energy, reset 4
SYNC_LOCK    31:16  min_energy   minimum window energy over 16, reset 64
SYNC_WINDOW  4:0    backoff      window start ahead of the prefix end in
                                 samples, reset 8
SYNC_WINDOW  11:8   flywheel     missed symbols before a new search, reset 4
SYNC_TRACK   15:0   track_kp     tracking step, 2^-16 sample, reset 4,096
SYNC_TRACK   23:16  track_ki     frequency step, 2^-16 sample per symbol,
                                 reset 16
DESKEW n     6:0    delay        DELAYF setting of ADC pair n
===========  =====  ===========  ============================================

These values are quasi-static. All of them cross to sample_clk as one word,
so the sync unit and the capture never see a field half changed. A write
applies at most 180 ns after it takes effect in host_clk, and the writes of
a burst may apply together. The values are kept across a sample domain
reset, so the deskew settings are restored when it ends.

4.4 Counters
------------

Counters cross to host_clk in Gray code and reset with their own domain.
They wrap. Table 4.4 gives their assignment.

===============  ======  ====================================================
Register         Bits    Count
===============  ======  ====================================================
SAMPLE_COUNT0    15:0    acquisitions of the sync unit
SAMPLE_COUNT1    15:0    symbol lock losses
SAMPLE_COUNT2    15:0    window slips one sample late
SAMPLE_COUNT2    31:16   window slips one sample early
SAMPLE_COUNT3    15:0    pairs dropped at the split input
TONE_COUNT0      31:0    symbols decoded
TONE_COUNT1      15:0    symbols that named a table not ready
TONE_COUNT2      15:0    host tap accesses served
TONE_COUNT3      15:0    idle passes run for a waiting tap access
TONE_COUNT3      31:16   pilot estimates discarded as stale
LINK_COUNT0      31:0    frames sent
LINK_COUNT1      31:0    frames sent invalid
LINK_COUNT2      31:0    frames truncated by a falling live flag
LINK_COUNT3      31:0    empty frames
===============  ======  ====================================================

4.5 Status, Errors and Interrupt
--------------------------------

Table 4.5 gives STATUS, ERROR and IRQ_ENABLE. ERROR bits are set by their
event and cleared by writing 1. An event in the same cycle as the clearing
write keeps its bit set. IRQ_ENABLE has the layout of ERROR, and irq is high
while any enabled ERROR bit is set.

==========  ====  ================  =========================================
Register    Bit   Field             Meaning
==========  ====  ================  =========================================
STATUS      0     adc_clock_good    sample clock within its rate
STATUS      1     aligned           FCO word alignment found
STATUS      2     sym_lock          live symbol lock
STATUS      3     table_in_use      table named by the last decoded symbol
STATUS      4     sample_in_reset   sample domain in reset
STATUS      5     tone_in_reset     tone domain in reset
STATUS      6     link_in_reset     link domain in reset
ERROR       0     access_refused    a host access met a domain in reset
ERROR       1     overrun           the memory request queue was full
ERROR       2     lock_lost         sym_lock fell
ERROR       3     adc_clock_lost    adc_clock_good fell
ERROR       4     buffer_overflow   a pair was dropped in the split or a
                                    pass found no room in the frame FIFO
ERROR       5     table_not_ready   a symbol named a table not ready
==========  ====  ================  =========================================

A domain is in reset, as STATUS shows it, from the write that sets its
RESET bit until the host_clk cycle in which the domain's own synchronized
reset has ended. The sample domain is also in reset while the ADC clock is
bad, and every domain while rst_n is low or the PLL is unlocked.

5 Tone Memory Window
====================

5.1 Requests
------------

The loading tables, the taps and the SNR memory of the tone domain are
reached through one posted request queue of 512 entries in host_clk. The
queue feeds the tone-domain request port one request at a time. Table 5.1
gives the tone-domain addresses.

===============  ================  ===========================================
Tone address     Memory            Entry
===============  ================  ===========================================
0x0000 - 0x01FF  loading table 0   entry k of section 2.5, bits 15:0
0x0200 - 0x03FF  loading table 1   entry k of section 2.5, bits 15:0
0x0400 - 0x05FF  taps              W(k), imaginary 47:24, real 23:0
0x0800 - 0x0BFF  SNR               error power sums of the monitor unit
===============  ================  ===========================================

A request enters the queue in one of two ways:

- A write of 1 (read) or 2 (write) to MEM_CMD queues a request at MEM_ADDR
  with the data {MEM_WDATA_HI[15:0], MEM_WDATA_LO}. MEM_ADDR and the data
  registers are copied at that moment and may be changed at once.
- A write to MEM_WINDOW at 0x1000 + a queues a write of
  {MEM_WDATA_HI[15:0], data} to tone address a. A burst write to the window
  therefore loads consecutive entries, and a 512-entry table loads in one
  burst at the full SCLK rate.

Requests are carried out in the order they were queued. A table request
takes about 220 ns end to end, against 160 ns per burst word at 50 MHz, so
a table burst fills at most about 150 entries of the queue. A tap request
is served in its tone's slot of the next pass (section 3.6.9 of the
specification). In traffic that is within about two symbol periods. When
no pairs arrive, the equalizer runs a held pass after 200 tone_clk cycles
(2.7 us) to serve it.

5.2 Status and Results
----------------------

Table 5.2 gives the result registers.

============  =======  =============  ========================================
Register      Bits     Field          Meaning
============  =======  =============  ========================================
MEM_STATUS    0        busy           a request is queued or in flight
MEM_STATUS    1        done           the last request queued has completed
MEM_STATUS    2        refused        a request was refused since the last
                                      MEM_CMD write
MEM_STATUS    25:16    level          requests in the queue
MEM_RDATA_LO  31:0     rdata          bits 31:0 of the last read result
MEM_RDATA_HI  15:0     rdata          bits 47:32 of the last read result
MEM_SYMBOL    31:0     symbol         tag number of the pass that served the
                                      last tap access
============  =======  =============  ========================================

The host polls MEM_STATUS until busy is clear, then reads the results. A
full queue drops the new request and sets ERROR.overrun.

6 ADC Setup SPI
===============

The ADC setup master sends one frame of up to 32 bits, most significant
bit first, in mode 0. Table 6.1 gives SPI_CONTROL.

=====  ============  ========================================================
Bits   Field         Meaning
=====  ============  ========================================================
0      start / busy  write 1 starts a frame, reads 1 while it runs. A start
                     while busy is ignored
1      three_wire    1 turns adc_spi_mosi round for the read part
2      adc_reset     level of the adc_reset pin, reset 0
12:8   last_bit      frame length less one, reset 23
20:16  turnaround    in 3-wire mode, bits driven before adc_spi_mosi is
                     released. 0 keeps it driven
27:24  divider       SCLK = 50 MHz / (2 (divider + 1)), reset 4 (5 MHz).
                     A write of 0 stores 1
=====  ============  ========================================================

SPI_WDATA holds the frame left-aligned (bit 31 first). SPI_RDATA receives
every sampled bit shifted in from bit 0, taken from adc_spi_miso in 4-wire
mode and from adc_spi_mosi in 3-wire mode.

Divider 0 (25 MHz) is refused because its read budget does not close. A
write of 0 to the field stores 1, the fastest legal rate (12.5 MHz), and
the field then reads back 1. The other fields of the same write, start
included, take effect as written.

The master raises SCLK and samples the read data in the same host_clk edge,
so the ADC has one SCLK low phase, (divider + 1) x 20 ns, from the falling
edge to valid data at the flop. Table 6.2 gives the read budget at divider
1, with the figures marked as in section 3.4.

=========================================  ========  ========
Item                                       Grade 8   Grade 7
=========================================  ========  ========
SCLK low phase, divider 1                  40.000    40.000
SCLK flop, CLK to Q (d)                    0.395     0.460
Routing to the pad (a)                     3.000     3.000
LVCMOS33 output buffer, PADDO to PAD (d)   2.193     2.433
Board, SCLK out and data back (a)          1.000     1.000
ADC SCLK falling edge to data, max (a)     10.000    10.000
Input buffer, PAD to PADDI (d)             0.970     1.055
Routing through the 3-wire select (a)      3.000     3.000
Flop setup (d)                             0.000     0.000
Margin                                     19.442    19.052
=========================================  ========  ========

At divider 0 the low phase is 20 ns and the margin would be -0.558 ns on
grade 8 and -0.948 ns on grade 7. SCLK, cs_n and adc_spi_mosi all leave
flops of the same host_clk edge through the same kind of path. The ADC
therefore sees adc_spi_mosi settle with the falling SCLK edge and stay for
a whole period, (divider + 1) x 20 ns of setup and of hold less the skew of
the two routes.

7 Ordering and Collisions
=========================

7.1 Host Requests
-----------------

Register accesses are carried out in the order of their frames, and a
write is complete before the next frame's read is taken. Memory requests
are carried out in queue order. MEM_STATUS and the result registers are
updated one host_clk cycle after the completion.

7.2 Meeting Points
------------------

Table 7.1 gives the outcome wherever two requests can meet on one address
or resource.

=============================  ===========================================
Case                           Outcome
=============================  ===========================================
Host tap write against the     The write is served in the tone's own slot
loop's update of the same      of the next data pass and replaces that
tap                            pass's update. Later passes adapt from the
                               host value. MEM_SYMBOL gives the pass
Host tap read against the      The read returns the value written back in
loop's update                  the tone's slot of the next data pass,
                               after that pass's update
Table write against a symbol   The order is free for each entry, so a
that names that table          symbol decoded during the load may use old
                               and new entries. The host must clear the
                               table's ready bit, wait 2 us for the pass in
                               flight, then load and set the bit. A symbol
                               that names a table not ready is decoded as
                               invalid and counted
TABLE_READY write against a    The new bits apply from the first pass that
symbol start                   starts at most 207 ns after the write takes
                               effect in host_clk. A write queued after it
                               reaches the tone domain later
Control write against an       Both bits of TABLE_READY, and every field of
earlier one still crossing     CONTROL and of the sync and deskew
                               registers, change in one cycle of the
                               receiving clock. The later write follows,
                               or both apply together, within the same
                               bound
Counter read against its       The order is free. The read returns the
increment                      count before or after the increment, never
                               a mix of the two. The two halves of a shared
                               word may come from different cycles
Snapshot read against a        The read is refused and returns zero while a
capture                        capture is armed or running (section 3.8.5
                               of the specification)
Register write against a read  The read returns the written value when its
of the same register           frame starts after the write's frame ends
Two memory requests to one     Carried out in queue order
address
ERROR clear against a new      The flag stays set
event
SPI_CONTROL start while busy   Ignored, the frame in progress continues
=============================  ===========================================

7.3 Domain Resets
-----------------

Table 7.2 gives the outcome of accesses around a reset of one domain. A
reset of one domain leaves every other domain running, and the host port
stays available throughout.

=============================  ===========================================
Case                           Outcome
=============================  ===========================================
Memory request to the tone     Refused and never carried out. MEM_STATUS
domain in reset                refused and ERROR.access_refused are set
Counter read of a domain in    Returns zero and sets ERROR.access_refused
reset
Snapshot window read while     Returns zero and sets ERROR.access_refused
the sample domain is in reset
Write of a control of a        Accepted, because the register is held in
domain in reset                host_clk. It applies when the reset ends
Requests queued or in flight   Every one completes as refused and none is
when the tone domain enters    carried out after the reset ends. Both ends
reset                          of the request crossing are held in reset.
                               A write that the tone domain had finished
                               before the reset, but whose completion had
                               not crossed back, also reports refused and
                               must be written again
Access in the first host_clk   Carried out normally. The tone end of the
cycle after the reset ends     crossing has left reset before STATUS shows
                               the domain out of reset
Access between the write that  Refused, because STATUS still shows the
clears the RESET bit and the   domain in reset
end of the reset
=============================  ===========================================

The end of a reset is the first host_clk cycle in which STATUS shows the
domain out of reset. The host can poll STATUS for it. It comes about 12
cycles of the domain's clock and three host_clk cycles after the write that
clears the RESET bit (about 220 ns for the tone domain).
