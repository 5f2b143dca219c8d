.. ==========================================================================
.. pilot.rst  Pilot phase estimate
.. ==========================================================================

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

1. A vectoring CORDIC measures the phase phi(i) of X(k_i) conj(R(k_i)) for
   pilot i on tone k_i = 16 + 32 i.
2. The residual r(i) = phi(i) - ref(i) is formed, where ref(i) is the
   reference phase of pilot i.
3. For each table hypothesis h = 0, 1, half a turn is added to r(i) on the
   mark set when h = 1, and the residuals are unwrapped across the pilots.
4. A line a + b (i - 7.5) is fitted to the unwrapped residuals u(i) by
   least squares, and the sum of the squared fit errors is formed.
5. The hypothesis with the smaller sum is chosen, and fit_ok is set when
   that sum is small and the other is clearly larger (section 3.5.6).
6. The fitted line, moved to tone 0, is written to the FIFO with
   table_sel = h.
7. When the tag shows lock and fit_ok is set, each reference moves by 2^-6
   of its own fit error.

The estimate of a symbol depends only on its own pilots and the
references. Step 7 removes from the pilots the part of the channel phase
that is not a line in k, so the fit sees only the common phase and the
timing error. The taps of the lanes hold the rest of the channel.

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
pilot_tag_a, _b   2x50   in   tags of the pair, sampled when reading starts
pilot_rd_en       1      out  read request, 32 in consecutive cycles a pair
pilot_rd_sym      1      out  symbol of the request
pilot_rd_idx      4      out  pilot of the request
pilot_re, _im     2x16   in   X(k_i), two cycles after the request
pilot_free        1      out  pulse after the last value of a pair arrives
est_valid         1      out  the FIFO is not empty
est               38     out  ``phase_est_t`` at the head of the FIFO
est_tag           50     out  tag of that symbol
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
u                      20      2^-16 turn       signed, bound 2^19
sum0                   24      2^-16 turn       signed, bound 2^23
sum1                   28      2^-16 turn       signed, bound 2^25
T = 17 sum0 - 2 sum1   29      2^-16 turn       signed, bound 2^25
fitted slope s         20      2^-24 turn/tone  signed, bound 2^18
fit error e            30      2^-24 turn       signed, bound 2^28.3
coarse error           14      2^-8 turn        signed
squared error          16      2^-16 turn^2     255^2 at most
residual sum RSS       20      2^-16 turn^2     16 x 255^2 at most
=====================  ======  ===============  ============================

Each unwrap step lies in [-1/2, 1/2) turn, so |u(i)| <= (i + 1) / 2 turn
and the bounds of u, sum0 and sum1 follow. The least-squares slope is a
weighted mean of the unwrap steps with positive weights, so |b| <= 1/2 turn
per pilot and |s| <= 2^18 in 2^-24 turn per tone. The fit error is at most
|u| + |line| < 2^27 + 2^27 + 2^26. The model checks every signed word of
the table against its width on each symbol.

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
is counted when the right table leaves more than 20 rad^2.

==========================  =======  ==========  =========  ====  ==========
Case                        Symbols  Right mean  fit_ok     Slip  Wrong min
                                     (rad^2)     clear            (rad^2)
==========================  =======  ==========  =========  ====  ==========
10 dB, tau uniform +-8      400,000  0.74        12         8     18.65
10 dB, tau = +-9            20,000   0.78        19         19    21.15
20 dB, tau = +-14           20,000   0.10        16         16    26.50
==========================  =======  ==========  =========  ====  ==========

No symbol of these runs had fit_ok set with the wrong table. Without a slip
the right table stayed below 11.7 rad^2, and it exceeded FIT_MAX in 4 of
400,000 symbols at 10 dB.

The unwrap compares neighbouring pilots, which are 32 tones apart. A
timing error of tau samples turns the step by tau / 32 turn, so the unwrap
is unambiguous for |tau| < 16 samples without noise. Noise on the step has
sqrt(2) sigma = 0.32 rad at the design SNR, and a margin of 5.2 times this
over 15 steps keeps the slip rate per symbol near 1e-6, which leaves
|tau| <= 7.6 samples. Table 3.5.4 shows 8 slips in 400,000 symbols with
|tau| up to 8 samples and a rate of 1e-3 at 9 samples. At 20 dB the same
margin reaches 13.4 samples.

The timing error here is the whole linear phase that the pilots show. The
references hold no slope, so it contains the fixed offset between the
window start and the linear phase of the channel as well as the drift
since the last slip, which the sync loop keeps within about one sample.
Both must stay within the range together. After a reacquisition it also
contains the distance between the new window and the one that the taps
were trained at.

3.5.7 Output
~~~~~~~~~~~~

The slope of the estimate is the fitted slope s, and theta0 is the line at
tone 0. The window field of the tag does not enter the estimate. A slip
moves the window with the transmitter's symbol boundary, so the window sits
at the same place relative to the symbol after every slip, and the pilots
show no phase that grows with the field. The field stays in the tag for
status and snapshot replay.

The fitted slope is bounded by 2^18 (section 3.5.3), so the 20-bit slope
field of ``phase_est_t`` always holds it and no saturation is needed. The
largest value of the field, 2^19 in 2^-24 turn per tone, is a timing of 32
samples and lies beyond the unwrap range of 16 samples. The lanes form
their angle modulo 2^24.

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

Nothing in the estimate depends on the phase history across symbols. The
estimate uses no earlier symbol, and the references hold no common phase or
slope. A sample-domain reset, which restarts the epoch and number of the
tags, therefore changes nothing in the estimate, and neither does a break
in the number or epoch.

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
Sums                  20      residuals, unwrap, sum0 and sum1
Fit                   5       T, s, theta0 and the line of each table
Errors                25      fit errors, squares and RSS of each table
Decision              2       choice, fit_ok, FIFO write
Update                21      references, only with lock and fit_ok
====================  ======  =============================================

A pair takes 147 cycles with updates, against 198 cycles of a pair at the
tone clock (26 % in hand). The first estimate of a pair is written 103
cycles after the first request, and the second 155 cycles after it. An
update of the first symbol adds 21 cycles to the second. The unit waits in
the decision step while the FIFO is full.

3.5.10 Reset
~~~~~~~~~~~~

The reset clears the references, the FIFO, the slot flags and the
sequencers. No request, free or estimate is asserted from the first clock
edge of the reset, and a pair in progress is abandoned. ``pilot_ready`` is
sampled from the first cycle after the reset ends.

3.5.11 Verification
~~~~~~~~~~~~~~~~~~~

The model ``dmt.pilot.PilotEstimator`` performs the same integer
arithmetic and updates the references in the same way. Table 3.5.6 lists
the checks and their results.

=======================  =================================================
Check                    Result
=======================  =================================================
make test-pilot          318 estimates and the 16 final references equal
                         to the model, no transfer during reset, a pair
                         every 147 cycles back to back. 335 checks pass
make test-pilot-4state   the same bench in Icarus, with no unknown control
                         output after reset. 335 checks pass
make test-pilot-model    table and fit_ok right at 10 dB for |tau| <= 8
                         and at 40 dB for |tau| <= 15.5, table 0 ten
                         samples late decoded as table 0, window field
                         ignored, every fit within the slope field.
                         12 tests pass
make cover-pilot         233 of 247 RTL lines hit. The other 14 are the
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
