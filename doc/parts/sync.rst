.. ==========================================================================
.. sync.rst  ADC capture and symbol sync sections
.. ==========================================================================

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
move. The IDDRX2F reset is the sample domain reset. The start-up sequence of
ECLKSYNCB and CLKDIVF that aligns sample_clk with adc_eclk belongs to the
top level.

3.1.2 Delay Control
~~~~~~~~~~~~~~~~~~~

The DELAYF settings come from ``delay_set`` (7 bits a pair). The FCO pair
uses the setting of pair 0 because the ADC launches it with the data and the
board routes it beside pair 0. Table 3.1.1 gives the control sequence, which
runs after every reset of the sample domain, so a clock loss restores the
trained settings without host action.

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

Yosys ships IDDRX2F and DELAYF only as black boxes, so ``tb/prim`` holds
behavioural models. The IDDRX2F model samples D on both adc_eclk edges and
transfers the last four bits on each sample_clk rise, oldest in Q0. ALIGNWD
is not modelled. The DELAYF model is a transport delay of 25 ps a step, 128
steps, reloaded to DEL_VALUE by LOADN low and stepped once by each falling
MOVE edge in the direction that DIRECTION has on that edge. CFLAG is set
when a step is refused at either end.

3.1.4 Input Timing Budget
~~~~~~~~~~~~~~~~~~~~~~~~~

Each pair carries one bit every 2.5 ns, captured on both edges of the
200 MHz DCO. The static skew of every pair against the DCO, on the board
and inside the device, is removed by its DELAYF setting, so the budget
covers only what the setting cannot follow. Figures marked (a) are assumed
and must be confirmed against the ADC data sheet, the board and the ECP5
data sheet, because nextpnr does not time paths to pins.

Table 3.1.2 gives the budget of one bit at the IDDRX2F.

==============================================  ============
Item                                            Time
==============================================  ============
Unit interval at 400 Mb/s                       2,500 ps
ADC data to DCO skew after deskew, twice (a)    -400 ps
ADC output jitter and duty-cycle error (a)      -150 ps
Board skew drift over temperature, twice (a)    -100 ps
IDDRX2F setup and hold window (a)               -500 ps
DELAYF step, half on each side                  -25 ps
Margin                                          1,325 ps
==============================================  ============

The margin of 1,325 ps leaves 660 ps on each side of the sampling point.
A DELAYF setting can move a line by 127 steps of about 25 ps (3.2 ns), more
than one unit interval, so any static skew of the board can be trained out.

3.2 Symbol Sync, Prefix Strip and Pairing
-----------------------------------------

3.2.1 Function
~~~~~~~~~~~~~~

``symbol_sync`` finds the symbol timing in the sample stream, strips the
prefix and delivers each pair of symbols as one FFT frame of 256 cycles
(section 3.0, Table 3.2). The correlator forms, for every sample position m
and both window lengths L of 24 and 32 samples, the sums

   P+(m) = sum (x(n) + x(n - 1024))^2,   P-(m) = sum (x(n) - x(n - 1024))^2

over n = m - L + 1 to m, with 16 multipliers for the 8 samples of a cycle.
The correlation is 4C = P+ - P- and the energy of both windows is
2E = P+ + P-, so the lock test needs no division. The multipliers are
instantiated with their own input and output registers, because yosys
leaves those registers in the fabric and the routing to and from them
missed grade 7. A tail position m marks a
symbol whose 32-sample prefix copy ends at m - 1024, and its FFT window
starts at m - 1023 - B, where B is the backoff into the prefix.

Everything in the input path advances only on a valid word, and nothing
advances before the first word that holds a nonzero sample. A leading run
of zeros therefore leaves the unit exactly as reset left it, and the model
counts samples from that first word.

3.2.2 Acquisition
~~~~~~~~~~~~~~~~~

The search starts 132 words after the first nonzero word, when the delay
line is full. It sums floor(4C / 128) of the 32-sample window at each of the
1,056 positions of a symbol over 4 consecutive symbols, in 18-bit
accumulators that cannot overflow. The largest sum of the last of the 4
symbols gives the peak, the first one in time on a tie. The symbol three
periods after the peak is then probed with the lock test of section 3.2.3.
If it passes, lock is declared, epoch is incremented, tag.window restarts at
0 and capture starts with the second symbol after the probe, which is the
first symbol of a pair. If it fails, a new search starts 16 words after the
probe position.

3.2.3 Lock Test
~~~~~~~~~~~~~~~

Every symbol is judged on its own metric, with no averaging. The lock window
is the 24 samples that end 4 samples before the tail position. A timing
error of up to 4 samples either way keeps it inside the prefix and its copy,
less the channel memory on the early side. With 4C and 2E taken over the lock window, a
symbol is bright when 2E >= 32 min_energy, and it passes when it is bright
and

   8 (4C) >= lock_frac (2E),

