12 Throughput, Buffers and Latency
==================================

12.1 Rates
----------

The sample domain runs on the ADC's own clock, so the capture, sync and FFT
input see exactly 8 samples a cycle with no rate margin to lose. Every later
domain runs from the 25 MHz oscillator, and the budgets below hold with the
ADC clock at +100 ppm and the oscillator at -100 ppm against each other.

Table 12.1 gives the throughput of each stage for one pair of symbols
(2.64 us at the nominal ADC rate).

============================  =============  ============  ========
Stage                         Available      Needed        Margin
============================  =============  ============  ========
FFT input (sample_clk)        264 cycles     256 cycles    3.0 %
FFT input after a slip        263 cycles     256 cycles    2.7 %
Lanes (tone_clk)              197.97 cycles  177 cycles    10.6 %
Packer, full load             86 cycles      86 cycles     0 %
Link (link_clk), per symbol   131.99 cycles  97 words      26.5 %
============================  =============  ============  ========

The lane figure is 2.64 us times 75 MHz, less 100 ppm of the ADC clock
against 100 ppm of the oscillator. A full-load symbol has 495 tones of
6 bits, 2,970 bits or 93 payload words, and its frame adds a header, a
number, a status and a CRC word, so 97 words leave the link in 0.97 us. The
packer writes two words in a cycle when the 36 bits of a column cross two
word boundaries, so its pass is never longer than the lanes' pass.

12.2 Buffers
------------

Table 12.2 gives each buffer with the case that sizes it.

=====================  ===============  ==================================================
Buffer                 Size             Sizing case
=====================  ===============  ==================================================
Pairing buffer         2 symbols        symbol a waits whole for b, and b arrives at 8
                                        samples a cycle while the FFT takes 4, so at
                                        least 1,536 samples are held. Two whole symbols
                                        are kept because both tags must be final when
                                        a frame starts (section 3.2.6)
FFT frame buffer       2 frames         the split starts on a complete frame and the next
                                        frame starts about 8 cycles later
Tone buffer            3 pairs          one pair being read, one being written, one
                                        waiting while the estimate runs ahead
Pilot buffer           3 pairs          shares the slots of the tone buffer
Frame FIFO             256 words        see section 3.7.4, 101 words at worst
=====================  ===============  ==================================================

12.3 Latency
------------

The specification's limit is 32 symbols (42.2 us) from ADC pin to output
pin. Table 12.3 follows the last bit of a pair at full load, from the first
sample of symbol a at the pins. The unit figures come from the unit
sections, and the total is the one the top-level testbench measures.

============================================  ==========  ==============================
Step                                          Ends at     Source
============================================  ==========  ==============================
Both symbols arrive, lock test of b           2.89 us     section 3.2.10
FFT input of the pair, 256 cycles             5.45 us     section 3.3.5
FFT pipeline, 300 cycles, and output          8.45 us     section 3.3.5
Split and pair_ready in the tone domain       11.12 us    Table 3.4.2
Two passes and the host slot, 177 cycles      13.48 us    section 3.6.8
Tap loop, 15 cycles                           13.68 us    section 3.6.8
Packer, FIFO and frame of symbol b, 1,157 ns  14.84 us    section 3.7.12
Measured, full load, clocks at their limits   14.91 us    run top-long
============================================  ==========  ==============================

The worst latency is therefore 14.91 us, or 11.3 symbols, against 32.
The grade 7 change may grow each unit by a tenth, which adds at most
1.5 us, so the limit still holds with 27 us in hand. The pilot estimate of
a pair is ready 0.44 us after its last FFT word and runs ahead of the data
passes, so it adds nothing to the path.
