.. ==========================================================================
.. eq.rst  Rotation and equalizer lanes
.. ==========================================================================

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
tap and table read       15      address into the EBRs
X', W and entry          17      CORDIC output, registered EBR outputs
Y                        20      products, sum, rounding
decision, error out      24      dec_* and err_* ports
tap write-back           30      write address and data into the EBR
host response            31      hrsp_valid for a tap request
=======================  ======  ==========================================

The loop from the tap read to its write-back is L = 15 cycles. A tap is
read again no earlier than 86 cycles after its previous read, because
passes start at least 86 cycles apart, so L must be at most 85. The write
then lands before the next read, and no bypass is needed. The testbench
checks on every tap that no read occurs while its write-back is pending and
that L <= 85. Grade 7 can take up to 70 more register stages in the loop
within that bound. Every EBR output in the loop is registered.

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

The reset clears the controller, the request register, the counters and the
valid flags of the pipeline. The taps and tables keep their contents. A pass
in progress is abandoned. Column c of a pass that started in cycle d is
written back in cycle d + 31 + c, so the columns whose write-back cycle has
come by the first cycle of the reset keep their new taps, and the others
keep their old ones. A request in progress is dropped without a response,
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
next symbol cannot be told from its own. Because the number and the epoch
restart with the sample domain, this can happen when a sample reset comes
within a few symbols after lock. The unit then uses the old estimates for
as many symbols as were queued, and discards the new ones once the tags
part.

At power-up every tap is 0, every entry of table 0 is b = 0, a = 1,024
(training on every tone) and every entry of table 1 is 0. The host
register that marks the tables ready lies outside the unit and powers up
with table 0 ready.

3.6.11 Model
~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~

Table 3.6.7 lists the checks and their results.

=================  ==========================================================
Check              Result
=================  ==========================================================
make test-eq       268 data passes and 54 idle passes equal to the model in
                   every decision, error, host response, final tap, table
                   and counter, loop depth 15. 2,602 checks pass
make lint-eq       Verilator lint with -Wall and yosys elaboration clean.
                   Icarus elaborates the unit
make ooc-eq        143.8 MHz on grade 8, 123.9 MHz on grade 7, target 100,
                   seed 1
=================  ==========================================================

The case in tests/cases/eq_unit.json drives 140 pairs through a
behavioural tone buffer and estimate source, with a channel of gain,
phase, delay and noise per tone and a phase slope that drifts per symbol.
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