that is C >= (lock_frac / 16) E. A dark input therefore never locks.

A bright symbol whose 2E is below one eighth of a reference energy is faint.
The reference is set to 2E of the probe at acquisition and then follows every
passing symbol as ref = ref + floor((2E - ref) / 16). A faint symbol that
fails while in lock keeps the lock and its tag shows lock, because a window
with little signal energy cannot tell lock from noise. It does not feed the
timing loop or the reference. In the flywheel a faint symbol counts as a
miss.

The 32-sample window is not used for the test. Over a low-pass channel its
first samples carry the tail of the previous symbol, and one mismatched
sample pair of about 2P against 64P of energy puts the in-lock statistic on a
heavy tail. With the bench channel the model gave a smallest C/E of 0.24 in
6,000 locked symbols with the 32-sample window and 0.477 with the 24-sample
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
for nu of 12 and up. A dropout to darkness fails the energy test on the first
symbol whose lock window falls in it, with certainty.

3.2.5 Timing Loop
~~~~~~~~~~~~~~~~~

The early-late detector is the sign of C(m + 1) - C(m - 1) over the 32-sample
window at the tail position, and only a symbol that passes the lock test
feeds it. A second-order loop integrates the signs, with a phase in units of
2^-16 sample and a frequency in 2^-16 sample per symbol:

   freq  = clamp(freq + s track_ki, +-32767)
   phase = phase + s track_kp + freq

A phase of +1 sample or more moves the window one sample later and subtracts
one sample, and -1 sample or less moves it earlier. The slip decided at
symbol n applies to symbol n + 2, whose prefix has not yet arrived. The
learned frequency is kept through a loss and a reacquisition and is cleared
only by a reset. The specification's sampling-frequency offset range is
+-50 ppm, that is 0.0528 samples a symbol or one slip every 19 symbols, and a
slope of 3,460 in freq.

The window start is kept in samples. Consecutive windows start 1,056 + slip
samples apart, so the strip drops 3, 4 or 5 words between symbols when the
start crosses a word boundary, and a three-stage shifter (4, 2 and 1
samples, registered after each stage) puts the first window sample in lane 0.

Table 3.2.3 gives model runs of 10,000 symbols over three low-pass channels
(``tb/unit/sync/loop_runs.py``). No run had a symbol out of lock. At 0 ppm the sign detector slips about once
in 100 symbols when the true timing sits near half a sample, and at 50 ppm
every one of the 528 slips goes the one way.

=====================  =====  ======  ===========  ===========
Channel                SNR    Offset  Lock losses  Slips
=====================  =====  ======  ===========  ===========
bench, 4 taps          20 dB  0       0            47 / 47
bench, 4 taps          20 dB  50 ppm  0            0 / 528
one pole 0.5, 8 taps   20 dB  0       0            56 / 56
one pole 0.5, 8 taps   20 dB  50 ppm  0            0 / 528
one pole 0.7, 12 taps  20 dB  0       0            59 / 58
one pole 0.7, 12 taps  20 dB  50 ppm  0            0 / 528
one pole 0.7, 12 taps  25 dB  0       0            58 / 57
=====================  =====  ======  ===========  ===========

The slips are given late / early. With track_kp at 2,048 the loop lost lock
on 5 symbols in the first 430 at -50 ppm over the bench channel while it
learned the frequency, so the default is 4,096.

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
enters the flywheel. The window keeps moving at the learned frequency, and
symbols are still captured, paired and tagged with lock 0. The first symbol
that passes returns to lock in the same epoch with no change of window, so a
short dropout costs no phase history. After ``flywheel`` failing symbols in
a row a new search starts and the capture stops. A pair whose second symbol
is not judged is dropped whole.

A dropout to darkness fails the first symbol whose tail lock window lies
wholly in it, which ends at most 1,083 samples after the start of the
dropout, and sym_lock falls 21 cycles after the word that ends that window.
At full rate this is at most 157 cycles (1.57 us) from the first dark word
at the input of the unit, and 148 to 155 cycles were measured in the bench.
sym_lock also falls when no word has arrived for 16 cycles, because the
decisions wait for words.

3.2.8 Reset
~~~~~~~~~~~

A reset of the sample domain clears every state of ``symbol_sync``, including
the learned frequency, the epoch, tag.number and the status counters, and
drops every symbol and pair not yet sent. A frame in flight ends at the
reset with ``fft_valid`` low, which the FFT sees in the same domain and the
same reset. A word presented while reset is asserted is ignored, and a word
in the first cycle after it is taken. The RAM contents are not cleared,
because no location is read before it is written after a reset.
``adc_capture`` reloads its delay lines as in section 3.1.2, and ``aligned``
and ``word_valid`` stay low until the FCO pattern is found again.

