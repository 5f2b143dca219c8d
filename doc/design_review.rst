.. ==========================================================================
.. design_review.rst  Plan review findings and their cover
.. ==========================================================================

=========================
Design Review of the Plan
=========================

1 Method
========

The plan was checked against the requirements. Each finding below was
worked through with a concrete case and gives its fix and the test or run
that covers it. A cover named "not built" does not
exist in the repository yet and is also listed as a known issue in the
README.

2 Findings of the First Review
==============================

Table 2.1 lists the findings of the first review (R1 to R14).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - At 20 ppm the window drifts 0.021 samples a symbol. A fixed four-word
       prefix drop leaves the window's 8-sample word after about 8 slips,
       and the timing error then grows without bound until the pilot unwrap
       fails and lock is lost about every millisecond.
     - serious
     - The window start is kept in samples. The prefix strip drops 3, 4 or 5
       words when a slip crosses a word boundary, and the alignment shifter
       realigns the samples.
     - test-sync (+50 and -50 ppm streams that cross word boundaries both ways), test-top cases sfo_late and sfo_early (one crossing each), model run sfo (33 crossings each way, no loss of lock, 0 bit errors)
   * - R2
     - Symbols reach the framer 86 and 112 tone cycles apart, so a
       one-symbol empty-frame timeout fires inside every pair and inserts
       invalid frames at points the model cannot predict.
     - serious
     - A frame starts when its words are in the FIFO. The empty-frame
       timeout is two symbol periods.
     - test-link cases quiet and steady, test-top-long (no empty frame between 2,996 data frames at the clock limits)
   * - R3
     - Lock loss is known about 1.35 us after the event, and with the valid
       flag only in the trailer the next trailer can leave 2.84 us after the
       event, against 2.64 us.
     - serious
     - A falling live flag ends the frame in flight at once with an invalid
       status word. Lock is judged on each symbol's own metric.
     - test-link cases lock_gap, lock_frame and lock_sweep, test-top cases idle_gap (mark 1.64 us) and clock_loss (0.26 us), sweep-top
   * - R4
     - The sync unit runs about 7 symbols ahead of the tone loop, so a live
       lock flag would hold taps on good symbols and let symbols captured
       after the loss adapt and leave marked valid.
     - serious
     - Each tag carries the lock state of its capture. Taps are held from
       the tag, and the live flags can only clear the valid flag.
     - test-eq (tag lock holds every tap), test-top case idle_gap, model run reconverge (no symbol out of lock adapted a tap)
   * - R5
     - A host write to a tap in the gap after a pass lands before the
       pending write-back of the same tap, which then overwrites it.
     - serious
     - Superseded by S2 below. Host tap accesses are served in the tone's
       own slot of the next pass.
     - test-eq (tap requests at every offset from the pass start, bit-exact with the model), test-host
   * - R6
     - The lane and transmitter count symbols from different starts, about
       93 symbols apart over the fiber alone, so a swap keyed to a symbol
       number lands on the wrong symbol.
     - serious
     - The pilots carry the table number of every symbol (mark set of
       specification section 2.3). The host only loads and marks ready the
       table not in use.
     - test-top cases swap and not_ready, model run swap (four swaps, 0 bit errors), test-pilot, test-spectests
   * - R7
     - With the pilots handed over at pair-ready and a 32-bit packer, a pair
       takes 209 to 223 tone cycles against 198, and the tone buffer
       overflows after 11 to 21 pairs.
     - serious
     - The pilot buffer has its own handshake, so the estimate of the next
       pair overlaps the passes. The packer writes two words a cycle.
     - test-top-long (ADC clock +100 ppm, oscillator -100 ppm: 2 of 3 tone-buffer slots, frame FIFO 48 of 256), test-link case full_burst
   * - R8
     - The pairing buffer lacks 512 samples because the second symbol
       arrives at 8 samples a cycle and leaves at 4. The split starts on a
       complete frame and the next frame overwrites unread bins 8 cycles
       later.
     - serious
     - The pairing buffer holds 1.5 symbols, the frame buffer two frames,
       and the tone buffer is banked by symbol as well as by lane.
     - test-split (two-frame buffer, three slots, overflow drops a whole pair), test-sync (pairing buffer)
   * - R9
     - A PLL in the ADC clock path keeps running near the bottom of its
       range when the DCO stops, so a presence check never fires, and its
       relock of up to 15 ms exceeds 2,000 symbols.
     - serious
     - The DCO drives ECLKSYNCB directly from a PCLK pin. DELAYF settings
       center the data. The monitor checks the sample clock's rate.
     - test-link cases clock_stop, clock_slow and clock_near, test-top cases clock_loss, clock_fast (2 %) and clock_marginal (1 %), model run reconverge (9 symbols after a 100 us clock stop)
   * - R10
     - A request posted to the sample domain just as its clock stops is
       carried out after the reset ends.
     - minor
     - Requests outstanding at a reset complete as refused, and both ends of
       each request crossing are reset together.
     - test-host (refusal in reset, accesses swept across each release), test-split (reset of each domain alone with a read in the first cycle after it), test-top cases reset, reset_link, reset_tone, reset_host and reset_lock (each domain's reset alone in traffic, with an access in the first host cycle after it)
   * - R11
     - An odd symbol count and slips inside the snapshot break replay from
       one tag.
     - minor
     - The snapshot starts on the first symbol of a pair and records every
       symbol's tag.
     - model run snapshot (15 pairs replayed from 32,768 samples and their tags), test-monitor (replay of the read-out snapshot), test-top case monitor_snapshot (all 32,768 samples read over quad-SPI and replayed, 30 of 30 frames)
   * - R12
     - SNR accumulation needs six updates a cycle, and one EBR gives one
       read and one write.
     - minor
     - One accumulator bank per lane.
     - test-monitor (one SNR bank per lane), test-top case monitor_snr (every tone of the SNR memory equal to the model)
   * - R13
     - The next read of a tap comes 86 cycles after the previous read, not
       80 after the write-back.
     - minor
     - The loop depth L must be at most 85, checked by a testbench
       assertion.
     - test-eq (assertion L <= 85 on every tap, L = 16)
   * - R14
     - Grade 7 is about 16 % slower in LUT, flip-flop and EBR delays, so a
       unit that just meets grade 8 misses on grade 7.
     - minor
     - Every unit is timed out of context on both grades, and tone-loop EBR
       outputs are registered.
     - make ooc on grade 7 (run ooc-grade7) and on grade 8 before the grade 7 changes (runs ooc-units and earlier), and the release run of release 2.0, whose four grade 7 seeds met every clock and hold (run release-2.0)

3 Findings of the Second Review
===============================

Table 3.1 lists the cases of the second review (S1 to S6), each checked
against the design as built.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - Inverting the odd pilots for table 1 adds pi i at pilot i, the same
       as a 16-sample timing step. A window 10 samples late with table 0
       matches a window 6 samples early with table 1 once the common phase
       absorbs 90 degrees, so the table and the rotation can both be wrong.
     - serious
     - Table 1 inverts the irregular mark set {0, 1, 2, 4, 7, 10, 11, 15}.
       The estimate fits both hypotheses and takes the smaller residual.
     - test-spectests and test-pilot (window 10 samples late with table 0 is never taken for table 1), model run sfo
   * - S2
     - With a loop of 12 cycles, a host write served in the slot after a
       pass lands after the next pass has read the old tap, so the next
       write-back loses it. A host read in that slot misses an update that
       is still in the loop.
     - serious
     - A tap request is served in the tone's own slot of the next pass. A
       write replaces that write-back, and a read returns the value written
       back. A pass with adaptation held serves requests when no data
       arrives.
     - test-eq (tap writes and reads at every offset, served in the tone's own slot), test-top (tap accesses swept across a pair)
   * - S3
     - A tone with no bits in one table holds an untrained tap, so the first
       symbols after a swap that loads it are sliced with the wrong gain
       and phase and leave marked valid.
     - serious
     - A tone with b = 0 and a(k) > 0 carries a(k) R(k) and trains against
       it. An all-zero-bit table trains the lane at bring-up.
     - test-spectests (training rule), test-eq, model runs converge and swap
   * - S4
     - A raw threshold on one symbol's prefix correlation gives about four
       false losses a second at threshold 8 and still passes 8 % of bad
       symbols.
     - serious
     - The correlation is compared with a fixed fraction of the energy in
       the same two windows, with a minimum energy for a dark input.
     - test-sync (lock statistics, no false loss in 10,000 symbols on each of three channels), section 3.2.4
   * - S5
     - A loss flag that rises just after a valid status word leaves no frame
       to end, so the first invalid mark waits for the next symbol or the
       timeout, about 3.0 us after the event.
     - serious
     - A falling live flag with no frame in flight sends an empty invalid
       frame at once.
     - test-link case lock_gap (empty frame at once), test-top case idle_gap
   * - S6
     - Symbols naming a table that is not ready still adapt the taps with
       old or half-written entries, so frames are sliced through damaged
       taps once the table is ready.
     - serious
     - A symbol naming a table not marked ready holds every tap, decided
       once per symbol before its pass, in the RTL and the model.
     - test-eq (a symbol naming a table not ready holds every tap), test-top case not_ready, model run swap (157 symbols)

4 Findings of the Third Review
==============================

The third review read the changes made after release 1.0 to move the lane
to speed grade 7 against the requirements, the specification and the
interface document. Table 4.1 lists its findings (T1 to T8). T2 was
present in release 1.0 and was found while T1 was worked. T4 to T7 come
from the registered snapshot read address (3fd3e70), the control word
load register and the FFT pipeline resets (bc891bd) and the registered
clock monitor checks (43bc776). T8 was found while the registered search
compare (f564208) was read.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - T1
     - A frame completes with no room in sample cycle c, and sample_rst
       (a RESET.sample write or a lost ADC clock, both asserted
       asynchronously) rises in cycle c + 1. The registered drop
       (drop_seen) reaches the overflow flag on the edge at which the reset
       clears it, so overflow is never set and ERROR.buffer_overflow
       misses a pair that was dropped. Release 1.0 set overflow on the edge
       after the decision.
     - minor
     - Set overflow from split_drop again, which after the room register
       is frame_done, room and the buffer reset, and keep only pair_drops
       on drop_seen.
     - test-split, case with a drop decision and sample_rst in the next
       cycle, and a monitor that every drop decision sets overflow within
       two cycles. It failed before the fix (1 of 24 decisions unflagged)
       and passes 462 of 462 with it. A copy that sets overflow from
       drop_seen fails it again
   * - T2
     - After a dropped pair the split's overflow stays high until a sample
       reset, and the top level carries this level through cdc_pulse,
       whose toggle then flips on every sample cycle. With the ADC clock
       400 ppm slow against host_clk the host sees a new event every
       12.5 us, so ERROR.buffer_overflow is set again after each clear and
       an enabled irq cannot be cleared without a sample domain reset.
     - serious
     - The split gives a drop pulse, pair_dropped, one sample cycle for
       each pair dropped, and cdc_pulse carries it in place of the level.
       The rising edge of overflow would miss a second drop before the
       next sample reset.
     - test-host, top-level bench with the DCO 400 ppm slow, the split's
       overflow held high and one pair_dropped pulse. The flag must be set
       once and stay clear after its clear. It passes 9 of 9, and a copy
       that carries overflow through the crossing fails it
   * - T3
     - Known issue 4 of the README says that the ADC start-up sequencer
       has a reset synchronizer of its own that synthesis merges into the
       clock monitor's. Since the change the RTL has one synchronizer for
       both by intent (section 8.3 of the interface document), so the entry
       describes RTL that no longer exists.
     - minor
     - The entry is removed.
     - none needed, document only
   * - T4
     - A host write to the sample controls is followed by a second one
       while the first is in flight, and sample_clk stops just after the
       edge at which ``cdc_word`` toggles the acknowledge, one cycle
       before its load. The host end sees the acknowledge and reloads
       the hold register 2 to 3 host cycles later, so a clock that
       restarts less than the held-bus bound (20 ns) after that loads
       the 368-bit word while it changes. Fields can then be taken half
       changed for the three cycles until the next load. Before bc891bd
       the load and the acknowledge were on one edge, and the hold
       register could not change before the load for any clock ratio.
     - minor
     - Toggle the acknowledge on the load edge (take set while
       request_sync differs from acknowledge and take is clear, and on
       take load the word and invert acknowledge). The enable stays a
       flip-flop. The write bound then becomes 5 Th + 10 Td (200 ns for
       the sample controls, 233 ns for the tone controls and SNR period),
       and the documents and word checks move with it. Applied, with the
       bound and checks of T6 moved to 200 ns, 233 ns, 20 and 18 cycles
     - test-host, stopped receiving clock: stops of 0 to 100 ns in 1 ns
       steps after the acknowledge edge with a second write waiting, each
       load required to come 20 ns or more after the hold register
       changed. It failed on bc891bd (18 of 101 stops, 43 to 64 ns) and
       passes on the ``cdc_word`` before bc891bd and with the fix
       (287 of 287)
   * - T5
     - 43bc776 moves every event of test-top by one link_clk cycle. In
       the reset case the read frame head of the first access after the
       sample reset then ended with two edges of the domain's reset chain
       left, too late to place the last request nibble 2.5 host periods
       before the host view falls. The access came two host cycles late
       (strobe 40 ns after the view fell) and the case failed, so the
       first-cycle access of the requirements was not shown. The view
       fell at the same time as with the monitor before 43bc776, so the
       design was not at fault. The placement depended on the phase of
       host_clk to the case.
     - minor
     - The last nibble of the RESET clear rises 1 ns after a host_clk
       edge, where the write takes effect latest, which leaves the read
       frame head time to end before the release
     - test-top, cases reset, reset_host and reset_lock pass on the
       current RTL and on a copy with the monitor before 43bc776. With
       plant=first the reset case still fails both first-cycle checks
   * - T6
     - The load a cycle after the acknowledge adds one receiving period
       to the control write bound of section 7.3 of the specification,
       which stated 5 Th + 8 Td (180 ns to the sample domain, 207 ns to
       the tone domain). A write queued behind one in flight can take
       4 Th + 7 Td plus the late synchronizer allowance, 190 ns and
       220 ns, and the word checks of test-host and test-top, at 18
       sample_clk and 16 tone_clk cycles, were tighter than the design's
       own bound.
     - minor
     - The bound is 5 Th + 9 Td (190 ns and 220 ns) in sections 3.8.7,
       3.9.5 and 7.3 of the specification and sections 4.2, 4.3 and the
       meeting-point table of the interface document. The word checks
       allow 19 and 17 cycles. With the fix of T4 these became
       5 Th + 10 Td (200 ns and 233 ns), 20 and 18 cycles
     - test-host and test-top (word checks on every control write)
   * - T7
     - Known issue 25 of the README gave the verdict of the clock monitor
       two link_clk cycles (20 ns) of added delay to the framer. The
       registered range checks add a third, so the invalid mark after a
       clock loss comes 30 ns later than before f345b3e.
     - minor
     - Known issue 25 gives three cycles and 30 ns, and section 3.7.8 of
       the specification gives adc_clock_good two link_clk cycles after
       the sample that decides it
     - none needed, document only
   * - T8
     - Table 3.2.10 of the specification gives 709 checks for the symbol
       sync bench and 149 for its four-state run. Since the decision
       enables have been checked in every cycle (af91a71), the benches
       report 710 and 150 (make test-sync on f564208), so the table no
       longer gives the result of the run it describes.
     - minor
     - The table gives 710 and 150, and a row for the search bench
     - none needed, document only

The host read change was found correct. The cases worked were a toggle
taken on edge 1 while the address copy changes, whose words of edge 2 are
never used, a read whose bus strobe comes in the first cycle it can after
host_rst ends (the fourth, as the synchronizer and bus_valid are reset), a
counter read whose strobe is the first cycle after a domain reset ends (its
word is registered in the last reset cycle, where the Gray copy already
reads zero, as it does one cycle later), counter and monitor reads whose
strobe meets the rise of the domain's down flag (refused, zero and
ERROR.access_refused set once), a window read that follows another (the
posted read has at least 350 ns from the first read's edge 4 to the second
read's edge 2, against about 200 ns) and the overlap of the five read
words (none). The RTL takes the toggle in
the first synchronizer flop on edge 1, raises bus_valid on edge 3 with the
words registered from the edge 2 copy, and loads the read data register on
edge 4, and the first data nibble is loaded six SCLK periods after the
last address edge, so the 19.992 ns of Table 3.5 and the 9.998 ns address
margin of section 3.4 of the interface document hold. test-host (285 and
7 checks before T2's check was added), test-monitor (13 and 1) and
test-read-timing (6,075 checks) pass.

The room register of the split was found correct. Its value at a frame end
belongs to the allocation count of that cycle, since frame_done is never
two cycles in a row or in the cycle after the CLEAR state, and a free
presented in the cycle of frame_done or the cycle before only moves a
slot's reuse to the next frame. The existing case of test-split exercises
both, and the drop count part of the change gives T1.

The sync decision enables were found correct. The state moves only at a
decision, at search_done in SEARCH and at the trigger in IDLE, and no
measurement is in flight in SEARCH or IDLE, because measuring is cleared by
the hit and set again only by a decision or by the move to PROBE. A reset
in the step7 cycle clears the enables as it cleared step8, and a reset in
the decision cycle lets the decision run and then overrides it in both
forms. test-sync (710 checks, with the enables compared in every cycle) and
test-sync-4state pass.

The framer CRC was found correct. Column i of the matrix is the register
after 32 steps from bit i with zero input, the step the old loop took over
a zero word, and by linearity the CRC register takes M(crc) ^ M(word) as
before. Each row has 12 to 17 taps. test-link passes 15 cases, whose data,
truncated and empty frames are checked against ``framer.crc32`` of the
model, and icarus-link passes its 6 cases. A copy with the matrix
transposed fails all 15 cases on a CRC mismatch. pytest was not installed
for the review, so test-spectests was not run. Instead ``framer.crc32``
was compared in a short script with the CRC-32 of zlib, taken over bit-reversed
bytes, bit-reversed and inverted to give the parameters of section 5.1 of
the specification, for frames of 0, 1, 2, 4 and 97 words, and all agreed.

The shared reset synchronizer was found correct. Both users take the same
asynchronous condition on link_clk, and the netlist already held one
register for both before the change (run flow-grade7, 52 loads). Section
8.3 of the interface document and section 7.2 of the specification match
it, and the README did not (T3). test-top passes its 20 cases and the
divider phase run on the changed RTL.

The registered snapshot read address was found correct. first_addr
changes only at a sample reset and at take_first, so the address taken a
cycle earlier differs from the old one only when read_en meets
take_first. That read comes in the ARMED state, so it is refused with
zero data and its store word is never used. A read in the first held
cycle uses the first_addr fixed 4,096 words earlier and returns the same
word as a read 20 cycles later. A read in the first cycle after a reset
takes first_addr at its reset value of zero in both forms, and the
records read zero. test-monitor now drives a second snapshot in sample
cycles with a read in each of these three cycles. It passes 14 of 14 on
the current RTL and on the RTL before 3fd3e70, and a copy that refuses
reads only in CAPTURE fails it. The replay check passes 15 pairs.

The control word load register was found correct while the receiving
clock runs, apart from T4, and its figures give T6. All three instances
(sample_controls of 368 bits to sample_clk, tone_controls and
snr_control_sync to tone_clk) cross from host_clk, so the load comes at
most 13.3 ns after the acknowledge edge, and the hold register can change
40 ns after it at the earliest (synchronizer flops on two host edges and
the reload on the third). A write that follows another as soon as the
source allows waits as pending and is sent on that third edge. take
powers up clear like the toggles, so the word keeps its reset value until
the host reset sends the reset values again. The held-word bounds of
rows 9 and 11 of Table 8.1 of the specification (two receiving periods) now hold with
a receiving period to spare and were left as they are. The routed check
of the flow holds every crossing to the shorter of its two periods in any
case. The model does not depend on the delay, because the top-level
comparison takes the controls of each pass from the probes and accepts
any value that the host held within 1 us before the pass start. Only the
word checks of test-host and test-top depended on it (T6). test-host
passes 286 of 287 checks, the failing one being T4, and its top-level
bench passes 9 of 9.

The FFT pipeline resets were found correct. The delay line addresses keep
a fixed distance (read two entries ahead of write), so releasing them a
cycle after rst does not move the delay. When the first valid sample
comes in the cycle right after rst falls, the input register passes it to
stage 1 a cycle later, when pipe_rst is already low, so the first write of
the frame and the read DEPTH - 2 cycles later use the same entry. A reset
of one cycle raises pipe_rst for one cycle, a cycle late, with the same
result. A reset in the middle of a frame clears the frame positions on rst
itself, so the frame in flight is dropped and every later frame refills
the delay lines before it reads them. The stages below depth 16 take no
reset. The test-fft schedule already holds a 5-cycle reset at sample 100
and a 1-cycle reset at sample 255, each followed by a frame in the first
cycle out of reset, and a copy with pipe_rst two cycles late fails both
of those frames (256 of 256 slots each). test-fft passes 48 of 48 frames
in Verilator and in Icarus, and the FFT model tests pass 8 of 8.

The registered clock monitor checks were found correct. filled changes
only on an applied judgement or on link_rst, and judgements are 32 cycles
apart, so window_ok_q and short_bad_q see the count of the judgement that
applies them. The ADC start-up keeps pause high for 32 link_clk cycles,
one window period, so exactly one applied judgement sees it at any phase.
Sampling pause a cycle later only changes which window that is. A pause
that rises in the judge_q cycle holds a window whose sample comes before
the stop, which starts four cycles after pause. A pause that falls in the
judge_q cycle lets that window be judged with filled at zero, so it can
neither pass nor drop the clock. The short check needs filled of two and
then spans samples taken 50 or more cycles after the restart. A link_rst
between judge and judge_q clears judge_q, the asynchronous clear wins in
the judge_q cycle, and the restarted timer gives the next judgement 33
cycles after the release with freshly registered checks. adc_clock_good
now changes two cycles after the deciding sample. A stopped clock is
caught by the short check at the second sample, so the mark reaches the
pins within about 0.8 us. A 2 % fast clock is always caught once 200
link_clk cycles of the eight-window span run fast (256 + 0.02 x 200 - 2 =
258). With the Gray lag of three cycles and up to 31 cycles to the next
sample, the verdict comes at most 2.36 us after the step, and the mark
at most 2.47 us, against the specification's 2.64 us. The link bench
bounds the mark from the framer's input at 90 ns, and the two pipeline
registers before it add 20 ns. test-link passes 15 cases (clock_lost
337 ns after a stop, release 7.46 us after the return), the link start-up
bench passes 5 of 5 in both divider phases, and its planted copy is
caught. test-top passes 20 of 20 cases and the divider phase run once
T5 is fixed (clock_loss mark 0.24 us, clock_fast 1.03 us,
clock_marginal 1.04 us), and test-read-timing passes 6,075 checks. The
planted-fault runs (``make faults``) were not run in this review.

The registered search compare (f564208) was found correct. The compare of
a fourth-symbol winner is registered in take, and best and peak take the
winner one en[2] step later. While take is set the next winner is compared
with max4, the winner still in flight, and otherwise with best, so every
winner meets the largest earlier total and only a strictly larger one is
taken. The cases worked were the following:

* Equal totals in consecutive steps: the second equals max4 and is not
  taken, so the first keeps the peak.
* A new largest total in two consecutive steps: the second exceeds max4,
  and both are written in order on the next two steps.
* The largest total in the last step: take and last4 are set together, so
  best and peak are written on the edge that raises done.
* en[2] low between steps, and between a take and its write: every
  register of the stage holds, so the write and done wait for the next
  word and the in-flight compare still sees max4.
* A search armed in the done cycle of the one before, and a search armed
  during another and started on the earliest word it can take: the fourth
  symbol of the new search starts 396 words after its first word, so no
  take of the old search is pending then. have_best is rewritten to zero
  at every step that carries no fourth-symbol word.
* A reset between a take and its write: take and last4 are cleared, so
  best and peak keep their old values and no done is given, as for a
  reset before the last word. have_best is not reset, but valid3 is, so it
  reads zero from the first step after the reset.

done now comes six words after the last word of a search, not five.
symbol_sync uses it only to enter PROBE and load probe_tail. The probe word
lies 396 words after the peak, at least 265 words after the last word of
the search, so the probe position, the lock time, the acquisitions count
and sym_lock are unchanged. The model takes a search once its samples are
complete and gives no cycle for it, and no document states the search
latency. A reset in the six words before done drops a peak that the model
still lists, as a reset in the five words before done did without the
change, and no case of test-sync places a reset there. The specification's
description of the search (the largest sum of the last of the 4 symbols,
the first in time on a tie) holds and needs no change. Section 3.2.12 now
describes the search bench, and T8 was corrected in the same table.

Note that the search takes a start word only from the second word after a
search ends, because active clears on the first. A start placed on the
first is missed until the word index comes round 65,536 words later. A
copy of test-search with that start and 40 searches reports the missed
searches as a done that never comes, 5 of 31 checks on f564208 and 4 of
31 on the search before it. symbol_sync arms a search only in IDLE, after a
failed probe and after the flywheel, never while one runs, so the lane
cannot meet this case.

test-search drives sync_search alone and forms the sums in the testbench.
It passes 192 of 192 on f564208 and 208 of 208 on the search before it,
and a copy that takes a tie (>= in the registered compare) and one that
compares the winner in flight with best fail 19 and 16 of 44 checks. A
pending take met a reset in 4 cycles and a cycle without a word in 2,720.
``make -j4 test-sync test-top`` passes: the symbol sync bench 710 of 710,
its four-state run 150 of 150, the capture bench 12 of 12 in both divider
phases with its planted copy caught, the search bench with both copies
caught, and test-top 20 of 20 cases and the divider phase run. A yosys
synthesis of symbol_sync gives 6,516 flip-flops and 2,168 LUT4 against
6,477 and 2,149 before f564208, and no net but the clock has more than 289
loads in either. ooc-sync was not run, so the timing gain on grade 7 was
not measured in this review.

5 Findings of the Review of the Release 2.1 Plan
================================================

The plan for release 2.1 added deskew training, a pilot timing
prediction and a bound on the faint hold. It was read against the
requirements and the design as built by one reader who had no part in it,
and the independent tests of the new functions added R20. Table 5.1 lists
the findings. The covers were written from the specification by authors
who did not write the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R15
     - Every training pattern repeats within 4 samples, so C equals E at
       every position and the lock test passes, and the reference energy is
       set from the pattern (2E of about 701,760 for 0x55/0xAA over the
       24-sample window). Data at nominal level gives 2E of about 62,880,
       below one eighth of that, so every symbol is faint, fails and keeps
       the lock, and no search follows until a reset.
     - serious
     - The sync unit is held in search while the checker is enabled and
       starts a fresh search 132 words after it is disabled (section 3.2.7
       of the specification). The faint hold is bounded at 16 symbols
       (section 3.2.3), which also frees a lane whose signal returns more
       than 9 dB weaker at a new timing.
     - test-train case train (trained, then 54 of 54 frames equal to the
       model and 0 PRBS errors); test-sync faint bench (ride, bound and
       step); test-top case level_step; tests/model/test_faint_hold.py
   * - R16
     - A pair whose bit never toggles gives no edge. With a fixed word, or a
       pattern that alternates across the two ports so that each port
       carries one fixed word, all 128 settings pass and every centre lands
       at 63 or 64. On grade 7 a pair needing 106 steps is then set 42
       steps (1,050 ps) early, outside its half eye of about 38 steps.
     - serious
     - Each port sends its word and the complement on alternate samples,
       and the checker keeps a toggle flag per pair. Training refuses a
       pair that never toggled (section 4.6 of the interface document).
     - test-train cases train (16 skews across the grade 7 range, every
       centre within 0.92 steps of the true one) and train_stuck (pair 9
       refused); capture bench (pair 9 held at zero)
   * - R17
     - Locked at backoff 20, the host writes backoff 0 and a one-symbol
       dropout relocks in the same epoch. A prediction restarted from the
       register leaves a residual of -0.625 turn a pilot step, which unwraps
       to +0.375 turn (+12 samples), fits, and sets fit_ok with theta0 half
       a turn off, so frames leave valid with wrong bits.
     - serious
     - The tag carries the backoff taken at acquisition. The prediction
       restarts at every change of epoch or of that backoff, after lock is
       lost and after four fit_ok clears, and is bounded to 8 samples either
       side of the backoff slope, which keeps every alias 19 samples outside
       (section 3.5 of the specification).
     - test-top case backoff_relock (0 bit errors);
       tests/model/test_backoff_relock.py; test-pilot (restarts and bounds
       in the unit vectors); run pilot-range
   * - R18
     - Capture held 851 LUTs and 370 flip-flops against limits of 955 and
       407, so 16 counters and a word counter take it more than a fifth
       over, and a new registered read word takes the host port (1,297
       flip-flops against 1,322) over too.
     - serious
     - The checker keeps a sticky error bit and a toggle flag per pair and
       one word counter, which is also the alignment's settle counter, and
       is read through the existing read words. The growth check judges
       each unit synthesized alone (section 3.10).
     - check-growth (capture 783 LUTs and 403 flip-flops alone against 879
       and 368, run capture-checker)
   * - R19
     - A run cut off at the end of the delay range gives a biased centre,
       and an eye one bit off can win. A pair needing 106 steps on grade 7
       passes from 68 to 127 and is centred 8.5 steps (212 ps) early, and
       at 114 steps the run one bit early (0 to 52) is wider than the right
       one (76 to 127).
     - minor
     - The checker expects the word of each sample position, so the early
       eye shows errors, and a run that reaches 0 or 127 is centred half a
       measured eye width in from its inner edge.
     - test-train case train (pairs centred at 2 and 124 within 0.92
       steps); capture bench (pair 1 late by one bit shows errors)
   * - R20
     - A signal that returns 12 dB weaker with a timing jump of 32, 64 or
       100 samples is faint at the old timing, and its pilots fit a line 32
       samples from the true one. The 16 held symbols, tagged lock 1, left
       valid frames with 501 to 518 of 990 bits wrong, and sym_lock stayed
       high, so the first invalid mark came 12.67 us after the step against
       the 2.64 us of the requirement.
     - serious
     - A faint symbol that fails in lock keeps the lock state up to the
       bound but is tagged lock 0, and sym_lock is low until the next
       passing symbol (section 3.2.3).
     - test-top case level_step; tests/model/test_faint_hold.py (jumps of
       32, 48, 64 and 100 samples, no frame valid with wrong bits);
       test-sync faint bench

6 Findings of the Check of Release 2.1 from Its Pins
====================================================

Release 2.1 was checked from its pins against the specification, the
interface document and the requirements by a reader who had no part in it.
Table 6.1 lists the findings. Every mend was laid out once for release
2.2, and the covers were written from the specification by authors who did
not write the mends.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R21
     - A timing jump of 11 to 14 samples earlier at backoff 8, a backward
       jump of 10 to 16 at backoff 24, a converter clock stop of 12 to
       14 ns and a DESKEW move in traffic kept lock with the FFT window past
       the prefix, and left up to 27 valid frames with wrong bits. After
       five jumps of 9 to 16 samples the taps of three tones settled on
       their wrong decisions. The lock test passed a window while 12 of its
       24 samples still matched, a timing error of about 16 samples either
       way.
     - serious
     - A copy test bounds the mismatch 2E - 4C of the lock window by
       ref / 16 plus 8 times a mismatch reference that follows
       only quiet symbols and is held to ref / 32, and the lock window's
       guard follows the backoff (section 3.2.3 of the specification).
     - test-top cases jump_early, jump_late, clock_skip, deskew_move and
       jump_repeat; test-jumps (10 model runs); sweep-jumps (269 model
       runs, outside CI); run model-lock-test
   * - R22
     - With the converter clock stopped for 3 to 30 us, STATUS read 0x1e
       and every frame carried sym_lock, because the sample domain's reset
       acts on its registers only at a clock edge. ERROR.lock_lost was set
       only when the clock returned.
     - serious
     - STATUS.sym_lock and STATUS.aligned are masked by the host view of
       the sample reset, the pins by the reset itself, and the framer takes
       sym_lock only while the clock monitor passes the clock.
     - test-top case stop_status
   * - R23
     - Two symbols whose pilot fits were refused set ERROR.table_not_ready,
       and so did every dropout and timing jump, because the event was
       taken from the table-ready input of the link unit, which also falls
       with fit_ok.
     - minor
     - The event is a step of the counter stat_not_ready.
     - test-top case fit_refused
   * - R24
     - A quad-SPI read during a board reset returned the last word read
       (0x5a327442 after SCRATCH), and SPI_RDATA kept its bits through the
       reset, because neither register was cleared in it.
     - minor
     - Both registers are cleared in host_rst.
     - test-top case reset_registers
   * - R25
     - Snapshot busy and done crossed to host_clk from a decode of the
       2-bit capture state, and the step from ARMED to CAPTURE changes both
       bits, so the synchronizer could take done while a capture runs.
       Zero-delay simulation cannot show it.
     - minor
     - busy and done are flip-flops set with the state.
     - check-sync (every cdc_bit synchronizer fed by a flip-flop of its
       source clock, 53 of 53)
   * - R26
     - The whole-device clock verdict judged each clock against the target
       that nextpnr applied, so a report with sample_clk at 60 MHz against
       a 12 MHz target and no link clock passed.
     - serious
     - The verdict names every clock with the frequency of its FREQUENCY
       statement and fails on a clock missing or constrained otherwise.
     - plant-pnr-checks (run pnr-checks)
   * - R27
     - The crossing check skipped a clock pair whose worst reported path
       ends at an LSR pin, so a read data path of 25 ns from host_clk to
       qspi_sclk behind a reset path passed against its 10 ns bound.
     - serious
     - Every routed path between two clocks is found inside nextpnr and
       bounded against its pair and its row of the crossing table, with
       reset paths listed apart.
     - plant-pnr-checks (run pnr-checks)

7 Findings of the Review of the Copy Test
=========================================

The copy test of R21 changes the lock test, so it was reviewed in the same
way by one reader who had no part in it, with the requirements, the
specification, the RTL and the model. Table 7.1 lists the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R28
     - At the first move that breaks the FFT window the lock window holds
       only 4 to 6 unmatched samples at backoffs 4, 8 and 24 to 28, and a
       symbol passes with a probability of about 0.03 at backoff 8 and 0.2
       at the others. Every pass in the flywheel returned the lane to lock
       at the moved window, and 17 of the 269 runs of sweep-jumps left
       valid frames outside their symbols, among them a jump of 9 samples
       later at backoff 24 and clock stops of 10 samples at backoff 8.
     - serious
     - A symbol that passes the correlation test, is not faint and fails
       the copy test ends the lock at once (section 3.2.7), and section
       3.2.3 gives the pass probabilities in place of the claim of
       certain detection. Jumps of 5 and 6 samples earlier at backoff 2
       and the DESKEW moves that hold back exactly one symbol still fail
       (README known issues 10 and 33).
     - sweep-jumps (264 of 269); test-jumps (backoff 8, 10 samples
       earlier, and backoff 24, 9 samples later, added)
   * - R29
     - A jump between a search and its probe: the probe is judged on the
       correlation test alone and sets the mismatch reference from its own
       window, held to ref / 32, which lets about 7 unmatched samples pass.
       At backoff 24 with a jump of 12 samples later at the probe, 35 of
       52 decisions passed at the moved window.
     - serious
     - Partly mended: the first symbol that fails the copy test now ends
       the lock, so the lane searches again, but the symbols before it can
       leave valid frames. No further fix was made (README known issue 10).
     - not covered by a test
   * - R30
     - The README and run fault-tests gave the sweep figures of the design
       before the mend.
     - minor
     - Both give the figures of the mended design.
     - README known issues 10 and 33; run fault-tests

8 Findings of the Check of Release 2.2 from Its Pins
====================================================

Release 2.2 as first written was checked again from its pins against the
specification, the interface document and the requirements. Table 8.1
lists the findings. The mends change the lock test, and the covers were
written from the specification by authors who did not write the mends.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R31
     - A timing jump between a search and its probe, at backoff 26, 10
       samples later, 4 beyond the FFT window. The probe passed the
       correlation test at the moved window and set the mismatch reference
       from it, so the copy test took about 7 unmatched samples, and four
       valid frames carried 1 to 46 wrong bits. The same steps at
       backoffs 24 and 28 left one or two such frames (R29).
     - serious
     - The probe must also pass a copy test against its own energy,
       16 (2E - 4C) <= 2E, and the first symbol after it the strict limit
       of section 3.2.3, a quarter of the copy test's limit. A lock at a
       window with 6 unmatched samples then needs two passes whose joint
       probability is about 3e-3 at high SNR, and 1e-4 with 8. Below
       13 dB at the converter the probe fails more often and the search is
       repeated (section 3.2.4).
     - test-top case probe_jump; test-probe-jumps (24 model runs, in
       test-jumps); sweep-probe-jumps (160 model runs at backoffs 6 to 8
       and 24 to 28, outside CI), 160 of 160 passing against 100 on the
       design before the mend
   * - R32
     - The one-pole 0.7 channel of Table 3.2.3 at 20 dB and -50 ppm,
       backoff 8, RESET.sample pulsed every 260 to 320 symbols: about one
       symbol in 85 ended the lock, each with a search and a new epoch. The
       window lagged up to 6 samples while the loop learned the offset,
       because a proportional step of 1/16 sample cannot follow 0.053
       samples a symbol with a sign detector that is right about four
       times in five, and the lock window, 3 samples from the tail, then
       held samples of the next symbol. A window that failed the copy test
       ended the lock at once.
     - serious
     - The default track_kp is 8,192, and the lock window's guard is 4 from
       backoff 8 to 24, so the window keeps 4 samples from each end of the
       prefix. A symbol that fails the copy test enters the flywheel, and
       a symbol after one that did not pass returns to lock only within
       the strict limit (sections 3.2.3, 3.2.5 and 3.2.7). Table 3.2.3
       now gives both signs of the offset and 20 runs from a reset each.
       The first symbol after a probe also meets the strict limit, and
       over the one-pole 0.7 channel of the lane model it missed at 3 of
       80 acquisitions, each a flywheel step (README known issue 11).
     - test-top case lowpass_resets; test-lock (48 rounds from a reset over
       the one-pole 0.5 and 0.7 channels at +-50 ppm, in CI, no loss);
       sweep-lock (160 rounds, outside CI), 3 lock losses against 18 on
       the design before the mend, a listed miss; loop-runs (Table
       3.2.3); run lock-rules
   * - R33
     - Dark dropouts of 1.1 to 2 symbols at random phases, backoff 8,
       flywheel 4: 2 of 48 ended the lock, because a window at the end of
       the dropout, its prefix part still partly dark, passed the
       correlation test and failed the copy test, which ended the lock at
       once.
     - serious
     - Mended by the flywheel step of R32. A dropout of up to two symbols
       touches at most three lock windows, so the flywheel of 4 keeps the
       epoch.
     - test-top case dropout_edges; test-lock (144 dropouts, in CI);
       sweep-lock (480 dropouts), every epoch kept against 8 new epochs
       on the design before the mend
   * - R34
     - host_rst asserts the asynchronous reset of the quad-SPI request
       toggle, a flip-flop on qspi_sclk. The crossing was in no row of
       Table 8.1 of the specification, and the crossing check printed
       crossings in no table without failing.
     - minor
     - Row 28 of Table 8.1 lists the crossing, bounded at 10 ns, half a
       host_clk period, with the reason why its asynchronous assertion and
       its release are safe (section 8 of the specification). The crossing
       check fails on any routed path between two clocks in no row of the
       table and in no unit's own crossing section.
     - plant-pnr-checks, three new plants; run crossing-reset (the route of
       release 2.1, seed 2, row 28 at 2.095 ns against 10 ns)

9 Findings of the Second Check of Release 2.2
=============================================

Release 2.2 was checked again from its pins against the specification,
the interface document and the requirements. Table 9.1 lists the two
findings of the lock test that remained. Both are mended in one change of
the lock test for release 2.3, and the covers were written from the
specification by authors who did not write the mends. Release 2.3 left 4
of 80 runs of acquisitions over the one-pole 0.7 channel failing, and
release 2.4 completes the mend of R36 with the search on the mismatch of
the 32-sample span.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R35
     - Backoff 6, every data tone at 6 bits, ideal channel: a sample reset
       and, 6.67 symbol periods after it, a timing jump of 7 samples
       earlier, between the search and its probe. The probe at the moved
       window passed its own copy test (2E - 4C of 466 against 871), set
       the mismatch reference from its window and so widened the copy test
       of the lock to about 30P. The first symbol after it failed the
       strict limit, the fourth flywheel symbol passed it, and windows
       with 2E - 4C of up to 3,438 then passed, so a valid frame carried a
       wrong bit. Each flywheel step gave the moved window another chance.
     - serious
     - The symbol after the probe confirms the acquisition with the
       probe's own test, or the unit searches again, and both references
       take the smaller of the two windows' values. A probe whose edge
       windows differ by more than 2E / 64 moves the confirmation and the
       first captured symbol 2 samples toward the smaller mismatch
       (sections 3.2.2 and 3.2.3 of the specification).
     - test-top case probe_jump_early; test-probe-jumps (24 model runs, in
       test-jumps); sweep-probe-jumps (384 model runs, outside CI), 384
       of 384 passing against 380 on the design before the mend;
       forced-probes (8,640 probes forced 1 or 2 samples past the FFT
       window, outside CI), no valid pair outside its symbol against 264
   * - R36
     - The copy test failed windows that the FFT window holds. After
       sample resets over the one-pole 0.5 and 0.7 channels of Table 3.2.3
       at 20 dB and +-50 ppm, 19 symbols failed in lock in 384
       acquisitions, the first symbol after the probe failing the strict
       limit or the window lying off centre while the loop learned the
       frequency. At the change from the bring-up table to data, 4 of 5
       runs at backoff 8 over the one-pole 0.7 channel and about 5 % of
       bring-ups at backoffs 26 to 31 over an ideal channel lost lock,
       because the repeated training waveform biased the early-late
       detector on the correlation and held the window 1 to 8 samples off
       the data timing while every symbol passed.
     - serious
     - The timing detector weighs the mismatch of two 24-sample windows
       that span the 32-sample prefix copy, the guard leaves the lock
       window 2 samples of play on both sides from backoff 2 to 30, the
       strict limit applies only after a symbol that did not pass, and a
       wide edge difference in lock moves the window a whole sample
       (release 2.3). The search sums the mismatch of the two edge windows
       and places the probe tail at the smallest sum, where the whole span
       fits the copy (release 2.4, sections 3.2.2, 3.2.3 and 3.2.5).
     - test-top cases lowpass_acquire, lowpass_early_window and
       bringup_switch; test-lock (4 runs of 16 acquisitions and 6
       switches to data, in CI); sweep-lock (1,280 acquisitions and 176
       switches, outside CI), 336 of 336 runs passing against 332 on
       release 2.3 and 286 on the design before the mend; loop-runs
       (Table 3.2.3)

10 Findings of the Check of Release 2.4
=======================================

Release 2.4 was checked again from its pins against the specification,
the interface document and the requirements. Table 10.1 lists the two
findings of the lock test. Both are mended in one change of the sync unit
and its model for release 2.5, and the covers were written from the
specification apart from the mends.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R37
     - One-pole 0.7 channel, 10.5 steps RMS, 20 dB, +-50 ppm, backoff 8,
       min_energy 16, 1 bit on about 70 % of the tones: after a sample
       reset a probe window with a fifth of the mean energy moved the
       confirmation 2 samples on an edge difference of noise, and in lock
       one peaky symbol took two whole-sample moves in a row, because a
       slip applies two symbols after its decision. Over that channel the
       lock window fits the copy only within about 2 samples of where the
       loop settles, so symbols that the FFT window held failed the copy
       test and the lock was lost.
     - serious
     - The probe moves only when its edges differ by more than 2E / 64
       and by more than 32 S, twice the mean window mismatch of the
       search, and a decision after one that slipped takes no
       whole-sample move (sections 3.2.3 and 3.2.5 of the
       specification).
     - test-top case lowpass_stretch; test-lock runs over the one-pole
       0.7 and bench channels at both signs through the payload's ordered
       stretch (in CI), and the full set in sweep-lock
   * - R38
     - Ideal channel, 16 steps RMS, 10 dB, default controls, twelve
       sample resets: the confirmation had to pass the probe's copy test
       against its own energy, so an attempt succeeded with about 0.02 and
       the lane model locked a median of 346 us after a reset, 24 % of
       resets within 120 us, against a median near 48 us that one probe
       test gives.
     - serious
     - The confirmation passes 16 (2E - 4C) <= 2E + 256 S, its own copy
       test widened by the mean window mismatch that the search measured
       before the probe (sections 3.2.2 and 3.2.4).
     - test-top case acquire_10db (7 or more of 12 resets locked within
       120 us at the pins); test-lock runs of 12 resets at 10 dB (in CI),
       and the full set in sweep-lock

11 Findings of the Check of Release 2.5
=======================================

Release 2.5 was checked again from its pins against the specification,
the interface document and the requirements. Table 11.1 lists the one
finding, a fault of the lock test that release 2.5 left open. It is
mended in the sync unit and its model for release 2.6, and the covers
were written from the specification apart from the mend.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R39
     - One-pole 0.7 channel, 14.4 to 15.0 steps RMS, 20 dB against the
       data signal, +-50 ppm, default controls, a table that mixes 1-bit,
       training and unused tones, sample resets ahead of the payload's
       ordered stretch: a peaky symbol failed the copy test one sample
       before where the loop had held the window, with the FFT window
       still holding the symbol, because the first samples of the lock
       window carry the channel's tail of the symbol before. The strict
       limit and the rule that a failing symbol does not feed the loop
       kept the window there, and the lock was lost. Such a symbol also
       failed a confirmation, and a quiet probe or confirmation window
       set the energy reference several times too low, so that the next
       symbols failed.
     - moderate
     - At backoffs 7 to 22 the copy test of the probe, the confirmation
       and every later symbol takes the smaller mismatch of the lock
       window and of the near window, which ends 2 samples before the
       tail, and the confirmation sets the energy reference to the larger
       of its own and the probe's energy (section 3.2.3 of the
       specification).
     - test-top cases lowpass_peaky_late and lowpass_peaky_early (one
       acquisition a reset and no lock loss in SAMPLE_COUNT0 and
       SAMPLE_COUNT1); test-lock peaky runs (in CI) and the 452 peaky runs
       of sweep-lock; symbol sync bench case 1 with samples moved into the
       first samples of the lock window
