.. ==========================================================================
.. monitor.rst  SNR, PRBS counters and snapshot
.. ==========================================================================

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
bus_hit          1      out  host_clk    bus_addr is in a range of the unit
bus_refused      1      out  host_clk    the range's domain is in reset
bus_rdata        32     out  host_clk    read data, combinational on bus_addr
word             64     in   sample_clk  capture output (Table 3.1)
word_valid       1      in   sample_clk  capture output valid
win_start        1      in   sample_clk  a symbol window capture starts
win_lane         3      in   sample_clk  sample lane of the window's first sample
win_second       1      in   sample_clk  the window is the second of its pair
win_number       32     in   sample_clk  tag number of the window's symbol
pair_first       1      in   sample_clk  fft_first of the sync unit
pair_tag_a, _b   2x50   in   sample_clk  fft_tag_a and fft_tag_b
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
the Gray bits of each tone exactly as the demapper does (section 3.7.3),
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
not below that of the first window, up to 16 pairs. Pairs formed from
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
0xA081 + 2t        bit 31 recorded, 17:0 tag bits 17:0 (Table 4.1)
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
0x0070   PRBS_CONTROL   WO      0, 1         copy the counters, then clear them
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
period_log2                    host to tone        two-flop, quasi-static
complete periods               tone to host        Gray counter
PRBS command and copy          host to tone, back  toggle handshake, data held
checker locked                 tone to host        two-flop level
snapshot start                 host to sample      toggle, acknowledged
snapshot read and result       host to sample      toggle handshake, data held
capture busy and done          sample to host      two-flop level
=============================  ==================  ===========================

The start acknowledge is delayed three sample cycles after the state
changes, so busy and done have crossed when the host sees it, and
SNAP_STATUS never shows an idle gap after a start. period_log2 is taken
only at the start of a period. A write that reaches the tone domain within
the two synchronizer cycles before a period starts can be taken with some
bits old, so the host should discard the period that starts next after a
change.

A reset of the tone domain clears the banks' state (the period count and
pass count, not the memories), the checker and its counters. A reset of the
sample domain drops a capture in progress and the records, and the held
snapshot with them. In both cases the host end of each crossing is held in
reset while the domain's STATUS bit is set, and the domain end stays in
reset until the host end has seen it, so no command or read crosses a
reset.

3.8.8 Resources and Timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

Table 3.8.8 gives the out-of-context figures of ``monitor`` at 133 MHz, seed
1, for all three clocks (runs/ooc-monitor.md). LUT counts are LUT4 sites,
with a carry cell counted as two and a 16 x 4 RAM as four.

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
133 MHz. The tone logic needs only 75 MHz, so the margin is large in
practice, but on grade 7 the figure is within 5 % of the out-of-context
target and moves by several MHz with placement.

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