3.2.9 Controls and Status
~~~~~~~~~~~~~~~~~~~~~~~~~

Table 3.2.5 gives the quasi-static controls. Backoff is taken at acquisition.

==============  =====  =======  ==========================================
Control         Width  Default  Meaning
==============  =====  =======  ==========================================
lock_frac       4      4        lock when C >= lock_frac / 16 of E
min_energy      16     64       lock only when E >= 16 min_energy
backoff         5      8        window start ahead of the prefix end
track_kp        16     4096     proportional step, 2^-16 sample
track_ki        8      16       frequency step, 2^-16 sample per symbol
flywheel        4      4        failing symbols before a new search
==============  =====  =======  ==========================================

Table 3.2.6 gives the status outputs. The counters wrap at 16 bits.

==============  =====  ==================================================
Status          Width  Meaning
==============  =====  ==================================================
sym_lock        1      in lock, and a word within the last 16 cycles
slips_late      16     windows moved one sample later
slips_early     16     windows moved one sample earlier
lock_losses     16     symbols that left lock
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
and nextpnr (``make ooc-sync``) against the customer's estimate. The LUT
figure counts each carry cell as two LUTs.

==================  ========  ==============  ==============
Figure              Estimate  Grade 8         Grade 7
==================  ========  ==============  ==============
LUT4                4,000     5,202           5,202
EBR (DP16KD)        12        10              10
MULT18X18D          8         16              16
Flip-flops                    7,528           7,528
Fmax, seeds 1 to 4            160 to 180 MHz  137 to 153 MHz
==================  ========  ==============  ==============

The window-start outputs added 44 LUT4 and 69 flip-flops, mostly for the
tag number, which the capture queue now holds in distributed RAM beside
the start word.

The multiplier count is twice the estimate because the lock test needs the
energy of both windows at every position, and the squares of the sum and the
difference of the two samples give the correlation and the energy together.
``adc_capture`` does not build out of context, because nextpnr places a
DELAYF only next to a top-level pad. Its fabric logic synthesizes to 503
LUT4, 187 carry cells and 366 flip-flops.

3.2.12 Verification
~~~~~~~~~~~~~~~~~~~

``make test-sync`` runs both benches. The symbol sync bench drives
``symbol_sync`` from a stimulus file that ``tb/unit/sync/check_sync.py``
writes from random QPSK DMT symbols over a 4-tap low-pass channel at 22 dB,
resampled by windowed sinc to the offset of each case. About 2 % of the
cycles carry no valid word and hold garbage. Every frame is compared bit for
bit, tags included, with ``dmt.sync.SymbolSync``. The bench also compares
every summed value of the last symbol of each search (12,672 values), the
search peaks and the status counters before the reset and at the end, and
counts cycles out of reset with an unknown control output or unknown frame
data. Every win_start is logged with the index of the word presented two
cycles before it and compared with the windows that the model schedules, in
word, lane, pair half and number (1,377 starts in the full cases). It
measures the fall of sym_lock after each of the 5 dropouts against the
bound of section 3.2.7 with 5 % added for the cycles without a word.
Verilator runs the full cases. Icarus, which keeps unknown values, runs the
same cases shortened to 140 symbols each, with the events at the same
fractions of their length. Table 3.2.8 lists the cases, which run back to
back.

======  =========  ==========================================================
Case    Offset     Content
======  =========  ==========================================================
1       +50 ppm    1,500 zero words, 700 symbols, a dropout of 2 symbols
                   (flywheel relock) and one of 8 (reacquisition), 30 zero
                   symbols
reset   none       4 cycles of reset, then a valid word in the first cycle
2       -50 ppm    700 symbols, a dropout of 1 symbol, a fade to 0.2 with
                   added noise for 3 symbols (faint windows), a fade to 0.1
                   for 2 symbols, 30 zero symbols
======  =========  ==========================================================

The window moves by 36 and 37 samples in the two cases, so the alignment
shifter wraps in both directions several times. The capture bench drives
``adc_capture`` with bit-level LVDS at 400 Mb/s, each pair early by its own
delay setting (20 to 95 steps). After the first reset and after a reset in
traffic it checks the DELAYF settings at the first valid word and the next
1,000 aligned words, and it checks the settings again after the host moves
them up and down. Table 3.2.9 gives the
results.

=======================  ======  ======  ===================================
Bench                    Checks  Failed  Seen failing on
=======================  ======  ======  ===================================
symbol sync              693     0       early-late taken two samples late,
                                         search reads at a block start wrong,
                                         lock shown through the flywheel
symbol sync, four-state  133     0       frame start flag left out of reset,
                                         win_lane one too high, win_start
                                         one cycle late
adc capture              6       0       delay targets forced to zero,
                                         DIRECTION inverted, words passed
                                         on while the lines move
=======================  ======  ======  ===================================
