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
     - make ooc with SPEED=8 and SPEED=7, the ooc runs of every unit. The whole device has not been routed on grade 7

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
