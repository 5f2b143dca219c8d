.. ==========================================================================
.. link.rst  Demapper, packer, output framer and ADC clock monitor
.. ==========================================================================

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
yields 0 to 36 bits.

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
lock through ``cdc_bit`` and adc_clock_good of the monitor. Their AND is
the live condition, and a fall of it is handled as follows.

* A fall while a data or empty frame is in flight, from its header to its
  last payload word, ends it at once. The number word is always sent, the
  status word follows with valid clear, and truncated is set when payload
  words were left out. The header keeps the full count. The entries that
  were not sent are then skipped one a cycle, and the next data frame
  waits until they are gone.
* A fall at any other time, including during a status or CRC word with
  valid set, starts an empty frame at the next boundary.

Either way the first status word after a fall carries the invalid mark.
Empty frames are also sent when no descriptor has been present for 264
link cycles, and then every 132 cycles until one arrives. An empty frame
carries type 01, table 0, count 0, the number and epoch of the last data
frame (0 after reset) and the two live flags. The counters advance when a
status word is formed.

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

The ODDRX2F reset is link_rst. The ECLKSYNCB and CLKDIVF start-up sequence
that aligns the serializers belongs to the top level.

3.7.7 Output Interface Timing Budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Table 3.7.6 gives the budget of one bit at the receiver. Figures marked
assumed are placeholders for the device data sheet, the board layout and
the receiving device, and must be replaced before a board is built.

=========================================  ==========  =========
Item                                       Value       Source
=========================================  ==========  =========
Unit interval at 400 Mb/s                  2,500 ps
ODDRX2F clock-to-out skew between pairs    +/-200 ps   assumed
ECLK jitter and duty-cycle distortion      +/-100 ps   assumed
Board skew between pairs                   +/-50 ps    assumed
Receiver quarter-period delay error        +/-100 ps   assumed
Receiver setup plus hold                   500 ps      assumed
Remaining eye, both sides                  1,100 ps
Margin on each side                        550 ps
=========================================  ==========  =========

Because the clock is forwarded on a pair of the same bank through the same
kind of serializer, the delay from link_eclk to the pins cancels and only
its spread between pairs counts.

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
T r moves by at most 0.06 counts. Table 3.7.7 gives the checks.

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
passing windows in a row. The first nine windows after a link reset fail
by rule, because their long check would reach back to before the reset,
so adc_clock_good first rises 25 windows (8 us) after link_rst.
sample_reset_req is the inverse of adc_clock_good, so the sample domain is
held in reset while the clock is bad and released when the clock has been
good for 16 windows. After a stopped clock returns at its nominal rate,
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
reset. Table 3.7.8 gives what each reset does to the unit.

=========  =====================================  ================================
Reset      Tone side                              Link side
=========  =====================================  ================================
tone_rst   the packer drops the pass in progress  a data frame in flight ends at
           and takes the first dec_start in the   once with a truncated status
           cycle after tone_rst falls             word with valid clear, and the
                                                  FIFO contents are dropped
link_rst   the packer drops the pass in progress  the framer sends idle words, a
           and any pass that starts within three  frame in flight is cut with no
           tone cycles after link_rst falls       status or CRC word, and the
                                                  monitor starts again
=========  =====================================  ================================

After a link reset the framer counts a low live condition as a fall, so an
empty frame marks the output invalid in the first cycles after the reset.
The monitor then holds adc_clock_good low for 25 windows (8 us), and every
frame of that time is invalid. The receiver must discard a frame that ends
without its CRC word. The sample-side counter of the monitor is never
reset.

3.7.10 Clock Crossings
~~~~~~~~~~~~~~~~~~~~~~

Table 3.7.9 lists every crossing of the unit. The FIFO entries cross inside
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

``make test-link`` runs the cases of Table 3.7.10 in Verilator with the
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
=============  ==================================================================

Testbench assertions check, in every case, that the status word that first
shows a live flag low ends at the pins within 90 ns of the fall at the
framer, that every pass is closed within 8 tone cycles of its dec_end, that
no pass is dropped for want of room, and that sample_reset_req is the
inverse of adc_clock_good. ``run_link.py`` also requires every data frame
to leave the pins within 1.3 us of the dec_end of its pass. In the clock
cases the monitor must drop adc_clock_good within 2.64 us. Table 3.7.11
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

The following were not run. The timing budget of section 3.7.7 is not
checked by any run. The ODDRX2F model follows the documented bit order but
not the start-up sequence of the real cell. No gate-level simulation of the
unit was made.
