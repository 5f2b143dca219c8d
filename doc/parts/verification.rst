.. ==========================================================================
.. verification.rst  Top-level testbench and its checks
.. ==========================================================================

13 Verification
===============

13.1 Testbench
--------------

The top-level testbench ``tb/top/tb_top.sv`` wraps ``dmt_rx_top`` with the
primitive models of ``tb/prim`` and drives every input pin. It runs in
Verilator 5.046 (``--binary --timing``, ``-O2``, one thread) and writes a
log of what it drove, what the lane took in and what left the output pins.
``model/tools/top_compare.py`` then runs the lane model of section 11 on
the same input words and host events and compares every frame. A case
passes only when the testbench reports no failed check and the comparison
finds no difference. One binary runs every case, selected by plusargs.

Table 13.1 lists the parts of the testbench.

==================  ======================================================
Part                Function
==================  ======================================================
ADC driver          16 data pairs, FCO and DCO from a case file, with
                    clock stops
Clocks              DCO and osc_25m, each with its own slow drift
Host master         quad-SPI master at 50 MHz, mode 0, 4-4-4
Link receiver       forwarded-clock sampling, word alignment, frame log
Probes              words at the sync input, domain resets, live flags,
                    pass starts, tone-domain requests
Comparison          model run and the rules of section 13.4
==================  ======================================================

13.2 Pin Drivers and Clocks
---------------------------

The ADC driver sends one 64-bit word of the case file every four bit times
of 2.5 ns. In bit time t (0 to 3) pair j of port A (j < 8) carries bit j of
sample 2t, pair 8 + j carries bit j of sample 2t + 1, and FCO is high in bit
times 0 and 1. DCO toggles halfway through each bit time, so the data is
centred on both IDDRX2F sampling edges with every DELAYF at its reset
setting of 0. Zero words are sent before the first word of the case until
capture asserts ``word_valid``, and after the last word until the end of
the run. A clock stop holds every pin for the number of sample times that
the case file gives, then the next word follows.

The link receiver samples each pair half a bit time (1.25 ns) after every
edge of ``link_clk_out``, takes the first 1 on the frame pair as bit 3 of a
header code, and logs every non-idle word with the time of its last bit.

Table 13.2 gives the clocks. Within the first 135 us of a run each drift
passes through its whole range, and the offset between the two clocks
moves from -95 to +114 ppm.

=============  ==========  ===========  ==================================
Clock          Nominal     Drift        Form
=============  ==========  ===========  ==================================
adc_dco        200 MHz     ±100 ppm     sine, period 173 us
osc_25m        25 MHz      ±100 ppm     sine, period 241 us, phase 1.9 rad
qspi_sclk      50 MHz      none         runs only during a frame
=============  ==========  ===========  ==================================

Edge times are accumulated in real numbers on a 1 fs grid, so the drift is
not lost to rounding. The long run adds a fixed +100 ppm to the ADC clock
and -100 ppm to the oscillator (``+adc_ppm``, ``+osc_ppm``).

13.3 Host Sequence
------------------

Every case starts with the same bring-up. After the PLL locks the host
reads ID, writes CONTROL with mu_shift 3 and reads it back. Once the lane
has passed symbol 2 the host clears the ready bit of table 1, waits 2 us,
loads tones 96 to 143 of table 1 by one burst through MEM_WINDOW, polls
MEM_STATUS until the queue is empty and sets the ready bit again. The
entries are those of the table that the case's own events write (QPSK,
b = 2 and a = 1,024), so 44 data tones carry payload and the rest of the
table stays at its power-up value of 0. The transmitter of each case then
changes to table 1 by its pilots. At the end the host reads STATUS, ERROR
and all twelve counters.

Table 13.3 gives the actions of the cases that add to the bring-up.

==========  ===============================================================
Case        Host actions
==========  ===============================================================
normal      from symbol 14, six tap writes and reads (k = 13, 503, 98,
            137, 260, 118), each issued 0 to 1.25 us after the end of a
            pair in steps of 0.25 us, then after symbol 36 a read of
            k = 100, a write of k = 101 and a read of k = 101, each through
            MEM_CMD with MEM_RDATA and MEM_SYMBOL read back
swap        tones 96 to 143 of the case's table 0 (the design loading)
            loaded after symbol 30, while the transmitter sends table 1
not_ready   table 1 loaded only after symbol 36, so that earlier symbols
            name a table not ready
reset       sample-domain reset at ADC word 5,000, then tone-domain reset
            2,600 words later, each followed by an access in the first
            host cycle after the reset ends
full_load   table 1 loaded in full (512 entries) after symbol 10, mu_shift
            6 after symbol 300
==========  ===============================================================

