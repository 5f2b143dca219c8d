3.0 Unit Ports and Model Interfaces
-----------------------------------

The units connect through the ports below. Every port is synchronous to the
clock named in its unit. Packed arrays put element 0 in the least significant
bits. A bus marked "two cycles" presents its data two clock edges after the
request, because every EBR output is registered.

Table 3.1 gives the ADC capture ports (``adc_capture``, sample_clk, with the
IDDRX2F on adc_eclk).

=================  =====  ===  ==================================================
Port               Width  Dir  Meaning
=================  =====  ===  ==================================================
adc_data           16     in   pair j from its LVDS input buffer. Pairs 0 to 7
                               carry bits 0 to 7 of port A, pairs 8 to 15 bits 0
                               to 7 of port B
adc_fco            1      in   frame pair, high for the first two bit times of a
                               word
delay_set          16x7   in   DELAYF setting per pair, quasi-static
word               64     out  samples 0 to 7 of a word, sample s in bits
                               8s+7:8s, sample 0 first in time, two's complement.
                               Port A gives samples 0, 2, 4, 6, port B 1, 3, 5, 7
word_valid         1      out  word is aligned and valid
aligned            1      out  FCO alignment found
=================  =====  ===  ==================================================

Table 3.2 gives the symbol sync output (``symbol_sync``, sample_clk). A
frame is 256 consecutive valid cycles that carry z(n) = a(n) + j b(n) for
the two symbols a and b of a pair. Frames start at least one cycle apart.

=================  =====  ===  ==================================================
Port               Width  Dir  Meaning
=================  =====  ===  ==================================================
fft_valid          1      out  a cycle of a frame
fft_first          1      out  first cycle of a frame
fft_re, fft_im     4x8    out  element p holds a(4m+p) and b(4m+p) in cycle m
fft_tag_a, _b      2x50   out  tags of the pair, valid with fft_first
sym_lock           1      out  live symbol lock
=================  =====  ===  ==================================================

Table 3.3 gives the FFT ports (``fft1024``, sample_clk).

=================  =====  ===  ==================================================
Port               Width  Dir  Meaning
=================  =====  ===  ==================================================
in_*                           as the symbol sync output
out_valid          1      out  a cycle of an output frame, 256 per frame
out_first          1      out  first cycle of an output frame
out_k1             8      out  k1 of this cycle, in bit-reversed order
out_re, out_im     4x16   out  element q holds Z(k1 + 256 q) / 2^S, S fixed in
                               section 3.3
out_tag_a, _b      2x50   out  tags of the pair, valid with out_first
=================  =====  ===  ==================================================

Table 3.4 gives the tone side of the tone buffer and pilot buffer
(``split_buffers``, tone_clk). The sample side takes the FFT output.

=================  =====  ===  ==================================================
Port               Width  Dir  Meaning
=================  =====  ===  ==================================================
pair_ready         1      out  a complete pair is held for the lanes
pair_tag_a, _b     2x50   out  its tags
rd_en              1      in   read request
rd_sym             1      in   0 for symbol a, 1 for symbol b
rd_col             7      in   column c, 0 to 85
rd_re, rd_im       6x16   out  element i holds X(6c + i), two cycles after rd_en
pair_free          1      in   pulse, the lanes are done with the pair
pilot_ready        1      out  a complete pair is held for the pilot estimate
pilot_tag_a, _b    2x50   out  its tags
pilot_rd_en        1      in   read request
pilot_rd_sym       1      in   0 for symbol a, 1 for symbol b
pilot_rd_idx       4      in   pilot i
pilot_re, _im      2x16   out  X(16 + 32 i), two cycles after pilot_rd_en
pilot_free         1      in   pulse, the estimate is done with the pair
=================  =====  ===  ==================================================

The pilot side runs up to two pairs ahead of the data side. A slot is
written again only after both sides have freed it.

Table 3.5 gives the pilot estimate output (``pilot_estimate``, tone_clk).
One estimate is produced per symbol, a before b, through a FIFO of four
entries.

=================  =====  ===  ==================================================
Port               Width  Dir  Meaning
=================  =====  ===  ==================================================
est_valid          1      out  an estimate is available
est                38     out  ``phase_est_t``: theta0 (2^-16 turn), slope
                               (2^-24 turn per tone, signed), table_sel, fit_ok
est_tag            50     out  tag of the symbol
est_ready          1      in   the lanes take the estimate
=================  =====  ===  ==================================================

The lanes rotate tone k of the symbol by -(theta0 + slope k), with the angle
formed as ((theta0 << 8) + slope k) modulo 2^24 in units of 2^-24 turn.

Table 3.6 gives the decision output of the equalizer (``eq_engine``,
tone_clk). A symbol pass presents columns 0 to 85 in order, one per cycle.

=================  =====  ===  ==================================================
Port               Width  Dir  Meaning
=================  =====  ===  ==================================================
dec_start          1      out  first cycle of a symbol pass
dec_tag            50     out  tag, valid with dec_start
dec_table          1      out  table named by the pilots, valid with dec_start
dec_table_ready    1      out  that table was marked ready and the pilot fit
                               was accepted
dec_col            7      out  column of this cycle
dec_valid          6      out  lane i presents a tone with b > 0
dec_bits           6x3    out  b of the tone
dec_li, dec_lq     6x3    out  level indices on each axis
dec_end            1      out  last cycle of the pass
err_valid          6      out  lane i presents an error (training or data tone)
err_re, err_im     6x18   out  e = D - Y of the tone
=================  =====  ===  ==================================================

Table 3.7 gives the tone-domain host request port, used for loading tables,
taps and the SNR memory. Requests are posted and served one at a time.

=================  =====  ===  ==================================================
Port               Width  Dir  Meaning
=================  =====  ===  ==================================================
hreq_valid         1      in   request, held until hreq_ready
hreq_ready         1      out  request taken
hreq_write         1      in   write
hreq_addr          16     in   tone-domain word address (doc/interface.rst)
hreq_wdata         48     in   write data
hrsp_valid         1      out  pulse, the request completed
hrsp_rdata         48     out  read data
hrsp_symbol        32     out  tag number of the pass that served a tap access
=================  =====  ===  ==================================================

Table 3.8 gives the link word stream (``framer`` to ``link_tx``, link_clk).

=================  =====  ===  ==================================================
Port               Width  Dir  Meaning
=================  =====  ===  ==================================================
link_word          32     out  word of section 5
link_code          4      out  frame pair code of section 5
=================  =====  ===  ==================================================

The Python model follows the same cut. Table 3.9 lists the model functions
that the lane chain calls. Every value is an integer.

=========================================  ==========================================
Call                                       Result
=========================================  ==========================================
sync.SymbolSync.push_words                 pairs (tag_a, tag_b, a, b) from words of
                                           shape (n, 8), 1,024 samples a symbol
fft.fft1024                                (Z_re, Z_im) in natural bin order, scaled
split.split                                (xa_re, xa_im, xb_re, xb_im), k = 0 to 511
pilot.PilotEstimator.estimate              PhaseEst(theta0, slope, table_sel, fit_ok)
equalizer.EqualizerEngine.process_symbol   SymbolDecisions with li, lq, bits, err_re
                                           and err_im per tone, table, table_ready
demap.demap, demap.pack                    payload bits, then 32-bit payload words
framer.data_frame, framer.empty_frame      list of (code, word)
=========================================  ==========================================
