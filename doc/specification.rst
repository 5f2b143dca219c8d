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

3.0 Unit Ports and Model Interfaces
-----------------------------------

The units connect through the ports below. Every port is synchronous to the
clock named in its unit. Packed arrays put element 0 in the least significant
bits. A bus marked "two cycles" presents its data two clock edges after the
request, because every EBR output is registered.

Table 3.1 gives the ADC capture ports (``adc_capture``, sample_clk, with the
IDDRX2F on adc_eclk).

=================  =====  ===  ==================================================
Port               Width  Dir  Meaning
=================  =====  ===  ==================================================
gear_rst           1      in   gearing reset of the start-up sequence, on
                               another clock, ORed with rst at the IDDRX2F RST
adc_data           16     in   pair j from its LVDS input buffer. Pairs 0 to 7
                               carry bits 0 to 7 of port A, pairs 8 to 15 bits 0
                               to 7 of port B
adc_fco            1      in   frame pair, high for the first two bit times of a
                               word
delay_set          16x7   in   DELAYF setting per pair, quasi-static
control_load       1      in   high in the cycle before each new sample control
                               word (section 3.1.5)
train_enable       1      in   TRAIN_CONTROL.enable, quasi-static
train_length       5      in   TRAIN_CONTROL.length, quasi-static
train_pattern      16     in   TRAIN_PATTERN, port A word in bits 7:0 and port B
                               word in bits 15:8, quasi-static
word               64     out  samples 0 to 7 of a word, sample s in bits
                               8s+7:8s, sample 0 first in time, two's complement.
                               Port A gives samples 0, 2, 4, 6, port B 1, 3, 5, 7
word_valid         1      out  word is aligned and valid
aligned            1      out  FCO alignment found
train_error        16     out  pair n differed from the training pattern, sticky
train_toggled      16     out  pair n showed both levels in one word, sticky
train_done         1      out  the measurement has counted its 2^length words
=================  =====  ===  ==================================================

Table 3.2 gives the symbol sync output and its training input
(``symbol_sync``, sample_clk). A frame is 256 consecutive valid cycles that
carry z(n) = a(n) + j b(n) for the two symbols a and b of a pair. Frames
start at least one cycle apart.

=================  =====  ===  ==================================================
Port               Width  Dir  Meaning
=================  =====  ===  ==================================================
train              1      in   TRAIN_CONTROL.enable, quasi-static. Holds the unit
                               in search with no search running (section 3.2.7)
fft_valid          1      out  a cycle of a frame
fft_first          1      out  first cycle of a frame
fft_re, fft_im     4x8    out  element p holds a(4m+p) and b(4m+p) in cycle m
fft_tag_a, _b      2x55   out  tags of the pair, valid with fft_first
sym_lock           1      out  live symbol lock
=================  =====  ===  ==================================================

Table 3.3 gives the FFT ports (``fft1024``, sample_clk).

=================  =====  ===  ==================================================
Port               Width  Dir  Meaning
=================  =====  ===  ==================================================
in_*                           as the symbol sync output
out_valid          1      out  a cycle of an output frame, 256 per frame
out_first          1      out  first cycle of an output frame
out_k1             8      out  k1 of this cycle, in bit-reversed order, valid
                               with out_valid
out_re, out_im     4x16   out  element q holds Z(k1 + 256 q) / 2^S, S fixed in
                               section 3.3
out_tag_a, _b      2x55   out  tags of the pair, valid with out_first
=================  =====  ===  ==================================================

Table 3.4 gives the tone side of the tone buffer and pilot buffer
(``split_buffers``, tone_clk). The sample side takes the FFT output.

=================  =====  ===  ==================================================
Port               Width  Dir  Meaning
=================  =====  ===  ==================================================
pair_ready         1      out  a complete pair is held for the lanes
pair_tag_a, _b     2x55   out  its tags
rd_en              1      in   read request
rd_sym             1      in   0 for symbol a, 1 for symbol b
rd_col             7      in   column c, 0 to 85
rd_re, rd_im       6x16   out  element i holds X(6c + i), two cycles after rd_en
pair_free          1      in   pulse, the lanes are done with the pair
pilot_ready        1      out  a complete pair is held for the pilot estimate
pilot_tag_a, _b    2x55   out  its tags
pilot_rd_en        1      in   read request
pilot_rd_sym       1      in   0 for symbol a, 1 for symbol b
pilot_rd_idx       4      in   pilot i
pilot_re, _im      2x16   out  X(16 + 32 i), two cycles after pilot_rd_en
pilot_free         1      in   pulse, the estimate is done with the pair
=================  =====  ===  ==================================================

The pilot side runs up to two pairs ahead of the data side. A slot is
written again only after both sides have freed it.

Table 3.5 gives the pilot estimate output (``pilot_estimate``, tone_clk).
One estimate is produced per symbol, a before b, through a FIFO of four
entries.

=================  =====  ===  ==================================================
Port               Width  Dir  Meaning
=================  =====  ===  ==================================================
est_valid          1      out  an estimate is available
est                39     out  ``phase_est_t``: theta0 (2^-16 turn), slope
                               (2^-24 turn per tone, signed), table_sel, fit_ok
est_tag            55     out  tag of the symbol
est_ready          1      in   the lanes take the estimate
=================  =====  ===  ==================================================

The lanes rotate tone k of the symbol by -(theta0 + slope k), with the angle
formed as ((theta0 << 8) + slope k) modulo 2^24 in units of 2^-24 turn.

Table 3.6 gives the decision output of the equalizer (``eq_engine``,
tone_clk). A symbol pass presents columns 0 to 85 in order, one per cycle.

=================  =====  ===  ==================================================
Port               Width  Dir  Meaning
=================  =====  ===  ==================================================
dec_start          1      out  first cycle of a symbol pass
dec_tag            55     out  tag, valid with dec_start
dec_table          1      out  table named by the pilots, valid with dec_start
dec_table_ready    1      out  that table was marked ready and the pilot fit
                               was accepted
dec_col            7      out  column of this cycle
dec_valid          6      out  lane i presents a tone with b > 0
dec_bits           6x3    out  b of the tone
dec_li, dec_lq     6x3    out  level indices on each axis
dec_end            1      out  last cycle of the pass
err_valid          6      out  lane i presents an error (training or data tone)
err_re, err_im     6x18   out  e = D - Y of the tone
=================  =====  ===  ==================================================

Table 3.7 gives the tone-domain host request port, used for loading tables,
taps and the SNR memory. Requests are posted and served one at a time.

=================  =====  ===  ==================================================
Port               Width  Dir  Meaning
=================  =====  ===  ==================================================
hreq_valid         1      in   request, held until hreq_ready
hreq_ready         1      out  request taken
hreq_write         1      in   write
hreq_addr          16     in   tone-domain word address (doc/interface.rst)
hreq_wdata         48     in   write data
hrsp_valid         1      out  pulse, the request completed
hrsp_rdata         48     out  read data
hrsp_symbol        32     out  tag number of the pass that served a tap access
=================  =====  ===  ==================================================

Table 3.8 gives the link word stream (``framer`` to ``link_tx``, link_clk).

=================  =====  ===  ==================================================
Port               Width  Dir  Meaning
=================  =====  ===  ==================================================
link_word          32     out  word of section 5
link_code          4      out  frame pair code of section 5
=================  =====  ===  ==================================================

The Python model follows the same cut. Table 3.9 lists the model functions
that the lane chain calls. Every value is an integer.

=========================================  ==========================================
Call                                       Result
=========================================  ==========================================
sync.SymbolSync.push_words                 pairs (tag_a, tag_b, a, b) from words of
                                           shape (n, 8), 1,024 samples a symbol
sync.SymbolSync.set_train                  none. Marks (first, last) spans of words
                                           as taken with train high (section 3.2.7)
fft.fft1024                                (Z_re, Z_im) in natural bin order, scaled
split.split                                (xa_re, xa_im, xb_re, xb_im), k = 0 to 511
pilot.PilotEstimator.estimate              PhaseEst(theta0, slope, table_sel, fit_ok)
equalizer.EqualizerEngine.process_symbol   SymbolDecisions with li, lq, bits, err_re
                                           and err_im per tone, table, table_ready
demap.demap, demap.pack                    payload bits, then 32-bit payload words
framer.data_frame, framer.empty_frame      list of (code, word)
=========================================  ==========================================

3.1 ADC Capture
---------------

3.1.1 Function
~~~~~~~~~~~~~~

``adc_capture`` takes the 16 data pairs and the FCO pair of the ADC. Each
pair passes a DELAYF and an IDDRX2F clocked by adc_eclk (200 MHz) and
sample_clk (100 MHz), which gives 4 bits of the pair per sample_clk cycle,
oldest bit in Q0. Pairs 0 to 7 carry bits 0 to 7 of port A and pairs 8 to 15
bits 0 to 7 of port B, one sample of each port per bit time. A word is four
bit times and holds samples 0 to 7, port A giving the even and port B the odd
samples.

The FCO nibble sets the word alignment. The last two nibbles of every pair
form an 8-bit history, and the rotation k (0 to 3) is the one at which the
FCO bits k to k + 3 read high, high, low, low. All pairs are rotated alike.
``aligned`` is asserted after the same rotation has been seen for 9
consecutive cycles, and falls at once if the FCO pattern is lost or moves.
``word_valid`` follows ``aligned`` with one cycle of delay, and only while
every delay line is at its setting, so no word is passed on while the lines
move. The IDDRX2F reset is the sample domain reset or gear_rst, the
gearing reset of the edge clock start-up sequence (section 7.5), which
runs at the top level. The pattern checker of section 3.1.5 measures each
pair against a training pattern, from which the host finds the DELAYF
settings.

3.1.2 Delay Control
~~~~~~~~~~~~~~~~~~~

The DELAYF settings come from ``delay_set`` (7 bits a pair). The FCO pair
uses the setting of pair 0 because the ADC launches it with the data and the
board routes it beside pair 0. Its line takes the MOVE and DIRECTION of pair
0 and has no setting counter of its own, since both lines start from the
same load and follow the same target. Table 3.1.1 gives the control
sequence, which runs after every reset of the sample domain, so a clock
loss restores the trained settings without host action.

=====  ===============================================================
Cycle  Action
=====  ===============================================================
load   LOADN is held low for 8 sample_clk cycles, every line returns
       to DEL_VALUE 0 and the setting counter of every pair is cleared
0      DIRECTION of each pair is set, low to lengthen and high to
       shorten the delay
1      MOVE rises on each pair whose counter differs from its target,
       and the counter follows
2      MOVE falls, and the line takes its step on this edge with the
       DIRECTION it samples there
3      nothing changes, so DIRECTION is stable around the edge
=====  ===============================================================

Cycles 0 to 3 repeat until every counter equals its target. A full swing of
127 steps takes 508 cycles (5.08 us). The same loop follows a new
``delay_set`` from the host in either direction, one step every four
cycles, with no return to zero.

3.1.3 Simulation Models
~~~~~~~~~~~~~~~~~~~~~~~

Yosys ships IDDRX2F, ODDRX2F, CLKDIVF, ECLKSYNCB and DELAYF only as black
boxes, so ``tb/prim`` holds behavioural models.

The IDDRX2F model samples D on both adc_eclk edges. A gearing bit toggles
on every adc_eclk rise, and the last four bits are latched on every second
rise. sample_clk takes the latch on its rise, oldest bit in Q0. In step,
the latch rise is the one on which sample_clk falls, so the latch has been
stable for half a sample_clk period. Out of step, the latch and the
transfer fall on one edge, which misses setup on the device. The model
then delivers the two newest bits of the new latch with the two oldest of
the one before, so two samples of each port in every word are wrong. RST
clears the gearing, and the first SCLK rise after RST falls restarts it in
step. The ODDRX2F model uses the same gearing bit, hands the word over on
the rise on which SCLK falls, and out of step sends the first two bits of
one word with the last two of the word before. ALIGNWD is not modelled.

The CLKDIVF model divides by two, holds CDIVX low while RST is high and
rises on the first CLKI rise after RST falls. At power-up it starts on the
first CLKI rise, or on the second with the plusarg ``+divider_phase=1``,
which puts it out of step with every gearbox until the gearbox's next
reset. It counts every RST release that comes within one CLKI period of a
CLKI rise while CLKI runs, because the device gives no defined phase then.
The ECLKSYNCB model takes STOP only while ECLKI is low, so ECLKO never
carries a short pulse.

The DELAYF model is a transport delay of 25 ps a step, 128 steps, reloaded
to DEL_VALUE by LOADN low and stepped once by each falling MOVE edge in the
direction that DIRECTION has on that edge. CFLAG is set when a step is
refused at either end.

3.1.4 Input Timing Budget
~~~~~~~~~~~~~~~~~~~~~~~~~

The timing budget of the ADC pairs, with the DELAYF range and the
data-valid window on grade 8 and grade 7, is given in section 2.3 (ADC
Capture Budget) of the interface document.

3.1.5 Pattern Checker
~~~~~~~~~~~~~~~~~~~~~

The pattern checker measures every data pair at its present DELAYF setting
while the converter sends a training pattern. The host sweeps the settings
and reads the result of each measurement, by the procedure of section 4.6
of the interface document. The checker takes the words and ``word_valid``
of the capture output, after the gearing and the word alignment, in
sample_clk.

In training the converter sends on each port its pattern word and the
complement on alternate samples, the word on the first sample of each
frame. Table 3.1.2 gives the value expected in each sample of a captured
word, with W_A = TRAIN_PATTERN[7:0] and W_B = TRAIN_PATTERN[15:8]. Bit b of a
port travels on pair b (port A) or pair 8 + b (port B), so the level of every
pair changes at every bit time, and a pair sampled one bit early or late
reads the complement in all four of its bits.

=======  ====  =====
Samples  Port  Value
=======  ====  =====
0, 4     A     W_A
1, 5     B     W_B
2, 6     A     ~W_A
3, 7     B     ~W_B
=======  ====  =====

The checker holds a sticky error bit and a sticky toggle bit for each of the
16 data pairs, one word count and ``train_done``. Table 3.1.3 gives its
rules, in which L is ``train_length``, taken as 16 when it is 0 or above 16.

==============  ==============================================================
Event           Action
==============  ==============================================================
clear           error, toggled and done are cleared and the skip starts
                again, in every cycle with train_enable low, in the cycle of
                control_load and by the sample domain reset
skip            the first seven words with word_valid after a clear, and
                after every cycle without word_valid, are not counted
counted word    every later word with word_valid while done is clear.
                error[n] is set when a bit of pair n differs from Table
                3.1.2, and toggled[n] when the four bits of pair n are not
                all equal
done            set with the 2^L-th counted word. error, toggled and done
                then hold until the next clear
alignment lost  word_valid falls after the first counted word and before
                done. Every error bit is set, the count returns to zero and
                the skip starts again
==============  ==============================================================

control_load is the load flag of the sample control word (section 7.3),
high in the cycle before a new word appears. Every host write to 0x0020 to
0x003F except TRAIN_STATUS loads the word once, whether or not it changes a
value, so each write clears the checker when it reaches the sample domain
and the measurement starts again with the new values. A line that moves
drops ``word_valid`` from the second cycle after the load until it has
arrived (section 3.1.1), and the words that were shaped while it moved are
still in the gearbox and alignment stages when ``word_valid`` returns. The
skip keeps all of them out of the count.

Within a measurement ``word_valid`` can only fall when the FCO rotation
moves, because the lines move only after a load. The capture sees the move
one cycle before ``word_valid`` falls, and the word of that cycle is not
counted. After the loss, done comes only 2^L words after the alignment has
returned, with every error bit set, and never if it does not return, so the
host bounds each measurement by a time-out.

With train_enable high, done rises 2^L + 8 sample_clk cycles after the cycle
of control_load when no line moves. When the lines move by at most N steps
and the FCO rotation holds, it rises 2^L + 4N + 7 to 2^L + 4N + 10 cycles
after it, depending on the step phase. A move of the rotation adds the
settling of the alignment, 11 cycles in the capture bench. At L = 16 a
measurement with a move of one step and no move of the rotation takes at
most 65,550 cycles (655.5 us).

The result crosses to host_clk at the top level as one 33-bit word
{done, toggled, error} through ``cdc_word``, whose source end takes the
present value again as soon as the previous transfer has been acknowledged.
A host that sees STATUS.train_done
therefore reads the final result in TRAIN_STATUS. With the two clocks in
the roles of section 7.3 exchanged, a change in sample_clk reaches host_clk
within 5 x 10 + 10 x 20 = 250 ns. Rows 25 to 27 of Table 8.1 list the
crossing.

The word count is also the settle count of the alignment. Until ``aligned``
rises it counts the cycles for which the rotation has held, and while
``aligned`` is high it counts the skipped and counted words, so the two uses
never meet. It is 17 bits wide, and the skip and settle counts run through
negative values, so its top bit tells them from the count of words.

3.1.6 Resources and Verification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Table 3.1.4 gives the resources of the unit before the checker (commit
66511b5) and with it, synthesized alone with the options of ``make synth``
and counted by name in the whole design by ``make usage``, with a carry cell
counted as two LUTs. The whole-design count includes three flip-flops of the
top level that synthesis names after the unit's ports (its reset copy, the
gearbox reset and the enable bit of the control word). The growth limit of
Table 3.10.1 is 955 LUTs and 407 flip-flops.

==============================  ======  ==========
Count                           LUT     Flip-flops
==============================  ======  ==========
alone, before the checker       886     368
alone, with the checker         783     403
whole design, before            864     370
whole design, with the checker  713     406
==============================  ======  ==========

The checker adds 33 flip-flops of its own and a word count 13 bits wider
than the settle count that it absorbs. The delay control gives back 11: the
FCO line has no setting counter, MOVE or DIRECTION of its own (9), and the
count of the load cycles runs on as the step phase (2). Each setting counter
steps through one 7-bit adder in either direction, which alone saves 239
LUTs against the separate incrementer and decrementer that synthesis built
before. None of these changes alters ``word``, ``word_valid`` or
``aligned``. In a simulation of the whole capture bench in both divider
phases, the outputs of the unit before and after the change were equal in
every cycle. That comparison was run once and is not part of a target.

The unit does not build out of context (section 3.2.11). In the grade 7
route of the whole design on seed 2, sample_clk reached 109.99 MHz with its
critical path in the sync unit. A route of the unit alone with its ADC pins
and a shift register for its controls, with sample_clk constrained to 133
MHz, reached 164.2 and 163.7 MHz on grade 7 seeds 1 and 2, the longest paths
ending at train_done and train_error (run capture-checker). That route was
made by hand and no target repeats it.

``tb_adc_capture`` (``make test-capture``) checks the checker in every cycle
against a reference of Table 3.1.3 in the bench, which takes each word once
``word_valid`` of the next cycle is known, and ``aligned`` against a
reference of the 9-cycle rule of section 3.1.1. The converter of the bench
sends the pattern of Table 3.1.2 from the FCO frame. Table 3.1.5 gives the
measurements and their results in both divider phases.

======================================  ======================================
Case                                    Result
======================================  ======================================
converter still sending data, L = 6     every pair in error and toggled
pattern at the true settings, L = 10    no error, every pair toggled
pair 1 late by 100 steps (one bit)      error on pair 1 only
pair 9 held at zero                     error on pair 9, pair 9 not toggled
pair 9 swept over 128 settings, L = 5   no error from setting 15 to 114,
                                        centre 64 against a true 65
load in the middle of a measurement     done 4,104 cycles after the second
(L = 12)                                load
FCO broken for 16 bit times (L = 12)    every error bit set, done after the
                                        alignment returns
host pattern not that of the converter  every pair in error
lengths 0 and 17                        no done within 1,200 words
train_enable low                        error, toggled and done zero
sample reset in a measurement           lines back at their settings, the
                                        measurement restarts, no error
======================================  ======================================

The top-level testbench binds a check (``tb/top/cdc_checks.sv``) that fails
when the result word in host_clk changes to a value that the checker did
not hold among its last 40, or does not follow the checker within 16
host_clk cycles while sample_clk runs.

Copies of the unit with one fault each failed the bench when run by hand:
six skipped words instead of seven, loss of alignment taken from
``word_valid`` alone, toggled taken from the first two bits of a pair, the
length used without its limit to 16, and an alignment that rises one cycle
early. No copy is run in CI.

3.2 Symbol Sync, Prefix Strip and Pairing
-----------------------------------------

3.2.1 Function
~~~~~~~~~~~~~~

``symbol_sync`` finds the symbol timing in the sample stream, strips the
prefix and delivers each pair of symbols as one FFT frame of 256 cycles
(section 3.0, Table 3.2). The correlator forms, for every sample position m,
the sums

   P+(m) = sum (x(n) + x(n - 1024))^2,   P-(m) = sum (x(n) - x(n - 1024))^2

over the 24 samples n = m - 23 to m, with 16 multipliers for the 8 samples
of a cycle. The correlation is 4C = P+ - P- and the energy of both windows
is 2E = P+ + P-, so the lock test needs no division, and 2E - 4C = 2 P- is
the mismatch of the window. The correlator carries 2E and the mismatch 2 P-
of every window, and the lock test forms 4C = 2E - 2 P- where it needs the
correlation. The multipliers are instantiated with their own
input and output registers, because yosys leaves those registers in the
fabric and the routing to and from them missed grade 7. A tail position m
marks a symbol whose 32-sample prefix copy ends at m - 1024, and its FFT
window starts at m - 1023 - B, where B is the backoff into the prefix.

Everything in the input path advances only on a valid word, and nothing
advances before the first word that holds a nonzero sample. A leading run
of zeros therefore leaves the unit exactly as reset left it, and the model
counts samples from that first word.

3.2.2 Acquisition
~~~~~~~~~~~~~~~~~

The search starts 132 words after the first nonzero word, when the delay
line is full, and 132 words after the end of a training hold (section
3.2.7). At each of the 1,056 positions m of a symbol it sums, over 4
consecutive symbols, floor(M(m) / 128) + floor(M(m - 8) / 128), where M is
the mismatch 2E - 4C of the 24-sample window that ends at m. The two
windows are the edge windows of section 3.2.5 for a tail at m, so the sum
is the mismatch of the 32-sample span that a prefix copy ending at m
would fill, with its middle 16 samples counted twice. The accumulators are
unsigned and 18 bits wide, and they cannot overflow, since a window's
mismatch is below 2^22. The smallest sum of the last of the 4 symbols gives
the peak, the first one in time on a tie. The peak is the tail position at
which the whole span best matches its copy, and the probe tail lies 3
periods after it. Its sum, the least sum S, is the mismatch that noise and
the channel leave in the span, and 16 S is the mean mismatch of one
24-sample window there. The probe is judged with the correlation test and the
probe's copy test of section 3.2.3 on the lock window g samples before its
tail. If it fails, a new search starts 16 words after the probe position.
If it passes, epoch and acquisitions are incremented, tag.window restarts
at 0 and capture starts with the second symbol after the probe, which is
the first symbol of a pair.

The symbol between them confirms the acquisition. It must pass the
correlation test and the copy test against its own energy widened by the
mean window mismatch 16 S of the search (section 3.2.3). If it fails, a new
search starts 16 words after its tail position and no lock loss is counted.
If it passes, the unit is in lock and sym_lock rises with its decision. The
two tests judge independent data, so a window that the probe passed by
chance must pass twice. The search measured its mismatch before the probe,
so a timing jump between them does not widen the confirmation's limit,
while at low SNR the limit takes in the noise that the probe's own test
leaves out.

The search takes the mismatch of the span and not the correlation of one
window, because the correlation of a window inside the prefix copy follows
the energy of its samples. Over a channel with memory the samples just
inside the start of the copy still carry the tail of the previous symbol,
and that costs the correlation less than the data's energy moves it from
one position to the next. The largest correlation therefore fell anywhere
in a span of about 15 positions, up to about 8 samples before the point
where the timing loop of section 3.2.5 settles, and a window of least
mismatch still fell anywhere in the 9 positions at which a 24-sample window
fits the copy. Inside the copy the mismatch holds only noise, every sample
of a neighbouring symbol adds to it at either end of the span, and the
span fits the copy at one position only, which is where the loop's two
edge windows balance. In the lane model over the one-pole 0.5 and 0.7
channels at 20 dB and +-50 ppm (run lock-2.6) the probe tails of 1,280
acquisitions from a sample reset had a standard deviation of 0.79 samples
and lay from 3.8 samples before to 1.5 after the end of the symbol as the
link's low-frequency delay places it, against 2.85 samples and 9.3 before
to 6.5 after with the correlation peak.

3.2.3 Lock Test
~~~~~~~~~~~~~~~

