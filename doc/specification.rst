.. ==========================================================================
.. specification.rst  DMT receive lane specification
.. ==========================================================================

==========================================
torugart-dmt Receive Lane Specification
==========================================

1 Design
========

The receive lane turns the 800 MS/s output of a two-port 8-bit ADC into hard
bits for the FEC device of the line card. It is built for the LFE5U-85F-8 in
the CABGA554 package and later moved to speed grade 7 with the same package,
pinout, clocks and rates. The data path is a chain of streaming units with
valid-qualified ports. Nothing upstream of the tone buffer can be stalled, so
every buffer size follows from the rates alone.

The RTL is in SystemVerilog under ``rtl/``. The Python package ``dmt`` under
``model/`` performs the same integer arithmetic, symbol by symbol, and is the
reference for every testbench.

Table 1.1 lists the units in data-path order.

=========================================  =====  ==================
Unit                                       Count  Clock
=========================================  =====  ==================
ADC capture, deskew and gearing            1      adc_eclk, sample
Symbol sync, prefix strip and pairing      1      sample
Packed complex FFT                         1      sample
Two-real split, tone and pilot buffers     1      sample, tone
Pilot phase estimate                       1      tone
Rotation and equalizer lanes               6      tone
Demapper, packer and output framer         1      tone, link
SNR, PRBS counters and snapshot            1      sample, tone, host
Host port, registers and ADC setup         1      host, qspi_sclk
=========================================  =====  ==================

2 Signal Format
===============

2.1 Symbol and Tone Plan
------------------------

Table 2.1 gives the constants of the format.

==========================  ===========  ====================================
Quantity                    Symbol       Value
==========================  ===========  ====================================
FFT size                    N            1,024 real samples
Cyclic prefix               N_cp         32 samples
Symbol length               N_s          1,056 samples, 132 words of 8
Sample rate                 f_s          800 MS/s
Symbol rate                 f_sym        757,575.76 symbols/s (1.32 us)
Used tones                  k            1 to 511
Pilot tones                 k_p(i)       16 + 32 i, i = 0 to 15
Data tones                               495 (used tones less pilots)
Lanes                                    6, lane k mod 6
Columns per lane            c            0 to 85, k = 6 c + lane
==========================  ===========  ====================================

Bins 0 and 512 carry nothing. A real symbol is the inverse DFT of a Hermitian
spectrum whose tone k holds the complex value V(k), so that
x(n) = sum over k of 2 Re(V(k) exp(j 2 pi k n / N)), before the gain and
clipping of the transmitter. The lane uses the unnormalized forward DFT
X(k) = sum over n of x(n) exp(-j 2 pi n k / N). A window that starts
tau samples late multiplies X(k) by exp(+j 2 pi k tau / N).

2.2 Reference Sequence
----------------------

Pilots and training tones use one fixed QPSK value per tone. The PRBS-9
generator with polynomial x^9 + x^5 + 1 is a 9-stage shift register seeded
with all ones. Each step outputs stage 9 and shifts stage 9 XOR stage 5 into
stage 1. Its output bits are p(0), p(1) and so on. The reference value of
tone k is

   R(k) = (1 - 2 p(2k)) + j (1 - 2 p(2k + 1)),   k = 0 to 511.

2.3 Pilots and the Table Mark
-----------------------------

Pilot i sits on tone k_p(i) and carries A_p R(k_p(i)) when the symbol uses
loading table 0, with the pilot amplitude A_p = 1,024 in table units
(section 2.5). When the symbol uses loading table 1, the pilots of the mark
set are inverted. The mark set is

   M = {0, 1, 2, 4, 7, 10, 11, 15}   (mark word 0x8C97, bit i for pilot i).

Inverting every odd pilot, as first planned, adds a phase of pi i to pilot
i, which is exactly the linear phase of a 16-sample timing step, so table 1
with a window 6 samples early looks like table 0 with a window 10 samples
late. The set M was chosen by search so that no common phase and slope
imitates it. Over all common phases a and slopes b, the sum over the 16
pilots of wrap(pi m(i) - a - b i)^2 is at least 29.49 rad^2, against 0.005
rad^2 for the odd pattern. The pilot estimate fits both table hypotheses and
takes the one with the smaller residual (section 3.5).

2.4 Constellations and Bit Mapping
----------------------------------

A data tone carries b = 0 to 6 bits. The bits split into b_I = ceil(b/2)
bits on the in-phase axis and b_Q = floor(b/2) bits on the quadrature axis,
so odd b gives a rectangular constellation and b = 1 is BPSK on the in-phase
axis. An axis with M = 2^b_axis levels uses the level index l = 0 to M - 1
and the value (2 l - M + 1) a(k), where a(k) is the slicer amplitude of the
tone. An axis with no bits has the value 0. The bits of an axis are the
binary-reflected Gray code of its level index (l XOR (l >> 1)), most
significant bit first. A tone sends its in-phase bits first, then its
quadrature bits.

Table 2.2 gives the level values for b = 2.

==========  ========  ===========
Gray bits   Level l   Value
==========  ========  ===========
0           0         -a(k)
1           1         +a(k)
==========  ========  ===========

