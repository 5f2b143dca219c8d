.. ==========================================================================
.. host.rst  Host port, registers and ADC setup
.. ==========================================================================

3.9 Host Port, Registers and ADC Setup
--------------------------------------

3.9.1 Design
~~~~~~~~~~~~

The host port turns quad-SPI frames into register accesses in host_clk,
holds every control of the lane, collects status, errors and counters, and
carries memory requests to the tone domain. What the host sees, including
the register map and the outcome of colliding requests, is specified in the
interface document. This section gives the structure and the figures behind
it.

Table 3.9.1 lists the modules.

===================  ======================  ==========================================
Module               Clock                   Function
===================  ======================  ==========================================
``qspi_slave``       qspi_sclk, host_clk     frame decode, request toggle, read data
``mem_bridge``       host_clk, tone_clk      512-entry request queue and crossing
``adc_spi_master``   host_clk                ADC setup frames, 3-wire and 4-wire
``cdc_pulse``        any two                 single events by toggle
``host_port``        host_clk                register file, flags, read mux
``domain_reset``     domain clock, host_clk  reset of one domain and its host view
===================  ======================  ==========================================

3.9.2 Quad-SPI Slave
~~~~~~~~~~~~~~~~~~~~

A nibble counter, cleared asynchronously while cs_n is high, steps on every
rising SCLK edge. Counts 0 and 1 take the command, 2 to 5 the address and
6 onwards the data. A write word is complete on every eighth data nibble,
when the address, data and a write flag are copied into hold registers and
a request bit toggles. A read toggles the request bit on the last address
nibble. The toggle is the only SCLK flop with a reset (host_rst), so it
keeps its value between frames.

In host_clk, a two-flop synchronizer and an edge detector raise a one-cycle
bus strobe with the hold registers copied alongside. A read loads the
register value into the read data register on the next edge. The SCLK side
loads its output shift register from that register on the falling edge
after the sixth dummy cycle. The interface document derives the dummy count
from this path (80 ns worst case against 130 ns at 50 MHz).

The bus strobe, address and data are also ports of ``host_port``, and the
monitor unit decodes its own ranges from them. When it claims an address,
the read mux returns its data, or zero with ERROR.access_refused set when
it reports its domain in reset.

3.9.3 Memory Bridge
~~~~~~~~~~~~~~~~~~~

Requests are 65 bits wide (write flag, 16-bit address, 48-bit data) and are
queued in one block RAM pair of 512 entries. The queue is sized so that a
whole 512-entry table burst fits even if the tone domain served nothing
during it. The host end pops one request, holds it in registers and toggles
a request bit. The tone end synchronizes the toggle, presents the held
request on ``hreq_*`` until ``hreq_ready``, waits for ``hrsp_valid``,
registers the response and toggles an acknowledge bit back. The held request
and the response registers are stable for at least two cycles of the
reading clock before its synchronized toggle changes.

The host end is reset by host_rst or by the tone domain's host view
(``tone_down``), and the tone end by tone_rst or by a tone_clk copy of the
host end's reset. tone_down rises with the host's tone reset bit, before the
tone reset has propagated, and falls only after the tone reset has been seen
to end through a synchronizer. A tone reset that starts on the tone side
(PLL or board reset) reaches the host end only through that synchronizer,
and the host end may launch a request in the meantime. The tone end
therefore stays in reset until the host end has seen the reset and left its
own, and every domain reset lasts at least 12 cycles of its clock, longer
than the host view takes to see it. A request launched in that window is
flushed as refused and never taken, and no request survives a tone reset at
either end. While tone_down is high the host end flushes the queue and
reports one refused completion for everything it held.

3.9.4 Flags and Counters
~~~~~~~~~~~~~~~~~~~~~~~~

Live levels (ADC clock good, alignment, symbol lock, table in use) cross
through ``cdc_bit``. The lock and clock loss flags are set on the falling
edge of the synchronized level. Single-cycle events of other domains
(split overflow, frame FIFO drop, table not ready) cross through
``cdc_pulse``, whose source toggle is never reset, so a reset of the source
domain cannot produce a false event. Counters cross through ``cdc_gray``,
one instance per counter.

3.9.5 Resources and Latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Table 3.9.2 gives the latencies at the nominal clocks.

=====================================  ================================
Path                                   Latency
=====================================  ================================
Last SCLK edge of a write to register  at most 80 ns
Last address nibble to read data       at most 80 ns, 130 ns allowed
Control register to tone domain        at most 3 tone_clk cycles
Table request, queue to completion     about 220 ns
Tap request, queue to completion       up to two symbol periods
RESET clear to STATUS out of reset     about 220 ns (tone)
=====================================  ================================

Out of context (``make ooc-host``, 67 MHz target on every clock), the unit
takes 1,926 LUTs (1,848 LUT4 and 39 carry cells), 1,199 flip-flops, two
block RAMs for the request queue and no multipliers. Table 3.9.3 gives the
achieved frequencies.

=========  =========  =========
Clock      Grade 8    Grade 7
=========  =========  =========
host_clk   141 MHz    130 MHz
qspi_sclk  104 MHz    93 MHz
tone_clk   273 MHz    241 MHz
=========  =========  =========
