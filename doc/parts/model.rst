.. ==========================================================================
.. model.rst  Loss, reconvergence and the reference model
.. ==========================================================================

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
former error level without host action.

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
11.4 counts that image as noise, so those tones carry at most 1 bit. Note
that a symbol with a refused fit would still leave a valid frame, because
the valid flag of Table 5.2 does not include fit_ok.

A step of the offset from +50 to -50 ppm within one stream lost lock for
about 25 symbols in an earlier run, because the loop integrator needs about
430 symbols to reverse. A real oscillator drifts far more slowly, so this
case is not covered by the figures and was not repeated after the change of
the pilot estimate.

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
