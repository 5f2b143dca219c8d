.. ==========================================================================
.. split.rst  Two-real split, tone buffer and pilot buffer
.. ==========================================================================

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
bin_tag_a, _b      2x50   in   ``out_tag_a`` and ``out_tag_b``, valid with
                               ``bin_first``
pair_drops         16     out  pairs dropped for want of a slot, saturating
overflow           1      out  sticky, a pair has been dropped
tone_clk           1      in   75 MHz tone clock
tone_rst           1      in   tone domain reset, synchronous, active high
=================  =====  ===  ==================================================

``pair_drops`` and ``overflow`` are sample_clk signals and are cleared by
``sample_rst`` only.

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
part of it is written, ``pair_drops`` steps and ``overflow`` is set. A slot
held by either side is never written. The model does not predict drops,
because they depend on the phase of the two clocks.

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
2.65 us of writing and synchronizing, 2.33 us of lane passes and 0.04 us
for the free count to cross, 5.02 us in all. This is less than two pair
periods (5.26 us), so at most one other pair is held when a frame
completes and the third slot is spare. The lanes can fall up to
3 x 2.63 - 5.02 = 2.87 us behind before a pair is dropped. The pilot side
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
pilot side ahead of it. It compares every value bit for bit. Table 3.4.6
lists its cases.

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
Frame broken off after 100 words      frame dropped, the next frames read
====================================  ============================================

Monitors in the testbench also check that a held slot is never written and
that no more than three pairs are held. The testbench uses the simulator's
default seed. A sweep of 1,000 further seeds was run once by hand.

The simulation has no delay on the asynchronous reset paths, so the
eight-cycle wait in HOLD is never needed there, and removing it does not
fail the testbench. It matters only when a far reset arrives late or a busy
flag lingers, and it rests on the argument above.