A tone with b = 0 and a(k) > 0 is a training tone. It carries a(k) R(k),
updates its tap against that known value and sends no bits. A tone with
a(k) = 0 carries nothing and holds its tap. An all-zero-bit table therefore
trains every tone at bring-up.

2.5 Loading Tables
------------------

The lane holds two loading tables of 512 entries each. Entry k applies to
tone k. Entries of tone 0, the pilots and any tone above 511 are ignored.
Table 2.3 gives the entry format.

========  =========  =====================================================
Bits      Field      Meaning
========  =========  =====================================================
15        reserved   written as 0
14:12     bits       b, 0 to 6. The value 7 is treated as 0 with a(k) = 0
11:0      amplitude  a(k), slicer amplitude in table units, 0 to 4,095
========  =========  =====================================================

The transmitter sends tone k of a symbol with table t as
level value times a_t(k), and its pilots at A_p, all in the same table
units, before one common gain. The taps absorb that gain and the channel.

The symbol's own pilots name its table (section 2.3). The host loads the
table that is not in use and marks it ready. A symbol that names a table not
marked ready is decoded as invalid, holds every tap and is counted.

2.6 Payload
-----------

The payload of a symbol is the bits of its data tones in increasing tone
order. The test transmitter fills the payload from a PRBS-31 generator
(x^31 + x^28 + 1, seeded with all ones, output of stage 31), continuous from
one symbol to the next.

3 Units
=======

Each unit's subsection gives its function, its fixed-point formats, its
scaling and rounding and its latency. Unless a subsection says otherwise,
rounding is round half up, done by adding half an LSB and shifting
arithmetically right, and saturation is not used.

.. The unit subsections 3.1 to 3.9 follow.

4 Symbol Tag
============

Every symbol carries a tag from the sync unit to the framer. Table 4.1 gives
its fields, most significant first (``dmt_pkg::tag_t``).

=========  =====  ===========================================================
Field      Bits   Meaning
=========  =====  ===========================================================
number     32     symbol count of the sync unit since the sample domain
                  left reset
window     10     window offset in samples since acquisition, modulo 1,024
epoch      4      acquisition count modulo 16
slip       2      slip applied at this symbol: 00 none, 01 one sample late,
                  11 one sample early
second     1      second symbol of its pair
lock       1      symbol lock state when the symbol was captured
=========  =====  ===========================================================

A slip moves the window with the transmitter's symbol boundary, so after
each slip the window sits at the same place relative to the symbol and the
pilots never show the window field as phase. The pilot estimate ignores the
field, which serves status and snapshot replay. The number and epoch restart
when the sample domain is reset.

5 Output Link
=============

5.1 Framing
-----------

The link sends one 32-bit word per link_clk cycle on eight pairs, with a
forwarded clock pair and a frame pair. Pair j carries bits 4 j + 3 down to
4 j of the word, most significant bit first in time. The frame pair carries
a 4-bit code per word, most significant bit first in time. Table 5.1 gives
the word sequence of a frame.

=========  =====  ==================================================
Word       Code   Content
=========  =====  ==================================================
header     1111   0xA5 (31:24), type (23:22), table (21), 0 (20:16),
                  payload word count (15:0)
number     1010   tag number of the symbol
payload    1010   payload bits, first bit in bit 31, last word padded
                  with zeros
status     1001   0x5A (31:24), flags (23:16), epoch (15:12), 0 (11:0)
crc        1000   CRC-32 of the header, number, payload and status
idle       0000   0x00000000 between frames
=========  =====  ==================================================

Type 00 is a data frame and type 01 an empty frame, which has no payload,
the number of the last symbol framed and the valid flag clear. Table 5.2
gives the status flags.

=====  ===============  ====================================================
Bit    Flag             Set when
=====  ===============  ====================================================
23     valid            tag lock, decoded, both live flags and a
                        complete payload
22     tag_lock         the tag shows lock
21     sym_lock         live symbol lock at the time the status word is sent
20     adc_clock        live ADC clock good at that time
19     decoded          the named table was marked ready for this symbol
                        and the pilot fit was accepted
18     truncated        a live flag fell or the tone domain was reset
                        during the frame and ended it early
17:16  reserved         0
=====  ===============  ====================================================

The CRC is CRC-32 with polynomial 0x04C11DB7, initial value 0xFFFFFFFF, no
reflection and no final inversion, over the words most significant bit
first.

5.2 Frame Timing
----------------

A frame starts only when all payload words of its symbol are in the frame
FIFO. When a live loss flag falls during a frame, the framer sends the
status word at once with valid clear and truncated set, then the CRC. When a live
flag falls while no frame is in flight, the framer sends an empty frame at
once. When no symbol arrives for two symbol periods (264 link cycles), the
framer sends empty frames, one every 132 link cycles, until symbols arrive.

6 Host Access
=============

The host map is in doc/interface.rst. Host accesses to memories of the tone
domain cross by a request handshake and are posted. Tap accesses are served
in the tone's own slot of the next data pass (section 3.6).

.. Sections 7 onwards follow.