An access in the first host cycle after a reset is made as follows. The
frame of a read of the domain's first counter (SAMPLE_COUNT0 or
TONE_COUNT0) is held before its last address nibble. The host edge at which
STATUS first shows the domain out of reset is found from the reset chain
of ``domain_reset`` and the measured clock periods, and the held rising
SCLK edge is placed 2.5 host periods ahead of it, so that the request
toggle reaches ``bus_valid`` of the quad-SPI slave on that same edge. A
probe checks that ``bus_valid`` rises on the edge at which the host view
of the reset falls, and the host checks that ERROR.access_refused stays
clear. After the tone reset a tap read also checks the request path.

The RESET write that starts the tone reset is held in the same way and is
placed 20 tone cycles after the last column of a pair, after the last
write-back of the pair (L = 15) and before the next pair can start, so no
pass is cut.

13.4 Comparison Rules
---------------------

The model is run on exactly the words that the sync unit took
(``word_valid`` with ``sample_rst`` low), split into segments at each rise
of ``sample_rst``, with a sample-domain reset between segments. Host
events are not taken from the case file but from probes, as follows.

* mu_shift, freeze and the ready bits as the equalizer took them at each
  pass start, applied from that pass.
* Each table write, with the whole table as it then stands, at the first
  pass that starts after its completion.
* Each tap access at the symbol that ``hrsp_symbol`` gives.
* A tone reset before the first pair estimated after it, as a reset of
  the equalizer requests, the pilot references and the estimate queue.

Where timing decides, the model follows the RTL as the probes show it.
The pilot estimate runs on the symbols whose estimate the RTL queued,
which after a sample-domain reset can include symbols whose pair the tone
buffer then withdrew, and its results pass through a queue that discards
an estimate whose tag differs from the next symbol's, as section 3.6.10
specifies. A symbol that the RTL never passed is skipped. This is allowed
only for pairs captured from 12 symbol periods before a loss that the
testbench caused until the end of that loss, and is a failure otherwise. A
pass in flight at a withdrawal holds its taps from the column being read,
and its decisions, which the specification leaves open, are not
compared. A data frame whose pass started within 3 symbol periods before
a tone reset may be missing, because the reset empties the frame FIFO
(section 3.7.9).

A loss window opens at a clock stop, a domain reset, the first silent
sample of a signal loss, a corrupted sample or the end of the case file. It
closes 2 symbol periods after both live flags (symbol lock and ADC clock
good) are high again, or 2 symbol periods after the event when neither
fell.

The rules are:

1. Every word that capture delivers equals the case word at the pins.
2. Every data frame of the model has exactly one data frame at the pins
   with the same segment and number, in the same order, and no other data
   frame appears.
3. Table, word count, epoch, tag_lock, table_ready and the payload words
   equal the model's. Header, status and CRC must pass ``parse_link``.
4. A frame marked valid where the model says invalid fails in every case.
5. Outside a loss window every flag equals the model's, which takes the
   live flags as good. Inside one the RTL may clear valid, sym_lock and
   adc_clock and set truncated, and the words it sent must still equal the
   first words of the model's payload.
6. For a pass during a write to the table it names, the payload and word
   count are not compared, because the interface leaves that order free.
   The same holds for a pass cut short by a withdrawal.
7. Empty frames are checked for format only, and none may appear between
   two data frames of consecutive symbols outside a loss window.
8. Every tap access is served at the model's symbol, and every tap read
   returns the model's value.
9. Every pass uses the estimate of its own symbol (``est_tag`` number equal
   to the pair tag number).
10. LINK_COUNT0 is within 1 of the frames received before it is read,
    TONE_COUNT0 equals the passes since the last tone reset, and the upper
    half of TONE_COUNT3 equals the estimates that the model's queue
    discarded since then.
11. No frame is valid from 2.64 us after a clock stop or a signal loss
    until the clock or the signal returns.
12. The controls that each pass took were written by the host within the
    last microsecond or before, and the requests at the tone-domain port
    are exactly those that the host queued, in order, with the same
    addresses and data.

``top_compare.py`` prints one line per case and closes with
"N passed, N failed".

13.5 Assertions
---------------

Table 13.4 gives the assertions and their limits.

======================================  =============  =====================
Assertion                               Limit          Checked in
======================================  =============  =====================
First sample of a pair at the pins to   < 42.24 us     comparison, every
last bit of its second frame            (32 symbols)   pair, maximum reported
First invalid status word after an ADC  2.64 us        testbench and
clock stop                                             comparison
First invalid status word after a       2.64 us        comparison
signal loss
Access in the first host cycle after a  same host      testbench
sample and a tone reset                 edge
No unknown on irq, adc_reset, ADC       after reset    testbench, four-state
setup pins, link pins and status                       only in Icarus
Window crosses into the next word       at least one   comparison
(sfo_late), the previous (sfo_early)
======================================  =============  =====================

13.6 Cases
----------

The CI set uses the committed lane cases of section 11.5 with the host
sequence of section 13.3. Table 13.5 lists what each case shows.

