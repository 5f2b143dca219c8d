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

==========================  ============  ============  ========
Stage                       Available     Needed        Margin
==========================  ============  ============  ========
FFT input (sample_clk)      264 cycles    256 cycles    3.0 %
FFT input after a slip      263 cycles    256 cycles    2.7 %
Lanes (tone_clk)            197.97 cycles @PASS@ cycles  @PASSM@
Packer, full load           86 cycles     86 cycles     0 %
Link (link_clk), per symbol 131.99 cycles 97 words      26.5 %
==========================  ============  ============  ========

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
Pairing buffer         1,536 samples    symbol a waits whole for b, and b arrives at 8
                                        samples a cycle while the FFT takes 4, so half
                                        of b is held as well
FFT frame buffer       2 frames         the split starts on a complete frame and the next
                                        frame starts about 8 cycles later
Tone buffer            3 pairs          one pair being read, one being written, one
                                        waiting while the estimate runs ahead
Pilot buffer           3 pairs          shares the slots of the tone buffer
Frame FIFO             @FIFO@           see section 3.7
=====================  ===============  ==================================================

12.3 Latency
------------

The specification's limit is 32 symbols (42.2 us) from ADC pin to output
pin. Table 12.3 gives the path of the last bit of a pair, from the first
sample of symbol a at the pins.

==========================================  ==========  ===========================
Step                                        Time        Source
==========================================  ==========  ===========================
Symbol a and the prefix of b arrive         1.36 us     136 sample cycles
Capture and sync pipeline                   @SYNCL@
FFT input of the pair                       2.56 us     256 sample cycles
FFT pipeline and drain                      @FFTL@
Split of the frame                          @SPLITL@
Crossing and pair-ready synchronizer        @XL@
Two passes and the loop                     @EQL@
Packer, FIFO and frame of symbol b          @LINKL@
Queueing behind earlier pairs               @QL@
Total                                       @TOTAL@
==========================================  ==========  ===========================