The lock window is the 24 samples that end g samples before the tail
position. The guard g follows the backoff B taken at acquisition (the
control's value at the search and the probe). With 4C
and 2E taken over the lock window, a symbol is bright when
2E >= 32 min_energy, and it passes the correlation test when it is bright
and

   8 (4C) >= lock_frac (2E),

that is C >= (lock_frac / 16) E. A dark input therefore never locks.

A symbol must also pass the copy test, which bounds the mismatch
2E - 4C = 2 P- of the lock window. At backoffs 7 to 22 the test takes M,
the smaller of that mismatch and the mismatch of the near window, the 24
samples that end 2 samples before the tail position, and elsewhere M is
the lock window's own. The near window enters the copy test only. The
probe is judged against its own energy,

   16 M <= 2E,

the confirmation against its own energy and the least sum S of the search,

   16 M <= 2E + 256 S,

and every later symbol against the references of the lock,

   16 M <= ref + 128 mis

Here ref is the energy reference of the faint rule below, and mis is the
smaller of a mismatch reference and floor(ref / 32). Every symbol after one
that did not pass (a flywheel step or a faint hold) is held to a quarter of
that limit, the strict limit

   64 M <= ref + 128 mis

The confirmation sets ref to the larger of its own 2E and the probe's, and
the mismatch reference to the smaller of the two windows' 2E - 4C. Either
window of a peaky symbol can hold little of its energy, and a reference
taken from such a window held the next symbols to a limit several times
too tight. A window that passed with a large mismatch does not widen the
limit. The mismatch reference then follows the lock window of every
passing symbol that is also within the strict limit, as
mis = mis + floor((2E - 4C - mis) / 16).

The guard is 2 for B from 2 to 6, 3 at 7, 4 from 8 to 24, 5 at 25, 6 from
26 to 30 and 7 at 31, and equals B at 0 and 1. It keeps the lock window at
least 2 samples inside the prefix copy on both sides on a channel without
memory, because the loop of section 3.2.5 holds the window within about a
sample of the timing and a fractional sampling phase spreads the symbol
edge over about another sample. Within those bounds the window sits toward
the side that the FFT window can least afford to lose. At backoff 31 the
FFT window holds only one sample more of a later move, so the guard is 7
there.

In lock the samples of the window differ from their copies only by noise,
by the sampling offset and by the tails of neighbouring symbols that the
link spreads across the ends of the prefix, so 2 P- stays near mis. A
sample that no longer matches its copy adds 4P on average, against a ref
near 96P. At high SNR k such samples pass the copy test while their sum
stays below 6P, 1.5 times that mean, for a white signal with a
probability near that of a chi-square of k degrees of freedom below 1.5:
0.17 for 4 samples, 0.04 for 6 and 0.01 for 8. The probe test has the same
bound. Within the strict limit, 1.5P, the probabilities are 0.016, 9e-4
and 4e-5. A timing move of d samples, the symbol arriving earlier,
unmatches d - g samples at the end of the window, and a move the other way
unmatches its first samples once d exceeds 8 - g less the channel memory D.
The FFT window holds the symbol for moves of up to B samples earlier and
32 - B - D later, and at the first move beyond either bound the lock window
holds B + 1 - g unmatched samples for a move earlier and 25 - B + g for one
later. That is 5 at the default backoff of 8, at least 5 from backoff 6 to
26, 4 at backoffs 5 and 27, and fewer outside that range.

Over a channel with a long memory the first samples of the prefix copy
still carry the tail of the symbol before, so the mismatch of the first
samples of the lock window follows how the end of the previous symbol
differs from the samples ahead of the copy. That term follows the data,
while the limit follows the mean energy and the noise. In the payload's
ordered stretch most 1-bit tones take the same point, and over the
one-pole 0.7 channel such a peaky symbol drove the lock window past the
limit one sample before where the loop had held it, with the FFT window
still holding the symbol. After the failure the strict limit and the
rule that a failing symbol does not feed the loop kept the window there,
and the next peaky symbols ended the lock. The near window starts 2
samples later, where the channel's tail leaves about a quarter of that
mismatch, and its end keeps 2 samples of guard, the least of the rule
above. A move earlier unmatches the near window's last samples before
any of the lock window's, so the smaller mismatch remains the lock
window's and such a move is caught as before. A move later unmatches
27 - B of the near window's samples at the first move beyond the FFT
window, at least 5 up to backoff 22, and above backoff 22 the lock
window is tested alone. At backoffs 2 to 6 the guard is already 2. The
probe and the confirmation take the near window as well, because a
peaky symbol failed the confirmation in the same way and cost a second
acquisition.

A symbol that fails the copy test enters the flywheel as one that fails the
correlation test does (section 3.2.7). At a moved window the following
symbols fail again, and one returns to lock only within the strict limit,
so after a move the lane takes a valid frame only while every symbol since
the move passes, or when one passes the strict limit. Each flywheel step
gives the moved window one such chance, so with the default flywheel of 4
the probability of a return is up to four times the one above. A dropout
edge, an isolated corrupted sample or a burst of channel mismatch costs one
flywheel step and no acquisition, since the next symbol passes the strict
limit.

A probe at a moved window, as after a timing jump between the search and
its probe, passes its own test with the probability above, and the
confirmation must pass its test on other data. Both pass with a
probability of about 0.03 for 4 unmatched samples, 8e-3 for 5 and 2e-3 for
6, for a white signal at high SNR, where 256 S is small against 2E. At 20
dB the noise in both windows makes them 0.024, 6e-3 and 1e-3. The
unmatched samples then lie at one end of the 32-sample span of section
3.2.5, so the edge windows differ by them and move the window back toward
the timing. A probe whose edges differ by more than 2E / 64 + 32 S, where
32 S is twice the mean window mismatch of the search, moves the
confirmation and the first captured symbol 2 samples toward the smaller
mismatch, and in lock a passing symbol whose edges differ by more than
ref / 8 moves the window one more sample (section 3.2.5). The search of
section 3.2.2 leaves a probe without a jump where the edge windows balance
on average, so a moved probe shows a one-sided difference, and the bound
of 2E / 64 catches it also when its unmatched samples carry little energy.
A move 1 or 2 samples past the FFT window therefore leaves the first
captured window held in most cases. The mismatch reference, the smaller
of the probe's and the confirmation's, is not widened by the moved probe,
and ref, the larger of their energies, lies about a fifth above the mean
window energy on average for a white signal. The correlation test alone passes a symbol while 12 of its
24 samples still match, that is for moves of up to about 16 samples either
way.

The term 32 S keeps a probe window of little energy from moving on an
edge difference of noise. Over the one-pole 0.7 channel at 10.5 steps RMS
such a window, with a fifth of the mean energy, moved the window 2 samples
into the soft start of the copy, and the symbols after it failed the copy
test. Over that channel the lock window fits the copy only within about 2
samples of where the loop settles, although the FFT window holds the
symbol much further off, so neither the probe nor the loop may move the
window further on noise or on one peaky symbol. Over the one-pole channels
of Table 3.2.3, 11 % of the probes without a jump still move (44 %
with the bound of 2E / 64 alone), and the loop takes the window back.

A loss of light is seen as dark only while the converter's output then
stays below sqrt(min_energy / 3) steps in magnitude, that is at most 4 steps
at the default of 64. A constant output of c steps gives 2E = 96 c^2 and
passes the test like any periodic input once it is bright. The converter
must therefore settle within that bound when the light is lost, or
min_energy must be set above 3 c^2 for its settled output c.

A bright symbol whose 2E is below one eighth of a reference energy is faint.
The reference is set at acquisition as above and then follows every passing
symbol as ref = ref + floor((2E - ref) / 16). A faint symbol that
fails while in lock keeps the lock state, because a window with little
signal energy cannot tell lock from noise, so a fade costs no acquisition.
It does not feed the timing loop or the reference, its tag shows lock 0,
and sym_lock is low from its decision until the decision of the next
passing symbol. The window of such a symbol may hold a new timing, and
pilots 32 tones apart fit a window 32 or 64 samples off as well as the right
one, so its frame must not leave valid. In the flywheel a faint symbol
counts as a miss. A faint symbol that passes is handled as any passing
symbol.

The faint hold is bounded at 16 symbols. The faint run counts the faint
symbols that fail in lock one after another, and a passing symbol, a
failing symbol that is not faint and every acquisition clear it. The 17th
faint failing symbol in a row ends the lock as section 3.2.7 describes.
Without the bound a signal that returns more than 9 dB weaker at a new
timing, with its first window at the old timing already faint, is never
searched for again, because the reference follows only passing symbols and
every window at the old timing is then faint. A locked
window is faint with a probability of 1.3e-4 or less (Table 3.2.2), so a run
of 17 from noise alone has a probability of about 9e-67 a symbol, or 2e-53 a
year, while a fade whose faint windows span 16 symbols (21 us) or fewer
still keeps the lock.

A 32-sample window is not used for the test. Over a low-pass channel its
first samples carry the tail of the previous symbol, and one mismatched
sample pair of about 2P against 64P of energy puts the in-lock statistic on a
heavy tail. With the bench channel the model gave a smallest C/E of 0.24 in
6,000 locked symbols with a 32-sample window and 0.477 with the 24-sample
window.

3.2.4 Lock Statistics
~~~~~~~~~~~~~~~~~~~~~

P is the signal power per sample and the SNR is taken at the ADC. In lock the
prefix and tail samples of the lock window differ only by noise, so
P- = 2 (P / SNR) X, where X is chi-square with 24 degrees of freedom when the
noise is white over the window. A symbol fails when
P- > (1 - 2f) (2E) / 2 with f = lock_frac / 16. Without the faint rule the
failure probability is set by how far 2E can fall, which over a low-pass
channel is a chi-square of few degrees of freedom. Moment matching on the
bench channel gives 12.7 independent samples in 24, and with 12 a plain test
at f = 1/4 fails about 1e-8 of symbols at 20 dB, several a second.

The faint rule removes that tail. A false loss needs a bright, non-faint
window, so 2E >= ref / 8, with ref close to the mean 96 P. It then needs
P- > (1 - 2f) 6 P, which for f = 1/4 is X > 1.5 SNR, whatever the channel
does to the signal. Table 3.2.1 gives the resulting rate at 757,576
symbols/s.

==========  ===========  ===================  =================
SNR         X threshold  False loss / symbol  False loss / year
==========  ===========  ===================  =================
18 dB       95           2.4e-10              5,800
20 dB       150          3.3e-20              8e-7
22 dB       238          4.4e-37              1e-23
25 dB       474          3.5e-85              1e-71
==========  ===========  ===================  =================

The figure of one false loss a year is met from 20 dB. If the receiver noise
is itself correlated so that X has only 12 degrees of freedom, the rate at
20 dB rises to 3.7e-11 a symbol (about 900 a year) and 22 dB is needed
(2.5e-6 a year). A false loss costs one symbol marked out of lock and one
flywheel step, not a reacquisition.

With noise alone in the window, 2 P- = 4 (P / SNR) X. From 18 dB mis
settles near its mean 96 P / SNR, so the copy test fails a symbol only for
X > 1.5 SNR + 192, with a probability below 4e-28 a symbol (1e-14 a year),
and the strict limit only for X > 0.375 SNR + 48, with a probability below
7e-9 at 20 dB. The strict limit is met only after a symbol that did not
pass, so it adds no false loss of its own. Below 18 dB mis is held at
ref / 32, and with ref near its mean 96 (P + P / SNR) the copy test fails a
symbol for X > 7.5 (SNR + 1): 2e-8 of symbols at 10 dB, 6e-6 at 9 dB and
4e-2 at 6 dB, for white noise over the window. The probe passes for
X < 1.5 (SNR + 1), with a probability of 0.86 at 13 dB, 0.61 at 12 dB and
0.13 at 10 dB. With the mean window mismatch 16 S of the search near
96 P / SNR, the confirmation passes for X < 1.5 (SNR + 1) + 24, with a
probability of 0.98 at 10 dB and above 0.99 from 12 dB, so an acquisition
attempt of about 7 symbols succeeds with 0.86 at 13 dB, 0.61 at 12 dB and
0.13 at 10 dB. These figures are for the lock window alone, and the near
window, which shares 22 of its samples, raises them a little. Below 13 dB
the search is therefore repeated more often. In
``make sweep-lock`` 96 sample resets at 10 dB over an ideal channel, with
the default controls, locked a median of 31 us after the reset and 90 of
them within 120 us (run lock-2.6). At 10 dB a symbol after a failure meets
the strict limit with a probability of 0.34. Losses in lock come instead
from the mismatch that the link and the sampling offset leave in the window, which follows the data. Run
model-lock-test gives the left side of the copy test against the right
side over the links of section 11.3 and the low-pass channels of
Table 3.2.3, and Table 3.2.3 gives the lock losses at both signs of the
offset.

Over a channel with a long memory the start of the prefix copy is soft,
because its first samples still carry the tail of the previous symbol,
while its end is sharp. A window that an acquisition leaves a few samples
early can then pass the probe and the confirmation and fail on symbols
whose energy lies near that start. The search of section 3.2.2 places the
probe where the whole 32-sample span fits the copy. In the lane model
(``make sweep-lock``, run lock-2.6) 1,280 acquisitions from a sample reset
at 20 dB and +-50 ppm over the one-pole 0.5 and 0.7 channels gave no
failing symbol in the first 24 after each lock and no lock loss. With the
correlation peak of release 2.3, 14 symbols failed with 6 lock losses,
all over the one-pole 0.7 channel, after probes that lay up to about 8
samples before the point where the loop settles. At the level of section
11.7 with min_energy 16 and 1 bit on the lower 70 % of the data tones, 37
runs over the one-pole 0.7 and bench channels at +-50 ppm, through the
ordered stretch of the payload, gave no failing symbol in 39,560 after
148 acquisitions. With the probe move of release 2.4 the 5 runs at the
reset that had shown the fault failed, each with 2 lock losses, and the
other 32 passed.

The peaky runs of ``make sweep-lock`` send a drawn table of 1-bit,
training and unused tones at 14.4 to 15.0 steps RMS with white noise
20 dB below the data signal, at +-50 ppm and the default controls, and
pulse RESET.sample so that the lane runs through the payload's ordered
stretch: 400 runs over the one-pole 0.7 channel, half with 3 resets and
260 symbols after each lock and half with 16 resets and 24 symbols after
each, 48 over the one-pole 0.5 and bench channels, a run pinned at a
failing reset at both signs and the two top-level peaky cases. The 452
runs gave no failing symbol in 404,708, no lock loss and one acquisition
for each of 4,720 resets (run lock-2.6). With the lock window alone in the
copy test and the references of release 2.5, 5 of them failed, with 6
failing symbols, 3 lock losses and 4 second acquisitions, 1 of the 448
drawn runs among them.
Out of lock the two windows are independent. With U and V the energies of
(a + b) and (a - b), a false pass needs U > ((1 + 2f) / (1 - 2f)) V, an
F(nu, nu) tail, where nu is the number of independent samples in the window.
Table 3.2.2 gives it for f = 1/4 together with the chance that a locked
window is faint.

=====  ===================  ====================
nu     False pass / symbol  Faint window / symbol
=====  ===================  ====================
12     3.4e-2               1.3e-4
16     1.7e-2               1.0e-5
24     4.6e-3               6.8e-8
=====  ===================  ====================

A real loss with signal present, such as a jump of the transmitter timing,
is therefore marked on the first symbol after the event with probability
0.966 or more, and on the first or second with probability 0.998 or more,
for nu of 12 and up. A move of the timing too small to leave the windows
independent fails the copy test instead. Run model-lock-test gives the
valid frames after jumps of 5 to 31 samples either way at backoffs 2, 8, 24
and 31, and after jumps between a search and its probe. A dropout to
darkness fails the energy test on the first symbol whose lock window falls
in it, with certainty.

3.2.5 Timing Loop
~~~~~~~~~~~~~~~~~

The early-late detector compares the mismatch 2E - 4C of two 24-sample
windows, the early window that ends 8 samples before the tail position and
the late window that ends at it, which together span the 32 samples of the
prefix copy. Its sign s is +1, to move the window later, when the early
window holds more mismatch, -1 when the late window does, and 0 on a tie,
and only a symbol that passes the lock test feeds it. Samples that have
left the copy add mismatch at one end of the span whatever the waveform, so
the loop settles where the lock window matches its copy. A waveform that
repeats from symbol to symbol, as the bring-up table sends, does not bias
it as it biased a detector on the correlation, which took the window up to
8 samples off the data timing during training. At the probe the same
windows decide the move of the confirmation and the first captured symbol
(section 3.2.3). A second-order loop integrates the signs, with a phase in
units of 2^-16 sample and a frequency in 2^-16 sample per symbol:

   freq  = clamp(freq + s track_ki, +-32767)
   phase = phase + s (track_kp + 65,536 w) + freq

w is 1 when the mismatches of the two windows differ by more than ref / 8
and 0 otherwise, so a window that has drifted toward one end of the copy
moves a whole sample at once. After an acquisition the frequency is still
to be learned, and a window that the probe left near that end was pulled
back too slowly at track_kp alone. The model's loop runs then lost lock 5
times just after an acquisition. A bound of ref / 32 moved the window back
and forth on the data. w is also 0 when the decision before slipped,
because its slip applies two symbols after it and the window of this
symbol does not yet hold it. Without that rule one peaky symbol, whose
edges differed by more than ref / 8 in two decisions in a row, moved the
window 2 samples past where the loop settles over the one-pole 0.7
channel, and the next symbols failed the copy test there.

A phase of +1 sample or more moves the window one sample later and subtracts
one sample, and -1 sample or less moves it earlier. A phase that is still
beyond one sample after that can slip again at the next decision. The slip decided at
symbol n applies to symbol n + 2, whose prefix has not yet arrived. The
learned frequency is kept through a loss and a reacquisition and is cleared
only by a reset. The specification's sampling-frequency offset range is
+-50 ppm, that is 0.0528 samples a symbol or one slip every 19 symbols, and a
slope of 3,460 in freq.

The window start is kept in samples. Consecutive windows start 1,056 + slip
samples apart, so the strip drops 3, 4 or 5 words between symbols when the
start crosses a word boundary, and a three-stage shifter (4, 2 and 1
samples, registered after each stage) puts the first window sample in lane 0.

Table 3.2.3 gives model runs over three low-pass channels
(``tb/unit/sync/loop_runs.py``): one run of 9,990 symbols at each offset,
and 20 runs of 320 symbols at each sign of the offset, each from a reset
with the frequency still to learn and its own sampling phase (run
lock-2.6). No run lost lock, and the same runs at 25 dB lost none either.
At 0 ppm the window slips once in 13 to 20 symbols, either way, because the
sign detector and the whole-sample move dither the window about the timing.
At 50 ppm the net count is 527 to 528, close to the 528 that the offset
needs, with 51 to 138 slips the other way. Each reset took one
acquisition.

=====================  =====  =======  ===========  =========  ===========
Channel                SNR    Offset   Lock losses  Slips      Losses in
                                       in one run              20 resets
=====================  =====  =======  ===========  =========  ===========
bench, 4 taps          20 dB  0        0            317 / 316  -
bench, 4 taps          20 dB  +50 ppm  0            579 / 51   0
bench, 4 taps          20 dB  -50 ppm  0            68 / 596   0
one pole 0.5, 8 taps   20 dB  0        0            371 / 371  -
one pole 0.5, 8 taps   20 dB  +50 ppm  0            606 / 78   0
one pole 0.5, 8 taps   20 dB  -50 ppm  0            56 / 583   0
one pole 0.7, 12 taps  20 dB  0        0            264 / 263  -
one pole 0.7, 12 taps  20 dB  +50 ppm  0            658 / 130  0
one pole 0.7, 12 taps  20 dB  -50 ppm  0            138 / 665  0
=====================  =====  =======  ===========  =========  ===========

The slips are given late / early, and the offset has the sign of section
11.3. With track_kp at 4,096 the loop could not follow 50 ppm while it
learned the frequency after a reset, since the sign detector gives the
right sign only about four times in five near the true timing, and the
window fell up to 6 samples behind. The lock window then held samples of
the next symbol, and the same runs lost lock 24 times, 6 of them in the 20
runs from a reset over the one-pole 0.7 channel at 20 dB and -50 ppm. The
default is therefore 8,192, with which none of them lost lock.

3.2.6 Pairing and Output
~~~~~~~~~~~~~~~~~~~~~~~~

The captured symbols alternate a (second = 0) and b (second = 1) from the
acquisition on. A frame starts only after the lock test of its b symbol,
because both tags must be final at ``fft_first``. The buffer therefore holds
two whole symbols per side in two banks (4,096 samples in 4 EBRs), not the
1.5 symbols that a frame starting during b would need. tag.number counts
captured symbols since the sample domain left reset, tag.slip is 01 for a
window one sample later and 11 for one sample earlier, and tag.window
accumulates the slips modulo 1,024.

A window is written into the pairing buffer from the word after the one
that holds its first sample, because the shifter takes the first samples
of each output word from the previous input word. The unit reports the
start of every window write for the snapshot of section 3.8.5. Table 3.2.4
gives these outputs.

==============  =====  ==================================================
Output          Width  Meaning
==============  =====  ==================================================
win_start       1      pulse, the write of a window starts
win_lane        3      lane of the window's first sample in its word
win_second      1      the window is the b symbol of its pair
win_number      32     tag.number of the window's symbol
==============  =====  ==================================================

win_start is the start of the write registered once, so it is asserted
exactly two cycles after the word that follows the word holding the first
sample was presented at ``word``. The other three outputs come from the same
capture queue entry and are valid with win_start. Only win_start is reset.
A start is given for every scheduled window whose start word arrives. This
includes the window whose write has begun when a failed symbol sends the
unit back to search, although its pair is then dropped.

3.2.7 Loss and Reacquisition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A symbol that fails the test in lock clears sym_lock, counts a lock loss and
enters the flywheel, whether it fails the correlation test or the copy
test. A window at the edge of a dropout fails one of the two and enters the
flywheel as well. The window keeps moving at the learned frequency, and
symbols are still captured, paired and tagged with lock 0. The first symbol
that passes within the strict limit of section 3.2.3 returns to lock in the
same epoch with no change of window, so a short dropout costs no phase
history. After ``flywheel`` failing symbols in a row a new search starts and
the capture stops. A pair whose second symbol is not judged is dropped
whole. A confirmation that fails (section 3.2.2) ends the acquisition in the
same way without the flywheel and without a lock loss, and the window of
the first captured symbol, whose write has begun, is written but not
paired.

A dropout to darkness fails the first symbol whose tail lock window lies
wholly in it, which ends at most 1,083 samples after the start of the
dropout, and sym_lock falls 21 cycles after the word that ends that window.
At full rate this is at most 157 cycles (1.57 us) from the first dark word
at the input of the unit, and 148 to 155 cycles were measured in the bench.
sym_lock also falls when no word has arrived for 16 cycles, because the
decisions wait for words.

The 17th faint failing symbol in a row in lock (section 3.2.3) ends the lock
at once, without the flywheel. Its decision clears sym_lock, counts one lock
loss and starts a new search at the 16th word after its tail word, as after
the last flywheel step, and the capture stops. A window whose write has
begun is still written, but its symbol is not paired. If the 17th symbol is
the b symbol of a pair, the pair is sent and the b tag shows lock 0. If it
is an a symbol, it is dropped with its pair and no frame carries its tag.
The 16 symbols before it were tagged lock 0 with sym_lock low, and counted
no loss. slips_late
and slips_early go on counting during the run, because the learned
frequency still moves the phase although faint symbols do not feed the
detector, and acquisitions counts one when the next probe passes. The
search covers the 4 symbols after the 17th and the probe falls 3 symbol
periods after the peak, so with the signal present at its new
timing the probe falls 6.2 to 7.2 symbols (8.2 to 9.5 us) after the tail of
the 17th symbol, and sym_lock returns with the confirmation one period
later when both pass. A probe that fails its copy test starts a new search,
and the next probe falls 6.1 to 7.2 periods after it.

The train input holds the unit in search while the host trains the
capture delays. It acts only through the words that the unit takes: train
is taken with each word presented outside reset with word_valid, from the
trigger word on (section 3.2.1), and words before the trigger are ignored
with their train value. The first word taken with train high, word w,
starts the hold as follows.

- No window write starts after w. A window whose write would start with
  word w + 1 or later is dropped and gives no win_start, and a write that
  has begun continues.
- A decision whose last word, the eighth word after its tail word, is w or
  later is not made. Its symbol gets no tag, no counter moves and a probe
  counts no epoch (section 3.2.8). A decision whose last word comes before w
  is made in full, with its pair and its counters.
- After that decision the unit enters the hold. If it is in lock,
  lock_losses counts one, so a probe decided just before the hold counts an
  acquisition, an epoch and a lock loss. A pending a symbol is dropped with
  its pair, queued windows are dropped and an armed or running search is
  cancelled. sym_lock is low from the 12th clock edge after the edge that
  takes w at ``word``.

During the hold the unit still takes words into its delay line and
correlator, but it searches, measures and captures nothing. Frames already
paired are sent. The first word taken with train low after the hold, word
f, ends it, and the next search starts with word f + 132, the first word
whose windows and their copies 1,024 samples earlier lie wholly in word f
and later. Acquisition then proceeds as in section 3.2.2, with the learned
frequency kept. A later rise of train starts a new hold in any state, and a
reset of the sample domain ends the hold.

The model takes the words with train high through
``SymbolSync.set_train`` as (first, last) spans of word indices, counted
from 0 at the last reset over every word presented outside reset with
word_valid, the zero words before the trigger included. ``Lane.run`` takes
the same spans as indices into its word stream.

3.2.8 Reset
~~~~~~~~~~~

A reset of the sample domain clears every control state of ``symbol_sync``,
including the learned frequency, tag.number, the status counters, the faint
run and the training hold, and drops every symbol and pair not yet sent. A
frame in flight ends at the reset with ``fft_valid`` low, which the FFT sees
in the same domain and the same reset. A word presented while reset is
asserted is ignored, and a word in the first cycle after it is taken.
``adc_capture`` reloads its delay lines as in section 3.1.2, and ``aligned``
and ``word_valid`` stay low until the FCO pattern is found again.

Only control registers are reset. Data registers, the correlator pipeline
and the RAM contents are not cleared, because each is qualified by a reset
control bit or written before it is read after a reset. The history of the
correlator's prefix sums is a distributed RAM whose slots advance with every
word and are never reset, so it delays exactly as a shift register would.

The epoch is not reset. It is cleared at configuration and advances by one
for every probe that passes. A probe counts once the eighth word after its
tail word has been taken, because that word brings the tail out of the
correlator. A reset before that word cancels the probe, and a reset after
it does not, whatever its cycle, because the operand load, the lock test
and the count of the probe are not gated by the reset. The model follows
the same rule, and section 4 gives what the epoch guarantees.

3.2.9 Controls and Status
~~~~~~~~~~~~~~~~~~~~~~~~~

Table 3.2.5 gives the quasi-static controls. Backoff is taken at acquisition.

==============  =====  =======  ==========================================
Control         Width  Default  Meaning
==============  =====  =======  ==========================================
lock_frac       4      4        lock when C >= lock_frac / 16 of E
min_energy      16     64       lock only when E >= 16 min_energy
backoff         5      8        window start ahead of the prefix end,
                                usable from 2 to 31 - D for a channel
                                memory of D samples. The loop moves the
                                window in one-sample steps either way,
                                so a smaller backoff takes in samples of
                                the next symbol and a larger one the
                                tail of the previous symbol
track_kp        16     8192     proportional step, 2^-16 sample
track_ki        8      16       frequency step, 2^-16 sample per symbol
flywheel        4      4        failing symbols before a new search
train           1      0        hold in search, no capture (section 3.2.7)
==============  =====  =======  ==========================================

Table 3.2.6 gives the status outputs. The counters wrap at 16 bits.

==============  =====  ==================================================
Status          Width  Meaning
==============  =====  ==================================================
sym_lock        1      in lock, no faint symbol failed since the last
                       passing symbol, and a word within the last 16
                       cycles
slips_late      16     windows moved one sample later
slips_early     16     windows moved one sample earlier
lock_losses     16     exits from lock, by a failing symbol or a
                       training hold (section 3.2.7)
acquisitions    16     probes that passed
==============  =====  ==================================================

3.2.10 Latency
~~~~~~~~~~~~~~

The word after the tail position of a symbol enters the unit, passes the
input register and the 8 correlator stages, and the decision follows 9
cycles later. At full rate a frame starts 23 cycles after that word, as
measured in the bench. With the default backoff this is about 25 cycles
after the word that holds the last window sample of the b symbol, so the
first sample of the a window leaves in a frame about 2.85 us after it
arrived, and the last sample of the pair 2.56 us later.

3.2.11 Resources and Timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Table 3.2.7 gives the out-of-context figures of ``symbol_sync`` from yosys
and nextpnr against the customer's estimate, on commit 89df886, on commit
d64e70f, which added the enable copies, the distributed RAM history and the
kept epoch, and on commit 836fc9e, which added the training hold and the
faint hold bound and split the running maximum of the search. Seed 1 is the
run of ``make ooc-sync``, and seeds 2 to 4 were placed and routed from the
same netlists, and the seed ranges of the first two commits were not kept. The LUT figure counts each carry cell as two LUTs and each
16x4 distributed RAM as the six LUT sites of its three slices. Synthesis
does not depend on the grade.

==========================  ========  ==========  ==========  ==================
Figure                      Estimate  89df886     d64e70f     836fc9e
==========================  ========  ==========  ==========  ==================
LUT4                        4,000     5,202       5,910       6,118
EBR (DP16KD)                12        10          10          10
MULT18X18D                  8         16          16          16
DPR16X4                               14          109         109
Flip-flops                            7,528       6,476       6,654
Fmax grade 8, seed 1                  159.8 MHz   164.0 MHz   170.8 MHz
Fmax grade 8, seeds 1 to 4            not kept    not kept    165.8 to 171.8 MHz
Fmax grade 7, seed 1                  139.8 MHz   139.8 MHz   149.9 MHz
Fmax grade 7, seeds 1 to 4            not kept    not kept    142.5 to 153.1 MHz
==========================  ========  ==========  ==========  ==================

On the first two commits and both grades the critical path of seed 1 is
the read of an EBR without its output register into a fabric flip-flop:
4.26 ns of clock to output and 1.5 to 1.8 ns of routing on grade 8, and
5.05 ns and 1.8 to 1.9 ns on grade 7. It runs from the search accumulators
on 89df886 and from the pairing buffer on d64e70f. The output registers of
the EBRs are not used, because yosys does not map a fabric register into
them. On 836fc9e the grade 7 path of seed 1 is the same read of the pairing
buffer with 1.42 ns of routing, and on grade 8 it runs from the early-late
sign into the timing loop.

The search first kept one running maximum, and its registered compare was a
loop of one cycle. The take flip-flop selected the compared value (the best
so far or a winner still in flight, 18 loads) ahead of the carry chain, and
on commit 66511b5 this loop limited grade 7 to 123.98 MHz on seed 1 and to
132.73 to 137.84 MHz on seeds 2 to 4, under the constraint on seeds 1 and 2.
The search now keeps one best for the even and one for the odd words. A
best then changes at most every second word, so each compare runs from
registers into its take flip-flop and no winner is ever in flight. The two
bests meet after the last word, the earlier word on a tie, which gives the
peak of one running maximum two words later.

The word enable was one register with 4,222 loads and the correlator word
flag one with 914. Each is now registered once for every group of at most
about 300 loads: eight early and eight late correlator lanes, the delay
line, the alignment shifter, the word index, three search stages and the
measurement. Every copy is written in its own process with the keep
attribute, because yosys merges equal registers. Table 3.2.8 gives the
enable, flag and reset nets of the synthesized unit, counted in input pins.
No other net but the clock has more than 300 loads, and ``make ooc-sync``
fails when one has more than 500.

==========================  =======  ================================
Net                         89df886  d64e70f
==========================  =======  ================================
word enable (en)            4,222    19 copies of 48 to 265 each
word flag (cor_new)         914      4 copies of 148 to 289 each
reset (rst), direct         437      226
reset (rst), gated enables  498      none
==========================  =======  ================================

The measurement no longer keeps two whole correlator words (759
flip-flops). It picks the values it needs by lane as the tail word and the
word before it pass: the mismatch of both edge windows, the mismatch and
energy of the lock window and, in ``sync_near`` beside the correlator, the
mismatch of the near window of section 3.2.3. The 1- to 4-word history of the prefix sums
(1,288 flip-flops) is one 16x46 distributed RAM per lane, read two words
back into a register, plus the two newest word totals of lane 7, which
leaves 644 flip-flops. The flip-flops that remain in delay lines are the
8-stage word index of the correlator (128).

The window-start outputs added 44 LUT4 and 69 flip-flops, mostly for the
tag number, which the capture queue holds in distributed RAM beside the
start word.

The multiplier count is twice the estimate because the lock test needs the
energy of both windows at every position, and the squares of the sum and the
difference of the two samples give the mismatch and the energy together.
``adc_capture`` does not build out of context, because nextpnr places a
DELAYF only next to a top-level pad. Synthesized alone on 8f5f3cb, with
the pattern checker, it holds 783 LUTs (carry cells counted as two) and 403
flip-flops (run capture-checker).

3.2.12 Verification
~~~~~~~~~~~~~~~~~~~

``make test-sync`` runs three benches. The symbol sync bench drives
``symbol_sync`` from a stimulus file that ``tb/unit/sync/check_sync.py``
writes from random QPSK DMT symbols over a 4-tap low-pass channel at 22 dB,
resampled by windowed sinc to the offset of each case. About 2 % of the
cycles carry no valid word and hold garbage. Every frame is compared bit for
bit, tags included, with ``dmt.sync.SymbolSync``. The bench also compares
every summed value of the last symbol of each search (16,896 values), the
search peaks and the status counters before the reset and at the end, and
counts cycles out of reset with an unknown control output or unknown frame
data. Every win_start is logged with the index of the word presented two
cycles before it and compared with the windows that the model schedules, in
word, lane, pair half and number (1,402 starts in the full cases). It
measures the fall of sym_lock after each of the 6 dark spans against the
bound of section 3.2.7 with 5 % added for the cycles without a word. The
stimulus lines carry train in bit 3, which is low in every case, so these
cases do not exercise the training hold. Their longest faint run is 3
symbols, and the faint hold is exercised by the faint cases described
below. Verilator runs the full
cases. Icarus, which keeps unknown values, runs
cases 1 and 2 shortened to 140 symbols each, with the events at the same
fractions of their length, and case 3 unchanged. Table 3.2.9 lists the
cases, which run back to back.

======  =========  ==========================================================
Case    Offset     Content
======  =========  ==========================================================
1       +50 ppm    1,500 zero words, 700 symbols, a sample moved by 72
                   steps 26 samples before the tail of 6 decisions from
                   the 100th to the 181st (the last two in a row), a
                   dropout of 2 symbols (flywheel relock) and one of 8
                   (reacquisition), 30 zero symbols
reset   none       4 cycles of reset, then a valid word in the first cycle
2       -50 ppm    700 symbols, a dropout of 1 symbol, a fade to 0.2 with
                   added noise for 3 symbols (faint windows), a fade to 0.1
                   for 2 symbols, 30 zero symbols
3a      0 ppm      after 4 cycles of reset, case 3 up to the word before
                   the one that completes its first probe
3b      0 ppm      after 4 cycles of reset, case 3 up to the word that
                   completes its first probe
3       0 ppm      after 4 cycles of reset, 40 symbols and 16 zero words
======  =========  ==========================================================

The moved samples of case 1 lie in the lock window and ahead of the near
window of section 3.2.3, so each such symbol passes only through the near
window. The bench places each after running the model with the ones
before it, because each moves the loop.

Each of cases 3a and 3b is cut by a reset in the cycle after its last word.
Only the probe of case 3b counts (section 3.2.8), so the bench also checks
that the model's frames of case 3 carry the epoch two above the last of
case 2, and the RTL's frames must equal them. On 146d784 the epochs are 1
and 2 in case 1, 3 and 4 in case 2 and 6 in case 3. In case 2 the first
window of the fade to 0.2 keeps 2E 1.5 % above ref / 8, so it fails
instead of being faint, the symbol after the fade fails the strict limit
on a copy that lies in the fade, and the flywheel runs out. On 7d7914e
case 2 kept one epoch.

The window moves by 36 and 37 samples in the two cases, so the alignment
shifter wraps in both directions several times. The capture bench drives
``adc_capture`` with bit-level LVDS at 400 Mb/s, each pair early by its own
delay setting (20 to 95 steps). After the first reset and after a reset in
traffic it checks the DELAYF settings at the first valid word and the next
1,000 aligned words, and it checks the settings again after the host moves
them up and down.

The search bench drives ``sync_search`` alone with 250 searches and forms
the sums of section 3.2.2 itself from the words it presents. Each position
adds its lane of its own word and of the word presented before it, also
where that word came ahead of the search or during a reset. Each done
must come within 16 words of the last word of its search and give the
first smallest total of the fourth symbol. The totals are shaped for ties,
runs of new smallest words, a winner in the last word and window values
up to the largest mismatch, with up to six cycles without a word between
words. Because a total holds two words, the words of each search are
planned from the word before it to give the shaped totals. Searches follow
each other back to back or are cut by a reset at any point, including a
reset after each of 0 to 11 words that follow the last word, and the next
search is armed in the first cycle after the reset. Four copies of the
unit with a planted fault, one of them without the previous word's term,
must each fail a run of 60 searches. The bench runs in Icarus.

``tb/unit/sync/check_faint.py`` runs the symbol sync bench in Verilator
with three faint cases, each after a reset: the ride and bound cases at
22 dB and the step case at 28 dB. In the ride case the signal
fades for 16 symbols, as many as the bound holds. In the bound case it fades
for 24 symbols, and in the step case it returns 12 dB weaker with the timing
300 samples later. Frames, window starts, peaks and counters are compared
with the model as above. The bench also takes the lock test of every
symbol from the samples and applies the rule of section 3.2.3 to it. Every
tag must show the lock that the rule gives, and sym_lock must change only
at the decisions where the rule changes it, 9 to 22 words after their tail
words, while the model's sym_lock after each decision must agree with the
rule. The ride case must keep one epoch with no search and no lock loss.
The other two must count one loss, start a search at the 16th word after
the tail word of the 17th faint symbol and lock again in the next epoch,
and in the step case each probe must fall 6.1 to 7.2 periods after the one
before, the first after the tail of the 17th faint symbol, every probe but
the last must fail the reference judgement, and the last takes the lock.
The faint cases run at backoff 8 and hold no failing confirmation. A model
that takes both references from the probe alone, or that holds the first
symbol after the confirmation to the strict limit, still passes them.

The model tests of ``make test-model`` (``model/tests/test_sync_own.py``)
check the model alone: a signal that returns 14 dB weaker at a new timing
holds the lock state for a faint run of 16 and the 17th symbol starts a search
that acquires again, and a training hold in lock counts one loss and
starts the next search 132 words after the fall. Table 3.2.10 gives the
results of the benches.

=======================  ======  ======  ===================================
Bench                    Checks  Failed  Seen failing on
=======================  ======  ======  ===================================
symbol sync              710     0       early-late taken two samples late,
                                         search reads at a block start wrong,
                                         lock shown through the flywheel,
                                         probe counted one word late by the
                                         model (15 checks failed), copy test
                                         on the lock window alone (367
                                         checks failed)
symbol sync, four-state  145     0       frame start flag left out of reset,
                                         win_lane one too high, win_start
                                         one cycle late, copy test on the
                                         lock window alone (25 checks
                                         failed)
symbol sync, faint       46      0       tag lock kept through the faint
                                         hold by the model (1 check
                                         failed), faint bound of 17 in the
                                         model (6 checks failed), probe
                                         placed the guard after 3 periods
                                         in the bench (4 checks failed)
search                   195     0       later tie taken within the even
                                         words (6 of 45 checks failed),
                                         later word taken on a tie of the
                                         even and odd bests (17 of 45),
                                         larger total kept in each lane
                                         pair (39 of 45), previous word's
                                         term dropped (44 of 45)
adc capture              28      0       delay targets forced to zero,
                                         DIRECTION inverted, words passed
                                         on while the lines move, checker
                                         copies of section 3.1.5
=======================  ======  ======  ===================================

3.3 Packed Complex FFT
----------------------

3.3.1 Structure
~~~~~~~~~~~~~~~

The unit ``fft1024`` computes the 1,024-point DFT of z(n) = a(n) + j b(n),
where a and b are the two real symbols of a pair. With n = 4m + p and
k = k1 + 256 q, the transform splits into four 256-point transforms of the
input phases p and one radix-4 step:

   Z(k1 + 256 q) = sum over p of (-j)^(p q) W_1024^(p k1) Z_p(k1),
   Z_p(k1) = sum over m of z(4m + p) W_256^(m k1).

Pipeline p takes z(4m + p) in cycle m, which is element p of the input
port, and is a radix-2^2 single-path delay feedback (R2^2SDF) pipeline of
eight radix-2 stages with delays 128, 64, 32, 16, 8, 4, 2 and 1. Each pair
of stages is followed by a twiddle multiplier, except the last. The outputs
leave in bit-reversed k1 order. Pipelines 1, 2 and 3 are multiplied by
W_1024^(p k1), and a radix-4 butterfly forms the four bins of k1 in one
cycle. The unit holds 15 complex multipliers of four real products each.

The four pipelines run in lockstep, so they share the position counters
and the three stage twiddle ROMs, and each pipeline registers its own copy
of the stage controls. The frame position of the data
is known at every point of the pipeline (section 3.3.5), and stage s adds
in the second half of each block of 2^(9-s) positions. The second stage of
each pair takes the last quarter of the block times -j. The twiddle after
stage pair i (i = 1, 2, 3) at block position t is W_256^e with

   e = 4^(i-1) n3 (k1 + 2 k2),

where the block has 2^(10-2i) positions, k1 and k2 are the two top bits of
t and n3 is the rest.

Besides the ports of Table 3.3 the unit has ``clk`` (sample_clk) and
``rst``, a synchronous reset that is active high.

3.3.2 Word Widths
~~~~~~~~~~~~~~~~~

The data path keeps the input LSB as its integer unit. The radix-2 stages
are exact and add one bit each. Every twiddle product is rounded to a
fixed number of fraction bits, chosen so that the next multiplier operand
is 18 bits at most and maps to one MULT18X18D. A twiddle preserves the
magnitude, so a component after a twiddle is bounded by the complex bound
128 sqrt(2) 2^s after s radix-2 stages.

Table 3.3.1 gives the format at every point, with the largest component
magnitude that any 8-bit input can produce and the range of the format.

===========================  =====  ========  ==========  ==========
Point                        Width  Fraction  Bound       Range
===========================  =====  ========  ==========  ==========
Input                        8      0         128         128
Stage 1                      9      0         256         256
Stage 2                      10     0         512         512
Twiddle 1 (shift 11)         16     5         724.1       1,024
Stage 3                      17     5         1,448.2     2,048
Stage 4                      18     5         2,896.3     4,096
Twiddle 2 (shift 18)         16     3         2,896.3     4,096
Stage 5                      17     3         5,792.6     8,192
Stage 6                      18     3         11,585.2    16,384
Twiddle 3 (shift 18)         16     1         11,585.2    16,384
Stage 7                      17     1         23,170.5    32,768
Stage 8                      18     1         46,341.0    65,536
Combine twiddle (shift 15)   19     2         46,341.0    65,536
Radix-4, first level         20     2         92,681.9    131,072
Radix-4, second level        21     2         185,363.8   262,144
Output (shift 4)             16     -2        185,363.8   131,072
===========================  =====  ========  ==========  ==========

The exact integer stages reach their range only at the negative end, which
is representable. Every later point up to the second radix-4 level keeps
at least 29 % of its range in hand, far more than the rounding error of section 3.3.6 and the twiddle
gain of at most 1 + 1.0e-5, so no internal word can overflow. The model
checks every point against its width on each frame. Pipeline 0 has no
combining twiddle and is moved to two fraction bits by a shift of one. The
output has an LSB of four input units and saturates (section 3.3.4).

3.3.3 Twiddles and Rounding
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A twiddle W_N^e is held as two 18-bit words, round(2^16 cos(2 pi e / N))
and round(-2^16 sin(2 pi e / N)), rounded half up. The value 2^16 fits in
18 bits, so the twiddle of 1 is exact and the trivial products are exact
too. The largest twiddle error is 9.8e-6.

A complex product is formed from four real products and two sums at full
width (37 bits), and each component is rounded once, half up, by adding
half an LSB of the kept part and shifting arithmetically right by the
shift of Table 3.3.1. The output is rounded the same way by a shift of 4
(two fraction bits and S). Round half up leaves a mean error of 1/32 LSB
at the output, which is negligible, so rounding to even is not used.

Table 3.3.2 lists the twiddle ROMs. Each has a registered read and is
generated, with the model's tables, by ``rtl/fft/gen_twiddle.py``.

==================  =======  ==================================  ========
Table               Entries  Values                              Address
==================  =======  ==================================  ========
1                   256      W_256^e after stage pair 1          t
2                   64       W_256^e after stage pair 2          t
3                   16       W_256^e after stage pair 3          t
4, 5, 6             256      W_1024^(p k1), p = 1, 2, 3          k1 order
==================  =======  ==================================  ========

3.3.4 Output Scaling and Saturation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output is Z / 2^S with S = 2, rounded half up and saturated to
-32,768 and 32,767. A full-scale sinusoid in one symbol gives a bin of
65,536 at most, so the two symbols of a pair can each carry one on the
same tone with any phase and a component reaches 131,072 at most, the
edge of the output range. S = 1 would saturate in that case. A DMT input with an RMS of 25.6 LSB gives bins of
about 819 per component, 205 LSB at the output, 44 dB below full scale.
The quantization noise of the ADC maps to 2.31 LSB RMS at the output
against 0.29 LSB of output rounding, so S = 2 costs less than 0.1 dB of
SNR.

Only inputs far outside the signal format saturate, such as two
full-scale square waves in quadrature, whose bins reach 165,000. The
saturation is applied to the rounded 17-bit value in the output register,
and the model clips in the same way.

3.3.5 Flow Control and Latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline advances in every cycle, and a cycle without ``in_valid``
enters as a zero sample, so every gap cycle also acts as a flush cycle. A
frame therefore drains in a fixed time whatever follows it, and
back-to-back frames pass without interaction. Every point
of the pipeline has a position counter that starts when the frame start,
delayed by that point's latency, arrives, and runs for 256 cycles. A stage
adds only in the cycles that carry the second half of a block of a frame.
The delay line of a stage returns a value D cycles after it was stored, so
an output cycle that carries a frame position only ever combines samples
of that frame. Samples of a gap reach only cycles in which the output
position counter is idle. Frames must start at least 256 cycles apart,
which 256-cycle frames give, and each point holds one pending start.

Table 3.3.3 gives the latency from the cycle with ``in_first`` to the
cycle with ``out_first``. Bin k1 leaves in output cycle c = bitrev(k1), so
the last cycle of a frame comes 555 cycles after its ``in_first``.

==============================  =======
Step                            Cycles
==============================  =======
Input register                  1
Eight radix-2 stages, D + 1     263
Three stage twiddles            24
Combining twiddle               8
Radix-4 butterfly               2
Output rounding                 1
Saturation and output register  1
Total                           300
==============================  =======

The tags of a pair are written into a four-entry FIFO with ``in_first``
and are presented with ``out_first``. At most two frames lie between input
and output, because the latency is shorter than two frames.

A reset clears the frame flags and pending starts of every point, the
delay line addresses, the tag FIFO pointers and the output flags. The
frame positions, delay lines, products, ``out_k1`` and the output tags are
not reset, because each is read only in cycles that a reset flag marks
valid, so the reset net of the unit loads control registers only. Every
frame that started before the reset ended is dropped, and an output frame in progress
stops with the reset. A frame whose ``in_first`` falls in the first cycle
after the reset is processed in full.

3.3.6 Output Error
~~~~~~~~~~~~~~~~~~

Every error source is linear in the later stages. A rounding at a
multiplier with F fraction bits adds at most 2^-F / sqrt(2) in magnitude
to each sample, and a bin sums 2^r such samples, where r is the number of
radix-2 stages that follow (8, 6, 4 and 2). A twiddle error adds at most
delta \|x\| to a sample x, and the samples that reach one bin at one
multiplier are partial sums of disjoint sets of inputs, so together they
are bounded by the sum of \|z(n)\| over the frame. Later twiddles can grow
an error by 1 + delta each, less than 0.01 % in all, which the figures
below leave out and the model test includes. In output LSBs a component is
therefore within

   0.5 + (17.68 + 3.7e-5 sum \|z(n)\|) / 4

of Z / 4, with the rounding terms 5.66, 5.66, 5.66 and 0.71 and the four
largest twiddle errors (9.3e-6, 9.3e-6, 9.0e-6 and 9.8e-6) summed. The sum
of \|z(n)\| is about 33,000 for DMT input at an RMS of 25.6 LSB, which gives
5.2 LSB, and 185,000 at most, which gives 6.7 LSB.

Table 3.3.4 gives the measured error of the model against a double-precision
FFT, per output component in output LSBs.

==================================  ======  ======  ======  =======
Input                               Frames  Max     RMS     Mean
==================================  ======  ======  ======  =======
DMT, RMS 25.6 LSB, 511 tones        1,000   1.47    0.338   +0.049
Uniform over the 8-bit range        300     1.39    0.338   +0.049
Full-scale sinusoids                300     1.49    0.245   +0.026
==================================  ======  ======  ======  =======

The RMS figure agrees with the noise sum of the roundings, 0.333 LSB for
all twiddles nontrivial, of which 0.286 LSB is the output rounding.

3.3.7 Resources and Timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit was synthesized with ``synth_ecp5`` and placed and routed out of
context with nextpnr-ecp5 on the LFE5U-85F in CABGA554 (``make ooc-fft``,
seed 1, commit c0edd28). Table 3.3.5 compares the result with the
customer's estimate for the FFT path.

=====================  ========  ======  =======
Resource               Estimate  Used    Device
=====================  ========  ======  =======
LUT (TRELLIS_COMB)     16,000    11,818  83,640
Flip-flops                       9,769   83,640
EBR (DP16KD)           40        9       208
MULT18X18D             64        60      156
=====================  ========  ======  =======

The stage 1 delay lines (128 words of 18 bits) take four EBRs, and the
twiddle tables 1, 2, 4, 5 and 6 take one each. Table 3 and the shorter
delay lines are in LUTs, distributed RAM and flip-flops. Each complex
multiplier holds four MULT18X18D, whose own registers hold the operands
and products, so the unit has 4,871 fewer flip-flops than the 14,640 it
had with those registers in the fabric.

Table 3.3.6 gives the achieved clock frequency of seed 1 against the
target of 133 MHz, which is 100 MHz with a third in hand. The earlier
figures are those of commit 885791b, whose multipliers had their
registers in the fabric and whose critical path on both grades ran from
an operand register through the MULT18X18D to the product register.

=======  =========  =========  ==============================================
Grade    885791b    c0edd28    Critical path of c0edd28
=======  =========  =========  ==============================================
8        168.8 MHz  181.6 MHz  stage 1 delay line EBR read, holding register
7        148.1 MHz  154.6 MHz  twiddle table 5 EBR read, twiddle register
=======  =========  =========  ==============================================

Each MULT18X18D is instantiated by hand (``dsp_mult``) with its input,
pipeline and output registers in use, so no operand or product crosses
the fabric unregistered. These three stages take the place of one data
delay register, a twiddle register and the two product registers of the
fabric, and the latency of Table 3.3.3 is unchanged. Each multiplier is
fed by operand and twiddle registers of its own, and each pipeline has
its own stage control registers, all marked to be kept. The four
pipelines share each stage twiddle and control, and synthesis would
otherwise merge the copies into one register that drives all four
pipelines across the device. The sums follow the output register of the
multiplier directly, so the route out of the MULT18X18D is in series with
the 37-bit adder. That path limited grade 8 to 176.4 MHz at commit
8a15219, which had the same logic, with a 3.5 ns route from the
multiplier to its adder. Both grades are now limited by the read of an
EBR without its output register (4.3 ns on grade 8 and 4.9 ns on grade 7
from clock to data).

No net of the synthesized unit other than the clock has more than 500
loads (``flow/fanout.py``). The reset has the most, 220 flip-flop resets
and one LUT input, against 376 and 26 before the positions, bin index and
tags lost their reset.

3.3.8 Verification
~~~~~~~~~~~~~~~~~~

The model test (``model/tests/test_fft_own.py``) compares the model with a
double-precision FFT on DMT, uniform and sinusoidal frames against the
bound of section 3.3.6, checks the error statistics of Table 3.3.4, the
output order, saturation, the corner inputs for internal overflow and a
frame time below 50 ms. The twiddle file is checked against its generator
on every run.

The unit testbench (``make test-fft``) drives 48 frames from the model
with gaps of 0, 1, 2, 3, 4, 5, 8, 13, 40, 300, 700 and 2,000 cycles, including
back-to-back frames, DMT frames at two levels, uniform, sinusoidal,
impulse, corner and saturating frames, and two resets in mid-frame, each
followed by a frame in the first cycle out of reset. It checks every
output cycle against the model, bit for bit, with ``out_valid``,
``out_first``, ``out_k1``, the tags and the latency of Table 3.3.3,
and fails on any missing, extra or cut frame. The testbench runs in
Verilator and, as a four-state run, in Icarus, where an unknown output
flag after reset also fails. The frame positions are unknown in Icarus
until the first frame, so the idle twiddles and bins are too, while every
output flag is known. Both simulators run the multipliers on the
behavioural MULT18X18D model of the testbench primitives, which models
the input, pipeline and output registers with their clock enables and
resets and signed operands. No gate-level simulation of the unit has been
run. Line coverage
(``make cover-fft``) reaches every RTL line that runs after elaboration,
except the default branches of the twiddle tables, which no address
reaches.

3.4 Two-Real Split, Tone Buffer and Pilot Buffer
------------------------------------------------

3.4.1 Structure
~~~~~~~~~~~~~~~

The unit ``split_buffers`` separates the packed FFT output into the spectra
of the two real symbols of a pair and hands them from sample_clk to
tone_clk. It contains a frame buffer of two FFT frames, the split
arithmetic, a tone buffer of three pair slots for the lanes and a pilot
buffer with the same three slots for the pilot estimate. The frame buffer
is written and read on sample_clk. The tone and pilot buffers are written
on sample_clk and read on tone_clk, and they are the only paths of sample
data into the tone domain.

The frame buffer is four block RAMs of 512 words of 32 bits ({im, re}).
Bank q holds element q of the FFT output, Z(k1 + 256 q), at address
{half, k1}, and the two halves take alternate frames. The FFT order of k1
does not matter, since ``bin_k1`` is the write address. A frame whose 256
valid cycles are broken by a gap is discarded without being counted, and
the next ``bin_first`` starts a frame in the same half.

The tone buffer is twelve block RAMs, one for each lane and symbol, at
address {slot, c}. The RAM of lane i and symbol a holds X_a(6c + i) in
column c. Banking by symbol lets X_a(k) and X_b(k) be written in the same
cycle. A read presents the six lanes of one column together. The pilot
buffer is one block RAM at address {slot, symbol, i} that holds pilot i,
X(16 + 32 i).

Besides the ports of Table 3.4 the unit has the sample-side ports of
Table 3.4.1.

=================  =====  ===  ==================================================
Port               Width  Dir  Meaning
=================  =====  ===  ==================================================
sample_clk         1      in   100 MHz sample clock
sample_rst         1      in   sample domain reset, synchronous, active high
bin_valid          1      in   ``out_valid`` of the FFT
bin_first          1      in   ``out_first`` of the FFT
bin_k1             8      in   ``out_k1`` of the FFT
bin_re, bin_im     4x16   in   ``out_re`` and ``out_im`` of the FFT
bin_tag_a, _b      2x55   in   ``out_tag_a`` and ``out_tag_b``, valid with
                               ``bin_first``
pair_drops         16     out  pairs dropped for want of a slot, saturating
overflow           1      out  sticky, a pair has been dropped
pair_dropped       1      out  one cycle for each pair dropped, a cycle after
                               the decision
tone_clk           1      in   75 MHz tone clock
tone_rst           1      in   tone domain reset, synchronous, active high
=================  =====  ===  ==================================================

``pair_drops``, ``overflow`` and ``pair_dropped`` are sample_clk signals.
The first two are cleared by ``sample_rst`` only, and ``pair_dropped`` is
the event that the top level carries to ERROR.buffer_overflow.

3.4.2 Split Arithmetic
~~~~~~~~~~~~~~~~~~~~~~

With P = Z(k) and Q = Z(1024 - k), Z(1024) taken as Z(0), the unit forms

   X_a(k) = (P + Q*) / 2 = ((P_re + Q_re) + j (P_im - Q_im)) / 2,
   X_b(k) = (P - Q*) / 2j = ((P_im + Q_im) + j (Q_re - P_re)) / 2,

for k = 0 to 511. Each of the four components is a 17-bit sum or
difference s of two 16-bit values, and the result is floor((s + 1) / 2),
which is round half up. Tone 0 gives X_a(0) = Re Z(0) and X_b(0) = Im Z(0)
with zero imaginary parts.

A sum lies in [-65,536, 65,534], so its result lies in [-32,768, 32,767]
and always fits 16 bits. A difference lies in [-65,535, 65,535] and its
result in [-32,767, 32,768]. The single value that does not fit, +32,768,
needs a difference of 32,767 - (-32,768), so it occurs only when an input
component is -32,768. It is then clamped to +32,767. When every input
component lies within +-32,767, as it does whenever the magnitude of Z is
below 32,768, no result is clamped. The FFT output of section 3.3 can
reach -32,768, which is why the clamp is kept. The model ``split.split``
does the same arithmetic, clamp included.

3.4.3 Split Schedule and Latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The split starts in the cycle after the last word of a frame is written
and takes 256 cycles. Step n (0 to 255) handles the tones u and 256 + u,
with

   u = {n[4:2], {n[7:5], n[1:0]} XOR 10000b}.

Banks 0 and 1 are read at u and banks 2 and 3 at (-u) mod 256, which
yields Z(u), Z(256 + u), Z(768 - u) and Z(1024 - u). These are the bins of
both tones. At u = 0 the mirrors of bins 0 and 256 are Z(0) and Z(768), and
a multiplexer selects them. The two tones of a step always fall in
different lanes, because 256 mod 6 = 4.

The bit order puts the pilot steps first. Step 4 j (j = 0 to 7) has
u = 16 + 32 j and yields pilots j and j + 8 of both symbols. The four
values leave through a shift register into the pilot buffer, one a cycle,
before the next pilot step. Every step, pilot steps included, writes both
of its tones into the tone buffer.

Table 3.4.2 gives the latency from the cycle of the last FFT word of a
frame (T_s = 10 ns, T_t = 13.33 ns).

==========================================  ==========================================
Event                                       Time after the last word
==========================================  ==========================================
Split starts (step 0 address)               3 T_s
Last pilot written, pilot count steps       39 T_s
``pilot_ready`` asserted                    40 T_s + 2 to 3 T_t (0.43 to 0.44 us)
Last tone written, tone count steps         263 T_s
``pair_ready`` asserted                     264 T_s + 2 to 3 T_t (2.67 to 2.68 us)
==========================================  ==========================================

3.4.4 Tone Side
~~~~~~~~~~~~~~~

``pair_ready`` rises when a complete pair is held for the lanes, and
``pair_tag_a`` and ``pair_tag_b`` are loaded on the same edge. It stays
asserted until the cycle after ``pair_free``, which is taken only while
``pair_ready`` is asserted. A ``pair_free`` at any other time is ignored.
After a free, ``pair_ready`` is low for at least one cycle. A read with
``rd_en`` presents ``rd_re`` and ``rd_im`` of column ``rd_col`` and symbol
``rd_sym`` of the held pair two cycles later. The pilot side works the same
way with ``pilot_ready``, ``pilot_free`` and ``pilot_rd_en``, and it runs
ahead of the data side by up to two pairs.

``pair_ready`` and ``pilot_ready`` fall without a free only when a reset
discards the pair (section 3.4.7). The lanes and the pilot estimate must
then abandon the pair and must not free it. Reads that are in flight when
the pair is withdrawn, and reads while no pair is held, return unspecified
data.

A tone buffer column holds X for every k = 6 c + i up to 511, including
tone 0 and the pilot tones, which the lanes ignore. The words of tones 512
to 515 (column 85, lanes 2 to 5) are never written and hold their power-up
contents.

3.4.5 Slots and Overflow
~~~~~~~~~~~~~~~~~~~~~~~~

The sample side allocates a slot when a frame is complete, in slot order 0,
1, 2, 0 and so on. A slot is free when both the data side and the pilot
side have freed the pair it held. Each side counts its pairs modulo 8, and
the counts cross in Gray code (section 3.4.8). When a frame completes while
three pairs are held by either side, the whole pair is dropped before any
part of it is written, and one cycle later ``pair_drops`` steps and
``overflow`` is set. A slot held by either side is never written. The model
does not predict drops, because they depend on the phase of the two clocks.

The held counts are formed a cycle ahead into a register (``room``), so the
decision at the end of a frame sees a free one sample cycle after the
synchronizer presents it. A free that the synchronizer presents in the
cycle of ``frame_done`` therefore counts only for the next frame. ``alloc_count`` cannot change in that
cycle, because it steps only when a frame completes, and the unit testbench
checks at every frame end that ``room`` equals the room of the present
allocation count and of the freed counts one cycle old.

3.4.6 Budgets
~~~~~~~~~~~~~

The FFT delivers a frame in 256 cycles, with frames at least 263 cycles
apart (264 normally). The budgets below hold at the fast end of the ADC
clock (+100 ppm, T_s = 9.999 ns) and the slow end of the tone clock
(-100 ppm, T_t = 13.335 ns).

The frame buffer must be read before the frame after next overwrites it.
The split reads the last words of frame n on the edge 259 cycles after the
last word arrives. The first word of frame n + 2 arrives at least
2 x 263 - 255 = 271 cycles after it and is written two edges later, so 14
cycles remain. The split of frame n also ends 6 cycles before frame n + 1
is complete at the shortest spacing, so one split never waits for another.

The lanes take a pair in two passes of 86 cycles, a host slot and the two
cycles of the handshake. Table 3.4.3 compares this with the time between
pairs, for a host slot of one cycle.

=========================================  ===============  ===============
Quantity                                   Spacing 264      Spacing 263
=========================================  ===============  ===============
Time between pairs                         2,639.7 ns       2,629.7 ns
Tone cycles between pairs                  197.96           197.21
Tone cycles the lanes need                 175              175
Margin                                     11.6 %           11.3 %
=========================================  ===============  ===============

Because the lanes are faster than the FFT, they are idle when a pair
becomes ready. A slot is then held from its allocation to its free for
2.65 us of writing and synchronizing, 2.33 us of lane passes and 0.05 us
for the free count to cross and reach ``room``, 5.03 us in all. This is
less than two pair periods (5.26 us), so at most one other pair is held
when a frame completes and the third slot is spare. The lanes can fall up
to 3 x 2.63 - 5.03 = 2.86 us behind before a pair is dropped. The pilot side
holds its part of a slot from 0.40 us after allocation, so the pilot
estimate may take up to 4.6 us a pair before it limits the buffer.

3.4.7 Reset
~~~~~~~~~~~

Each side of the buffer has its own reset state machine
(``split_reset``), and a reset of either domain starts both. Table 3.4.4
gives the states. The two sides exchange a busy flag and a clear flag
through two-flop synchronizers.

=====  ===================================================================
State  Action
=====  ===================================================================
RUN    normal operation, left when the own or the far reset is seen
HOLD   crossing counts held, synchronizers, ready flags and data path in
       reset. Left for CLEAR when the far busy flag has been seen for eight
       cycles in a row, or at once if the crossing counts are zero
CLEAR  crossing counts cleared, for eight cycles at least. Left for RUN
       when the own reset has ended and the far side is in CLEAR or has
       been seen busy and is back in RUN
=====  ===================================================================

A side thus clears its Gray counts only while the far synchronizers are
held, and leaves reset only after the far counts are zero, so no count
ever jumps at a live destination and no timing relation between the two
resets is needed. The eight-cycle filter rejects a busy flag that lingers
from an earlier reset, which lasts one far cycle and two near cycles at
most. The exchange takes 0.15 to 0.3 us once both clocks run, and a reset
that arrives during an exchange is absorbed by it.

A reset of sample_clk alone (``sample_rst``) has the effect below.

* The sample side stops at once. The frame being captured and the pair
  being split are abandoned, and ``pair_drops`` and ``overflow`` are
  cleared.
* The tone side enters HOLD on the first tone edge after ``sample_rst``
  rises. ``pair_ready`` and ``pilot_ready`` fall on that edge, and every
  pair held is discarded, including one that the lanes are reading.
* The sample side runs again at the end of the first cycle after
  ``sample_rst`` ends, provided the exchange is complete by then. A frame
  whose first word arrives in that first cycle is accepted. The tone side
  runs again three to four tone cycles after ``sample_rst`` ends, or when
  the exchange completes if that is later.

A reset of tone_clk alone (``tone_rst``) has the effect below.

* The tone side stops at once, and every pair held is discarded.
* The sample side enters HOLD on the first sample edge after ``tone_rst``
  rises. The frame being captured and the pair being split are abandoned.
  ``pair_drops`` and ``overflow`` keep their values.
* The tone side runs again at the end of the first cycle after
  ``tone_rst`` ends, provided the exchange is complete by then. The sample
  side runs again three to four sample cycles after ``tone_rst`` ends, or
  when the exchange completes if that is later. It accepts a frame whose
  first word arrives in its last cycle in reset or later.

A transfer offered to a side in HOLD or CLEAR is ignored, and no pair
from before a reset is presented after it. If the far clock is stopped, a
side stays in reset until the far clock runs again and the far side has
cleared.

3.4.8 Clock Crossings
~~~~~~~~~~~~~~~~~~~~~

Table 3.4.5 lists the crossings of the unit. Every path of the flip-flop
crossings must have a routed delay below 10 ns (one sample_clk period),
from the launching register to the first register of the far domain. The
nextpnr report gives the worst path in each direction, and
``tb/unit/split/crossing_delay.py`` checks it.

=====================================  ==============  ===========  ============================
Crossing                               Kind            Direction    Bound
=====================================  ==============  ===========  ============================
Tone buffer, 12 block RAMs             dual-clock      sample to    ordered by the handshake,
                                       memory with     tone         more than 50 ns from the
                                       handshake                    last write to the first read
Pilot buffer, 1 block RAM              dual-clock      sample to    as the tone buffer
                                       memory with     tone
                                       handshake
Slot tags, 3 x 100 flip-flops          registers read  sample to    10 ns
                                       by handshake    tone
``tone_written``, ``pilot_written``    Gray counter,   sample to    10 ns
                                       3 bits          tone
``data_count``, ``pilot_count``        Gray counter,   tone to      10 ns
                                       3 bits          sample
``busy``, ``clear`` of each side       two-flop        both         10 ns
                                       synchronizer
``sample_rst``, ``tone_rst``           reset           both         none, released on the
                                       synchronizer                 local clock
=====================================  ==============  ===========  ============================

The bound keeps a Gray count within one step at its destination, because a
count changes at most once in two cycles of its own clock. The tags of a
slot are written at allocation and sampled only when a ready flag rises,
about 40 sample cycles later at the earliest. The last write of a slot and
the first read of it are separated by one sample cycle for the Gray
register and three tone cycles for the synchronizer, the ready flag and
the read request. The block RAM ports each lie wholly in one clock and
are timed as such, so the memories add no path to bound.

3.4.9 Verification
~~~~~~~~~~~~~~~~~~

``make test-split`` checks the model against its rounding rule and against
a floating-point split, then runs ``split_tb`` in Verilator with both
clocks drifting over +-150 ppm. The testbench drives frames from the model
with full-scale extremes, including every clamped case, and reads the tone
side as the lanes do (pass a, pass b, a host slot and a free) and the
pilot side ahead of it. The tags are valid with the first word only, and
every later word of a frame carries them inverted. The testbench compares
every value bit for bit. Table 3.4.6 lists its cases.

====================================  ============================================
Case                                  Checked
====================================  ============================================
Normal spacing, 24 frames             every value and tag, pair order, ready
                                      latencies within Table 3.4.2
Bursts at 263 and gaps up to 5,000    as above, frame buffer never overwritten
+100 / -100 ppm, 60 frames at 263     no pair dropped
Sample reset during a pass            pair withdrawn, frees in the first cycle
                                      after the reset ignored, frame started in
                                      that cycle delivered, no stale pair
Tone reset during a pass              accesses in the first cycle after
                                      ``tone_rst`` and after the buffer reset
                                      ignored, no stale pair
Tone reset with sample_clk stopped    tone side stays in reset, no pair shown,
                                      also with no pair freed since the last
                                      reset
Two short resets back to back         no stale pair, traffic resumes
40 random short resets of either or   no deadlock, no stale pair, traffic
both domains                          resumes
Lanes stalled, 8 frames               3 held intact, 5 dropped and flagged,
                                      no held slot written
Pilot estimate stalled, 8 frames      as above, held by the pilot side
Three pairs held, one freed close to  25 rounds a sample cycle apart, a free
the next frame end                    seen in the last cycle of a full frame
                                      and in the cycle before at least once
Frame broken off after 100 words      frame dropped, the next frames read
Three pairs held, a drop decision     ``overflow`` set before the reset clears
with ``sample_rst`` in the next       it
cycle
====================================  ============================================

Monitors in the testbench also check that a held slot is never written,
that no more than three pairs are held, and that ``room`` at every frame
end equals the room of the present allocation count and of the freed
counts one cycle old. A further monitor checks that ``overflow`` is set
within two cycles of every drop decision. The testbench uses the simulator's
default seed. A sweep of 1,000 further seeds was run once outside CI.

The simulation has no delay on the asynchronous reset paths, so the
eight-cycle wait in HOLD is never needed there, and removing it does not
fail the testbench. It matters only when a far reset arrives late or a busy
flag lingers, and it rests on the argument above.

3.5 Pilot Phase Estimate
------------------------

3.5.1 Function
~~~~~~~~~~~~~~

The unit ``pilot_estimate`` reads the 16 pilots of each symbol from the
pilot side of the pilot buffer and writes one estimate per symbol, symbol a
before symbol b, into a four-entry FIFO. The estimate carries the common
phase theta0 and the phase slope that the lanes remove from the data tones,
and the table that the pilots name.

For each symbol the unit performs these steps:

1. The prediction P of the symbol's phase slope is taken from the earlier
   estimates, or from the backoff in the symbol's tag when the prediction
   restarts (section 3.5.7).
2. A vectoring CORDIC measures the phase phi(i) of X(k_i) conj(R(k_i)) for
   pilot i on tone k_i = 16 + 32 i.
3. The residual r(i) = phi(i) - ref(i) - P (1 + 2 i) is formed, where
   ref(i) is the reference phase of pilot i and P (1 + 2 i) is the
   predicted line at tone k_i.
4. For each table hypothesis h = 0, 1, half a turn is added to r(i) on the
   mark set when h = 1, and the residuals are unwrapped across the pilots.
5. A line a + b (i - 7.5) is fitted to the unwrapped residuals u(i) by
   least squares, and the sum of the squared fit errors is formed.
6. The hypothesis with the smaller sum is chosen, and fit_ok is set when
   that sum is small and the other is clearly larger (section 3.5.6).
7. The fitted line plus the predicted line, moved to tone 0, is written to
   the FIFO with table_sel = h.
8. When the tag shows lock and fit_ok is set, each reference moves by 2^-6
   of its own fit error, and the prediction follows the slope of the
   estimate.

The unwrap sees only the linear phase that the prediction does not hold,
while the lanes rotate the data tones by the whole line. The range of the
unwrap (section 3.5.6) therefore limits how far the timing may move from
one estimate to the next, not the timing itself. Step 8 removes from the
pilots the part of the channel phase that is not a line in k, so the fit
sees only the common phase and the timing error that the prediction
leaves. The taps of the lanes hold the rest of the channel.

3.5.2 Ports
~~~~~~~~~~~

Besides the pilot-side ports of Table 3.4 and the ports of Table 3.5, the
unit has ``clk`` (tone_clk) and ``rst``, a synchronous reset that is active
high. Table 3.5.1 lists the ports with the direction seen from the unit.

================  =====  ===  ==============================================
Port              Width  Dir  Meaning
================  =====  ===  ==============================================
clk               1      in   tone_clk
rst               1      in   tone-domain reset
pilot_ready       1      in   a pair is held for the estimate
pilot_tag_a, _b   2x55   in   tags of the pair, sampled when reading starts
pilot_rd_en       1      out  read request, 32 in consecutive cycles a pair
pilot_rd_sym      1      out  symbol of the request
pilot_rd_idx      4      out  pilot of the request
pilot_re, _im     2x16   in   X(k_i), two cycles after the request
pilot_free        1      out  pulse after the last value of a pair arrives
est_valid         1      out  the FIFO is not empty
est               39     out  ``phase_est_t`` at the head of the FIFO
est_tag           55     out  tag of that symbol
est_ready         1      in   pops the FIFO when est_valid is asserted
================  =====  ===  ==============================================

The unit ignores ``pilot_ready`` in the two cycles after ``pilot_free``, so
the buffer may take up to two cycles to drop it.

3.5.3 Number Formats
~~~~~~~~~~~~~~~~~~~~

Phases are kept in fractions of a turn, so every wrap is the natural
overflow of a two's complement word. Table 3.5.2 gives the formats.

=====================  ======  ===============  ============================
Quantity               Bits    Unit             Range or rule
=====================  ======  ===============  ============================
CORDIC x, y            23      input LSB / 16   bound 2.33 x 2^20
CORDIC angle           20      2^-20 turn       modulo one turn
phi, r                 16      2^-16 turn       modulo one turn
ref                    22      2^-22 turn       modulo one turn
P, F                   17      2^-20 turn/tone  signed, -39,936 to 8,192
u                      20      2^-16 turn       signed, bound 2^19
sum0                   24      2^-16 turn       signed, bound 2^23
sum1                   28      2^-16 turn       signed, bound 2^25
T = 17 sum0 - 2 sum1   29      2^-16 turn       signed, bound 2^25
fitted slope s         20      2^-24 turn/tone  signed, bound 2^18
estimate slope         21      2^-24 turn/tone  signed, -901,120 to 393,216
fit error e            30      2^-24 turn       signed, bound 2^28.3
coarse error           14      2^-8 turn        signed
squared error          16      2^-16 turn^2     255^2 at most
residual sum RSS       20      2^-16 turn^2     16 x 255^2 at most
clear count R          3       symbols          0 to 4
=====================  ======  ===============  ============================

Each unwrap step lies in [-1/2, 1/2) turn, so \|u(i)\| <= (i + 1) / 2 turn
and the bounds of u, sum0 and sum1 follow. The least-squares slope is a
weighted mean of the unwrap steps with positive weights, so \|b\| <= 1/2 turn
per pilot and \|s\| <= 2^18 in 2^-24 turn per tone. The fit error is at most
\|u\| + \|line\| < 2^27 + 2^27 + 2^26. The prediction lies within 8,192 of
a backoff slope of 0 to -31 x 1,024 (section 3.5.7), which gives the range
of P. The estimate slope is s + 16 P, so it lies between
-(31 + 8 + 16) 2^14 = -901,120 and (8 + 16) 2^14 = 393,216. The model
checks every signed word of the table against its width on each symbol.

3.5.4 Pilot Phase
~~~~~~~~~~~~~~~~~

The pilot value is removed by X(k_i) conj(R(k_i)). Because R = (+-1) +
j (+-1), this equals sign(Re R) (X_re + c X_im + j (X_im - c X_re)) with
c = Re R Im R, which is one sum and one difference. The sign of Re R enters
the CORDIC as half a turn. The 18-bit vector is shifted left by four guard
bits, folded into the right half-plane by a negation that adds another half
turn, and passed through 14 micro-rotations with the arctangents
round(2^20 atan(2^-n) / 2 pi). The angle is rounded half up
to 2^-16 turn. The rotation left after 14 stages is below atan(2^-13),
1.3 LSB of phi. For a derotated vector of magnitude m LSB the phase error
of the model stays within 2 LSB of phi plus the input quantization of
1/m rad (checked for m = 1,000 to 46,000). At m = 200 the quantization
term is 0.005 rad, 33 dB below the phase noise of the design point.

3.5.5 Least-Squares Fit
~~~~~~~~~~~~~~~~~~~~~~~

The pilot indices are fixed, so the fit is two sums with constant weights.
With c_i = i - 7.5 the intercept at i = 7.5 is sum0 / 16 and the slope per
pilot is sum(c_i u_i) / 340. The weighted sum is formed without a
multiplier from the running sums A_i = u_0 + ... + u_i:

   sum0 = A_15,   sum1 = A_0 + ... + A_15,
   T = 2 sum(c_i u_i) = 17 sum0 - 2 sum1.

The slope per tone in 2^-24 turn is T / 85, because a pilot step is 32
tones. It is computed as s = (197,379 T + 2^23) >> 24, where
197,379 = round(2^24 / 85) = 3 (2^16 + 2^8 + 1), so the product is three
shifted sums. The constant is within 7e-8 of 2^24 / 85, and the error in s
is below 0.05 LSB over the bound of T.

The line is moved from the pilot centre (tone 256) to tone 0 for the
output:

   theta0 = ((sum0 + 8) >> 4) - s   modulo 2^16, in 2^-16 turn.

Both shifts are arithmetic and round half up.

The prediction moves the fitted line by a whole slope and changes nothing
else. Left in u(i), the predicted line P (1 + 2 i) would add 256 P to sum0,
(1 + 4 + ... + 256) P = 1,496 P to sum1 and T_L = 17 x 256 P - 2 x 1,496 P
= 1,360 P to T, which is exactly 16 P per tone after the division by 85.
Through the constant it adds 197,379 x 1,360 P / 2^24 = 16 P - P / 2^20,
because 197,379 x 1,360 = 2^28 - 16. Where both unwraps take the same
steps, the estimate therefore equals that of the same fit without
prediction, except when 197,379 T / 2^24, with T taken against the
prediction, lies within \|P\| / 2^20 (below 0.04) of a rounding threshold. The estimate slope is then one LSB further
towards the sign of P, and theta0 one LSB the other way. The model test of
this rule (``make test-pilot-model``) finds it in 18 of 1,967 random lines
whose unwraps take the same steps.

The unit forms the predicted line in steps. Pilot 0 is taken against P,
and each unwrap step against 2 P, which is the residual of section 3.5.1
modulo one turn and needs no multiplier.

3.5.6 Residual and Table Decision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fit error of pilot i is e(i) = 256 u(i) - (16 sum0 + 32 s (i - 7.5)) in
2^-24 turn. It is rounded half up to 2^-8 turn, its magnitude is limited to
255, and the squares are summed into RSS(h). One unit of RSS is
(2 pi / 256)^2 = 6.02e-4 rad^2.

The design point is a pilot SNR of 10 dB, the level at which a QPSK tone
reaches a raw bit error ratio near 1e-3. There the pilot phase noise is
sigma = 1 / sqrt(2 x 10) = 0.224 rad, and RSS of the right table is
sigma^2 times a chi-square variable with 14 degrees of freedom, 0.70 rad^2
on average. The wrong table leaves the mark on the pilots. For every line,
the sum over the 16 pilots of the wrapped mark residual is at least
29.49 rad^2 (section 2.3), and no fit error is smaller than its wrapped
value because the limit of 255 lies beyond half a turn. An unwrap slip on
the right table leaves at least 30.5 rad^2, at a slip after pilot 0 or 14.

Table 3.5.3 gives the two thresholds. The decision takes h = 1 only when
RSS(1) < RSS(0).

===========  =======  =============  ========================================
Threshold    Units    rad^2          Rule
===========  =======  =============  ========================================
FIT_MAX      8,192    4.93 (pi^2/2)  RSS of the chosen table at most this
GAP_MIN      16,384   9.87 (pi^2)    RSS of the other table at least this
                                     much larger
===========  =======  =============  ========================================

FIT_MAX lies six times below the noiseless slip and mark residuals, so a
slip or a wrong table clears fit_ok. The chi-square figure alone puts the
chance that the right table exceeds FIT_MAX at 1e-14, but the phase noise
at 10 dB has heavier tails. Table 3.5.4 gives the figures of
``make pilot-figures``, which runs the model with pilots of 290 LSB. A slip
is counted when the right table leaves more than 20 rad^2. The first three
rows estimate every symbol alone, from P = 0, at the timing tau given. The
others run the estimator over the consecutive symbols of a stream, at a
backoff B and a channel delay d, as described below.

==============================  =======  ==========  =========  ====  ==========
Case                            Symbols  Right mean  fit_ok     Slip  Wrong min
                                         (rad^2)     clear            (rad^2)
==============================  =======  ==========  =========  ====  ==========
10 dB, tau uniform +-8          400,000  0.74        12         8     18.65
10 dB, tau = +-9                20,000   0.78        19         19    21.15
20 dB, tau = +-14               20,000   0.10        16         16    26.50
10 dB, tau = 0, no prediction   400,000  0.75        3          0     19.69
10 dB, B 0, d -4, +50 ppm       400,000  0.75        3          0     19.65
10 dB, B 0, d -4, -50 ppm       400,000  0.75        3          0     19.65
10 dB, B 0, d 0, +50 ppm        400,000  0.75        3          0     19.65
10 dB, B 0, d 0, -50 ppm        400,000  0.75        3          0     19.69
10 dB, B 0, d +4, +50 ppm       400,000  0.75        3          0     19.71
10 dB, B 0, d +4, -50 ppm       400,000  0.75        3          0     19.65
10 dB, B 8, d -4, +50 ppm       400,000  0.75        3          0     19.71
10 dB, B 8, d -4, -50 ppm       400,000  0.75        3          0     19.65
10 dB, B 8, d 0, +50 ppm        400,000  0.75        3          0     19.72
10 dB, B 8, d 0, -50 ppm        400,000  0.75        3          0     19.69
10 dB, B 8, d +4, +50 ppm       400,000  0.75        3          0     19.65
10 dB, B 8, d +4, -50 ppm       400,000  0.75        3          0     19.65
10 dB, B 16, d -4, +50 ppm      400,000  0.75        3          0     19.65
10 dB, B 16, d -4, -50 ppm      400,000  0.75        3          0     19.65
10 dB, B 16, d 0, +50 ppm       400,000  0.75        3          0     19.65
10 dB, B 16, d 0, -50 ppm       400,000  0.75        3          0     19.69
10 dB, B 16, d +4, +50 ppm      400,000  0.75        3          0     19.71
10 dB, B 16, d +4, -50 ppm      400,000  0.75        3          0     19.65
10 dB, B 24, d -4, +50 ppm      400,000  0.75        3          0     19.71
10 dB, B 24, d -4, -50 ppm      400,000  0.75        3          0     19.65
10 dB, B 24, d 0, +50 ppm       400,000  0.75        3          0     19.72
10 dB, B 24, d 0, -50 ppm       400,000  0.75        3          0     19.69
10 dB, B 24, d +4, +50 ppm      400,000  0.75        3          0     19.65
10 dB, B 24, d +4, -50 ppm      400,000  0.75        3          0     19.65
==============================  =======  ==========  =========  ====  ==========

No symbol of these runs had fit_ok set with the wrong table, and no
symbol of the consecutive runs had fit_ok set with a line more than 1/8
turn off at tone 0 or 511. Without a slip the right table stayed below
11.7 rad^2, and it exceeded FIT_MAX in 4 of 400,000 symbols at 10 dB. Every
consecutive run with prediction cleared fit_ok in 3 symbols and slipped in
none, as many as the run at zero timing without prediction.

The consecutive runs take their windows from the sync model. It runs over
400,000 symbols of QPSK on every tone through the four-tap channel of the
sync benches at 10 dB, with the ADC clock 50 ppm fast or slow, and the
distance e of each captured window from the transmitted prefix end, less
its mean over the stream, gives the timing d - B - e of its symbol. e
spans -1.4 to +3.9 samples at +50 ppm and -2.1 to +1.5 at -50 ppm, its
largest values while the loop learns the frequency after the acquisition.
The pilots of the symbol are then formed as in the other rows, and the tag
carries the sync's own lock, epoch, slip and window with the backoff B.
The sync lost lock on 38 and 36 single symbols, each of which restarted
the prediction. Every run draws the same pilot noise, turned with the
pilot, so a symbol has the same phase noise in every run. The row without
prediction starts a new epoch at backoff 0 on every symbol, so every
symbol takes P = 0, which is the fit without prediction. The runs do not
model the FFT and the split, the interference between tones from the
sampling offset within a symbol, a bend of the channel phase, or the
correlation between the noise on the pilots and the noise that the sync
saw. ``make pilot-figures`` takes about 23 minutes on four processes.

The unwrap compares neighbouring pilots, which are 32 tones apart. A
timing error of tau samples turns the step by tau / 32 turn, so the unwrap
is unambiguous for \|tau\| < 16 samples without noise. Noise on the step has
sqrt(2) sigma = 0.32 rad at the design SNR, and a margin of 5.2 times this
over 15 steps keeps the slip rate per symbol near 1e-6, which leaves
\|tau\| <= 7.6 samples. Table 3.5.4 shows 8 slips in 400,000 symbols with
\|tau\| up to 8 samples and a rate of 1e-3 at 9 samples. At 20 dB the same
margin reaches 13.4 samples.

The timing error that the unwrap sees is tau - P, the part of the linear
phase that the prediction does not hold. After a restart it is the
distance of the timing from the backoff slope, that is the offset between
the window start and the linear phase of the channel plus the tracking
error of the sync loop. While the prediction follows, it is the change
since the last followed estimate: the drift of 0.053 samples a symbol at
50 ppm, one sample at a window slip, and the noise of the previous slope,
0.06 samples RMS at the design SNR. In the consecutive runs \|tau - P\|
reached 5.4 samples, at a restart after a lock loss with d = +4 samples.

3.5.7 Prediction and Output
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The prediction P and the followed slope F are kept in 2^-20 turn per tone,
in which one sample of timing is 1,024 (2^14 in the 2^-24 turn per tone of
the estimate). The predicted residual at pilot i is then P (1 + 2 i) in
2^-16 turn, exact, and the predicted line is zero at tone 0. A window that
starts B samples ahead of the prefix end shows a slope of -B samples, so the
backoff slope of a tag is b = -1,024 tag.backoff. At the default backoff of
8 the lane model fits a slope of -7.56 samples.

The unit holds F, a count R of consecutive estimates with fit_ok clear, and
the epoch and backoff of the tag of the previous symbol. Before the fit of
a symbol, F is set to b and R to 0 (a restart) when any of these holds:

- R is 4;
- the symbol's tag shows lock 0;
- the epoch or the backoff of its tag differs from that of the previous
  symbol.

The symbol then takes P = F, and its estimate slope is s + 16 P. After the
decision the unit updates F and R as follows:

- with lock and fit_ok, F = min(max((slope + 8) >> 4, b - 8,192),
  b + 8,192) with the estimate slope, and R = 0;
- with fit_ok clear, R = R + 1;
- with fit_ok set and lock 0, F and R are kept.

The tone-domain reset sets R to 4, so the first symbol after it restarts
whatever F and the stored epoch and backoff hold. A symbol without lock is estimated from b, and the next locked symbol of the
same epoch starts from b as well. The rounding of the estimate slope to F
equals ((s + 8) >> 4) + P, because 16 P is a multiple of 16.

The prediction restarts after four estimates with fit_ok clear in a row.
With a right prediction such a run needs four independent noise events,
and the consecutive runs of Table 3.5.4 clear fit_ok in 3 of 400,000
symbols, so a needless restart comes less than once in 10^20 symbols, and
even then it only starts again from b. A prediction that has lost the
timing is given up after four symbols, as many as the default flywheel of
the sync unit waits before a new search.

Pilots 32 tones apart cannot tell a slope of tau samples from one of
tau + 32 m samples. At pilot i the two lines differ by m (1/2 + i) turn,
whole turns and m half turns, which theta0 takes up, so the fit is equally
good and the unwrap takes the line nearest the prediction. The timing of a
symbol lies within 5 samples of b: the linear phase of the channel may sit
up to 4 samples from the boundary that the sync unit finds (an assumed
figure of the link), and the timing loop holds the window within about one
sample of that boundary (section 3.2.5). Every alias then lies at least
32 - 5 = 27 samples from b, 19 samples outside the bound of 8, while the
true timing lies within 8 + 5 = 13 samples of any prediction the bound
allows. A fit on an alias can move the prediction no further than the
bound, from where the true timing is nearer than every alias. While the
loop learns a 50 ppm offset after an acquisition it lags by up to 3 more
samples (Table 3.5.4), and the margin is then 16 samples. A timing up to
8 + 7.6 samples from b is still followed at the design point, with F held
at the bound.

The backoff of the tag is the one taken at the acquisition of its epoch,
so the prediction never starts from a register value that the window does
not yet use. For example, a lane locked at a backoff of 20 shows a slope
of about -20 samples. When the host then writes a backoff of 0 and a
dropout of one symbol returns to lock in the same epoch, the window stays
where it was and the tags keep a backoff of 20. The symbol without lock
restarts the prediction at -20 samples, and the fits that follow are
right. A restart from the register value of 0 would have left a residual
of -0.625 turn a pilot step, which unwraps to +0.375 turn (+12 samples)
and fits cleanly, so fit_ok would be set with theta0 half a turn off and
frames would leave valid with wrong bits.

The slope of the estimate is s + 16 P, and theta0 is the line at tone 0,
where the predicted line is zero. The window field of the tag does not
enter the estimate. A slip moves the window with the transmitter's symbol
boundary, so the window sits at the same place relative to the symbol
after every slip, and the pilots show no phase that grows with the field.
The field stays in the tag for status and snapshot replay.

The estimate slope lies between -901,120 and 393,216 (section 3.5.3), so
the 21-bit slope field of ``phase_est_t`` always holds it and no
saturation is needed. The lanes form their angle modulo 2^24 from the
sign-extended field.

3.5.8 Reference Adaptation
~~~~~~~~~~~~~~~~~~~~~~~~~~

When the tag shows lock and fit_ok is set, every reference is updated with
the fit error of the chosen table, rounded half up to 2^-16 turn and added
to the 22-bit reference, which is a step of 2^-6:

   ref(i) = ref(i) + ((e(i) + 128) >> 8)   modulo 2^22.

The residual is taken against the top 16 bits of ref. A step of 2^-6 gives
a time constant of 64 symbols (85 us) and leaves a noise of
sigma sqrt((14/16) / 127) = 0.019 rad on each reference at the design SNR.
The fit error carries no common phase or slope, so the references learn
only the bend of the channel phase across the pilots.

The references are cleared only by the tone-domain reset. They are held
through loss of lock and reacquisition, and through symbols without lock or
fit_ok. At start-up they are zero, so the bend of the channel phase must
leave RSS below FIT_MAX before they can learn it. With the noise of the
design point this allows a bend of about 0.5 rad RMS across the pilots.
In the model at 10 dB, references started from zero learned a random bend
of 0.5 rad RMS in 40 of 40 starts and one of 0.6 rad RMS in 15 of 40.

Earlier symbols enter the estimate only through the references and the
prediction, and the references hold no common phase or slope. A break in
the number of the tags changes nothing. A sample-domain reset restarts the
number, and every symbol after it belongs to a new epoch (section 4), so
its first symbol restarts the prediction.

3.5.9 Schedule and Throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pilot phases are held in a 64-entry memory of two slots, so the reader can
fetch the next pair while the current one is processed. The reader issues
32 requests in consecutive cycles, and each phase is written 17 cycles
after its value arrives (one cycle to remove the pilot value and 16 in the
CORDIC). Each symbol then takes the steps of Table 3.5.5, and the steps
with a pass over the pilots issue one pilot a cycle.

====================  ======  =============================================
Step                  Cycles  Work
====================  ======  =============================================
Sums                  20      prediction, residuals, unwrap, sum0 and sum1
Fit                   5       T, s, theta0, estimate slope and the line of
                              each table
Errors                25      fit errors, squares and RSS of each table
Decision              2       choice, fit_ok, FIFO write, prediction
                              update
Update                21      references, only with lock and fit_ok
====================  ======  =============================================

A pair takes 147 cycles with updates, against 198 cycles of a pair at the
tone clock (26 % in hand). The first estimate of a pair is written 103
cycles after the first request, and the second 155 cycles after it. An
update of the first symbol adds 21 cycles to the second. The unit waits in
the decision step while the FIFO is full. The prediction of a symbol is
chosen in the first two cycles of its sums step, before the unwrap of
pilot 0 needs it, and the next followed slope of each table is formed
during the errors step, so the prediction adds no cycle.

3.5.10 Reset
~~~~~~~~~~~~

The reset clears the references, the FIFO, the slot flags and the
sequencers, and sets the clear count R to 4. No request, free or estimate is asserted from the first clock
edge of the reset, and a pair in progress is abandoned. ``pilot_ready`` is
sampled from the first cycle after the reset ends.

3.5.11 Verification
~~~~~~~~~~~~~~~~~~~

The model ``dmt.pilot.PilotEstimator`` performs the same integer
arithmetic and updates the references and the prediction in the same way. Table 3.5.6 lists
the checks and their results.

=======================  =================================================
Check                    Result
=======================  =================================================
make test-pilot          450 estimates and the 16 final references equal
                         to the model, no transfer during reset, a pair
                         every 147 cycles back to back. 467 checks pass
make test-pilot-4state   the same bench in Icarus, with no unknown control
                         output after reset. 467 checks pass
make test-pilot-model    table and fit_ok right at 10 dB for \|tau\| <= 8
                         and at 40 dB for \|tau\| <= 15.5, table 0 ten
                         samples late decoded as table 0, window field
                         ignored, every estimate within the slope field,
                         restarts at a new epoch, at lock 0, at a new
                         backoff, after four clears and at the reset, none
                         after three, no follow without lock, the bound on
                         both sides, 28 samples early at 10 dB, the
                         backoff from acquisition after a dropout, and the
                         rounding of section 3.5.5. 23 tests pass
make cover-pilot         247 of 261 RTL lines hit. The other 14 are the
                         reference sign function, which runs at
                         elaboration, and the unreachable default state
make lint-pilot          Verilator lint and yosys elaboration clean
=======================  =================================================

The testbench drives a behavioural pilot buffer that keeps
``pilot_ready`` asserted for two cycles after ``pilot_free``. It stalls
``est_ready`` at random and holds it low for 700 cycles twice, which fills
the FIFO and both slots. The vectors are generated by the model from the
case ``tests/cases/pilot_unit.json``. They cover a timing sweep of -15 to +15
samples on both tables, window fields across the whole range with the
pilots near the window, locked traffic at 10 and 20 dB with a bent channel
phase and slips that step the window field while the pilots show only the
drift between slips, breaks in epoch and number, symbols without lock,
full-scale and zero inputs, a phase far off any line that drives the fit
errors to their limit, and three resets in mid-traffic, each followed by a
pair in the first cycle after the reset.

For backoffs of 0, 12 and 31 the vectors then take the prediction to both
bounds, and restart it at a new epoch, at a symbol without lock, after
four estimates with fit_ok clear and at a reset. Each restart is shown by
a symbol 11 samples from b, which decodes only from b, and three clears
are followed by such a symbol that takes the alias. They change the
backoff between epochs and within one, relock after a dropout of one
symbol at a backoff of 20, run 6 pairs each at 10 dB near timings of -28,
-37 and +7 samples, and give the steepest estimates, -54.5 and +23.5
samples, from a prediction at the bound. The generator checks on the model
that each of these symbols decodes as intended.

3.6 Rotation and Equalizer Lanes
--------------------------------

3.6.1 Function
~~~~~~~~~~~~~~

The unit ``eq_engine`` takes the data tones of each pair from the tone
buffer and the phase estimate of each symbol, and delivers one decision
and one error per tone. Lane i (0 to 5) serves the tones k = 6 c + i,
c = 0 to 85, and owns their taps and their loading-table entries in its own
block RAMs. A pass reads columns 0 to 85 of one symbol in 86 consecutive
cycles, and every tone of symbol a is processed before any tone of symbol
b. Tone 0, the pilots and the tones above 511 leave their lane idle for
that cycle.

For each tone the lane performs these steps:

1. A rotating CORDIC turns X by -(theta0 + slope k) and leaves its gain in,
   which gives X'.
2. The tap W(k) is read and Y = W X' is formed.
3. The slicer forms the decision D from the entry of the table that the
   symbol's pilots name. A data tone (b > 0) takes the nearest point of the
   grid of section 2.4. A training tone (b = 0, a > 0) takes D = a R(k).
4. The error e = D - Y is formed.
5. W + mu e conj(X') is written back, or W unchanged when the tap is held
   (section 3.6.7).

Each tone is updated once per symbol, so the lane performs the sequential
decision-directed LMS of "Non-uniform Quantization and RUM for Optimizing
Implementation of Real-Time FIR Equalization in Short-Reach Optical Links",
section 2, with one complex tap per tone. The taps absorb the channel, the
common gain of the transmitter and the gain of the CORDIC.

3.6.2 Ports
~~~~~~~~~~~

Besides the tone-buffer ports of Table 3.4, the estimate ports of Table 3.5,
the decision ports of Table 3.6 and the host request port of Table 3.7, the
unit has the ports of Table 3.6.1. All are synchronous to tone_clk.

===================  =====  ===  ===========================================
Port                 Width  Dir  Meaning
===================  =====  ===  ===========================================
clk                  1      in   tone_clk
rst                  1      in   tone-domain reset, synchronous, active high
mu_shift             4      in   step size exponent, sampled at a pass start
freeze               1      in   hold every tap, sampled at a pass start
table_ready          2      in   bit t set when table t is marked ready,
                                 sampled at a pass start
stat_symbols         32     out  data passes started
stat_not_ready       16     out  symbols that named a table not ready
stat_tap_access      16     out  host tap requests served
stat_idle_passes     16     out  passes run with adaptation held for the
                                 host (section 3.6.9)
stat_tag_mismatch    16     out  estimates discarded because their tag
                                 differed from the next symbol
                                 (section 3.6.8)
===================  =====  ===  ===========================================

The controls are quasi-static and are synchronized into tone_clk by the top
level. The counters wrap and are cleared by the reset.

3.6.3 Rotation
~~~~~~~~~~~~~~

The angle of tone k is formed exactly as Table 3.5 states, by an
accumulator per lane that starts at (theta0 << 8) + i slope and adds
6 slope per column, all modulo 2^24. The CORDIC rotates by the negative
angle. It adds 1/8 turn and 2^-19 turn to it, takes the top two bits as a
quadrant turned exactly, and keeps bits 21 to 6 as a residual r within
+-1/8 turn in units of 2^-18 turn. Twelve micro-rotations follow, with the
angle constants round(atan(2^-i) 2^18 / 2 pi) for i = 0 to 11. Each stage
computes, with d = +1 when r >= 0 and -1 otherwise,

   x' = x - d (y >>> i),   y' = y + d (x >>> i),   r' = r - d A(i).

The input is shifted left by two guard bits into 20-bit x and y, and the
output is (x + 2) >>> 2, and likewise for y. The gain after twelve stages is
K = 1.646760. The largest input magnitude 32,768 sqrt(2) becomes 76,312
after the gain, so X' fits 18 bits with the LSB of the split output, and
the 20-bit stages hold it with the guard bits.

The residual angle after twelve stages is at most atan(2^-11), and rounding
the angle to 2^-18 turn adds 1.2 x 10^-5 rad, so the rotation error is at
most 5.0 x 10^-4 of the input magnitude (-66 dB). With the model, 10,000
random inputs of up to 1,000 LSB per component gave an RMS error of 0.81 LSB
(-64 dB of the signal). Both lie more than 25 dB below the quantization
noise of the 8-bit ADC, which section 3.3.4 puts about 39 dB below a tone at
the nominal level (205 against 2.31 LSB RMS). Each stage more would cost
about 120 LUTs per lane for a gain that the ADC hides. The CORDIC takes 15
cycles: one to register the input and the negated angle, one for the
quadrant, one per stage and one for the output.

3.6.4 Number Formats
~~~~~~~~~~~~~~~~~~~~

Table 3.6.2 gives the formats in the tap loop. Y, D and e share the
18-bit slicer domain with an LSB of half a table unit.

=========  ======  ======================  ================================
Quantity   Bits    Format                  Formed as
=========  ======  ======================  ================================
X'         18      LSB of the split        CORDIC output
W          24      Q8.16                   stored tap, per component
W18        18      Q8.10                   W >>> 6, truncated
Y          18      half table unit         sat(round(W18 X' / 2^10))
D          18      half table unit         2 a (2 l - M + 1), or 2 a R(k)
e          18      half table unit         sat(D - Y)
g          37      LSB of W                e conj(X')
delta      38      LSB of W                round(g / 2^mu_shift)
=========  ======  ======================  ================================

Rounding is half up (add half an LSB, shift right arithmetically) in Y and
delta, and truncation in W18 and inside the CORDIC stages. Saturation is
applied to Y, e and the new tap, because a wrapped value would turn a large
error into an update of the wrong sign.

The tap scale follows from the nominal level. A DMT input of 25.6 LSB RMS
gives tones of about 205 LSB RMS in magnitude at the split output (section
3.3.4), against a transmitted value of about 1,448 table units RMS. The gain
H from table units to split LSB is then about 0.14, and the converged tap
W = 2 / (K H) is about 8.6. Q8.16 holds taps up to 128, so a tone may lie
23 dB below the nominal level before its tap saturates. At W = 8.6 the
multiplier input W18 resolves 1.1 x 10^-4 of the tap (-79 dB), and still
1.1 x 10^-3 for a tone 20 dB above nominal.

The six stored bits below W18 are needed for the update. At the nominal
level with mu_shift = 8, a converged tone has an error of about 33 half
units (the ADC noise times W K), so a typical update is 33 x 338 / 256, or
44 LSB of W. That is less than one LSB of W18, and it would be lost if only
the multiplier bits were stored.

Y saturates at +-65,536 table units, 2.3 times the largest point of the
grid (7 x 4,095). A value of b with an axis of M levels uses the level
index l = 0 to M - 1 as in section 2.4.

3.6.5 Slicer
~~~~~~~~~~~~

The decision thresholds of an axis lie halfway between adjacent points,
at m 4 a for m = -(M/2 - 1) to M/2 - 1 in half units. The level index is
the number of thresholds that Y reaches or exceeds, so a value exactly on
a threshold goes to the upper point. A negative Y is folded to its one's
complement, because Y >= -T holds exactly when ~Y < T, and three unsigned
comparisons with 4 a, 8 a and 12 a serve both signs. The index is then
M/2 + c for Y >= 0 and M/2 - 1 - c for Y < 0, where c counts the
comparisons within the axis. An axis without bits has D = 0 and l = 0.

The entry field b = 7 is read as b = 0 with a = 0, so the tone is unused.
The table entry is read in the same pass as the tap, from the table that
est.table_sel names.

3.6.6 Update and Stability
~~~~~~~~~~~~~~~~~~~~~~~~~~

The update is

   W(new) = sat24(W + round(e conj(X') / 2^mu_shift)),

so the step is mu = 2^-mu_shift in LSB of W per unit of e conj(X'). In
real terms Y = W X' / 2^16. With P = X' conj(X'), the power of X', the
error of a tone with a steady X' shrinks by the factor
1 - P / 2^(mu_shift + 16) per symbol. The update is stable when
P < 2^(mu_shift + 17) and free of overshoot when P <= 2^(mu_shift + 16),
for the largest point that the tone carries. The time constant is
2^(mu_shift + 16) / E(P) symbols.

At the nominal level X' is about 338 LSB RMS (P = 2^16.8). The largest point
of 64-QAM has 2.3 times the mean power, and with 6 dB of level margin the
bound asks for mu_shift >= 4. The time constant is 2^(mu_shift - 0.8)
symbols, about 150 symbols at mu_shift = 8 and 19,000 at 15. To reconverge
within 2,000 symbols after a loss of lock, mu_shift must stay at 9 or below,
so the legal range at the nominal level is 4 to 9. The hardware accepts 0 to
15, and values outside the legal range only make the loop unstable or slow,
never corrupt other tones. An update rounds to zero when the magnitude of e
X' is below 2^(mu_shift - 1), which at mu_shift = 8 is an error below 0.4
half units at the nominal level.

3.6.7 Holding a Tap
~~~~~~~~~~~~~~~~~~~

A tap is read and written back unchanged when any of these holds:

- the tone has b = 0 and a = 0, or is tone 0, a pilot or above 511,
- the tag of the symbol shows no lock,
- the estimate of the symbol has fit_ok clear,
- freeze is set at the start of the pass,
- the named table is not marked ready at the start of the pass,
- the column is read after the pair has been withdrawn (section 3.6.10).

Training tones adapt like data tones. err_valid is set exactly for the
tones that adapt, and dec_valid for the tones with b > 0, whether or not
the tap is held.

A symbol still produces its decisions when its table is not marked ready
or its estimate has fit_ok clear. dec_table_ready is then 0, because it is
asserted only when the named table was marked ready at the start of the
pass and fit_ok is set. The framer therefore clears the decoded flag and
the valid flag of the frame. Only a table not marked ready is counted in
stat_not_ready.

3.6.8 Schedule and Loop Depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A data pass needs pair_ready, with the pair still held for symbol b, and
an estimate at the head of the FIFO that carries the tag of the symbol.
Two tags name the same symbol when their number, epoch and second fields
agree. An estimate with another tag at the head is stale, because the
pilot side never runs behind the data side. It is popped with est_ready
and no pass, counted in stat_tag_mismatch, and the unit waits for the next
estimate. A pass therefore never runs with the estimate of another symbol.
The comparison is registered and is used only after the FIFO head and the
pair tags have been steady for a cycle, so each stale estimate costs two
cycles.

A pass starts in the cycle in which it pops its estimate, and pass b
follows pass a back to back when its estimate is present. The settings of
the pass (estimate, tag, mu_shift, freeze, table_ready) are taken in that
cycle. Column c is read from the tone buffer in cycle d + 1 + c, where d
is the start cycle. Table 3.6.3 gives the offsets of the other steps from
the read of the column.

=======================  ======  ==========================================
Step                     Cycle   Note
=======================  ======  ==========================================
tone buffer read         0       rd_en, rd_sym, rd_col
X from the buffer        2       two cycles, registered EBR output
tap read                 14      address into the tap EBRs
table read               15      address into the table EBR
X', W and entry          17      CORDIC output, registered EBR outputs
Y                        20      products, sum, rounding
decision, error out      24      dec_* and err_* ports
tap write-back           30      write address and data into the EBR
host response            31      hrsp_valid for a tap request
=======================  ======  ==========================================

The loop from the tap read to its write-back is L = 16 cycles. A tap is
read again no earlier than 86 cycles after its previous read, because
passes start at least 86 cycles apart, so L must be at most 85. The write
then lands before the next read, and no bypass is needed. The testbench
checks on every tap that no read occurs while its write-back is pending and
that L <= 85. Grade 7 can take up to 69 more register stages in the loop
within that bound. Every EBR output in the loop is registered. The tap is
read a cycle ahead of the table, because the multipliers take W into their
own input registers a cycle before X' leaves the CORDIC (section 3.6.12).

pair_free is asserted in the cycle after the last column of pass b is
read, and pair_ready is then ignored for four cycles, so the buffer has
time to drop it or to present its next pair. A pair takes 86 + 86 + 5 =
177 cycles, against 198 cycles of a pair at the tone clock (11 % in hand).

3.6.9 Host Access
~~~~~~~~~~~~~~~~~

Table 3.6.4 gives the tone-domain word addresses of the unit. Requests are
taken one at a time, and hreq_ready stays low until the response.

=================  ==========================================================
Address            Content
=================  ==========================================================
0x0000 to 0x01FF   table 0, entry k in bits 15:0 (Table 2.3)
0x0200 to 0x03FF   table 1, entry k
0x0400 to 0x05FF   tap of tone k, re in bits 23:0, im in bits 47:24, Q8.16
other              reads return 0, writes are ignored
=================  ==========================================================

A table request goes to the second port of the lane's table memory. The
response comes 6 cycles after the request is taken, and a write lands 3
cycles after it is taken. A pass of the same table reads the entry of
column c in cycle d + 16 + c, so it sees a write exactly when that cycle
comes after the write lands. The host must therefore write only a table
that no symbol in flight names, which the pilot mark makes possible
(section 2.5). A table read returns the entry, and a write returns 0.

A tap request is served in its tone's own slot of the first pass that
starts after the cycle in which the request was taken. A request taken in
the start cycle itself waits for the next pass. A write replaces the
write-back of that slot with the host value, and the update that the pass
computed for the tone is discarded. A read returns the value that the slot
writes back, that is, the tap after that pass's update, or the unchanged
tap when it is held, and a write returns the host value. hrsp_symbol is the
tag number of the serving pass. The host therefore never sees a value older
than the update it is labelled with, and no pending write-back can
overwrite a host write, because the host value is the write-back. A
request to tone 0, a pilot or a tone that is otherwise held reads or writes
the stored value in the same way.

When a tap request has waited 200 cycles without a pass start, the unit
runs a pass with every tap held. Such a pass reads no tone and no
estimate, sends no decisions and is labelled with the number of the last
data pass (0 after a reset). In locked traffic a pass starts at least
every 112 cycles, so this happens only when the pairs stop. A pair that
arrives during such a pass waits for its end, at most 86 cycles.

3.6.10 Reset
~~~~~~~~~~~~

The reset clears the controller, the request flags, the counters and the
valid flags of the pipeline. The taps and tables keep their contents.
Registers that are read only under one of these flags (the slot fields
other than valid, the request fields, the table port data and the response
word) are not reset, so the reset net loads only control. hrsp_rdata and
hrsp_symbol may therefore change in a reset cycle while hrsp_valid is low.

A pass in progress is abandoned. Column c of a pass that started in cycle
d is written back in cycle d + 31 + c, so the columns whose write-back
cycle has come by the first cycle of the reset keep their new taps, and
the others keep their old ones. A request in progress is dropped without a
response,
unless its response is already on its way. hreq_ready, est_ready, rd_en and
pair_free are low from the first clock edge of the reset, and a request
presented in the first cycle after the reset is taken.

A reset of the sample domain alone reaches the unit through the tone
buffer, which withdraws every pair it holds, so pair_ready falls without a
pair_free. The unit holds a pair from the start of its pass a to its free.
A withdrawal in that time has these effects:

- The pass in flight runs to its end. Every column read in or after the
  first cycle with pair_ready low is held, and its decisions are not
  specified. The earlier columns keep their decisions and updates.
- Pass b of the pair is not started and the pair is not freed.
  pair_free is gated by pair_ready, so a pair withdrawn in the cycle of
  its free is not freed either.
- The next pass is pass a of the next pair that the buffer presents. The
  queued estimates of the withdrawn symbols are discarded as stale when
  that pair is presented.

The pass may run on because the tone buffer memory is not written again
until the sync unit has reacquired timing and a whole pair has passed the
FFT, several microseconds after the reset, while the rest of a pass lasts
at most 1.15 us. The buffer may still move its read slot when it clears
its counts a few cycles after the withdrawal, so the later columns are
held rather than trusted. The frame of such a pass carries the pair's tag,
and it is marked invalid only by the live flags of the framer.

A stale estimate whose number, epoch and second all equal those of the
next symbol cannot be told from its own. Only the number restarts with the
sample domain, and the epoch is kept (section 3.2.8), so this can happen
only when 16 further probes pass before the first pair after the reset
reaches the unit (section 4). The unit then uses the old estimates for as
many symbols as were queued, and discards the new ones once the tags part.

At power-up every tap is 0, every entry of table 0 is b = 0, a = 1,024
(training on every tone) and every entry of table 1 is 0. The host
register that marks the tables ready lies outside the unit and powers up
with table 0 ready.

3.6.11 Model
~~~~~~~~~~~~

``dmt.equalizer.EqualizerEngine`` performs the same integer arithmetic,
vectorized across the tones. Table 3.6.5 lists its calls.

========================================  ===================================
Call                                      Effect
========================================  ===================================
process_symbol(tag, est, x_re, x_im,      one data pass, returns
tables, table_ready, mu_shift, freeze,    ``SymbolDecisions``
written, adapted)
idle_pass(written)                        a pass with every tap held
reset()                                   drops queued tap requests
host_tap_write(k, re, im)                 queues a tap write
host_tap_read(k)                          queues a tap read, its value and
                                          symbol are filled when served
host_table_write(table, k, entry)         writes the table memory at once
========================================  ===================================

Each pass, data or idle, serves the oldest queued tap request, as the RTL
serves the one request it holds. A caller that follows the RTL queues a
request just before the pass that starts first after the request is taken.
With tables = None the engine uses its own table memory, which powers up
as the RTL does. The argument written (86 unless given) is the number of
columns that a pass writes back before a reset cuts it, and the argument
adapted (86 unless given) is the number of columns read before a
withdrawal, after which every tap is held. ``SymbolDecisions`` holds the
tag, the table, table_ready as dec_table_ready gives it, and per tone the
bits b, the level indices, the error, dec_valid and the Boolean adapt
flag. The estimate record ``PhaseEst`` is that of ``dmt.pilot``.

3.6.12 Resources and Timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit is placed and routed out of context at 100 MHz, the tone clock
with a third in hand, on both speed grades. Table 3.6.6 gives the result of
``make ooc-eq`` against the customer's estimate for the six equalizer
lanes. LUT counts are LUT4 sites, with a carry cell counted as two.

============================  ==========  ========  ===  ====
Part                          LUT4        FF        EBR  MULT
============================  ==========  ========  ===  ====
Estimate, six lanes           10,200                18   36
Six CORDICs                   8,562       4,746     0    0
Six lanes without CORDIC      9,852       16,770    18   48
Whole unit, nextpnr           20,715      19,470    18   48
============================  ==========  ========  ===  ====

The CORDIC and lane rows come from synthesizing each module alone, and the
whole unit shares logic between lanes that the rows count six times. The
rotation is counted in the customer's estimate of the pilot unit, which
covers the pilot estimate and the rotation together in 7,500 LUTs. Each
lane uses eight multipliers, four for W X' and four for e conj(X'), against
six in the estimate. A three-multiplier form needs 19-bit factors, which
the 18 x 18 multipliers do not take. Each lane has three EBRs: two for the
48-bit taps and one for both loading tables.

The achieved clock is 143.8 MHz on grade 8 and 123.9 MHz on grade 7 with
seed 1, and at least 131.1 and 114.1 MHz over seeds 1 to 4, for a target
of 100 MHz. The worst paths run from the pass start decision to the
enables of the host request and status registers.

3.6.13 Verification
~~~~~~~~~~~~~~~~~~~

Table 3.6.7 lists the checks and their results.

=================  ==========================================================
Check              Result
=================  ==========================================================
make test-eq       268 data passes and 54 idle passes equal to the model in
                   every decision, error, host response, final tap, table
                   and counter, loop depth 16. 2,602 checks pass
make lint-eq       Verilator lint with -Wall and yosys elaboration clean.
                   Icarus elaborates the unit
make ooc-eq        143.8 MHz on grade 8, 123.9 MHz on grade 7, target 100,
                   seed 1
=================  ==========================================================

The case in tests/cases/eq_unit.json drives 140 pairs through a
behavioural tone buffer and estimate source, with a channel of gain,
phase, delay and noise per tone and a phase slope that drifts per symbol
about a sweep from -58 to +58 samples, across the 21-bit slope field.
It trains on table 0, loads table 1 through the host and swaps to it, marks
table 0 not ready and sends two symbols that name it, reloads table 0 and
swaps back. It holds the taps by freeze, by tags without lock and by two
estimates without fit_ok, and uses mu_shift values of 0, 1, 7, 9 and 15.
Three symbols of full-scale tone values drive Y, e and the taps into
saturation. Pairs arrive at the nominal rate, in bursts faster than the
lanes and after long gaps. Controls for the next symbol are driven from
the start of the current pass, so a control used after its pass start
shows up as a mismatch. Tap requests are issued at random and at 3 cycles
before to 2 cycles after a pass start, and some wait for passes with
adaptation held.

Six withdrawals drop every pair held, as a sample reset does, and the
tone values read after each one come from another pair. Table 3.6.8 gives
where they fall. The symbols after a withdrawal are numbered again, so
that a stale estimate differs from the next symbol in the number, in the
epoch alone or in the second flag alone.

==========================  =======  ========  =================================
Withdrawal                  Dropped  Columns   Stale estimates discarded
                            pairs    adapted
==========================  =======  ========  =================================
before pass a               2        none run  4, the first differing in the
                                               epoch alone
in pass a                   1        45        1, differing in the second flag
                                               alone
in pass b                   1        40        0
between passes a and b      2        none run  3
in the cycle of the free    1        86        0
in the first column read    1        0         1
==========================  =======  ========  =================================

The checker replays the passes in the order of the run with the model and
compares every decision, error, host response, final tap, final table and
counter. The decisions of columns read after a withdrawal are not
compared, but their err_valid is. Every discarded estimate must belong to
a withdrawn symbol that had no pass, and every such estimate must be
discarded. The testbench asserts that each pass uses the estimate of its
own symbol, that pass a belongs to the pair presented and pass b to the
pair of its pass a, that no free is given without pair_ready, the loop
depth, the binding of each tap request to its pass, the 200-cycle rule and
the port handshakes. Six resets in mid-traffic cut five passes after 0, 18,
48, 65 and 83 columns and drop three requests, and a table read is
presented in the first cycle after a further reset. The decisions of the
model are also compared with the transmitted levels over symbols 170 to
229, with no error, to show that the loop converges.

Each new check was seen to fail on a planted fault in a copy of the unit,
as Table 3.6.9 shows.

======================================================  =====================
Planted fault                                           Caught by
======================================================  =====================
epoch left out of the tag comparison                    estimate assertion,
                                                        tap responses
second flag left out of the tag comparison              estimate assertion,
                                                        tap responses
pass b not dropped after a withdrawal                   pass b assertion
free neither suppressed nor gated by pair_ready         free assertions,
                                                        discard check
columns after a withdrawal not held                     tap responses, taps
fit_ok left out of dec_table_ready in the RTL           pass header
fit_ok left out of table_ready in the model             pass header
discards not counted                                    status counters
======================================================  =====================

A table write to a table in use is not tested, because the model has no
cycle timing for it, and the real tone buffer is not used here.

3.7 Demapper, Packer and Output Framer
--------------------------------------

3.7.1 Design
~~~~~~~~~~~~

The unit turns the decisions of the equalizer lanes into the framed word
stream of the output link (section 5). The demapper and packer run on
tone_clk and write each symbol's payload into a frame FIFO, two words per
entry, followed by a descriptor. Both FIFOs are asynchronous and carry the
symbol into the link_clk domain, where the framer sends a frame once all its
payload words are present. The framer also watches two live flags, symbol
lock from the sample domain and ADC clock good from the clock monitor, and
marks the output invalid as soon as either falls. Ten ODDRX2F serializers
send the words on eight data pairs, a frame pair and a forwarded clock
pair.

Table 3.7.1 lists the modules.

=====================  ==========================  ===========================
Module                 Clock                       Function
=====================  ==========================  ===========================
``demap_pack``         tone_clk                    Gray bits, 64-bit entries,
                                                   descriptor
``link_fifo``          tone_clk to link_clk        frame and descriptor FIFOs
``framer``             link_clk                    frame sequence, CRC, marks
``clock_monitor``      sample_clk, link_clk        ADC clock rate check
``link_unit``          all three                   the above, with resets
``link_tx``            link_clk, link_eclk         ten ODDRX2F serializers
=====================  ==========================  ===========================

``link_tx`` is kept out of ``link_unit`` because its ODDRX2F cells can only
be placed at output pins, so ``link_unit`` is timed out of context and
``link_tx`` is joined to it in the top level.

3.7.2 Ports
~~~~~~~~~~~

The decision inputs are those of Table 3.6 and the word stream is that of
Table 3.8. Table 3.7.2 gives the remaining ports of ``link_unit`` and
``link_tx``.

===================  =====  ===  ==============  ===================================
Port                 Width  Dir  Clock           Meaning
===================  =====  ===  ==============  ===================================
tone_clk             1      in                   75 MHz tone clock
tone_rst             1      in   tone_clk        tone domain reset
symbol_dropped       1      out  tone_clk        pulse, a pass found no room and
                                                 was dropped whole
sample_clk           1      in                   100 MHz sample clock
sym_lock             1      in   sample_clk      live symbol lock of the sync unit
link_clk             1      in                   100 MHz link clock, SCLK
link_eclk            1      in                   200 MHz link edge clock, ECLK
                                                 of ``link_tx`` only
link_rst             1      in   link_clk        link domain reset
monitor_pause        1      in   link_clk        hold the monitor's verdict while
                                                 the ADC start-up sequence runs
gear_rst             1      in   host_clk        serializer gearing reset of the
                                                 start-up sequence, ``link_tx``
                                                 only, ORed with link_rst
adc_clock_good       1      out  link_clk        sample clock within its rate
sample_reset_req     1      out  link_clk        hold the sample domain in reset
frames_sent          32     out  link_clk        frames sent since reset
frames_invalid       32     out  link_clk        frames with valid clear
frames_truncated     32     out  link_clk        frames ended by a falling flag
frames_empty         32     out  link_clk        empty frames
link_data_out        8      out  link_eclk       pair j, to an LVDS25 output
link_frame_out       1      out  link_eclk       frame pair
link_clock_out       1      out  link_eclk       forwarded clock pair
===================  =====  ===  ==============  ===================================

The counters wrap at 2^32. They change in the link domain, so the host port
must capture them with a handshake rather than bit by bit.

3.7.3 Demapper and Packer
~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane with dec_valid set gives its tone's b Gray bits, the in-phase
bits first and each axis most significant bit first (section 2.4). A lane
with dec_valid clear, or with b = 0 or 7, adds nothing, whatever its other
inputs hold. The six fields of a column are concatenated in lane order,
which is tone order, in a tree of three registered stages, so a column
yields 0 to 36 bits. The tone fields, the merge stages and the append to
the accumulator are functions of the package ``gray_pkg``, which the PRBS
checker of section 3.8.4 calls as well.

An accumulator appends each column to the bits still held and writes a
64-bit entry whenever 64 bits are complete. The first bit of the symbol is
bit 63 of the first entry, so bits 63 to 32 form payload word 2n and bits
31 to 0 word 2n + 1. Because a column adds at most 36 bits and fewer than
64 remain held, at most one entry is written a cycle, which is two payload
words. A full pass of 2,970 bits thus takes the same 86 cycles as the lanes.

At dec_end the remaining bits are padded with zeros into a last entry,
which is written in the following cycle. The next pass cannot write an
entry in that cycle because its first column holds at most 36 bits. The
descriptor is written together with the last full entry. Table 3.7.3 gives
its fields.

==========  =====  ==================================================
Field       Bits   Content
==========  =====  ==================================================
number      45:14  tag number
epoch       13:10  tag epoch
table       9      dec_table
ready       8      dec_table_ready
tag_lock    7      tag lock bit
count       6:0    payload words, ceil(bits / 32), 0 to 93
==========  =====  ==================================================

A pass is admitted or dropped whole at its first column. It is admitted
when the frame FIFO has at least 49 free entries and the descriptor FIFO
at least two. A full pass needs 47 entries, and the free count used is one
cycle old and does not yet include the tail of the pass before. A dropped
pass pulses symbol_dropped and never reaches the link.

3.7.4 Frame and Descriptor FIFOs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both FIFOs carry binary pointers across in Gray code through
``cdc_gray`` and register the decoded pointer once more in the receiving
domain. A pointer moves by at most one step a cycle, so every synchronized
value is a pointer that really existed. The full flag of the write side is
a register computed from the next write pointer. It can be late to clear
but never late to set, because the read pointer seen by the write side only
moves on. The frame FIFO is 256 entries of 64 bits in two EBRs with a
registered read, and the descriptor FIFO is 16 entries of 46 bits in
distributed RAM, read without a register.

The frame FIFO depth follows from the worst occupancy. Symbols arrive at
least 86 tone cycles (114.7 link cycles) apart, and a full-load frame
occupies the link for 97 cycles, so the framer always finishes a symbol
before the next one is complete. At the moment a full symbol is complete,
the FIFO holds its 47 entries and the first entries of the next symbol.
The worst case adds a truncated frame, whose remaining entries are skipped
at one entry a cycle (at most 47 cycles) while the next symbol is written,
and an empty frame of four words ahead of it. Table 3.7.4 gives the
resulting budget.

======================================  ==========
Contribution                            Entries
======================================  ==========
complete symbol being framed            47
next symbol, written meanwhile          47
pointer synchronization, 4 link cycles  3
empty frame and frame start             4
Worst occupancy                         101
Depth                                   256
======================================  ==========

The depth leaves 2.5 times the worst occupancy and costs no more EBRs than
a depth of 101 would, because the 64-bit width already takes two EBRs. The
highest occupancy seen in the unit testbench was 51 entries, in a run of
full-load passes back to back.

The descriptor FIFO holds at most three descriptors at a time by the same
argument, against 16 entries.

3.7.5 Framer
~~~~~~~~~~~~

The framer sends the word sequence of section 5.1 with no gap between
the words of a frame. It starts a data frame at a frame boundary when a
descriptor is present and the frame FIFO holds all the entries that its
count needs. Both conditions are registered, and any pop or read in the
same cycle clears them, so a stale level never starts a frame. Frames may
follow one another with no idle word between them.

The status word takes the live flags of the cycle in which it is formed.
Its valid flag is set when the tag shows lock, the table is ready, both
live flags are high and the frame is complete. The live flags are symbol
lock through ``cdc_bit`` and adc_clock_good of the monitor, delayed by two
registers because the monitor is placed by the ADC bank and the framer by
the link bank. Symbol lock is taken as 0 while adc_clock_good is low,
because a stopped ADC clock leaves the sync unit's lock flag frozen. The
AND of the two is the live condition, and a fall of it is handled as
follows.

* A fall while a data or empty frame is in flight, from its header to its
  last payload word, ends it at once. The number word is always sent, the
  status word follows with valid clear, and truncated is set when payload
  words were left out. The header keeps the full count. The entries that
  were not sent are then skipped one a cycle, and the next data frame
  waits until they are gone.
* A fall at any other time, including during a status or CRC word with
  valid set, starts an empty frame at the next boundary.

Either way the first status word after a fall carries the invalid mark. Out
of a link reset a low live condition counts as a fall, so an empty invalid
frame starts at once. Empty frames are also sent when no descriptor has
been present for 264 link cycles, and then every 132 cycles until one
arrives. The 264 cycles count from the last descriptor or from the end of
the reset, and an empty frame sent for a fall does not restart them. An
empty frame carries type 01, table 0, count 0, the number and epoch of the
last data frame (0 after reset) and the two live flags. The counters
advance when a status word is formed.

The framer has four stages. The first chooses the word and reads the FIFO
two cycles ahead of the word, the second forms the word from the FIFO
output registered in the fabric, the third forms the share of the word in
the CRC step, and the fourth closes the CRC and drives link_word and
link_code. Table 3.7.5 gives the delay from the edge at which the live
condition falls at the framer to the first bit of the invalid status word
at the pins. Symbol lock takes two to three more link cycles through its
synchronizer.

========================================================  ============
Framer state at the fall                                  Link cycles
========================================================  ============
number or payload word of a data frame                    5.5
idle                                                      7.5
status word with valid set, empty frame after the CRC     8.5
========================================================  ============

The last word of a full-load frame leaves the pins 1.16 us after dec_end of
its pass, of which 0.97 us is the frame itself. The rest is the packer
pipeline of six tone cycles, the pointer crossing of about four link
cycles, the framer stages and the serializer.

3.7.6 Serializer and Forwarded Clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each pair has its own ODDRX2F on ECLK link_eclk (200 MHz) and SCLK
link_clk (100 MHz). D0 is sent first, so pair j takes word bits 4j+3,
4j+2, 4j+1 and 4j on D0 to D3, and the frame pair takes link_code bits 3
to 0. Every pair runs at 400 Mb/s.

The clock pair sends the fixed pattern 1010, a 200 MHz clock whose edges
coincide with the bit boundaries of the data. The receiver delays it by a
quarter of its period (1.25 ns, half a bit) and samples every pair on both
of its edges. It finds the word boundary on the frame pair, where the first
1 after reset or after a run of idle codes is bit 3 of a header code, and
checks it on every header (1111) that follows.

The ODDRX2F reset is link_rst or gear_rst, the gearing reset of the edge
clock start-up sequence (section 7.5), which runs at the top level.

3.7.7 Output Interface Timing Budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing budget of one bit at the receiver, across the ten output pairs
on grade 8 and grade 7, is given in section 2.4 (Output Link Budget) of
the interface document.

3.7.8 ADC Clock Monitor
~~~~~~~~~~~~~~~~~~~~~~~

A 10-bit counter on sample_clk runs from power-up with no reset, because a
counter held in reset with the sample domain would look exactly like a
stopped clock and keep the domain in reset for ever. ``cdc_gray`` carries
it into the link domain. Every 32 link cycles (0.32 us) the monitor takes a
sample and checks two increments, over the last window and over the last
eight windows.

The accepted ranges follow from the nominal ratio of 1 between sample_clk
and link_clk. Each sample is late by up to one sample-clock period, because
a Gray bit changing at the link edge may be taken before or after its
change, and a window of T periods contains T r +/- 1 edges for a rate
ratio r. The observed increment thus lies strictly between T r - 2 and
T r + 2. With both clocks within +/-100 ppm, r is within 200 ppm of 1 and
T r moves by at most 0.06 counts. Table 3.7.6 gives the checks.

==============  ======  ===========  ==================  ====================
Check           T       Accepted     Always caught when  Caught within
==============  ======  ===========  ==================  ====================
short           32      30 to 34     r < 0.875 or        2 windows (0.64 us)
                                     r > 1.125
long            256     254 to 258   r < 0.984 or        9 windows (2.88 us)
                                     r > 1.016
==============  ======  ===========  ==================  ====================

A stopped clock gives an increment of 0 and is caught by the short check
in the second window at the latest. A clock at a wrong rate inside the
short range is caught by the long check once enough of its eight windows
run at that rate. A rate just beyond the long limits is therefore marked
up to 2.88 us after it changes, later than the specification's 2.64 us,
while a 3 % error was caught in 0.98 us in the testbench. Rates between
0.984 and 0.996 of nominal, and between 1.004 and 1.016, may pass. A
sample clock four times too fast would alias in the 10-bit count, which no
ADC setting can produce.

adc_clock_good falls on the first window that fails and rises after 16
passing windows in a row. The range checks are registered in the cycle
after the window's sample and applied in the next, so adc_clock_good
changes two link_clk cycles (20 ns) after the sample that decides it. The ADC start-up sequence (section 7.5) stops
sample_clk for about 120 ns on purpose, so it holds ``pause`` high from
its first step until 200 ns after the edge clock restarts. A window
judged during the pause leaves adc_clock_good as it is and empties the
history. Until the history is full again only the short check can drop
the clock, and the streak restarts. The short check applies again from
the third window after the pause and the long check from the tenth, so a
clock lost just after a sequence is marked up to 0.96 us after the pause
ends, and a rate error inside the short range only after 3.2 us.

The first nine windows after a link reset fail by rule, because their long
check would reach back to before the reset, so adc_clock_good first rises
25 windows (8 us) after link_rst.
sample_reset_req is the inverse of adc_clock_good. At the top level the
sample domain is held in reset while the clock is bad and until the
start-up sequence that follows adc_clock_good has finished, 0.34 us
later. After a stopped clock returns at its nominal rate,
the first window that passes both checks ends at the ninth sample after
the return, so the release comes 23 to 24 windows (7.36 to 7.68 us) after
the return. After a clock at a slightly wrong rate returns, windows that
span the change can pass, and the release can come up to eight windows
earlier.

3.7.9 Resets
~~~~~~~~~~~~

Each domain's reset clears its own side of both FIFOs, and a
``reset_sync`` carries it to the other side, where it asserts at once and
releases three cycles of that clock later. Both ends of a FIFO are
therefore in reset together, and no pointer survives into the other side's
reset. Table 3.7.7 gives what each reset does to the unit.

=========  =====================================  ================================
Reset      Tone side                              Link side
=========  =====================================  ================================
tone_rst   the packer drops the pass in progress  a data frame in flight ends at
           and takes the first dec_start in the   once with a truncated status
           cycle after tone_rst falls             word with valid clear, and the
                                                  FIFO contents are dropped
link_rst   the packer drops the pass in progress  the framer sends idle words, and
           and any pass that starts within three  a frame in flight is cut with no
           tone cycles after link_rst falls       status or CRC word
=========  =====================================  ================================

The synchronizer of the lock flag is reset low with the link side, so the
first frame after a link reset is the empty invalid frame of section 3.7.5.
The clock monitor is not reset by RESET.link (section 7.2), so
adc_clock_good keeps its value and frames are valid again as soon as the
lock flag has crossed. The receiver must discard a frame that ends without
its CRC word. The sample-side counter of the monitor is never reset.

3.7.10 Clock Crossings
~~~~~~~~~~~~~~~~~~~~~~

Table 3.7.8 lists every crossing of the unit. The FIFO entries cross inside
the EBR or the distributed RAM, and an entry is read only after its write
pointer has passed the Gray synchronizer and the extra register, at least
three link cycles after the write. The delays are the worst that the grade 7,
seed 1 run reports for each pair of clocks, so they bound every timed path
of that pair. The top-level flow checks them against one period of the
faster clock.

========================  ====================  =====================  ============
Signal                    Clocks                Kind                   Worst delay
========================  ====================  =====================  ============
FIFO write pointers       tone_clk to link_clk  ``cdc_gray``           1.30 ns
FIFO read pointers        link_clk to tone_clk  ``cdc_gray``           1.32 ns
sample-clock count        sample_clk to         ``cdc_gray``           1.31 ns
                          link_clk
FIFO entries              tone_clk to link_clk  dual-clock RAM         inside RAM
sym_lock                  sample_clk to         ``cdc_bit``            at top level
                          link_clk
tone_rst, link_rst        to the other clock    ``reset_sync``         not timed
========================  ====================  =====================  ============

sym_lock comes from an input port in the out-of-context run, so its path
is timed only in the top level. The resets assert asynchronously and
release through three flip-flops, so their routed delay is not bounded.

3.7.11 Model
~~~~~~~~~~~~

``dmt.demap.demap`` returns the payload bits of a symbol from its
per-tone b and level indices, and ``dmt.demap.pack`` returns the 32-bit
words. ``dmt.framer`` gives ``crc32``, ``data_frame``, ``empty_frame`` and
``parse_link``. ``data_frame`` takes the live flags and the number of
payload words sent before a truncation, which the RTL decides from the
arrival time of a flag or a tone reset. A truncated frame is never valid.
``empty_frame`` also takes the live flags, as keyword arguments that are
set by default. ``parse_link`` returns one dict per frame with the header,
status and payload fields and a list of errors, and raises ValueError on a
code that breaks the frame sequence.

3.7.12 Verification
~~~~~~~~~~~~~~~~~~~

``make test-link`` runs the cases of Table 3.7.9 in Verilator with the
tone, link and sample clocks drifting independently (0.3 %, 0.1 % and
0.1 % peak). The testbench deserializes the pins with the forwarded clock
through the behavioural ODDRX2F of ``tb/prim``, and ``run_link.py`` parses
the words with ``parse_link`` and compares every frame with the model,
taking the live flags and truncation point from the frame itself.
Decisions come from the model with random tags, tables and readiness, and
lanes with dec_valid clear carry random values. Every case requires the
symbols to appear in order, and only the reset cases may lose symbols, at
most the three around the reset.

=============  ==================================================================
Case           Checks beyond the model comparison
=============  ==================================================================
random         random b from 0 to 6, no empty or truncated frame in traffic
full_burst     6 bits on all 495 data tones, passes back to back
full_pairs     full load, passes 86 and 112 tone cycles apart
light          about 8 % of tones with 1 or 2 bits
zero           zero-bit symbols, frames with count 0
lock_frame     symbol lock falls during a frame, exactly one truncated frame
lock_gap       symbol lock falls between frames, an empty frame marks it
lock_sweep     16 falls stepped across full-load frames, one a cycle around
               the status word
clock_stop     sample clock stopped for 6 us, caught, released again
clock_slow     sample clock at 83 MHz for 8 us, caught by the short check
clock_near     sample clock at 97 MHz for 8 us, caught by the long check
quiet          no symbol for 13 us, first empty frame 264 to 272 cycles after
               the last data frame, then exactly every 132 cycles
tone_reset     tone_rst in mid-pass while a frame is in flight, next pass in
               the first cycle after the reset
link_reset     link_rst in mid-frame, and again at the end of the first pass
               of a pair so that the second starts during the reset
pause          three 120 ns sample clock stops, each inside a 320 ns monitor
               pause, adc_clock_good never falls and no frame shows a live
               flag low. With the pause held low the case fails at the first
               stop
=============  ==================================================================

Testbench assertions check, in every case, that the status word that first
shows a live flag low ends at the pins within 90 ns of the fall at the
framer, that every pass is closed within 8 tone cycles of its dec_end, that
no pass is dropped for want of room, and that sample_reset_req is the
inverse of adc_clock_good. ``run_link.py`` also requires every data frame
to leave the pins within 1.3 us of the dec_end of its pass. In the clock
cases the monitor must drop adc_clock_good within 2.64 us. Table 3.7.10
gives the figures of the last run.

=============  ===========  ===============  ================  ==============
Case           Mark delay   Clock lost       Clock good after  Latency
                            after            return
=============  ===========  ===============  ================  ==============
full_burst                                                     1,157 ns
lock_frame     53 ns                                           1,156 ns
lock_gap       73 ns                                           256 ns
lock_sweep     53 to 83 ns                                     1,156 ns
clock_stop     53 ns        340 ns           7.46 us           724 ns
clock_slow     53 ns        340 ns           7.38 us           715 ns
clock_near     73 ns        980 ns           6.74 us           726 ns
link_reset     73 ns                                           711 ns
pause                                                          727 ns
=============  ===========  ===============  ================  ==============

The highest frame FIFO occupancy was 51 entries, in full_burst and the
other full-load cases. With the sample clock stopped, the first invalid
mark left the pins 0.46 us after the stop. The cases also passed with
seeds 2 to 5 of ``run_link.py``.

``make icarus-link`` runs six of the cases (random, zero, lock_gap,
clock_stop, tone_reset and link_reset) in Icarus with four-state values,
where an assertion also requires every output of the unit to be known in
every cycle after the resets. All six pass. The same check failed at once
when the reset of frames_sent was removed in a copy of the framer.

``make cover-link`` runs all cases with line coverage and fails below 90 %
of the RTL lines. The last run covered 293 of 302 lines (97.0 %). The lines
not counted are the case items of the Gray field function and two
state-machine items, which Verilator attributes to no cycle after inlining.
With the zero case alone the target reported 88.4 % and failed.

``make plant-link`` builds six copies of the design, each with one planted
fault, and fails unless the cases catch every one. The faults are binary
instead of Gray code, an empty-frame period of 133 cycles, no empty frame
on a falling flag, a long-check range too wide, a CRC seeded with zero and
a data pair sent least significant bit first.

The following were not run. The output timing budget (section 2.4 of the
interface document) is not checked by any run. The ODDRX2F model follows the documented bit order but
not the start-up sequence of the real cell. No gate-level simulation of the
unit was made.

3.8 SNR, PRBS Counters and Snapshot
-----------------------------------

3.8.1 Design
~~~~~~~~~~~~

The unit watches the lane without acting on it. In the tone domain it sums
the error power of every tone over 2^m symbol passes into one of two banks,
so the host always reads a complete period, and it checks the payload of
every pass against the PRBS-31 of section 2.6. In the sample domain it
stores 32,768 raw ADC samples from the capture output, starting at the
window of the first symbol of a pair, together with the position of every
window and the tags of every pair that the sync unit forms from them. The
model then rebuilds those pairs exactly and can run the rest of the lane
chain on them. The host sees the unit through registers at 0x0060 to 0x008F,
through the tone memory window at tone addresses 0x0800 to 0x0BFF, and
through the posted snapshot window at 0x8000 to 0xFFFF.

Table 3.8.1 lists the modules.

======================  ======================  ===================================
Module                  Clock                   Function
======================  ======================  ===================================
``monitor_snr``         tone_clk                error power banks, SNR requests
``monitor_prbs``        tone_clk                Gray bits, PRBS-31 checker, counts
``monitor_snapshot``    sample_clk              word store, window and tag records
``monitor``             host, tone, sample      the above, registers and crossings
======================  ======================  ===================================

3.8.2 Ports
~~~~~~~~~~~

The decision and error inputs are those of Table 3.6, and the SNR request
port follows Table 3.7 for the addresses 0x0800 to 0x0BFF. Table 3.8.2 gives
the other ports of ``monitor``.

===============  =====  ===  ==========  =========================================
Port             Width  Dir  Clock       Meaning
===============  =====  ===  ==========  =========================================
host_clk         1      in               50 MHz register clock
host_rst         1      in   host_clk    host domain reset
sample_down      1      in   host_clk    sample domain in reset (STATUS bit 4)
tone_down        1      in   host_clk    tone domain in reset (STATUS bit 5)
bus_valid        1      in   host_clk    register access of the quad-SPI slave
bus_write        1      in   host_clk    the access is a write
bus_addr         16     in   host_clk    register address
bus_wdata        32     in   host_clk    write data
bus_hit          1      out  host_clk    bus_addr was in a range of the unit at
                                         the last edge (registered)
bus_refused      1      out  host_clk    bus_hit and the range's domain in reset
bus_rdata        32     out  host_clk    read word registered from bus_addr,
                                         zero when refused
word             64     in   sample_clk  capture output (Table 3.1)
word_valid       1      in   sample_clk  capture output valid
win_start        1      in   sample_clk  a symbol window capture starts
win_lane         3      in   sample_clk  sample lane of the window's first sample
win_second       1      in   sample_clk  the window is the second of its pair
win_number       32     in   sample_clk  tag number of the window's symbol
pair_first       1      in   sample_clk  fft_first of the sync unit
pair_tag_a, _b   2x55   in   sample_clk  fft_tag_a and fft_tag_b
===============  =====  ===  ==========  =========================================

The win_* ports are outputs that the symbol sync must provide. win_start is
a registered copy of the cycle in which the sync starts to write a window
into its pairing buffer, so it is asserted exactly two sample_clk cycles
after the capture output presented the word that follows the word holding
the window's first sample. win_lane, win_second and win_number are the
window's start lane, pair half and tag number, held in the capture queue
entry and registered with win_start.

3.8.3 Per-Tone SNR
~~~~~~~~~~~~~~~~~~

For every column of a data pass, each lane presents err_re and err_im when
err_valid is set. Each component is clipped to plus or minus 2,047 and the
tone's power is p(k) = e_re^2 + e_im^2, or zero when err_valid is clear.
A tone whose tap is held (freeze, lock lost, table not ready, b = 0 and
a = 0) therefore adds nothing. The clip only acts on errors larger than
the slicer amplitude of every practical loading, where the SNR is below
0 dB.

A period is 2^m passes, where m is SNR_CONTROL.period_log2 taken at the
first pass of the period and limited to 13. The first pass of a period
writes p(k) into every entry of its bank, and later passes add to it, so no
bank is ever cleared. Period j fills bank j mod 2, and the count of
complete periods steps with the last write of a period, which makes that
bank the result bank. The accumulator has 36 bits, and it cannot overflow
because 2^13 x 2 x 2,047^2 is below 2^36.

Each lane keeps its two banks in one EBR (256 x 36, bank b column c at
address 128 b + c). A column is read in its first cycle and written back
four cycles later, and the next visit of the same entry is 86 cycles away.
The squares use one MULT18X18D each, twelve in all.

The host reads tone k at tone address 0x0800 + k (k = 0 to 511). Table
3.8.3 gives the read word. Addresses 0x0A00 to 0x0BFF read as zero and
writes anywhere in the range are completed without effect.

=========  ============================================================
Bits       Content
=========  ============================================================
47:36      complete periods at the time of the read, modulo 4,096
35:0       sum of p(k) over the last complete period
=========  ============================================================

A read takes the bank memory only in a cycle in which no pass column is in
the first four stages. It then reads the result bank of that cycle and
tags the word with the period count of the same cycle. A read that meets a
bank swap therefore returns either the whole previous period or the whole
new one, never a mix, and bits 47:36 tell which. Before the first period
completes the tag is 0 and the value has no meaning. A read needs four
idle cycles between passes. In steady traffic a pair leaves about 26 of its
198 cycles idle, so a read waits at most for the end of the pair in flight.
While the lanes work off a backlog of pairs with shorter gaps, reads wait
until the backlog clears.

The SNR of tone k follows from the period sum S(k) as
10 log10(2^m P(k) / S(k)), where P(k) is the decision power of the tone in
the same slicer units.

3.8.4 PRBS Checker
~~~~~~~~~~~~~~~~~~

The checker takes the decisions of Table 3.6 directly, so it sees every
pass, including one that the packer drops for lack of FIFO room. It forms
the Gray bits of each tone with the demapper's functions (section 3.7.3),
concatenates the six tones of a column into a chunk of 0 to 36 bits in
payload order, and gathers the chunks into 64-bit entries. The payload is
continuous from one symbol to the next, so bits left over at the end of a
pass wait for the next pass. The checker works on whole entries, which
keeps a variable shift out of its history loop.

A pass is checked only when its tag shows lock, its table was ready and its
tag number is one above that of the previous pass. Any other pass is
skipped whole, empties the gatherer and sends the checker back to search,
because the bit stream has a gap there. A table swap needs no special
handling, because the payload stays continuous across it.

Table 3.8.4 gives the checker states. The history is the last 31 bits, and
bit n of the stream is predicted as bit n - 31 XOR bit n - 28.

=========  ==============================================================
State      Behaviour
=========  ==============================================================
search     The first entry after a restart only loads the history. Each
           later entry is checked against its own stream, and an entry
           with no failing bit locks the checker. Nothing is counted
locked     The history runs as the local generator. Each entry is
           compared with 64 generated bits and counted in bits and
           errors. Entries form blocks of 16 (1,024 bits). When the fourth
           entry of the next block arrives and the block had more than 128
           errors, the checker unlocks and that entry loads the history
=========  ==============================================================

The block test waits for the fourth entry because the error count of an
entry reaches the block sum four cycles after the entry, and entries can
arrive in consecutive cycles. The first three entries of the next block are
therefore counted even when the test then unlocks the checker.

A single bit error in the stream counts as one error while locked. The
counters are 48 bits of checked bits, 32 bits of errors and 16 bits of lock
acquisitions, all wrapping, and the bits and errors of an entry are added
in the same cycle. The host writes PRBS_CONTROL to copy them. The tone
domain copies all three in the cycle the command arrives, and a clear in
the same command keeps that cycle's own increment, so a copy and clear in
traffic loses no count. The copy returns by handshake. A read therefore
never sees a count in the middle of an increment, and the three values
always belong to the same cycle. Up to 63 bits wait in the gatherer and
are not yet counted.

3.8.5 Snapshot
~~~~~~~~~~~~~~

A start from SNAP_CONTROL arms the unit, which then writes every valid
capture word into a 4,096-word ring (16 EBRs of 4,096 x 4). The first
win_start with win_second clear and at least two words written after the
start fixes the first word, which is the word holding the window's first
sample. The capture ends when 4,096 words from it have been written, which
is 32,768 samples. A window starts every 1,056 samples, so the store holds
31 whole windows, and the 15 whole pairs among them can be replayed.

While the capture runs, each win_start records the window's tag number and
its position (8 x word offset + win_lane), up to 32 windows. Each
pair_first records the pair's two tags when the tag number of the first is
not below that of the first window, up to 16 pairs, in the cycle after
pair_first from registered tags and a registered compare, because the
compare on the route from the sync unit missed sample_clk on a grade 7
seed (run release-2.4). Pairs formed from
earlier windows are left out this way. A pair comes out of the sync about
30 cycles after its second window ends, so every pair of the 30 windows
before the last is recorded before the capture ends.

Table 3.8.5 gives the snapshot window. Each host read of an address
0x8000 + a posts a read of item a and returns SNAP_RDATA, the result of the
previous posted read. SNAP_STATUS.read_pending is set until the new result
is in SNAP_RDATA, which takes at most about 200 ns (four host_clk cycles of
crossing and five sample_clk cycles of read), less than one quad-SPI
frame.

=================  =========================================================
Address            Content
=================  =========================================================
0x8000 + 2i + h    samples 4h to 4h + 3 of word i, sample s in bits
                   8s + 7 to 8s, i = 0 to 4,095
0xA000 + 2j        tag number of window j, j = 0 to 31
0xA001 + 2j        bit 31 recorded, 14:0 position of the first sample
0xA080 + 2t        tag number of tag t, tag 2p and 2p + 1 of pair p
0xA081 + 2t        bit 31 recorded, 22:18 backoff, 17:0 tag bits 17:0
                   (Table 4.1)
0xA0C0             31:16 pairs recorded, 15:0 windows recorded
other              zero
=================  =========================================================

A window read that reaches the sample domain while a capture is armed or
running is refused: SNAP_RDATA becomes zero and SNAP_STATUS.refused is set.
So is a read while another is in flight or while the sample domain is in
reset. A start while a capture runs is ignored.

The model replays the snapshot with ``monitor.replay(samples, windows,
tags)``, which returns for every recorded pair whose two windows lie wholly
in the store the tuple (tag_a, tag_b, a, b) that ``sync.SymbolSync`` gave
for it. The lane chain can be run from there.

3.8.6 Registers
~~~~~~~~~~~~~~~

Table 3.8.6 gives the registers of the unit. They sit in host_clk.

=======  =============  ======  ===========  ===================================
Address  Name           Access  Bits         Field
=======  =============  ======  ===========  ===================================
0x0060   SNR_CONTROL    RW      3:0          period_log2 m, reset 8
0x0061   SNR_STATUS     RO      15:0         complete periods
0x0070   PRBS_CONTROL   WO      0            copy the counters
                                1            clear the counters. Alone it
                                             takes no copy, and with bit 0
                                             the copy is taken in the cycle
                                             of the clear
0x0071   PRBS_STATUS    RO      0            checker locked, live
                                1            copy present since the last copy
                                             command
                                2            command in flight
                                31:16        lock acquisitions, copied
0x0072   PRBS_BITS_LO   RO      31:0         checked bits 31:0, copied
0x0073   PRBS_BITS_HI   RO      15:0         checked bits 47:32, copied
0x0074   PRBS_ERRORS    RO      31:0         bit errors, copied
0x0080   SNAP_CONTROL   WO      0            start a capture
0x0081   SNAP_STATUS    RO      0            capture armed or running
                                1            a complete snapshot is held
                                2            a posted read is in flight
                                3            the last window read was refused
0x0082   SNAP_RDATA     RO      31:0         result of the last posted read
=======  =============  ======  ===========  ===================================

A PRBS command written while another is in flight is dropped. A read of a
tone-domain register while the tone domain is in reset, or of a
sample-domain register or the snapshot window while the sample domain is
in reset, returns zero and asserts bus_refused.

3.8.7 Crossings and Resets
~~~~~~~~~~~~~~~~~~~~~~~~~~

Table 3.8.7 lists the crossings of the unit.

=============================  ==================  ===========================
Signal                         Clocks              Kind
=============================  ==================  ===========================
period_log2                    host to tone        control word (section 7.3)
complete periods               tone to host        Gray counter
PRBS command and copy          host to tone, back  toggle handshake, data held
checker locked                 tone to host        two-flop level
snapshot start                 host to sample      toggle, acknowledged
snapshot read and result       host to sample      toggle handshake, data held
capture busy and done          sample to host      two-flop level
=============================  ==================  ===========================

Busy and done are flip-flops set on the same edges as the capture state,
so no decode of the state reaches their synchronizer. The start
acknowledge is delayed three sample cycles after the state changes, so
busy and done have crossed when the host sees it, and SNAP_STATUS never
shows an idle gap after a start. period_log2 is taken only at the start of
a period, and a new value applies from the first period that starts at
most 233 ns after the write.

A reset of the tone domain clears the banks' state (the period count and
pass count, not the memories), the checker and its counters. A reset of the
sample domain drops a capture in progress and the records, and the held
snapshot with them. In both cases the host end of each crossing is held in
reset while the domain's STATUS bit is set, and the domain end stays in
reset until the host end has seen it, so no command or read crosses a
reset.

3.8.8 Resources and Timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

Table 3.8.8 gives the out-of-context figures of ``monitor`` with all three
clocks held to 133 MHz, seed 1 (run ooc-monitor). LUT counts are LUT4
sites, with a carry cell counted as two and a 16 x 4 RAM as four.

=====================  =====  =====  ====  =====  ==========  ==========
Part                   LUT4   FF     EBR   MULT   tone_clk    sample_clk
=====================  =====  =====  ====  =====  ==========  ==========
Customer estimate      3,000         20    0
Grade 8                3,612  2,539  22    12     159.2 MHz   183.1 MHz
Grade 7                                           139.4 MHz   156.5 MHz
=====================  =====  =====  ====  =====  ==========  ==========

The unit exceeds the estimate in three places. The SNR banks need one EBR
per lane because six tones are updated every cycle, which with the 16-EBR
store gives 22. The twelve squares use multiplier blocks, because squarers
in logic cost about 250 LUTs each. The PRBS chunk tree, about 680 LUTs,
repeats the demapper's own and could take the packer's merged column
instead.

Every register-to-register path of the PRBS checker, including its
history loop and the 64-bit error count, was cut until grade 7 met
133 MHz. ``make ooc-monitor`` now holds each clock a third above its own
rate, so tone_clk is held to 100 MHz, sample_clk to 133 MHz and host_clk
to 67 MHz. On grade 7 the unit reaches 132.80 MHz on tone_clk,
158.15 MHz on sample_clk and 264.76 MHz on host_clk, and on grade 8
161.42, 182.08 and 255.30 MHz (run flow-grade7).

3.8.9 Verification
~~~~~~~~~~~~~~~~~~

The testbench (``make test-monitor``) drives 60 data passes with random
loading, random errors (2 % of them beyond the clip) and PRBS-31 payload,
with a table swap halfway. One pass is removed, one has lock clear, one
carries random bits and twelve decisions are flipped. The sample domain
takes the ADC words of a 64-symbol lane model case, with the windows and
pairs that the sync model formed from them, and gaps in word_valid. It
checks:

- about 25,000 SNR reads of random tones issued throughout the run, each
  against the model's result for the period in its tag;
- the PRBS counters, a copy with clear, and the cleared counters;
- every word of the snapshot and its records, with a read refused during
  the capture;
- a tone reset in mid-pass and a sample reset in mid-capture, each with an
  access in the first host cycle after it ends.

``tb/unit/monitor/check_replay.py`` then replays the snapshot that the
testbench read out and compares the rebuilt pairs with those of the sync
model. The run passes all 13 testbench checks and the replay of 15 pairs.
Table 3.8.9 lists the faults planted in copies of the RTL, each of which
made at least one check fail.

=====================================================  =========================
Planted fault                                          Caught by
=====================================================  =========================
first pass of a period adds to the stale bank          SNR reads
period count steps by two                              SNR periods, SNR reads
period count kept through a tone reset                 first access after reset
generator tap 27 instead of 28                         PRBS counters
block unlock threshold 1,000 instead of 128            PRBS counters
clear ignored by the bit count                         PRBS cleared
bit count kept through a tone reset                    PRBS after tone reset
tone registers not refused in a tone reset             SNR status refused
first snapshot word one address late                   snapshot words, replay
window read not refused during a capture               read refused
busy never set                                         busy after start
done never set                                         snapshot done
capture state kept through a sample reset              sample reset
=====================================================  =========================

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
``cdc_word``         any two                 control words by request and acknowledge
``host_port``        host_clk                register file, flags, read words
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
bus strobe with the held write flag and data copied alongside. The held
address is copied on every edge and has settled one edge before the
strobe. Each register group registers its own read word and address match
from that copy, and on the edge after the strobe the read data register
takes the OR of the words. The groups are the control and status
registers, the ADC setup and memory window registers, the sync and deskew
words, the counters of the three domains and the monitor unit. The read
data register is cleared while host_rst is asserted, so a read during a
board reset returns zero. The SCLK
side loads its output shift register from the read data register on the
rising edge that ends the sixth dummy cycle. Section 3.2 of the interface
document gives the argument for the address copy and its Table 3.5 the
budget (19.992 ns left of 120 ns at 50 MHz).

Every read nibble is launched on the rising edge ahead of the one at which
the host samples it, from four output registers that nextpnr places in the
I/O cells of the io pins (``syn_useioff``, set by the IO_REGISTERS
parameter at the top level only). The read path then has a whole SCLK
period, and its clock-to-pin delay is that of the I/O cell alone. The
output enable is a fabric flop, because the pad takes it inverted and a
flop can only be placed in the I/O cell when it drives the pad directly.
The enable rises with the first nibble and is cleared asynchronously by
cs_n.

The bus strobe, address and data are also ports of ``host_port``, and the
monitor unit registers its own hit and read word from them. Its word joins
the OR while its hit is set. The refusal is taken in the strobe cycle from
the registered hit and the live domain state, in the monitor as in the
host port's counter group, so an access whose strobe rises in the first
cycle after a reset ends is carried out. A refused access reads zero and
sets ERROR.access_refused in that cycle only.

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
through ``cdc_bit``. Alignment and symbol lock are then masked by the
sample domain's host view (``sample_down``), because their registers keep
their values while sample_clk is stopped. The lock and clock loss flags are
set on the falling edge of the level that STATUS shows. Single-cycle
events of other domains cross through ``cdc_pulse``, whose source toggle is
never reset, so a reset of the source domain cannot produce a false event.
The events are a split drop, a frame FIFO drop and a step of
stat_not_ready, which is the table not ready event, so a symbol held only
because its pilot fit was refused does not raise it. Counters cross
through ``cdc_gray``, one instance per counter. The control words cross the
other way through ``cdc_word`` (section 7.3).

3.9.5 Resources and Latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Table 3.9.2 gives the latencies at the nominal clocks.

=====================================  ================================
Path                                   Latency
=====================================  ================================
Last SCLK edge of a write to register  at most 90 ns
Last address nibble to read data       at most 90 ns, 110 ns allowed
Control register to tone domain        at most 233 ns (section 7.3)
Control register to sample domain      at most 200 ns (section 7.3)
Table request, queue to completion     about 220 ns
Tap request, queue to completion       up to two symbol periods
RESET clear to STATUS out of reset     about 220 ns (tone)
=====================================  ================================

Out of context (``make ooc-host``, each clock a third above its own rate,
run host-read), the unit takes 1,676 LUTs (1,598 LUT4 and 39 carry
cells), 1,328 flip-flops, two block RAMs for the request queue and no
multipliers. The registered read words add 127 flip-flops to the unit, and
the monitor's word and hits add 35 to the monitor. The control word
crossings sit at the top level and are not included, and out of context
the read data registers stay in the fabric. Table 3.9.3 gives the achieved
frequencies.

=========  ==========  =========  =========
Clock      Constraint  Grade 8    Grade 7
=========  ==========  =========  =========
host_clk   67 MHz      168.4 MHz  138.5 MHz
qspi_sclk  67 MHz      215.8 MHz  193.6 MHz
tone_clk   100 MHz     303.7 MHz  296.0 MHz
=========  ==========  =========  =========

3.10 Resource Baseline
----------------------

The move to speed grade 7 may grow each unit by at most a tenth over
release 1.0 (commit 4307922). Every unit is measured in two ways, and the
verdict is taken on the first.

For the units alone, each unit is synthesized by itself, starting from its
module with the parameters of its top-level instance and with the
``synth_ecp5`` options of the whole lane. The lane is read with its
hierarchy kept for this. The link unit is the sum of its two instances
(``link`` and ``serializer``), and ``snr`` is the monitor (``observe``).
The FFT pipes, equalizer lanes and split banks sit inside their unit's
module and are synthesized with it. The top level is synthesized with every
unit as a black box and counted as ``top``.

For the count by name, the whole lane is synthesized flat (``make synth``),
and a cell belongs to the unit whose top-level instance starts its name.
The cells of no unit (crossings, reset copies and start-up sequencers of
the top level) are counted as ``top``.

In both, the LUT column counts LUT4 sites, a carry cell as two and a
16 x 4 distributed RAM as four. Table 3.10.1 gives release 1.0 as units
alone, synthesized from 4307922 by ``make check-growth`` (run
growth-alone).

=========  ======  ==========  ===  ====
Unit       LUT     Flip-flops  EBR  MULT
=========  ======  ==========  ===  ====
capture    879     368         0    0
sync       5,691   6,476       10   16
fft        10,091  9,769       9    60
split      1,862   2,267       17   0
eq         18,991  17,858      18   48
pilot      4,475   2,505       0    0
link       2,360   1,289       2    0
snr        3,649   2,546       22   12
host       2,105   1,201       2    0
top        1,024   1,379       0    0
=========  ======  ==========  ===  ====

Table 3.10.2 gives release 1.0 counted by name, on the netlist that
``make synth`` writes from a checkout of 4307922 (run baseline-1.0).

=========  ======  ==========  ===  ====
Unit       LUT     Flip-flops  EBR  MULT
=========  ======  ==========  ===  ====
capture    869     370         0    0
sync       5,661   6,413       10   16
fft        10,071  9,756       9    60
split      1,810   2,181       17   0
eq         18,259  17,851      18   48
pilot      4,405   2,506       0    0
link       1,985   1,304       2    0
snr        4,121   2,491       22   12
host       626     1,202       2    0
top        471     1,352       0    0
=========  ======  ==========  ===  ====

``make check-growth`` synthesizes every unit alone twice, from the sources
of 4307922 taken from git and from the tree under test. It fails when a
unit of the tree exceeds 1.10 times its figure of release 1.0 in any
column, or grows from a zero figure. It also fails when the figures of
4307922 differ from Table 3.10.1, because the tools then no longer give the
table, and when a synthesis fails or a netlist is missing, cannot be read
or belongs to no unit. The count by name is printed beside each unit
against Table 3.10.2, with its own marks, and does not decide the check.

The count by name shows where synthesis put a name rather than the size of
a unit. A flattened cell is named after a net it drives, and logic between
two units can take the name of either. In release 1.0 the host read
multiplexer, with the Gray decode of the counters, formed one cone with the
monitor's read word, and synthesis named its 1,198 LUTs after a monitor net
(``observe.snap_refused``), so they count as ``snr``. With the read words
registered per group the same logic is named after the host port. On the
netlist of release 2.0 (f75db27) the host port then counts 1,754 LUTs
against 626, although host port and monitor together hold 4,785 LUTs
against 4,747. A unit alone holds exactly the logic of its own module and
the modules below it, wherever synthesis puts the names.

A unit alone also keeps the logic behind outputs that the top level leaves
open and behind inputs that it ties, which the whole lane removes. Its
figures are therefore not those of Table 3.10.2, and the units alone of
release 1.0 add up to 51,127 LUTs against 48,278 in its whole netlist.

4 Symbol Tag
============

Every symbol carries a tag from the sync unit to the framer. Table 4.1 gives
its fields, most significant first (``dmt_pkg::tag_t``).

=========  =====  ===========================================================
Field      Bits   Meaning
=========  =====  ===========================================================
backoff    5      backoff taken at the acquisition of the symbol's epoch
number     32     symbol count of the sync unit since the sample domain
                  left reset
window     10     window offset in samples since acquisition, modulo 1,024
epoch      4      passing probes since configuration, modulo 16
slip       2      slip applied at this symbol: 00 none, 01 one sample late,
                  11 one sample early
second     1      second symbol of its pair
lock       1      symbol lock state when the symbol was captured
=========  =====  ===========================================================

A slip moves the window with the transmitter's symbol boundary, so after
each slip the window sits at the same place relative to the symbol and the
pilots never show the window field as phase. The pilot estimate ignores the
field, which serves status and snapshot replay.

The number restarts when the sample domain is reset and the epoch does not
(section 3.2.8). The equalizer takes a pilot estimate for a symbol only
when number, epoch and second are equal, and discards any other estimate at
the head of its queue once a pair is ready. Within one reset period the
number repeats only after 2^32 symbols. Every symbol after a reset follows
a probe that passed after the reset, so its epoch differs from that of
every tag made before the reset with fewer than 16 passing probes in
between. An estimate queued before a reset is therefore discarded at the
first pair that reaches the equalizer, unless 16 probes pass before any
pair does, each after a search of at least four symbols.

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
needs one edge clock and no ECLKBRIDGECS. Each side starts its edge clock,
divider and gearboxes with the sequence of section 7.5, after PLL lock on
the link side and after every return of the ADC clock on the ADC side.
The capture unit then finds the word alignment from the FCO pattern. The
tone, link and host clocks share the VCO but every crossing among them is
designed as asynchronous.

7.2 Resets
----------

Each domain has its own reset, asserted asynchronously and released on its
own clock by a ``reset_sync`` of 12 stages, so a reset lasts at least 12
cycles and the host view (two host_clk flops) never misses one. The host
clock itself uses three stages. Every unit receives its own registered
copy of its domain reset, which asserts with the domain reset and releases
one cycle after it, so that no reset net has to cross the device. The
request bridge to the tone domain uses the reset itself. The clock monitor
and the ADC start-up sequence run on link_clk with a reset of their own
(``monitor_rst``), released three cycles after PLL lock and the link
start-up, which RESET.link does not hold.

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
sample       as host, or RESET.sample is set, or the ADC start-up sequence has
             not finished since the clock monitor last reported the ADC clock
             good
tone         as host, or RESET.tone is set
link         as host, or RESET.link is set, or the link start-up sequence has
             not finished since PLL lock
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
link         Framer, frame FIFO read side and serializers restart. The output
             pairs send zeros. The clock monitor and the ADC start-up sequence
             take a reset of their own that RESET.link does not hold, so
             adc_clock_good keeps its value and the sample domain keeps running
host         Only with the whole device (rst_n or PLL lock)
===========  ===================================================================

7.3 Quasi-Static Controls
-------------------------

Every control of more than one bit crosses from host_clk as one word
through ``cdc_word``, so no receiving unit ever sees a field half changed.
Table 7.4 lists the words.

===============  ====  ======================  ==============================
Word             Bits  Clocks                  Content
===============  ====  ======================  ==============================
tone controls    7     host_clk to tone_clk    table ready, freeze, mu_shift
sample controls  368   host_clk to sample_clk  SYNC_LOCK to SYNC_SPARE4,
                                               DESKEW0 to DESKEW15
SNR period       4     host_clk to tone_clk    SNR_CONTROL.period_log2
training result  33    sample_clk to host_clk  STATUS.train_done and
                                               TRAIN_STATUS (section 3.1.5)
===============  ====  ======================  ==============================

The host register feeds a hold register, which takes the host value only
while no word is in flight and toggles a request bit as it does. The
receiving end synchronizes the request in two flops and sets a load flag,
and on the next edge loads every bit of the word from the hold register and
toggles an acknowledge bit. The load flag is a flip-flop, so the enable of
the 368-bit sample word does not pass through a LUT. The host end
synchronizes the acknowledge in two flops. A write during a
transfer marks the word pending, and it is sent when the acknowledge
returns, so writes in quick succession merge and the receiving end sees
the latest value.

Let Th be the host_clk period and Td the receiving clock period. The write
takes effect in host_clk at edge 0. The write flag is registered, and with
no word in flight the transfer starts at edge 2 and the word is loaded at
most 4 Td later. If a transfer started at edge 1, its acknowledge returns
within 4 Td + 2 Th and the next transfer starts one host cycle after that,
so the worst case is 4 Th + 8 Td. One more cycle of each clock is allowed
for a synchronizer flop that resolves late, which gives the bound of
5 Th + 10 Td: 200 ns for the sample controls and 233 ns for the tone
controls and the SNR period. The receiving units take the controls at a
symbol or pass boundary.

The hold register can change only after the acknowledge has crossed back,
and the acknowledge toggles on the load edge, so the word never meets a
change of the hold register, even when the receiving clock stops between
the load flag and the load (finding T4 of the design review).

Neither toggle is reset, so a reset of the receiving domain leaves the
word in place and no transfer is lost. A host reset, which comes only with
the whole device, marks the word pending and sends the reset values again.
While the receiving clock is stopped, the transfer waits and completes
within the bound once the clock runs. The top-level testbench binds a
check (``tb/top/cdc_checks.sv``) that fails when a word changes to a value
its host register never held, or does not reach the host value within
20 sample_clk or 18 tone_clk cycles of a write.

7.4 Interface Budgets
---------------------

The budgets of every external interface are given in the interface
document for grade 8 and grade 7, with every figure marked as taken from
the device database or assumed: the ADC capture and the output link in
sections 2.3 and 2.4, the quad-SPI port in section 3.4 and the ADC setup
SPI in section 6. The quad-SPI read closes at 50 MHz on both grades
because each nibble is launched from an output register in the pin's I/O
cell on the rising edge ahead of its sampling edge. The read service
within the six dummy cycles leaves 19.992 ns on both grades with both
crossings at their bounds. The ADC setup SPI closes at divider 1, and a
divider write of 0 is stored as 1.
Section 2.5 of the interface document gives the grade 7 margins with the
routing next to the pins 22 % longer, under which the release of the
quad-SPI io lines after cs_n would not close. In the routed delays of the
grade 7 route of release 2.0 it takes 7.997 ns against 10 ns (section 3.4
of the interface document).

7.5 Edge Clock Start-Up
-----------------------

Each edge clock pair (ECLKSYNCB, CLKDIVF and the gearboxes on it) is
started by a ``gear_start`` sequencer, following the synchronization
sequence of the ECP5 and ECP5-5G High-Speed I/O Interface technical note
(section on the generic DDR X2 interfaces and their clock synchronization).
The gearboxes are held in reset, the edge clock is stopped with ECLKSYNCB
STOP, the CLKDIVF reset is released while no edge reaches the divider, the
edge clock restarts, and the IDDRX2F or ODDRX2F reset is released last.
The divider then starts on the first edge clock rise after the restart,
and the gearboxes take the release of their reset on their SCLK, so both
start in step. A sequencer must run on a clock that the sequence does not
stop, so each side uses another clock. Table 7.7 gives the two instances.

==========  =========  ==========================  =======================  ============
Side        Clock      Start                       Divider while waiting    Duration
==========  =========  ==========================  =======================  ============
link        host_clk   end of host_rst (PLL lock)  in reset                 34 cycles,
                                                                            0.68 us
ADC         link_clk   adc_clock_good rises        running                  34 cycles,
                                                                            0.34 us
==========  =========  ==========================  =======================  ============

The ADC divider runs while the sequencer waits, because the clock monitor
counts sample_clk to see the ADC clock return. Table 7.8 gives the steps.
Every output is registered from the state, one cycle after it, so each
reaches its primitive without a glitch.

========  =======  ====  ===========  ============  ======  ==================
State     Cycles   STOP  CLKDIVF RST  gearbox RST   busy    Leaves when
========  =======  ====  ===========  ============  ======  ==================
HOLD      any      0     link 1,      1             0       start is high
                         ADC 0
RESET     4        0     1            1             1       count done
STOP      4        1     1            1             1       count done
RELEASE   4        1     0            1             1       count done
RESTART   4        0     0            1             1       count done
SETTLE    16       0     0            0             1       count done
READY     any      0     0            0             0       start falls
========  =======  ====  ===========  ============  ======  ==================

A low start returns the sequencer to HOLD from any state in the next
cycle, and its outputs follow one cycle later. On the ADC side start is
adc_clock_good, so a clock judged bad resets the gearboxes at once and the
sequence runs again when the clock is good. ``ready`` releases the reset of the domain behind the gearboxes, so
the sample domain leaves reset 0.34 us after adc_clock_good rises, plus its
12 stages, and the link domain 0.68 us after PLL lock. The ADC sequence
stops sample_clk from RESET to RESTART (about 120 ns), so ``busy`` holds
the clock monitor's verdict until 200 ns after the restart (section 3.7.8).
The gearbox reset at the pins is the domain reset ORed with the
sequencer's, and both are released on SCLK by the gearbox.

The unit benches check the order on every run: the CLKDIVF reset falls
only with STOP high and no edge clock pulse, the gearbox reset only after
STOP and the divider reset have fallen, and the CLKDIVF model counts no
release with CLKI running. Table 7.9 gives the runs, each with the divider
started in both power-up phases (section 3.1.3). The planted copy ties the
CLKDIVF reset and the gearbox reset low and must fail in phase 1 and pass
in phase 0.

=======================  =================================  =====================
Bench                    Checks                             Planted copy, phase 1
=======================  =================================  =====================
``tb_adc_capture``       words after start-up, a sample     3 of 28 checks fail,
                         reset in traffic and a clock       every first word
                         return, first cycle after each     never sent
                         reset, deskew, order
``tb_link_start``        words after PLL lock, a link       3 of 5 checks fail,
                         reset in traffic and a lock        599 of 600 words
                         return, order                      wrong
top level, normal case   every captured word and every      first word not in the
with +divider_phase=1    frame against the model            case, link stream
                                                            broken, no data
                                                            frame received
=======================  =================================  =====================

The top-level run is part of ``test-top``. Its planted copy, with both
CLKDIVF resets and both gearbox resets tied low, was run by hand and not
in CI. In phase 0 the same copy passes the normal case.

8 Clock Crossings
=================

Table 8.1 lists the crossings of the top level and the host port. The
crossings inside units are listed in their own sections, and a routed path
between two clocks that is in neither fails the release. The bound is the
largest routed delay from the source flop to the first destination flop
that the design tolerates. nextpnr does not take false paths and reports
only the worst path of each pair of clocks, so these are checked on the
routed design and not by its timing report (section 14.1).

===  =====================  =====================================  ===============  ===================
No.  From, to               Signal                                 Kind             Bound
===  =====================  =====================================  ===============  ===================
1    qspi_sclk, host_clk    request toggle                         two-flop         20 ns
2    qspi_sclk, host_clk    hold address, data, write flag         held, timed      10 ns
3    host_clk, qspi_sclk    read data register                     held, timed      10 ns
4    host_clk, tone_clk     memory request toggle                  two-flop         13.3 ns
5    host_clk, tone_clk     held request (write, addr, data)       held, timed      26.6 ns
6    tone_clk, host_clk     memory acknowledge toggle              two-flop         20 ns
7    tone_clk, host_clk     response data and symbol               held, timed      40 ns
8    host_clk, tone_clk     tone controls word request toggle      two-flop         13.3 ns
9    host_clk, tone_clk     tone controls hold word (7 bits)       held, timed      26.6 ns
10   host_clk, sample_clk   sample controls word request toggle    two-flop         10 ns
11   host_clk, sample_clk   sample controls hold word (368 bits)   held, timed      20 ns
12   tone, sample,          control word acknowledge toggles       two-flop         20 ns
     host_clk
13   link, sample, tone,    ADC clock good, aligned, symbol lock,  two-flop         20 ns
     host_clk               table in use
14   sample, tone,          split drop, frame drop, table not      toggle, 2-flop   20 ns
     host_clk               ready
15   sample, tone, link,    counters, one per instance             Gray, two-flop   10 ns skew
     host_clk
16   each domain, host_clk  domain reset state                     two-flop         20 ns
17   host_clk, each domain  RESET bits                             reset_sync       async assert
18   link_clk, sample_clk   ADC start-up finished (ready)          reset_sync       async assert
19   pin, all               rst_n and PLL lock                     reset_sync       async assert
20   pin, qspi_sclk         cs_n to frame counters                 async clear      none
21   host_clk, tone_clk     host end reset of request crossing     two-flop         13.3 ns
22   host_clk, link_clk     link start-up finished (ready)         reset_sync       async assert
23   host_clk, link_eclk    link STOP, CLKDIVF RST, ODDRX2F RST    step order       4 cycles a step
24   link_clk, adc_eclk     ADC STOP, CLKDIVF RST, IDDRX2F RST     step order       4 cycles a step
25   sample_clk, host_clk   training result request toggle         two-flop         20 ns
26   sample_clk, host_clk   training result hold word (33 bits)    held, timed      40 ns
27   host_clk, sample_clk   training result acknowledge toggle     two-flop         10 ns
28   host_clk, qspi_sclk    host_rst to quad-SPI request toggle    async clear      10 ns
===  =====================  =====================================  ===============  ===================

For the two-flop crossings the bound is one destination period, so a change
is seen within three destination cycles. For the held buses the bound keeps
the data stable for at least one destination cycle before the synchronized
toggle is used. The quad-SPI hold address of row 2 is copied on every
host_clk edge, and its bound of 10 ns leaves it settled by the edge at
which the second synchronizer flop takes the toggle, at least one host_clk
period after the launch (section 3.2 of the interface document). For the
Gray counters the bound is the skew among the bits of one counter, which
must stay below the fastest source period. The start-up outputs change at
most once every four cycles of their own clock (80 ns and 40 ns), and each
step only needs the one before it to have reached its primitive, so a
routed delay below one step is enough. The gearbox reset is released on
SCLK inside the gearbox, and any SCLK edge gives the same phase.

The request toggle of row 1 is the only qspi_sclk flip-flop that host_rst
clears (row 28). qspi_sclk runs only during a frame, and the host can send
a frame during a board reset, so the clear is asynchronous. While host_rst
is asserted the toggle stays at zero, so a frame in a board reset raises no
request and a read in it returns zero. host_rst reaches the synchronizer
and edge detector of row 1 as a timed host_clk path, so they are cleared
no later than one host_clk edge after the falling toggle enters the
synchronizer, and that fall raises no strobe. The release meets an
SCLK edge that flips the toggle only when that edge samples the last nibble
of an address or a word. The toggle then flips or keeps its value, with the
hold registers of row 2 loaded on the same edge, so the access is carried
out or lost whole, and the synchronizer of row 1 takes any metastability.
The bound of 10 ns, half a host_clk period, frees the toggle for a request
toggled half a host period after the edge at which host_rst falls, which
is the first-cycle access after a board reset of section 13.3. host_rst
stays asserted for three host_clk edges after rst_n rises or the PLL
locks, so the clear then also reaches the toggle more than two host_clk
periods before the synchronizer leaves reset and samples it.

Every value of more than one bit that crosses a clock does so as a held
bus behind a toggle (rows 2, 3, 5, 7, 9, 11 and 26, the slot tags of section
3.4.8 and the PRBS and snapshot results of section 3.8.7), as a Gray count (row 15 and the pointers of
sections 3.4.8 and 3.7.10) or as a control word (rows 8 to 12, 25 to 27 and
the SNR period of section 3.8.7). The other ``cdc_bit`` instances of more than one
bit (row 13, the far-side state of the split reset and the snapshot and
PRBS state of the monitor) carry independent flags, each of which has a
meaning of its own. A reset of the source domain moves a Gray count to
zero in one step, but every counter read is refused until the domain's
reset has been seen to end, by which time the count has settled.

9 Pins and Banks
================

9.1 Bank Plan
-------------

The lane uses 74 of the 259 user pins of the LFE5U-85F in CABGA554. ADC
pairs enter on the left and output pairs leave on the right, both at
2.5 V. The host port, the ADC setup port, the oscillator and the board
signals sit on the 3.3 V top banks. Table 9.1 gives the plan by bank.

====  =====  ======  =====================================================
Bank  Side   VCCIO   Use
====  =====  ======  =====================================================
0     top    3.3 V   ADC setup SPI, ADC reset, rst_n, irq, status
1     top    3.3 V   oscillator, quad-SPI host port
2     right  2.5 V   unused, kept at 2.5 V for a later second output side
3     right  2.5 V   output data, clock and frame pairs
6     left   2.5 V   ADC data, DCO and FCO pairs
7     left   2.5 V   unused, kept at 2.5 V
====  =====  ======  =====================================================

All 18 ADC pairs fit in bank 6 (24 pair sites) and all 10 output pairs in
bank 3 (12 PIO A sites), so each side needs a single edge clock and no
bridge between banks. Banks 2 and 7 stay at 2.5 V so that either side can
grow into its neighbour without a board change.

9.2 Rules
---------

The pin plan follows these rules, and ``flow/check_pins.py`` checks them
against the Trellis package database on every CI run:

- Every top-level port has exactly one LOCATE and one IO_TYPE, and no
  constraint names a port that does not exist.
- Every pin exists in CABGA554 and is used once, counting the complement
  pin of each pair.
- A differential port sits on PIO A or C of its site, and its complement
  (B or D) is bonded.
- An LVDS output sits on PIO A of bank 2, 3, 6 or 7. The tile database
  offers OUTPUT_LVDS on PIO A only, and the checker reads that from it.
- All ports in one bank need one VCCIO, and it is the one in Table 9.1.
- ADC ports are in banks 6 or 7, output link ports in banks 2 or 3, and all
  others in banks 0 or 1.
- adc_dco is on a PCLKT pin, and every clock input has a FREQUENCY.
- The pin table of the interface document, section 2, equals the one that
  ``flow/pin_table.py`` generates from the LPF and the package database.

9.3 Pin List
------------

The full pin list with complement pin, bank, VCCIO, standard, direction
and settings is Table 2.1 of the interface document, generated from the
LPF. Table 9.2 gives the site rows used on each side.

===========  ================  ==================================================
Port group   Site rows         Pins (true pin of each pair)
===========  ================  ==================================================
adc_dco      row 47 A          H3, PCLKT6_1
adc_fco      row 47 C          H2
adc_data     rows 50 to 83,    K2, K3, L2, K1, N1, N3, P4, P6, R4, R6, V4, U6,
             A then C          W4, W5, T3, R3
link_clk     row 47 A          H24
link_frame   row 50 A          K25
link_data    rows 53 to 86, A  L25, N26, P23, R23, V23, W23, T24, P25
===========  ================  ==================================================

10 Loss, Reacquisition and Reconvergence
========================================

10.1 Operation
--------------

When the ADC clock stops, the sample domain is held in reset and the words
stop. When the signal is lost with the clock running, the sync unit fails
its lock test on the next symbol and enters the flywheel (section 3.2.6).
In both cases the symbols that still reach the tone domain carry lock 0 in
their tags, so they hold every tap and every pilot reference and leave as
invalid frames. The taps, the loading tables and the references are never
cleared by a loss. Once the clock or the signal returns, the sync unit
searches again, and the first locked symbols are decoded with the held taps.
The pilot fit absorbs the new window position, so the lane returns to its
former error level without host action, provided the received level has
not moved beyond the limits of section 10.4.

10.2 Reconvergence Criterion
----------------------------

The lane has reconverged at the first symbol s after the event for which
both conditions hold:

1. The error power averaged over the data tones and over symbols s to
   s + 31 is within 1 dB of its value before the event.
2. Symbols s to s + 99 all leave valid frames, and their payload has no bit
   error against the transmitted PRBS.

The error power of a symbol is the mean of the squared error magnitude over
the tones that adapt in it (data and training tones). The figures give it as
an SNR, the decision power of an equal-power tone, 2 (2 A_p)^2 in the half
table units of the slicer, over the error power. The value before the event
is the mean over the last 200 symbols that end 10 symbols before it. Every
symbol counts in condition 2. The reconvergence time is the number of
transmitted symbol periods from the end of the event to symbol s, and the
requirement is at most 2,000.

Table 10.1 gives the figures of the model run ``reconverge`` (section 11.6)
on the 25 km link at the design SNR with the loading of section 11.4.

======================================  ==========  =============  ==========
Event                                   Length      SNR before     Time
======================================  ==========  =============  ==========
ADC clock stopped                       100 us      24.34 dB       9 symbols
Signal lost, ADC input at zero          100 us      24.41 dB       8 symbols
Signal lost, receiver noise only        500 us      24.37 dB       7 symbols
======================================  ==========  =============  ==========

Reconvergence is reached on the first locked symbol in every case, because
the reacquired window lies within one sample of the old one (6.3 or 7.3
samples ahead of the symbol body) and nothing in the tone domain was lost.
The SNR over the first 32 symbols after each event was 24.3 to 24.5 dB. No
out-of-lock symbol adapted a tap. A reacquisition at a window several
samples away from the trained one did not occur and is not covered.

The model does not time the invalid mark at the output pins, because the
live flags are outside it. That bound is checked by the link unit and the
top-level testbench (section 3.7).

10.3 Sampling-Frequency Offset
------------------------------

At the specification's offset of +-50 ppm the window moves by one sample
every 19 symbols, and the alignment shifter wraps every 151 symbols. Table
10.2 gives the model runs ``sfo_plus`` and ``sfo_minus`` of 5,000 symbols
each.

=========================================  ==============  ==============
Figure                                     +50 ppm         -50 ppm
=========================================  ==============  ==============
Word crossings, later and earlier          33 and 0        0 and 33
Window field at the end                    264             760 (-264)
Symbols out of lock after the first lock   0               0
Acquisitions                               1               1
Symbols with the pilot fit refused         0               0
Payload bits compared                      7,336,197       7,336,197
Bit errors                                 0               0
Data SNR                                   20.23 dB        20.23 dB
=========================================  ==============  ==============

The sync unit follows the offset with one slip every 19 symbols, and the
pilot estimate follows the drift between slips from the pilots alone
(section 3.5.7). Both runs keep lock and show no bit error over every
symbol. The data SNR lies 4.1 dB below that of the run without offset
(24.34 dB), because the DAC image of the tones above 480 folds back with a
phase that turns with the offset and acts as noise. The loading of section
11.4 counts that image as noise, so those tones carry at most 1 bit.

A step of the offset from +50 to -50 ppm within one stream lost lock for
about 25 symbols in an earlier run, because the loop integrator needs about
430 symbols to reverse. A real oscillator drifts far more slowly, so this
case is not covered by the figures and was not repeated after the change of
the pilot estimate.

10.4 Received Level Steps
-------------------------

The taps are decision-directed and have no gain reference, so they follow a
sudden step of the received level only while the decisions stay right. A
step down takes the outer level of an axis with M levels onto its decision
threshold at 20 log10(1 - 1/(M - 1)) dB, and noise brings the limit closer
to 0 dB. Beyond it the taps settle at a wrong gain with lock held and the
pilot fit accepted, so frames leave valid with wrong bits and no flag. A
larger step, in lock or across a loss, is outside the lane's limits and
needs a retrain with a training table (section 2.4).

The bright test of section 3.2.3 bounds a step down at every loading. With
min_energy at its default of 64 a lock window is dark below 2E = 2,048,
while the level of section 11.7 gives a mean 2E of 96 x 10.5^2 = 10,584,
which is 7.1 dB above it. From a step of about 3 dB single windows fall
dark on the tail of their energy, fail the test and leave invalid frames.
These symbols are flagged, and the faint hold does not cover them because
a dark window is not bright. Steps of 7 dB and more lose the lock again and
again, and from 11 dB on the input stays dark and is not acquired again. At
1 and 2 bits the slicer sets no limit, so the bright test alone bounds the
step.

Table 10.3 gives the slicer threshold for each number of bits a tone, with
M the levels of the in-phase axis, together with the largest step down that
the model followed, the smallest that it did not, and the smallest that
left a valid frame with a wrong bit. The figures are those of run
model-level-steps.

==========  ==========  ==========  ==========  ============  ===============
Bits        Levels M    Threshold   Followed    Not followed  Wrong bits from
==========  ==========  ==========  ==========  ============  ===============
1, 2        2           none        -3.5 dB     -3.6 dB       none
3, 4        4           -3.52 dB    -3.0 dB     -3.1 dB       -3.4 dB
5, 6        8           -1.34 dB    -1.3 dB     -1.4 dB       -1.4 dB
==========  ==========  ==========  ==========  ============  ===============

The runs take the full-load stream of section 11.6 for 2,200 symbols with
every data tone at 2, 4 or 6 bits, a data SNR of 30.3 dB and mu_shift = 4,
and step the level in lock at transmitted symbol 1,200. A step counts as
followed when each of the last 398 symbols of the run, from the 600th after
the step, leaves a valid frame without a bit error. A pass from -1 to
-12 dB in 1 dB steps is refined in steps of 0.1 dB above the first step not
followed (``make level-runs``).

At 2 bits, and at 4 bits from -3.1 to -3.3 dB, the symbols not followed
were dark windows that left invalid frames, and no valid frame of any 2-bit
run carried a wrong bit. At -3.4 dB and 4 bits 394 symbols had errors, and
at -1.4 dB and 6 bits 317 had, all in valid frames. Every valid frame had
errors from those steps at 4 bits and from -1.5 dB at 6 bits. The pairs
that dark windows set mark the first step with a dark window among the 398
symbols judged, which is a rate and not a sharp limit, so another seed or a
longer run can move them by a few tenths of a dB. Steps up of 3 dB at 6
bits, 6.5 dB at 4 bits and 6 dB at 2 bits were followed, although the last
two clipped 4 and 2 ADC samples after the step. No run was made at 1, 3 or
5 bits, and the runs are not among the figures of section 11.6.

11 Reference Model
==================

11.1 Lane Chain
---------------

The class ``Lane`` in ``dmt.lane`` runs the unit models of Table 3.9 in the
order of the hardware. Words go to ``SymbolSync.push_words``, and every pair
it returns passes ``fft1024`` with z = a + j b, ``split``, one pilot
estimate for symbol a and one for symbol b, the equalizer pass of a and then
of b, ``demap`` and ``pack``, and ``framer.data_frame``. The result is the
list of data frames with their number, epoch, table, flags, payload and link
words. The live flags are taken as good, so a frame of the model is valid
when its tag shows lock and its table is ready. Empty frames depend on link
timing and are not produced.

Host events are keyed to the tag number of the first symbol whose pass they
affect and to the count of sample-domain resets before it, because tag
numbers restart at every reset. Table 11.1 lists the events.

=============  ===================  ============================================
Event          Arguments            Effect
=============  ===================  ============================================
mu_shift       m                    step 2^-m from this symbol on
freeze         0 or 1               adaptation held from this symbol on
table_ready    t, 0 or 1            ready bit of table t
table_write    t, 512 entries       table t, entry format of Table 2.3
tap_write      k, re, im            queued, served in the next pass
tap_read       k                    queued, served in the next pass
=============  ===================  ============================================

A sample-domain reset names the first word in reset and the first word the
sync unit sees after it. The words between never reach the model. The
model resumes 64 words after the clock returns or the reset ends, which
stands for the capture's realignment. The testbench must start the
comparison at the same word.

Bit errors are counted against the transmitted payload. The lane numbers
symbols from its own lock, so the first frame of each acquisition is matched
to a transmitted symbol by the first 256 payload bits (at most 10 % may
differ), and later frames follow by tag number.

11.2 Test Transmitter
---------------------

``dmt.tx`` builds each symbol from the loading table that it names, as in
sections 2.1 to 2.6. Data tones take their bits from the PRBS-31 payload,
training tones send a(k) R(k), tones with a(k) = 0 send nothing and the
pilots send A_p R(k) with the table mark. The Hermitian spectrum gives a
real 1,024-sample symbol, and its last 32 samples are sent again in front as
the prefix.

One gain applies to every symbol of a stream. It is set from the
all-training table so that the transmitted RMS is 32 ADC steps before the
link. The gain never follows a table swap, because the taps hold it.

11.3 Channel
------------

``dmt.channel`` models the 25 km intensity-modulated link as a linear
response, a bulk delay, white noise, a sampling-frequency offset and an
8-bit ADC. Every figure in Table 11.2 is an assumption, not a measurement.

===============================  ============================================
Item                             Assumed figure
===============================  ============================================
Transmitter DAC                  raised-cosine edge, roll-off 0.06 about
                                 400 MHz
Driver and laser                 2nd-order Butterworth, 300 MHz
Photodiode, TIA and ADC input    4th-order Butterworth, 350 MHz
Fiber                            25 km, 17 ps/(nm km) at 1,550 nm, power
                                 fading cos(pi lambda^2 D L f^2 / c)
Bulk delay                       1,500.3 samples in the figures (the fiber
                                 itself is about 122 us)
Received level                   10.5 ADC steps RMS (section 11.7)
Noise                            white, design SNR 30 dB against the
                                 received signal power
ADC                              round to nearest, clip to -128 and 127
===============================  ============================================

The response falls by 14.4 dB from tone 1 to tone 511. The ADC samples the
analog output at times n / (1 + p 10^-6) less the delay, with p in ppm and a
positive p for an ADC clock faster than the transmitter's. The pulse of one
transmitter sample is tabulated on 1,024 phases per sample over 64 samples
and applied at the sample time rounded to 1/1,024 sample. For a white test
signal the result is within 1 % of the signal RMS of the sum over the
analytic pulse.

Port A carries the even and port B the odd samples of the stream. A clock
loss removes its samples from the stream, a dropout replaces them with zero
or with receiver noise, and a corruption replaces chosen samples with random
codes.

11.4 Loading
------------

The loading at the design SNR follows the gap approximation:

   b(k) = min(6, floor(log2(1 + SNR(k) / (Gamma M))))

with a gap Gamma of 9.8 dB and a margin M of 4 dB. SNR(k) is the link and
ADC figure at tone k, with the DAC image of the tone counted as noise, less
1 dB. The lane's own training SNR lies a median 0.57 dB and at most 1.93 dB
below the link figure on the tones below 480. Every tone, data or training,
is sent at the pilot power 2 A_p^2. A tone with b bits therefore has

   a(k) = round(1024 sqrt(2 / P(b))),   P(b) = ((4^b_I - 1) + (4^b_Q - 1)) / 3.

Table 11.3 gives the amplitudes.

====  =====  =====  =====  =====  =====  =====  =====
b     0      1      2      3      4      5      6
====  =====  =====  =====  =====  =====  =====  =====
a     1,024  1,448  1,024  591    458    284    223
====  =====  =====  =====  =====  =====  =====  =====

A tone that gets no bit keeps training, so its tap stays converged. At the
design SNR and the received level of section 11.7 the loading gives 1,683
bits a symbol (1.28 Gb/s), with 332 tones at 4 bits, none above 4, and the
15 tones from 497 up at 0 bits. The full-load table puts 6 bits on all 495
data tones (2,970 bits, 2.25 Gb/s). The
bring-up table has b = 0 and a = 1,024 on every tone and equals table 0 of
the lane after power-up.

11.5 Test Cases
---------------

``python3 -m dmt.cases`` writes three files per case into ``tests/cases/``.
``make cases`` generates them again and fails if any committed file differs
or is not the generator's, and ``make test-model`` runs it first. A change
to any unit model that moves a result must therefore come with the output
of ``make cases-write``. Every case starts from power-up, brings the lane
up on the training table and then sends QPSK or a gap loading. Table 11.4
lists the cases.

===========  =======  ========================================================
Case         Symbols  Content
===========  =======  ========================================================
normal       64       traffic with tap reads, a tap write, a step change and
                      a freeze of four symbols
idle_gap     72       8.5 symbols of noise lead-in, transmitter silent for 6
corrupt      56       40 ADC samples replaced by random codes
reset        72       sample-domain reset for 40 words in traffic
clock_loss   64       ADC clock stopped for 4,000 sample times
sfo_late     64       +100 ppm, window crosses into the next word
sfo_early    64       -100 ppm, window crosses into the previous word
swap         80       table 0 to 1, then 1 to 0 with a new table 0
not_ready    64       symbols name table 1 before it is ready
===========  =======  ========================================================

The offset cases exceed the specification's range so that a crossing falls
within a short case. They are checks of exactness, not of performance.
Table 11.5 gives the file formats. Every file begins with two ``//`` lines
that name it and say that it is generated.

===================  =========================================================
File                 Lines
===================  =========================================================
lane_NAME.hex        one 64-bit ADC word in hex, sample s in bits 8s+7:8s
lane_NAME.events     ``word W KIND LENGTH resume R`` and ``symbol SEGMENT
                     NUMBER EVENT ARGS``, table entries in hex. LENGTH is
                     the words in reset, or the sample times without clock
                     before word W
lane_NAME.frames     ``frame SEGMENT NUMBER EPOCH TABLE FLAGS WORDS``, then
                     one ``CODE WORD`` line per link word, then one ``tap
                     WRITE K NUMBER RE IM`` line per served tap access
===================  =========================================================

11.6 Long Runs
--------------

The long runs are generator settings in ``dmt.cases`` and are never
committed. ``make model-figures`` runs them through ``model/tools/figures.py``
and fails if any check fails. ``make long-cases`` writes their files, in the
formats of Table 11.5, into ``build/model/cases`` for full-length testbench
runs. The whole chain takes 5 to 8 ms a symbol, so
10,000 symbols take one to one and a half minutes. Table 11.6 gives the results. The runs
are recorded in ``runs/``.

==================  ===============================================  ==========
Run                 Result                                           Check
==================  ===============================================  ==========
level               no ADC sample clipped in any run, six bits per   pass
                    tone at full load (section 11.7)
converge            training within 1 dB of its 24.1 dB after 234    pass
                    symbols, then 4.0 million bits without error
measured            loading from the lane's own training SNR, 1,795  pass
                    bits a symbol, 4.2 million bits without error
full_load           2,358 symbols of 2,970 bits, no error in 7.0     pass
                    million bits (back to back, ideal DAC)
swap                swaps 0 to 1, 1 to 0, 0 to 1 and 1 to 0, 157     pass
                    symbols named a table not ready and were
                    invalid, no error in 3.0 million bits
reconverge          Table 10.1                                       pass
sfo_plus, _minus    Table 10.2                                       pass
snapshot            15 pairs replayed from the samples and tags,     pass
                    30 of 30 frames identical
==================  ===============================================  ==========

Every check counts every symbol of the run. A run fails when any payload
bit is wrong or when any ADC sample of the stream leaves the ADC range.

The full load runs back to back because tones next to the Nyquist frequency
meet their own DAC image and the ringing of the band edge on any real
optics, so they cannot carry 6 bits.

The replay does not use the snapshot unit. It takes 32,768 raw samples of
the lane model from the window of the first symbol of a pair, and the
tone-domain state at that pair, and rebuilds every window from the recorded
tags alone (each window starts 1,056 samples plus its slip after the
previous one).

11.7 Received Level
-------------------

The received level is set so that no ADC sample of any long run clips. The
figure ``level`` measures, for every symbol of every long run, the largest
magnitude of the ADC input over 1,056 samples divided by the received RMS.
Table 11.7 gives the result at the level set, 10.5 ADC steps RMS.

==========  =======  ======  =======  =======
Run         Symbols  Median  99.9 %   Largest
==========  =======  ======  =======  =======
converge    2,999    3.30    7.60     10.30
full_load   2,999    3.31    5.96     8.92
swap        2,699    3.29    8.21     10.30
reconverge  5,924    3.32    7.31     10.30
sfo_plus    4,999    3.36    6.95     9.97
sfo_minus   4,999    3.36    7.28     10.49
snapshot    1,399    3.06    9.51     9.97
==========  =======  ======  =======  =======

The largest peaks lie far above the Gaussian tail, near symbol 796 of every
run on the 25 km link. The payload PRBS, seeded with all ones, passes an
ordered stretch near bit 262,000, where 2,000 bits hold only 591 ones, so
many tones take the same point and add in phase. The height of that peak
depends on how the loading table maps the stretch onto the tones, and so
on the level, because the loading follows the SNR. The largest peak, 10.49
times the RMS, allows a level of 127.5 / 10.49 = 12.16 steps. The level of
10.5 steps leaves 1.3 dB in hand. The figure computes the peaks again on
every run and fails when the level set would clip, and every other figure
fails when a sample of its stream clips.

The quantization noise of the ADC at this level gives an SNR of
10 log10(12 x 10.5^2) = 31.22 dB. With the flat spectrum and the 45 dB of
link noise of the full-load run, every data tone has a link figure of
31.05 dB. Six bits at the gap of 9.8 dB need 10 log10(63) + 9.8 = 27.79 dB,
so 3.25 dB are in hand, which is 0.75 dB less than the loading margin of
section 11.4. The full-load run measured a data SNR of 30.34 dB and no bit
error. On the 25 km link the level costs about 2 dB of SNR against the
earlier level of 28 steps, and the loading falls from 2,067 to 1,683 bits a
symbol.

The power of X' at this level lies 7.7 dB below the nominal level of
section 3.6.6, so the bounds on mu_shift given there move down by about
2.5. The long runs use mu_shift = 2 from power-up and 4 from symbol 300,
in place of 4 and 6.

12 Throughput, Buffers and Latency
==================================

12.1 Rates
----------

The sample domain runs on the ADC's own clock, so the capture, sync and FFT
input see exactly 8 samples a cycle with no rate margin to lose. Every later
domain runs from the 25 MHz oscillator, and the budgets below hold with the
ADC clock at +100 ppm and the oscillator at -100 ppm against each other.

Table 12.1 gives the throughput of each stage for one pair of symbols
(2.64 us at the nominal ADC rate).

============================  =============  ============  ========
Stage                         Available      Needed        Margin
============================  =============  ============  ========
FFT input (sample_clk)        264 cycles     256 cycles    3.0 %
FFT input after a slip        263 cycles     256 cycles    2.7 %
Lanes (tone_clk)              197.97 cycles  177 cycles    10.6 %
Packer, full load             86 cycles      86 cycles     0 %
Link (link_clk), per symbol   131.99 cycles  97 words      26.5 %
============================  =============  ============  ========

The lane figure is 2.64 us times 75 MHz, less 100 ppm of the ADC clock
against 100 ppm of the oscillator. A full-load symbol has 495 tones of
6 bits, 2,970 bits or 93 payload words, and its frame adds a header, a
number, a status and a CRC word, so 97 words leave the link in 0.97 us. The
packer writes two words in a cycle when the 36 bits of a column cross two
word boundaries, so its pass is never longer than the lanes' pass.

12.2 Buffers
------------

Table 12.2 gives each buffer with the case that sizes it.

=====================  ===============  ==================================================
Buffer                 Size             Sizing case
=====================  ===============  ==================================================
Pairing buffer         2 symbols        symbol a waits whole for b, and b arrives at 8
                                        samples a cycle while the FFT takes 4, so at
                                        least 1,536 samples are held. Two whole symbols
                                        are kept because both tags must be final when
                                        a frame starts (section 3.2.6)
FFT frame buffer       2 frames         the split starts on a complete frame and the next
                                        frame starts about 8 cycles later
Tone buffer            3 pairs          one pair being read, one being written, one
                                        waiting while the estimate runs ahead
Pilot buffer           3 pairs          shares the slots of the tone buffer
Frame FIFO             256 words        see section 3.7.4, 101 words at worst
=====================  ===============  ==================================================

12.3 Latency
------------

The specification's limit is 32 symbols (42.2 us) from ADC pin to output
pin. Table 12.3 follows the last bit of a pair at full load, from the first
sample of symbol a at the pins. The unit figures come from the unit
sections, and the total is the one the top-level testbench measures.

============================================  ==========  ==============================
Step                                          Ends at     Source
============================================  ==========  ==============================
Both symbols arrive, lock test of b           2.89 us     section 3.2.10
FFT input of the pair, 256 cycles             5.45 us     section 3.3.5
FFT pipeline, 300 cycles, and output          8.45 us     section 3.3.5
Split and pair_ready in the tone domain       11.12 us    Table 3.4.2
Two passes and the host slot, 177 cycles      13.48 us    section 3.6.8
Tap loop, 16 cycles                           13.69 us    section 3.6.8
Packer, FIFO and frame of symbol b, 1,157 ns  14.85 us    section 3.7.12
Measured, full load, clocks at their limits   14.91 us    run top-long
============================================  ==========  ==============================

The worst latency is therefore 14.91 us, or 11.3 symbols, against 32.
The grade 7 change may grow each unit by a tenth, which adds at most
1.5 us, so the limit still holds with 27 us in hand. The pilot estimate of
a pair is ready 0.44 us after its last FFT word and runs ahead of the data
passes, so it adds nothing to the path.

13 Verification
===============

13.1 Testbench
--------------

The top-level testbench ``tb/top/tb_top.sv`` wraps ``dmt_rx_top`` with the
primitive models of ``tb/prim`` and drives every input pin. It runs in
Verilator 5.046 (``--binary --timing``, ``-O2``, one thread) and writes a
log of what it drove, what the lane took in and what left the output pins.
``model/tools/top_compare.py`` then runs the lane model of section 11 on
the same input words and host events and compares every frame. A case
passes only when the testbench reports no failed check and the comparison
finds no difference. One binary runs every case, selected by plusargs.
The reset and clock-rate cases sit in ``tb/top/tb_top_resets.svh`` and the
monitor and ADC setup cases in ``tb/top/tb_top_monitor.svh``, both of which
the testbench includes. ``tb/top/cdc_checks.sv`` is bound into
``dmt_rx_top`` and checks the control words that cross from the host clock
(section 13.5).

Table 13.1 lists the parts of the testbench.

==================  ======================================================
Part                Function
==================  ======================================================
ADC driver          16 data pairs, FCO and DCO from a case file, with
                    clock stops
Clocks              DCO and osc_25m, each with its own slow drift
Host master         quad-SPI master at 50 MHz, mode 0, 4-4-4
ADC register port   SPI slave with 256 registers, 4-wire and 3-wire, with
                    pull-ups on adc_spi_miso and adc_spi_mosi
Link receiver       forwarded-clock sampling, word alignment, frame log,
                    realignment after a stopped forwarded clock
Probes              words at the sync input, domain resets, live flags,
                    pass starts, tone-domain requests, memory queue pushes
                    and completions
Control word check  bound into ``dmt_rx_top``, one per control word
                    crossing from host_clk
Comparison          model run, monitor models and the rules of
                    section 13.4
==================  ======================================================

13.2 Pin Drivers and Clocks
---------------------------

The ADC driver sends one 64-bit word of the case file every four bit times
of 2.5 ns. In bit time t (0 to 3) pair j of port A (j < 8) carries bit j of
sample 2t, pair 8 + j carries bit j of sample 2t + 1, and FCO is high in bit
times 0 and 1. DCO toggles halfway through each bit time, so the data is
centred on both IDDRX2F sampling edges with every DELAYF at its reset
setting of 0. Zero words are sent before the first word of the case until
capture asserts ``word_valid``, and after the last word until the end of
the run. A clock stop holds every pin for the number of sample times that
the case file gives, then the next word follows.

The link receiver samples each pair half a bit time (1.25 ns) after every
edge of ``link_clk_out``, takes the first 1 on the frame pair as bit 3 of a
header code, and logs every non-idle word with the time of its last bit.
When the forwarded clock shows no edge for two bit times, as in a link
reset, the receiver drops its alignment and waits for the next header. The
word in flight at the stop can hold bits of the reset, so the comparison
drops the words logged from one word period before the last edge.

The ADC register port takes a frame of a read flag, an address and 8 data
bits, most significant bit first, on the rising SCLK edges. The testbench
sets the frame length (16, 24 or 32 bits) and the wiring before each frame.
The low address bits select one of 256 registers, and register i holds
37 i + 11 (modulo 256) at the start of a run. A write frame of full length
is stored when adc_spi_cs_n rises. For a read the model drives the
register from the falling SCLK edge after the last address bit, on
adc_spi_miso in 4-wire mode and on adc_spi_mosi in 3-wire mode, and
releases the line when adc_spi_cs_n rises. In 3-wire mode the master must
release adc_spi_mosi at that falling edge. The model looks at the line
1 ns after the edge, where the pull-up shows a 1 and a master still
driving shows the zero data field of the read frame.

Table 13.2 gives the clocks. Within the first 135 us of a run each drift
passes through its whole range, and the offset between the two clocks
moves from -95 to +114 ppm.

=============  ==========  ===========  ==================================
Clock          Nominal     Drift        Form
=============  ==========  ===========  ==================================
adc_dco        200 MHz     ±100 ppm     sine, period 173 us
osc_25m        25 MHz      ±100 ppm     sine, period 241 us, phase 1.9 rad
qspi_sclk      50 MHz      none         runs only during a frame
=============  ==========  ===========  ==================================

Edge times are accumulated in real numbers on a 1 fs grid, so the drift is
not lost to rounding. The long run adds a fixed +100 ppm to the ADC clock
and -100 ppm to the oscillator (``+adc_ppm``, ``+osc_ppm``). A line ``word W
rate PPM`` in a case's events sets the ADC clock offset from word W on, and
the generator gives the stream the same sampling offset from the same
sample.

13.3 Host Sequence
------------------

Every case starts with the same bring-up. After the PLL locks the host
reads ID, writes CONTROL with mu_shift 3 and reads it back. Once the lane
has passed symbol 2 the host clears the ready bit of table 1, waits 2 us,
loads tones 96 to 143 of table 1 by one burst through MEM_WINDOW, polls
MEM_STATUS until the queue is empty and sets the ready bit again. The
entries are those of the table that the case's own events write (QPSK,
b = 2 and a = 1,024), so 44 data tones carry payload and the rest of the
table stays at its power-up value of 0. The transmitter of each case then
changes to table 1 by its pilots. At the end the host reads STATUS, ERROR
and all twelve counters.

Table 13.3 gives the actions of the cases that add to the bring-up.

================  ============================================================
Case              Host actions
================  ============================================================
normal            from symbol 14, six tap writes and reads (k = 13, 503, 98,
                  137, 260, 118), each issued 0 to 1.25 us after the end of a
                  pair in steps of 0.25 us, then after symbol 36 a read of
                  k = 100, a write of k = 101 and a read of k = 101, each
                  through MEM_CMD with MEM_RDATA and MEM_SYMBOL read back
swap              tones 96 to 143 of the case's table 0 (the design loading)
                  loaded after symbol 30, while the transmitter sends table 1
not_ready         table 1 loaded only after symbol 36, so that earlier symbols
                  name a table not ready
reset             sample-domain reset at ADC word 5,000, then tone-domain
                  reset 2,600 words later, each followed by an access in the
                  first host cycle after the reset ends
full_load         table 1 loaded in full (512 entries) after symbol 10,
                  mu_shift 6 after symbol 300
reset_link        link reset set once the header of a data frame with payload
                  has left the pins, a read of LINK_COUNT0 in reset, release
                  and an access in the first host cycle after it
reset_tone        eight tap reads queued, then a tone reset placed as in
                  reset. In reset a read of TONE_COUNT0, a tap read and a
                  CONTROL write (mu_shift 4), then release, an access in the
                  first host cycle and a tap read
reset_host        after symbol 12 three frames cut by cs_n (a write after five
                  data nibbles, a read in its dummy cycles, a burst in its
                  second word), each followed at once by a frame whose first
                  edge comes 10 ns after cs_n falls. At ADC word 5,000 rst_n
                  low for 1.5 us, placed like the tone reset, with a SCRATCH
                  write during it, a read of ID in the first host cycle after
                  it, then the bring-up again
reset_lock        sample-domain reset at ADC word 5,000 with reads of
                  SAMPLE_COUNT0 and the snapshot window and a sync control
                  write in reset, then a second sample-domain reset set on the
                  first pilot estimate after the lane locks again
monitor_snapshot  a snapshot start once pass 6 has begun, a window read
                  during the capture followed by reads of SNAP_STATUS and
                  SNAP_RDATA, SNAP_STATUS polled every 2 us until done, then
                  the 8,192 sample words, 64 window record words, 64 tag
                  record words and the counts read through the snapshot window
monitor_snr       SNR_CONTROL set to 4-pass periods right after CONTROL. From
                  pass 32, 24 tones spread over the band. Once the lane has
                  stopped, SNR_STATUS, tones 0 to 511, addresses 0x0A00 and
                  0x0BFF, a write to tone 7 and a read of tone 7. Every tone
                  is read through MEM_CMD with MEM_RDATA read back
monitor_prbs      a copy of the counters (PRBS_CONTROL 1) after pass 35, a
                  copy and clear (3) after pass 47, a copy once the lane has
                  stopped, each followed by reads of PRBS_STATUS,
                  PRBS_BITS_LO, PRBS_BITS_HI and PRBS_ERRORS
adc_setup         reset values of SPI_CONTROL and SPI_RDATA, adc_reset set and
                  cleared, then ten ADC frames, each started through SPI_WDATA
                  and SPI_CONTROL, polled until done and followed by a read of
                  SPI_RDATA
adc_divider0      a 24-bit write frame started with divider 0, then a read
                  frame at divider 4
================  ============================================================

The clock cases clock_fast and clock_marginal add nothing to the bring-up.

The ten frames of adc_setup are a 24-bit write and read-back in 4-wire mode
at divider 4, a 24-bit write and read-back in 3-wire mode at divider 1 and
a 3-wire read at divider 15, a 16-bit write and read-back at divider 2 with
adc_reset held high, a 32-bit 3-wire read at divider 3, and a 24-bit write
at divider 6 with a second start while it runs, followed by its read-back.

The PRBS copies in traffic must hold the counts of whole passes. Their
write is held before its last nibble and released 40 tone cycles after the
last column of a pair, when every entry of the pair has been counted. The
next pass may have started by then, but its first loaded tone comes at
column 16 and is counted later. Each window read of the snapshot returns
the result of the read before it, so the testbench logs every value
against the previous address and closes the read-out with a read of
SNAP_RDATA. The read-out takes about 3.7 ms of host frames, and the
snapshot case runs with a time-out of 8 ms in place of 2 ms.

An access in the first host cycle after a reset is made as follows. The
frame of a read of the domain's first counter (SAMPLE_COUNT0 or
TONE_COUNT0) is held before its last address nibble. The host edge at which
STATUS first shows the domain out of reset is found from the reset chain
of ``domain_reset`` and the measured clock periods, and the held rising
SCLK edge is placed 2.5 host periods ahead of it, so that the request
toggle reaches ``bus_valid`` of the quad-SPI slave on that same edge. A
probe checks that ``bus_valid`` rises on the edge at which the host view
of the reset falls, and the host checks that ERROR.access_refused stays
clear. After the tone reset a tap read also checks the request path.

The reset cases added with reset_link end each reset in the same way with
a read of the domain's first counter (LINK_COUNT0 for the link domain),
but time the write that clears RESET as well. Its last rising edge comes
1 ns after a host edge, and the read frame follows with the shortest edges
that the interface allows (cs_n high for 20 ns, the first edge 10 ns after
cs_n falls). The 12 stages of a 100 MHz domain end about 200 ns after the
clearing edge, and with ordinary frame gaps the read's last address edge
comes too late at some clock phases. reset_link missed the first host
cycle that way before the clearing write was timed.

After a board reset host_rst falls after the third host edge that follows
the rise of rst_n, because the host clock has three reset stages. The read
of ID is toggled half a host period after that edge, and a probe checks
that ``bus_valid`` rises three host edges after it.

The RESET write that starts the tone reset is held in the same way and is
placed 20 tone cycles after the last column of a pair, after the last
write-back of the pair (L = 15) and before the next pair can start, so no
pass is cut. The second reset of reset_lock is held the same way and
released 1 ns after the tone edge at which the pilot unit queues the
estimate of the first symbol after the new lock, about 0.9 us before the
pass of that symbol would start. A check confirms that no pass started.
The estimate of that symbol, and that of its pair's second symbol, which
the pilot unit still queues after the withdrawal, then carry the same tags
as the first two symbols after the next lock (section 3.6.10).

During every reset of one domain the testbench checks that the domain's
own reset asserted and that no other domain's reset rose until it ended.
It reads a counter of the domain in reset and expects zero with
ERROR.access_refused set, and in a link reset it checks that every output
pair stays low.

13.4 Comparison Rules
---------------------

The model is run on exactly the words that the sync unit took
(``word_valid`` with ``sample_rst`` low), split into segments at each rise
of ``sample_rst``, with a sample-domain reset between segments. Host
events are not taken from the case file but from probes, as follows.

* mu_shift, freeze and the ready bits as the equalizer took them at each
  pass start, applied from that pass.
* Each table write, with the whole table as it then stands, at the first
  pass that starts after its completion.
* Each tap access at the symbol that ``hrsp_symbol`` gives. An access
  that an idle pass served goes in before the next data pass and is
  followed by an idle pass of the model.
* A tone request that a tone reset left without a response is dropped.
* A tone reset before the first pair estimated after it, as a reset of
  the equalizer requests, the pilot references and the estimate queue.
* At a board reset, CONTROL and TABLE_READY return to their reset values.

Where timing decides, the model follows the RTL as the probes show it.
The pilot estimate runs on every symbol that the RTL passed and on the
symbols of withdrawn pairs whose estimate the RTL queued. Its results pass
through a queue that discards an estimate whose tag differs from the next
symbol's, as section 3.6.10 specifies. A sample-domain reset marks every
estimate in the model's queue stale, so the model never lets a pass after
the reset take an estimate from before it, and each such estimate counts
as discarded when the next pair is presented. A symbol that the RTL never
passed is skipped. This is allowed
only for pairs captured from 12 symbol periods before a loss that the
testbench caused until the end of that loss, and is a failure otherwise. A
pass in flight at a withdrawal holds its taps from the column being read,
and its decisions, which the specification leaves open, are not
compared. A data frame whose pass started within 3 symbol periods before
a tone reset may be missing, because the reset empties the frame FIFO
(section 3.7.9). The same holds from 3 symbol periods before a link reset
until four tone cycles after it ends, and a data frame whose pass started
while the link domain was in reset fails. A frame that a link reset cut
before its CRC word is discarded, as the receiver of the link must do.

The estimate queue of the RTL is rebuilt from the estimate and pass
probes. Estimates enter in order, a pass takes the first with its own tag
and discards those ahead of it, and a tone reset empties the queue. An
estimate belongs to the segment that its run of tag numbers gives, and a
pass to the segment of the sample-domain resets that came more than a
symbol period before it.

A loss window opens at a clock stop, a domain reset, a step of the ADC
clock rate, the first silent sample of a signal loss, a corrupted sample or
the end of the case file. It
closes 2 symbol periods after both live flags (symbol lock and ADC clock
good) are high again, or 2 symbol periods after the event when neither
fell.

The rules are:

1. Every word that capture delivers equals the case word at the pins.
2. Every data frame of the model has exactly one data frame at the pins
   with the same segment and number, in the same order, and no other data
   frame appears.
3. Table, word count, epoch, tag_lock, table_ready and the payload words
   equal the model's. Header, status and CRC must pass ``parse_link``.
4. A frame marked valid where the model says invalid fails in every case.
5. Outside a loss window every flag equals the model's, which takes the
   live flags as good. Inside one the RTL may clear valid, sym_lock and
   adc_clock and set truncated, and the words it sent must still equal the
   first words of the model's payload.
6. For a pass during a write to the table it names, the payload and word
   count are not compared, because the interface leaves that order free.
   The same holds for a pass cut short by a withdrawal.
7. Empty frames are checked for format only, and none may appear between
   two data frames of consecutive symbols outside a loss window.
8. Every tap access is served at the model's symbol, and every tap read
   returns the model's value.
9. Every pass uses the estimate of its own symbol (``est_tag`` number equal
   to the pair tag number).
10. LINK_COUNT0 is within 1 of the frames received after the last link
    reset and before it is read,
    TONE_COUNT0 equals the passes since the last tone reset, and the upper
    half of TONE_COUNT3 equals the estimates that the model's queue
    discarded since then.
11. No frame is valid from 2.64 us after a clock stop or a signal loss
    until the clock or the signal returns, after a sample-domain reset
    until lock returns, after a link or board reset until adc_clock_good
    rises again, or after a step of the ADC clock beyond 1.6 % from nominal
    until the next step.
12. The controls that each pass took were written by the host within the
    last microsecond or before, and the requests at the tone-domain port
    are exactly those that the host queued, in order, with the same
    addresses and data, less those refused at the push and those still
    queued when a tone reset refused them.
13. The first invalid status word comes within 2.64 us of a clock stop, a
    signal loss, a sample-domain reset or a step of the ADC clock rate, and
    of the end of the link reset in a link or board reset.
14. No pass after a sample-domain reset takes the estimate of a symbol
    captured before it, and every pass takes an estimate that the pilot
    unit queued.
15. The forwarded clock stops only in a link reset.

The monitor read-outs are compared by ``model/tools/top_monitor.py``. It
runs ``monitor.SnrMonitor`` and ``monitor.PrbsChecker`` on the decisions of
every pass of the model lane and keeps the state of the lane in front of
each pair that the snapshot recorded. The SNR period is the one that
SNR_CONTROL held before the first pass, and a write after the first pass
fails. A PRBS copy is matched with the model's counts after the last pass
that had started when the write was released, and a copy with clear
clears the model's counters after that pass. A case that reads the
monitor and has a sample or tone reset fails, because the model does not
follow the monitor across a reset.

16. Every SNR read of a tone returns the model's 36-bit sum of that tone
    for the period in its tag, and that period is one that the model
    completed. Reads beyond tone 511 return zero, every tone is read at
    least once, and SNR_STATUS equals the model's number of periods.
17. Every PRBS copy equals the model's bit count, error count and lock
    acquisitions, and at least one copy shows a bit error.
18. The snapshot is read in full and replays at least 15 pairs. Each
    equals in tags and samples the pair that the model's sync formed, and
    every frame that the lane model gives from its state in front of the
    pair meets rules 3 to 6 against the frame at the pins.

``top_compare.py`` prints one line per case and closes with
"N passed, N failed".

13.5 Assertions
---------------

Table 13.4 gives the assertions and their limits.

+----------------------------------------+----------------------------+----------------------+
| Assertion                              | Limit                      | Checked in           |
+========================================+============================+======================+
| First sample of a pair at the pins to  | < 42.24 us (32 symbols)    | comparison, every    |
| last bit of its second frame           |                            | pair, maximum        |
|                                        |                            | reported             |
+----------------------------------------+----------------------------+----------------------+
| First invalid status word after an ADC | 2.64 us                    | testbench and        |
| clock stop                             |                            | comparison           |
+----------------------------------------+----------------------------+----------------------+
| First invalid status word after a      | 2.64 us                    | comparison           |
| signal loss, a sample reset or a step  |                            |                      |
| of the ADC clock rate                  |                            |                      |
+----------------------------------------+----------------------------+----------------------+
| First invalid status word after the    | 2.64 us                    | comparison           |
| end of a link or board reset           |                            |                      |
+----------------------------------------+----------------------------+----------------------+
| Access in the first host cycle after a | same host edge             | testbench            |
| sample, tone or link reset             |                            |                      |
+----------------------------------------+----------------------------+----------------------+
| Access toggled in the first host cycle | bus_valid on third edge    | testbench            |
| after a board reset                    |                            |                      |
+----------------------------------------+----------------------------+----------------------+
| Other domains' resets during a reset   | no rise                    | testbench            |
| of one domain                          |                            |                      |
+----------------------------------------+----------------------------+----------------------+
| Output pairs in a link reset           | all low                    | testbench            |
+----------------------------------------+----------------------------+----------------------+
| Counter read, snapshot window read and | zero, access refused       | testbench            |
| tap request in reset                   |                            |                      |
+----------------------------------------+----------------------------+----------------------+
| Pass after a sample-domain reset with  | none                       | comparison           |
| an estimate from before it             |                            |                      |
+----------------------------------------+----------------------------+----------------------+
| No unknown on irq, adc_reset, ADC      | after reset                | testbench,           |
| setup pins, link pins and status       |                            | four-state only in   |
|                                        |                            | Icarus               |
+----------------------------------------+----------------------------+----------------------+
| Window crosses into the next word      | at least one               | comparison           |
| (sfo_late), the previous (sfo_early)   |                            |                      |
+----------------------------------------+----------------------------+----------------------+
| Control word at its receiving end      | changes whole, to a value  | bound checker in the |
| (tone controls, SNR period, sample     | that the host register     | testbench, Verilator |
| controls)                              | held, and reaches the host | only                 |
|                                        | value within the bound of  |                      |
|                                        | section 7.3                |                      |
+----------------------------------------+----------------------------+----------------------+
| Window read while a snapshot capture   | refused, SNAP_RDATA zero   | testbench            |
| runs                                   |                            |                      |
+----------------------------------------+----------------------------+----------------------+
| Snapshot capture and read-out          | done within 80 us, no read | testbench            |
|                                        | refused, snapshot still    |                      |
|                                        | held                       |                      |
+----------------------------------------+----------------------------+----------------------+
| SNR read and PRBS copy                 | not refused, copy returned | testbench            |
+----------------------------------------+----------------------------+----------------------+
| ADC setup frames per start, frame      | one, as set, most          | testbench, every     |
| length, bit order                      | significant bit first      | frame                |
+----------------------------------------+----------------------------+----------------------+
| SCLK at both adc_spi_cs_n edges,       | SCLK low, data changed     | testbench, every     |
| adc_spi_mosi changes                   | only while SCLK is low and | frame                |
|                                        | at least half a phase less |                      |
|                                        | 1 ns ahead of the rising   |                      |
|                                        | edge                       |                      |
+----------------------------------------+----------------------------+----------------------+
| Each SCLK phase of an ADC setup frame  | (divider + 1) host periods | testbench, every     |
|                                        | ± 0.5 %                    | frame                |
+----------------------------------------+----------------------------+----------------------+
| adc_spi_mosi 1 ns after the falling    | released (pull-up level)   | testbench, every     |
| edge that follows the last address bit |                            | 3-wire read          |
| of a 3-wire read                       |                            |                      |
+----------------------------------------+----------------------------+----------------------+
| SPI_RDATA and the register read back   | bits sampled at the pins,  | testbench, every     |
|                                        | value in the ADC register  | frame                |
+----------------------------------------+----------------------------+----------------------+
| adc_reset                              | level in SPI_CONTROL, also | testbench            |
|                                        | through a frame            |                      |
+----------------------------------------+----------------------------+----------------------+
| SCLK phase of a frame started with     | at least 0.99 of two host  | testbench            |
| divider 0                              | periods, or no frame       |                      |
+----------------------------------------+----------------------------+----------------------+

The control word checker keeps the last eight values of each host
register. A word at the receiving end that changes to a value not among
them has been taken part by part, and the run stops there. Its bound
counts receiving cycles outside the host reset only, so that a stopped
clock is not taken for a slow crossing.

13.6 Cases
----------

The CI set uses the committed lane cases of section 11.5 with the host
sequence of section 13.3. Table 13.5 lists what each case shows.

====================  =======  ========================================================
Case                  Symbols  Shows
====================  =======  ========================================================
normal                64       training, swap to table 1 by the pilots, tap reads and
                               writes at several points of a pair
idle_gap              72       noise lead-in, transmitter silent for 6 symbols, invalid
                               mark after the signal loss, relock
corrupt               56       40 corrupted samples, frames bit-exact through them
reset                 72       sample and tone resets in mid-traffic, accesses in the
                               first host cycle after each
clock_loss            64       ADC clock stopped for 5 us, invalid mark, restart and
                               reacquisition without host action
sfo_late              64       +100 ppm, window moves into the next word (shifter wraps
                               from lane 7 to 0)
sfo_early             64       -100 ppm, window moves into the previous word
swap                  80       swap to table 1, reload of table 0, swap back
not_ready             64       symbols that name table 1 before it is ready are invalid
reset_link            64       link reset alone cutting a data frame, outputs low in
                               reset, invalid mark after it, counter read refused in
                               reset, access in the first host cycle after it
reset_tone            64       tone reset alone with tap reads queued and one at the
                               tone port, each left refused, refused accesses and an
                               accepted control write in reset, a tap read served by an
                               idle pass after it
reset_host            80       quad-SPI frames cut by cs_n with a frame at once after
                               each, then rst_n in mid-traffic, a write in reset not
                               taken, registers at reset values, access in the first
                               host cycle, reacquisition and a second bring-up
reset_lock            80       sample reset alone with refused counter and snapshot
                               reads, then a sample reset between the pilot estimate
                               and the pass of the first symbol after lock
clock_fast            72       ADC clock 2 % fast for 12,800 samples, invalid mark,
                               monitor holds the sample domain in reset, relock
clock_marginal        72       ADC clock 1 % fast for 12,800 samples, inside the range
                               that the monitor may pass
monitor_snapshot      64       snapshot taken in traffic at +100 ppm with a word
                               crossing inside it, window read refused during the
                               capture, all 32,768 samples read over quad-SPI and
                               replayed through the model
monitor_snr           64       SNR memory read over the host port in traffic while the
                               banks swap and after it, every tone against the model's
                               period sums
monitor_prbs          64       PRBS counters copied twice in traffic with channel bit
                               errors at 10.5 dB and once after it, the checker's lock
                               lost and regained, counts equal to the model's
adc_setup             40       ADC register writes and read-backs, 4-wire and 3-wire,
                               16-, 24- and 32-bit frames, dividers 1, 2, 3, 4, 6 and
                               15, every frame judged at the pins
adc_divider0          32       frame started with divider 0, SCLK no faster than at
                               divider 1
level_step            100      signal 12 dB down and 300 samples later from the start
                               of a symbol, so that the faint hold ends the lock
backoff_relock        80       locked at backoff 20, backoff 0 written in lock, then a
                               one-symbol dropout that relocks in the same epoch
jump_early            144      transmitter timing 12 samples earlier in traffic at
                               backoff 8
jump_late             144      transmitter timing 12 samples later in traffic at
                               backoff 24
clock_skip            144      converter clock stopped for 11 samples (13.75 ns) in
                               traffic, which the clock monitor passes
deskew_move           144      DESKEW6 set to 17 in traffic and back to 0 2.3 us later
jump_repeat           880      five forward jumps of 9 to 16 samples 40 symbols apart,
                               then 600 symbols of traffic
probe_jump            144      sample reset in traffic at backoff 26, then the timing
                               7 samples later between the search and its probe
probe_jump_early      170      six bits on every data tone at backoff 6, a sample
                               reset, then the timing 7 samples earlier at the start
                               of the first probed symbol, no valid frame from a
                               window outside its symbol or with a wrong bit from the
                               second symbol after the jump
stop_status           72       ADC clock stopped for 20 us in traffic, status read
                               during the stop
fit_refused           64       two symbols in traffic whose pilots carry random phases
reset_registers       80       board reset in traffic after reads of SCRATCH and
                               SPI_RDATA, a read while rst_n is low
lowpass_resets        279      one-pole 0.7 channel at 20 dB and -50 ppm, two sample
                               resets in traffic, no lock loss
lowpass_acquire       160      one-pole 0.7 channel at 20 dB and +50 ppm, one bit on
                               every data tone, two sample resets, every symbol in
                               lock for 24 symbols after each lock
lowpass_early_window  96       one-pole 0.7 channel at 20 dB and +50 ppm, one bit on
                               every data tone, one sample reset after which a
                               correlation peak put the probe 6 samples early, every
                               symbol in lock for 24 symbols after each lock
bringup_switch        70       one-pole 0.7 channel at +50 ppm without noise, bring-up
                               table until the change to one bit on every data tone,
                               every symbol in lock from 8 symbols before the first
                               data symbol to 15 after it
lowpass_stretch       827      one-pole 0.7 channel at 20 dB and +50 ppm, 10.5 steps
                               RMS, min_energy 16, one bit on the lower 70 % of the
                               data tones, two sample resets, the second ahead of the
                               payload's ordered stretch, no symbol failing in lock
acquire_10db          1,220    ideal channel at 10 dB, twelve sample resets held 0.32
                               us, 126 us apart, 7 or more locked at the link pins
                               within 120 us of the clear
lowpass_peaky_late    790      one-pole 0.7 channel at +50 ppm, 20 dB below a data
                               signal of 14.4 to 15.0 steps RMS, a drawn table of
                               1-bit, training and unused tones, three RESET.sample
                               pulses, the last ahead of the payload's ordered
                               stretch, one acquisition a reset and no lock loss in
                               SAMPLE_COUNT0 and SAMPLE_COUNT1
lowpass_peaky_early   846      the same at -50 ppm with another drawn table
dropout_edges         92       four dark dropouts of one to two symbols at different
                               phases in traffic, each held in the same epoch
====================  =======  ========================================================

The offset cases use the generator's test-only offsets of ±100 ppm, twice
the specification's range, so that a word crossing falls within 64
symbols.

The monitor and ADC setup cases change to table 1 at symbol 24.
monitor_snapshot steps the ADC clock to +100 ppm at sample 12,000, so the
window slips one sample and crosses a word inside the capture. In
monitor_snr the transmitter returns to the training table at symbol 44,
so every data tone carries error power in the last period. In
monitor_prbs table 1 of the transmitter carries QPSK only on tones 96 to
143, the tones that the bring-up loads, and training elsewhere. The
payload at the lane is then one unbroken PRBS-31 stream. The lane
acquires at 12.5 dB, because at 10.5 dB only about one acquisition
attempt in five succeeds (section 3.2.4), and the signal
steps 2 dB down at transmitted symbol 20, ahead of the payload, so the
SNR of 10.5 dB gives a few bit errors. The comparison takes only a step
to 1/8 of the energy or less as a signal loss.

Every case passes. reset_link failed while the clock monitor took the
link reset and so restarted the sample domain, against Table 7.3. The
monitor and the ADC start-up sequence now take a reset of their own.
reset_lock failed while a stale estimate could carry the tag of a new
symbol, until the acquisition epoch was kept through a sample-domain reset
(section 3.2.8).

In both clock cases sym_lock falls about 0.9 us after the step and
marks the frames invalid about 1.0 us after it. The monitor's long check
fails 1.56 us after the 2 % step and 2.84 us after the 1 % step, so in
this run the monitor also caught the rate that section 3.7.8 says it may
pass.

Table 13.6 gives the figures of the monitor and ADC setup cases in
``make test-top`` at commit 37bc4d6, where all 20 cases passed, and those
of monitor_prbs in the run of release 2.3 (run lock-2.3), where all 36
cases passed.
Verilator took 64 s of CPU time for monitor_snapshot, 27 s for
monitor_snr and 2 to 4 s for each of the others.

+------------------+-----------------------------------+-----------------------------+
| Case             | Figure                            | Value                       |
+==================+===================================+=============================+
| monitor_snapshot | pairs replayed from the snapshot  | 15                          |
|                  +-----------------------------------+-----------------------------+
|                  | replayed frames equal to the pins | 30 of 30                    |
+------------------+-----------------------------------+-----------------------------+
| monitor_snr      | SNR reads equal to the model's    | 537 (22 of them zero)       |
|                  | sum                               |                             |
|                  +-----------------------------------+-----------------------------+
|                  | periods in SNR_STATUS             | 15                          |
+------------------+-----------------------------------+-----------------------------+
| monitor_prbs     | copy after pass 35                | 1,600 bits, 1 error,        |
|                  |                                   | 1 lock acquisition          |
|                  +-----------------------------------+-----------------------------+
|                  | copy and clear after pass 47      | 2,752 bits, 2 errors,       |
|                  |                                   | 1 lock acquisition          |
|                  +-----------------------------------+-----------------------------+
|                  | copy after the traffic            | 832 bits, 1 error,          |
|                  |                                   | 0 lock acquisitions         |
+------------------+-----------------------------------+-----------------------------+
| adc_setup        | testbench checks                  | 101 passed, 0 failed        |
+------------------+-----------------------------------+-----------------------------+
| adc_divider0     | shortest SCLK phase               | 40 ns, as at divider 1      |
+------------------+-----------------------------------+-----------------------------+

``make test-top-long`` runs the model's long run full_load (section 11.6),
written by ``python3 -m dmt.cases --long``, outside CI. It has 3,000
symbols, of which the last 2,360 carry 6 bits on every data tone (2,970
bits), with table 1 loaded in full by the host. It reports throughput as
the fitted symbol rate of the full-load frames, bit errors against the
transmitted payload, the highest frame FIFO level (``rd_count`` of the
frame FIFO) and the highest number of tone buffer slots held
(``data_held`` of the split).

``make sweep-top`` runs clock_loss nine times outside CI with the stop
moved earlier by 0 to 132 ADC words (one symbol) in steps of about 0.17 us,
and judges only the testbench's own checks, so the invalid mark is timed
at every position of the stop within a symbol and within a frame.

13.7 Planted Faults
-------------------

``make plant-top`` shows that every check can fail. It edits logs of
clean runs of normal, idle_gap, monitor_snapshot, monitor_snr and
monitor_prbs and compares them again, runs four cases with a planted
testbench fault, and calls ``test-top`` without a case file and without
the simulator. It then makes three copies of the design in the build
folder with faults in the RTL. The first runs every case of ``test-top``
with a Gray bit inverted, the second runs adc_setup and monitor_snapshot
with a fault in the ADC setup master and one in the snapshot unit, and the
third runs ``sim-top-4state`` on normal with a register left without
reset. The RTL fault runs use only cases that pass on the design, so that
a case failing for a fault of its own cannot stand in for the planted one.
Every case passes at present. The target fails unless every fault is
caught. Table 13.7 lists the faults.

+----------------------------------------+----------------------------------------+
| Fault                                  | Caught by                              |
+========================================+========================================+
| payload bit flipped, CRC recomputed    | payload comparison                     |
+----------------------------------------+----------------------------------------+
| payload bit flipped, CRC kept          | CRC check                              |
+----------------------------------------+----------------------------------------+
| one data frame removed                 | missing frame                          |
+----------------------------------------+----------------------------------------+
| one data frame sent twice              | extra frame                            |
+----------------------------------------+----------------------------------------+
| valid set on a frame without lock      | valid where the model says invalid     |
+----------------------------------------+----------------------------------------+
| one captured word changed              | capture against the pins               |
+----------------------------------------+----------------------------------------+
| link 30 us late                        | latency limit                          |
+----------------------------------------+----------------------------------------+
| tap read value changed                 | tap read comparison                    |
+----------------------------------------+----------------------------------------+
| empty frame inserted while locked      | empty frame while locked               |
+----------------------------------------+----------------------------------------+
| valid set on a frame during a loss     | no valid frame during a loss           |
+----------------------------------------+----------------------------------------+
| pass given the next symbol's estimate  | estimate of another symbol             |
+----------------------------------------+----------------------------------------+
| estimate of one symbol removed         | pass without an estimate               |
+----------------------------------------+----------------------------------------+
| pass of one symbol removed             | symbol never passed, extra frame       |
+----------------------------------------+----------------------------------------+
| LINK_COUNT0 raised by 10               | counter check                          |
+----------------------------------------+----------------------------------------+
| mu_shift of one pass changed           | control against the host writes        |
+----------------------------------------+----------------------------------------+
| table entry changed at the tone        | request against the host queue         |
| request port                           |                                        |
+----------------------------------------+----------------------------------------+
| signal loss moved 3 us earlier         | invalid mark limit                     |
+----------------------------------------+----------------------------------------+
| normal log compared as sfo_late        | word crossing                          |
+----------------------------------------+----------------------------------------+
| log cut in half                        | missing closing line                   |
+----------------------------------------+----------------------------------------+
| snapshot sample changed                | replayed samples against the model's   |
| (monitor_snapshot log)                 | sync (rule 18)                         |
+----------------------------------------+----------------------------------------+
| snapshot window position moved         | replayed samples against the model's   |
|                                        | sync                                   |
+----------------------------------------+----------------------------------------+
| snapshot tag record changed            | replayed tags against the model's sync |
+----------------------------------------+----------------------------------------+
| snapshot read-out cut short            | snapshot items not read                |
+----------------------------------------+----------------------------------------+
| SNR sum raised by one (monitor_snr     | SNR sum comparison (rule 16)           |
| log)                                   |                                        |
+----------------------------------------+----------------------------------------+
| SNR period tag stepped back by one     | SNR sum comparison                     |
+----------------------------------------+----------------------------------------+
| SNR read of one tone lost              | tone not read                          |
+----------------------------------------+----------------------------------------+
| PRBS error count raised (monitor_prbs  | PRBS copy comparison (rule 17)         |
| log)                                   |                                        |
+----------------------------------------+----------------------------------------+
| PRBS copy attributed to the next pair  | PRBS copy comparison                   |
+----------------------------------------+----------------------------------------+
| PRBS bit count cleared                 | PRBS copy comparison                   |
+----------------------------------------+----------------------------------------+
| request toggle one host cycle late     | first-cycle access                     |
+----------------------------------------+----------------------------------------+
| request toggle one host cycle late in  | first-cycle access, link reset         |
| reset_link                             |                                        |
+----------------------------------------+----------------------------------------+
| request toggled one host cycle before  | first-cycle access, board reset        |
| host_rst ends in reset_host            |                                        |
+----------------------------------------+----------------------------------------+
| clock stop taken 3 us earlier          | invalid mark limit, testbench          |
+----------------------------------------+----------------------------------------+
| case file missing                      | make prerequisite                      |
+----------------------------------------+----------------------------------------+
| simulator missing                      | build step                             |
+----------------------------------------+----------------------------------------+
| in-phase Gray bit inverted in a copy   | ``test-top``                           |
| of ``gray_pkg``                        |                                        |
+----------------------------------------+----------------------------------------+
| 3-wire line released one bit late in a | 3-wire turn-round in adc_setup         |
| copy of ``adc_spi_master``             |                                        |
+----------------------------------------+----------------------------------------+
| window read not refused during a       | window read refused during the         |
| capture in a copy of                   | capture, in monitor_snapshot           |
| ``monitor_snapshot``                   |                                        |
+----------------------------------------+----------------------------------------+
| adc_reset left without reset in a copy | unknown check of the four-state run,   |
| of ``host_port``                       | in normal                              |
+----------------------------------------+----------------------------------------+

At commit 37bc4d6 ``make plant-top`` failed with one miss: the Gray bit
fault was reported as not applied, because the Gray code of the tones had
moved from ``demap_pack`` into ``gray_pkg``. The fault is now planted in
``gray_pkg``, which the demapper and the PRBS checker share. On the RTL of
f345b3e ``make plant-top`` passes: the 29 log edits, the testbench faults,
the missing case file and simulator, the Gray bit fault, both faults of
the second copy and the unknown of the third were caught.

13.8 Four-State Run
-------------------

``make sim-top-4state`` compiles the top-level testbench itself, with the
RTL and the primitive models, in Icarus 13 (``-g2012``, timescale 1 ps /
1 fs as in the Verilator build). Three constructs of the testbench are
written for Icarus 13. The words of a burst and the entries of a table
load sit in queues at module level, because Icarus cannot size a queue
declared in an automatic task. Each item of the case sequence compares the
case name, because Icarus takes the first item of a case on a string
whatever its value. The unknown checks use a reduction XOR, because
Icarus reports a concatenation of known bits as unknown in
``$isunknown``. Icarus has no bind, so the control word checker of
section 13.5 is left out of this run.

The target runs normal and reset for at most 200 us each. A case fails on
a runtime error of vvp, and when the closing line of the testbench is
missing or reports a failed check. The testbench checks irq, adc_reset,
adc_spi_sclk, adc_spi_cs_n, link_frame, link_clk_out, link_data and status
for unknown bits 1 us after the PLL locks, and all of them but link_data
again at the end of the case.
The comparison of section 13.4 then runs on both logs. A logged register
value with an unknown bit cannot be parsed and fails the comparison.

At commit 37bc4d6 the comparison failed on the normal log, whose last read
of ERROR gave ``0000002X`` with adc_clock_lost (bit 3) unknown. link_clk
makes one edge at PLL lock (0.70 us) and no other until the link edge
clock starts at 2.33 us, so the clock monitor's verdict, which its reset
cleared only on a link_clk edge, was unknown until then, while the host
domain had left reset at 2.05 us. The verdict is now cleared
asynchronously by the monitor's reset. On the next commit both cases pass
the testbench checks (25 in normal, 15 in reset) with no unknown control
output, ERROR reads ``00000024`` in normal, and the comparison passes on
both logs (run top-4state).

13.9 Not Covered
----------------

The following are not covered by the top-level testbench.

* A tone or board reset that cuts a pass. Both are placed after the last
  write-back of a pair.
* A rate error that the clock monitor passes. Both clock cases were also
  caught by the monitor.
* Tap accesses at every cycle offset of a pass. Six offsets 0.25 us apart
  are run.
* The invalid mark after a signal loss swept across a symbol. Only the
  clock stop is swept.
* The flags of the frames in flight at the end of a case file, which fall
  in the loss window of the end of the case. Their payload is compared.
* A frame of a pass during a table write or cut short by a withdrawal,
  whose payload is not compared (rule 6).
* Whether the pilot unit queued the estimates of a withdrawn pair is taken
  from the RTL. It decides only the count of discarded estimates.
* The comparison checks that came with the reset and clock cases (rules
  13 to 15, the link reset window and the refused requests of rule 12) are
  not among the planted faults of Table 13.7.
* Pairs discarded by a reset are allowed, not predicted. Their number is
  not checked against the specification.
* Monitor read-outs in a case with a sample or tone reset, which the
  comparison does not model and fails. The snapshot, SNR and PRBS units
  are read in cases without a domain reset.
* A change of the SNR period in traffic, and a PRBS copy released inside a
  pair. The period is set before the first pass and every copy in traffic
  is released between pairs.
* An ADC setup frame cut by a board reset.
* The testbench's ADC setup checks other than the 3-wire turn-round, its
  snapshot read-out checks and the control word checker are not among the
  planted faults of Table 13.7.
* A four-state run of the cases other than normal and reset.

13.10 Planted-Fault Table
-------------------------

``make faults`` plants faults one at a time in copies of the RTL and the
pin constraints, and fails unless the check named for each one catches it.
The faults are the rows of ``tests/mutants/table.tsv``. Each row holds the
file, the line, the operator, the original and the faulted line, the check,
a status and a note. ``tools/mutants.py draw`` appends rows. It picks a
file and a line with a seeded generator, passes over comments,
declarations and lines to which no operator applies, and applies one
operator of Table 13.7 at one place in the line.

Table 13.7 lists the operators.

============  =====  ==================================================
Operator      Files  Change
============  =====  ==================================================
eq-to-ne      RTL    ``==`` to ``!=``
ne-to-eq      RTL    ``!=`` to ``==``
add-to-sub    RTL    binary ``+`` to ``-``
sub-to-add    RTL    binary ``-`` to ``+``
and-to-or     RTL    ``&&`` to ``||``
or-to-and     RTL    ``||`` to ``&&``
bor-to-band   RTL    binary ``|`` to ``&``
one-to-zero   RTL    ``1'b1`` to ``1'b0``
zero-to-one   RTL    ``1'b0`` to ``1'b1``
drop-not      RTL    ``!`` removed
gt-to-ge      RTL    ``>`` to ``>=``
lt-to-le      RTL    ``<`` to ``<=``
const-inc     RTL    decimal constant outside a bit range raised by one
iotype-cmos   LPF    ``IO_TYPE=LVDS25`` to ``LVCMOS25``
iotype-33     LPF    ``IO_TYPE=LVCMOS33`` to ``LVCMOS25``
freq-half     LPF    clock frequency halved
site-swap     LPF    pin moved to the next ball number
============  =====  ==================================================

A row is committed before it is first run and is never removed. A fault
shown to be equivalent, one that lint refuses (no-build) and one whose line
has gone (line-gone) keep their rows with that status and the reason in
the note, and another row is drawn in the same unit with a new seed. A
fault that its check misses stays listed, and fails every run, until a
check that catches it is added.

``make faults`` runs ``tools/mutants.py run`` with four jobs. It first runs
``lint`` and every check that a listed row names once on an unchanged copy
of the tree, then each listed fault in a copy of its own, with ``lint``
first for a fault in the RTL. A fault counts as caught only when its check
fails with the fault in place and passes without it. The target fails when
a check does not pass on the unchanged tree, or when a listed fault is
missed, does not build or runs past 1,800 s.

Table 13.8 gives the check that must catch a fault in each folder.

===============  ====================
Folder           Check
===============  ====================
``rtl/capture``  ``test-sync``
``rtl/sync``     ``test-sync``
``rtl/fft``      ``test-fft``
``rtl/split``    ``test-split``
``rtl/eq``       ``test-eq``
``rtl/pilot``    ``test-pilot``
``rtl/link``     ``test-link``
``rtl/monitor``  ``test-monitor``
``rtl/host``     ``test-host``
``rtl/top``      ``test-top-quick``
``constraints``  ``check-pins``
===============  ====================

``test-top-quick`` runs the normal and reset cases of ``test-top``. The
shared cells of ``rtl/common`` have no check of their own, and no row is
drawn from them.

Rows 1 to 11 were drawn from the capture, sync, FFT, pilot and link RTL
and the pin constraints with seeds 20261220 to 20261222. Rows 12 to 29 were
drawn from the equalizer, split, monitor, host port and top level, one seed
a unit from 20261223 to 20261227, and seed 20261228 for the two top-level
rows that replace an equivalent fault and one that does not build. Each of
these five units has about one row per 80 lines to which an operator
applies, and at least three. The equalizer, with 337 such lines, has four
rows and the others three each.

Row 34 was entered for one line rather than drawn: the update of the ERROR
flags in ``host_port``, where a binary ``|`` to ``&`` clears every flag
that a write leaves at 0 and every event of the write's cycle. test-host
catches it with three checks of the write-1-to-clear rule of section 4.5
of the interface document. The unit bench writes 0 to ERROR with four flags
set and then 1 to one of them, and reads the others back. It also sweeps
the fall of sym_lock across a clearing write of ERROR.lock_lost in 3 ns
steps and requires the flag set after the write when the fall reached the
flag register in the write's host_clk cycle or later, and that the sweep
met that cycle and the cycles on both sides of it. The top-level bench
writes 1 to every bit of ERROR but buffer_overflow through the pins and
reads that flag back set.

Table 13.9 gives the result for each unit in the run of ``make faults`` at
commit af678ec.

=============  ===========  ======  ==========  ========
Unit           Rows         Caught  Equivalent  No build
=============  ===========  ======  ==========  ========
capture        1, 4, 6      2       1           0
sync           2            0       1           0
FFT            9            1       0           0
pilot          5            1       0           0
link           3, 10, 11    2       0           1
constraints    7, 8         2       0           0
equalizer      12 to 15     4       0           0
split          16 to 18     3       0           0
monitor        19 to 21     3       0           0
host port      22 to 24     3       0           0
top level      25 to 29     3       1           1
Total          29           24      3           2
=============  ===========  ======  ==========  ========

Three of the faults drawn in the later units were missed at first, and the
check that now catches each was added to the test side only:

* Fault 17 takes the pair tags of the split on every valid word. The split
  bench held the tags for the whole frame, though they are valid with
  ``bin_first`` only, and it now drives inverted tags on every later word.
* Fault 22 holds the output of ``cdc_pulse`` high in every cycle out of
  reset. ``cdc_pulse`` is placed only in the top level, and the host bench
  drove the events straight into ``host_port``. The bench now carries the
  buffer and table events through ``cdc_pulse`` and counts one host pulse
  per event.
* Fault 25 ties STDBY of the PLL high. The EHXPLLL model did not read
  STDBY, and it now stops its outputs and drops lock while STDBY is high.

The run took 23 min 38 s at four jobs held to three cores, against 103 s
for rows 1 to 11 in CI before. The four top-level runs (the unchanged tree
and faults 25, 28 and 29) took 586 to 946 s each and half of the 5,456
job-seconds, because each one builds the whole testbench with Verilator and
runs 19 cases, so they are started first. The target has not been timed on
the CI machine with rows 12 to 29 (run faults-second).

14 Release Checks
=================

14.1 Checks
-----------

A release is made by ``make release`` from a clean checkout. The target
runs every part below, the simulations side by side with the four place
and route seeds and the hold check and bitstream after the seeds. The
seeds start after ``release-netlist`` has synthesized the netlist that
they read, and the unit syntheses of the growth check run beside them. It keeps
going after a part fails so that each is reported, writes one line per
part to ``build/release/summary.txt`` and fails if any part failed. Each
part is also a make target of its own.

The make variable ``SPEED`` selects the speed grade, 7 by default, for
every place and route of the flow (``pack``, ``pnr``, ``pnr-seeds``,
``pnr-try``, ``bit`` and each ``ooc-<unit>``), for the hold bound of
``hold-seeds`` and for the cases of ``hold-cases``. ``make release
SPEED=8`` rebuilds the grade 8 flow of release 1.0. The grade is hashed
with the constraints and the floorplan into the stamp of the place and
route stage, and each seed folder records the grade that it was routed
for. The seed verdict and the hold bound fail on a route of another grade
instead of reading it. ``flow/seed`` gives the committed seed of each
grade (seed 2 for grade 7, seed 1 for grade 8), and the verdict fails on
a grade that it does not list.

Out of context, each unit is routed on the selected grade with every
clock held a third above its own rate: tone_clk at 100 MHz, sample_clk
and link_clk at 133 MHz, host_clk and qspi_sclk at 67 MHz. Each clock net
is constrained by a pre-pack script, because an LPF file would need
``--lpf-allow-unconstrained`` for ports without pins. ``flow/fmax.py``
judges every clock against the constraint that nextpnr applied to it,
and a clock that is missing from the report, not named or constrained to
another frequency fails. ``make ooc`` runs the targets of all eight units
and fails if any fails.

The verdict of a whole-device seed names the five clocks of
``TOP_CLOCKS`` in ``mk/top.mk``, each at the frequency of its FREQUENCY
statement in the constraints, and fails in the same way. The edge clocks
drive only the I/O gearboxes and osc_25m only the PLL, so nextpnr reports
no figure for them. ``flow/crossing_paths.py`` runs inside nextpnr on the
routed netlist of each seed and gives the worst path from every other
clock to every capture pin, in nextpnr's route delays and the greatest
cell figures of the grade. ``flow/check_crossings.py`` holds each data,
enable, address and select path to one period of the faster clock (10 ns
between host_clk and qspi_sclk) and to the bound of its row of Table 8.1
where that is tighter. Paths into the asynchronous reset of a flip-flop
and the reads of a distributed RAM written on another clock are listed
apart with their routed delay, and a reset path is also held to the bound
of its row. The check fails on a row of Table 8.1 with no path, on a path
that matches no row of Table 8.1 and no clock pair of a unit whose own
section lists its crossings (sections 3.4.8, 3.7.10 and 3.8.7), on a clock
without a FREQUENCY statement, and on a worst path of nextpnr's report
that the path file does not hold at nextpnr's delay or more.
``make plant-pnr-checks`` shows both checks failing on planted copies of
the committed seed's report and paths, among them a path in no table, and
the crossing check failing on the real paths against a copy of Table 8.1
without row 28.

Table 14.1 lists the parts, their targets and their bars.

================  =====================  ==============================================
Check             Target                 Bar
================  =====================  ==============================================
Pins              ``check-pins``         every port has its pin and I/O standard, and
                                         the pin table of the interface document
                                         matches the constraints
Constraints       ``check-constraints``  every pin, bank, I/O standard and FREQUENCY
                                         statement of ``constraints/`` equal to those
                                         of release 1.0 (commit 4307922), which git
                                         must be able to show
Growth            ``check-growth``       no unit, synthesized alone, above 1.10 times
                                         its LUT, flip-flop, EBR or multiplier figure
                                         of release 1.0 synthesized alone (section
                                         3.10), and no growth from a zero figure
Full-length run   ``test-top-long``      every frame of the 3,000-symbol full-load run
                                         equal to the model, with the ADC clock
                                         100 ppm fast and the oscillator 100 ppm slow
Line coverage     ``cover-top``          at least 90 % of the instrumented lines of
                                         ``rtl/``, merged over the CI cases
Netlist smoke     ``gate-top``           the normal case on the synthesized netlist,
test                                     every frame equal to the model, after the
                                         DP16KD model passes its own check and the
                                         monitor unit test passes on its netlist
Four-state run    ``sim-top-4state``     Icarus run of normal and reset, no unknown on
                                         a control output after reset, both compared
                                         with the model
Place and route   ``pnr-seeds``          every named clock at its own frequency and
                                         met, every row of Table 8.1 found, every
                                         crossing path in a crossing table and
                                         within its bound, and at most
                                         0.5 % of the constrained cells outside
                                         their floorplan regions, on the committed
                                         seed and on at least one of the three
                                         other seeds of 1 to 4, on the grade of
                                         ``SPEED``, all four reported, a seed
                                         stopped after 50 minutes
Hold              ``hold-seeds``         no hold violation line from nextpnr and the
                                         hold bound met (section 8.4 of the interface
                                         document) on the committed seed and on at
                                         least one other seed that met every clock,
                                         all four reported
Pin paths         ``pin-paths``          the quad-SPI io lines released within the
                                         10 ns of Table 3.2 of the interface document
                                         after cs_n rises, in the routed delays of
                                         the committed seed and the cell figures of
                                         its grade
Bitstream         ``bit``                ``ecppack`` writes the bitstream of the
                                         committed seed after ``pnr`` passes
================  =====================  ==============================================

14.2 Line Coverage
------------------

``cover-top`` builds the top-level testbench with the sources of
``test-top`` and Verilator's ``--coverage-line``, runs the nine CI cases
and merges their coverage data with ``verilator_coverage``.
``flow/coverage.py`` counts the lines of each file in ``rtl/`` with at
least one hit, and the testbench and primitive models are left out. A
case that stops on a failed testbench check writes no coverage data, and
the missing file fails the target. The comparison with the model is run
and printed, but its result is judged by ``test-top``, not here.

Verilator places line points only in procedural blocks. A file of assigns
and instances therefore has no points and is listed as such. A file with
procedural blocks and no points is listed as not instantiated and is
outside the total.

14.3 Netlist Smoke Test
-----------------------

``gate-top`` synthesizes the lane with ``read_slang`` and ``synth_ecp5`` as
``make synth`` does, writes the netlist as Verilog and simulates it under
the top-level testbench in Verilator. The comparison with the model is the
one of ``test-top``. Table 14.2 gives the source of each cell type in the
netlist. The yosys library is read in place from the installed tools.

====================================================  ==============================
Cell                                                  Model
====================================================  ==============================
LUT4, PFUMX, L6MUX21, CCU2C, TRELLIS_FF,              yosys ``ecp5/common_sim.vh``
TRELLIS_DPR16X4                                       and ``ecp5/ccu2c_sim.vh``
``$_TBUF_`` (tristates of ``qspi_io`` and             yosys ``simcells.v``
``adc_spi_mosi``)
DP16KD                                                ``tb/prim/dp16kd.v``
MULT18X18D                                            ``tb/prim/mult18x18d.v``
IDDRX2F, ODDRX2F, DELAYF, EHXPLLL, ECLKSYNCB,         ``tb/prim``
CLKDIVF
====================================================  ==============================

The ECP5 ``cells_sim.v`` of yosys is not read, because its DP16KD declares
ports and parameters and has no contents. A netlist simulated with it
reads zeros from every block RAM, and the lane never locks. The DP16KD
model covers the widths of 1, 2, 4, 9 and 18 bits in true dual-port use
and 36 bits in pseudo dual-port use, the three write modes, output
registers and chip-select decode. The lane uses the 36-bit, the 18-bit and
the 4-bit forms. The MULT18X18D
model covers the four register stages on any of the four clock, enable and
reset lines, with synchronous reset. Both stop the run on a form that they
do not model.

The testbench reads internal signals of the RTL hierarchy for its log. The
netlist is flat, so ``tb/gate/gate_top.sv`` stands in for ``dmt_rx_top``,
instantiates the netlist and gives each probed name the kept net of the
same name. Keep is set on these nets in synthesis, because yosys leaves a
net undriven once its logic has been merged into the logic that reads it
(``est_tag`` and ``split.data_held`` of the netlist that place and route
reads). Keep changes no function, but the netlist under test holds the
kept nets and their drivers (about 170 LUT4 and 150 flip-flops) on top of
the netlist that place and route reads. The probes are delayed by 1 ps, so
that the testbench reads every one on the same side of a clock edge, as it
does in RTL. A new internal probe in the testbench must be added to the
wrapper and to ``GATE_KEEP`` in ``mk/release.mk``, or the build stops on
the missing name.

The monitor unit test also runs on the monitor's own netlist, because no
top-level case writes the snapshot store. Its reads at the edges of a
capture drive a second snapshot store and probe the store's internal
registers, so that run leaves them out (``GATE_NETLIST``) and runs the
other 13 checks.

14.4 Latest Results
-------------------

Table 14.3 gives the result of each check in the release run of commit
1990cba from a clean checkout on speed grade 7 (run record release-2.1).
Its floorplan is that of section 8.5 of the interface document. The
release run of f75db27 on grade 7 passed every check but the growth
check of its time (run record release-2.0), and that of 4307922 on grade
8 every check of its time (run record release-1.0).

================  ===========  =========================================================
Check             Result       Figures
================  ===========  =========================================================
Pins              pass         46 ports, 74 pins
Constraints       pass         equal to those of 4307922
Growth            pass         every unit synthesized alone within 1.10; by name the
                               host port 1,559 LUTs against 626, not the verdict
Full-length run   pass         2,996 of 2,996 frames equal, 757,651 symbols/s,
                               worst latency 14.92 us (11.30 symbols), 0 bit errors
Line coverage     pass         96.7 % (3,714 of 3,839 lines)
Netlist smoke     pass         normal case, 60 of 60 frames equal, DP16KD model
test                           check and monitor netlist 13 of 13
Four-state run    pass         normal and reset, no unknown control output, every
                               frame equal
Place and route   pass         seeds 2 and 1 met every clock, crossing bound and
                               the region check, seeds 3 and 4 missed sample_clk
                               at 99.61 and 99.73 MHz
Hold              pass         seeds 1 to 4, no nextpnr hold line, bound met with
                               worst slack 0.329 ns
Pin paths         pass         io released 8.491 ns after cs_n, against 10 ns
Bitstream         pass         1,365,239 bytes from the route of seed 2
================  ===========  =========================================================

14.5 Planted Faults
-------------------

Table 14.4 lists the faults that ``make plant-release`` plants and what
catches each.

=====================================  ==========================================
Fault                                  Caught by
=====================================  ==========================================
every coverage count cleared           ``coverage.py``, total under the bar
coverage data of one case missing      ``coverage.py``, missing file
sign extension of operand A dropped    ``gate-top``, frames differ from the
in a copy of the MULT18X18D model      model
=====================================  ==========================================

``make plant-grade7`` runs the two checks of the grade 7 change on copies
with one change each, and each must fail. Table 14.5 lists them.

=====================================  ==========================================
Fault                                  Caught by
=====================================  ==========================================
tone_clk FREQUENCY line set to 70 MHz  ``check_constraints.py``, line differs
in a copy of the constraints           from release 1.0
equalizer LUT set to 0 in Table        ``check_growth.py``, release 1.0 figures
3.10.1 of a copy of the specification  differ from the table
equalizer LUT set to 0 in Table        ``check_growth.py``, the count by name
3.10.2 of a copy of the specification  marks growth from a zero figure
link frame FIFO four times deeper in   ``check_growth.py``, link EBR 4 against 2
a copy of the RTL
equalizer netlist missing              ``check_growth.py``, missing netlist
=====================================  ==========================================