==========  =======  ========================================================
Case        Symbols  Shows
==========  =======  ========================================================
normal      64       training, swap to table 1 by the pilots, tap reads and
                     writes at several points of a pair
idle_gap    72       noise lead-in, transmitter silent for 6 symbols, invalid
                     mark after the signal loss, relock
corrupt     56       40 corrupted samples, frames bit-exact through them
reset       72       sample and tone resets in mid-traffic, accesses in the
                     first host cycle after each
clock_loss  64       ADC clock stopped for 5 us, invalid mark, restart and
                     reacquisition without host action
sfo_late    64       +100 ppm, window moves into the next word (shifter wraps
                     from lane 7 to 0)
sfo_early   64       -100 ppm, window moves into the previous word
swap        80       swap to table 1, reload of table 0, swap back
not_ready   64       symbols that name table 1 before it is ready are invalid
==========  =======  ========================================================

The offset cases use the generator's test-only offsets of ±100 ppm, twice
the specification's range, so that a word crossing falls within 64
symbols.

``make test-top-long`` runs the model's long run full_load (section 11.6),
written by ``python3 -m dmt.cases --long``, outside CI. It has 3,000
symbols, of which the last 2,360 carry 6 bits on every data tone (2,970
bits), with table 1 loaded in full by the host. It reports throughput as
the fitted symbol rate of the full-load frames, bit errors against the
transmitted payload, the highest frame FIFO level (``rd_count`` of the
frame FIFO) and the highest number of tone buffer slots held
(``data_held`` of the split).

``make sweep-top`` runs clock_loss nine times outside CI with the stop
moved earlier by 0 to 132 ADC words (one symbol) in steps of about 0.17 us,
and judges only the testbench's own checks, so the invalid mark is timed
at every position of the stop within a symbol and within a frame.

13.7 Planted Faults
-------------------

``make plant-top`` shows that every check can fail. It edits logs of a
clean run of normal and idle_gap and compares them again, runs two cases
with a planted testbench fault, calls ``test-top`` without a case file and
without the simulator, and runs ``test-top`` on a copy of the design in
the build folder with one fault in the RTL. The target fails unless every
fault is caught. Table 13.6 lists the faults.

===================================  ======================================
Fault                                Caught by
===================================  ======================================
payload bit flipped, CRC recomputed  payload comparison
payload bit flipped, CRC kept        CRC check
one data frame removed               missing frame
one data frame sent twice            extra frame
valid set on a frame without lock    valid where the model says invalid
one captured word changed            capture against the pins
link 30 us late                      latency limit
tap read value changed               tap read comparison
empty frame inserted while locked    empty frame while locked
valid set on a frame during a loss   no valid frame during a loss
pass given the next symbol's         estimate of another symbol
estimate
estimate of one symbol removed       pass without an estimate
pass of one symbol removed           symbol never passed, extra frame
LINK_COUNT0 raised by 10             counter check
mu_shift of one pass changed         control against the host writes
table entry changed at the tone      request against the host queue
request port
signal loss moved 3 us earlier       invalid mark limit
normal log compared as sfo_late      word crossing
log cut in half                      missing closing line
request toggle one host cycle late   first-cycle access
clock stop taken 3 us earlier        invalid mark limit, testbench
case file missing                    make prerequisite
simulator missing                    build step
in-phase Gray bit inverted in a      every case of ``test-top``
copy of ``demap_pack``
===================================  ======================================

13.8 Four-State Run
-------------------

``make sim-top-4state`` compiles the top level with Icarus 13 and runs the
normal case for 150 us with the check for unknown outputs after reset. It
fails at present because Icarus cannot compile the equalizer. The unpacked
array localparam at line 26 of ``eq_cordic.sv`` is refused ("unpacked
array parameters are not supported yet"). With that line rewritten in a
scratch copy, Icarus refuses the unpacked subroutine ports at line 433 of
``eq_lane.sv`` and stops on an internal assertion (``elab_expr.cc:2677``)
at line 201. The testbench itself avoids the constructs that Icarus
refuses (reference ports, unpacked array parameters, foreach over one
dimension of an array), but whether it elaborates there is not known. No
four-state run of the top level has been made.

13.9 Not Covered
----------------

The following are not covered by the top-level testbench.

* A link-domain reset, a clock at a wrong rate and the snapshot, SNR and
  PRBS windows.
* Tap accesses at every cycle offset of a pass. Six offsets 0.25 us apart
  are run.
* The invalid mark after a signal loss swept across a symbol. Only the
  clock stop is swept.
* The flags of the frames in flight at the end of a case file, which fall
  in the loss window of the end of the case. Their payload is compared.
* A frame of a pass during a table write or cut short by a withdrawal,
  whose payload is not compared (rule 6).
* Which symbols the pilot side estimates after a sample-domain reset is
  taken from the RTL, not predicted.
* Pairs discarded by a reset are allowed, not predicted. Their number is
  not checked against the specification.
