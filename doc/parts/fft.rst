.. ==========================================================================
.. fft.rst  Packed complex FFT
.. ==========================================================================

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

A reset clears the position counters, the tag FIFO and the output flags.
The delay lines and product registers are not reset. Every frame that
started before the reset ended is dropped, and an output frame in progress
stops with the reset. A frame whose ``in_first`` falls in the first cycle
after the reset is processed in full.

3.3.6 Output Error
~~~~~~~~~~~~~~~~~~

Every error source is linear in the later stages. A rounding at a
multiplier with F fraction bits adds at most 2^-F / sqrt(2) in magnitude
to each sample, and a bin sums 2^r such samples, where r is the number of
radix-2 stages that follow (8, 6, 4 and 2). A twiddle error adds at most
delta |x| to a sample x, and the samples that reach one bin at one
multiplier are partial sums of disjoint sets of inputs, so together they
are bounded by the sum of |z(n)| over the frame. Later twiddles can grow
an error by 1 + delta each, less than 0.01 % in all, which the figures
below leave out and the model test includes. In output LSBs a component is
therefore within

   0.5 + (17.68 + 3.7e-5 sum |z(n)|) / 4

of Z / 4, with the rounding terms 5.66, 5.66, 5.66 and 0.71 and the four
largest twiddle errors (9.3e-6, 9.3e-6, 9.0e-6 and 9.8e-6) summed. The sum
of |z(n)| is about 33,000 for DMT input at an RMS of 25.6 LSB, which gives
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
seed 1). Table 3.3.5 compares the result with the customer's estimate for
the FFT path.

=====================  ========  ======  =======
Resource               Estimate  Used    Device
=====================  ========  ======  =======
LUT (TRELLIS_COMB)     16,000    11,905  83,640
Flip-flops                       14,640  83,640
EBR (DP16KD)           40        9       208
MULT18X18D             64        60      156
=====================  ========  ======  =======

The stage 1 delay lines (128 words of 18 bits) take four EBRs, and the
twiddle tables 1, 2, 4, 5 and 6 take one each. Table 3 and the shorter
delay lines are in LUTs, distributed RAM and flip-flops. Each complex
multiplier holds four MULT18X18D and up to 680 flip-flops, most of them
in operand and product registers, which is about 10,000 of the
flip-flops of the unit.

Table 3.3.6 gives the achieved clock frequency of seed 1 against the
target of 133 MHz, which is 100 MHz with a third in hand. Seeds 2 to 4
give at least 163.0 MHz on grade 8 and 143.5 MHz on grade 7.

=======  ==========  ======================================
Grade    Fmax        Critical path
=======  ==========  ======================================
8        168.8 MHz   operand register, MULT18X18D, product
7        148.1 MHz   operand register, MULT18X18D, product
=======  ==========  ======================================

Every multiplier has its own operand and twiddle registers, and every
pipeline its own stage control registers, all marked to be kept. The four
pipelines share each stage twiddle and control, and synthesis would
otherwise merge the copies into one register that drives all four
pipelines across the device. The products are registered twice, so that the routes
into and out of each MULT18X18D are not in series with the adders.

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
flag after reset also fails. No gate-level simulation of the unit has been
run, because the repository has no model of MULT18X18D yet. Line coverage
(``make cover-fft``) reaches every RTL line that runs after elaboration,
except the default branches of the twiddle tables, which no address
reaches.
