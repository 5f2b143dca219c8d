.. ==========================================================================
.. release.rst  Release checks and their latest results
.. ==========================================================================

14 Release Checks
=================

14.1 Checks
-----------

A release is made by ``make release`` from a clean checkout. The target
runs every part below in turn, keeps going after a part fails so that each
is reported, writes one line per part to ``build/release/summary.txt`` and
fails if any part failed. Each part is also a make target of its own.

Table 14.1 lists the parts, their targets and their bars.

================  ==================  ==============================================
Check             Target              Bar
================  ==================  ==============================================
Full-length run   ``test-top-long``   every frame of the 3,000-symbol full-load run
                                      equal to the model, with the ADC clock
                                      100 ppm fast and the oscillator 100 ppm slow
Line coverage     ``cover-top``       at least 90 % of the instrumented lines of
                                      ``rtl/``, merged over the nine CI cases
Netlist smoke     ``gate-top``        the normal case on the synthesized netlist,
test                                  every frame equal to the model, after the
                                      DP16KD model passes its own check and the
                                      monitor unit test passes on its netlist
Four-state run    ``sim-top-4state``  Icarus run of the normal case, no unknown on
                                      a control output after reset
Place and route   ``pnr-seeds``       every clock met on the committed seed and
                                      on seeds 2, 3 and 4, grade 8, each reported
Hold              ``hold-seeds``      a hold analysis in the log of every routed
                                      seed
Bitstream         ``bit``             ``ecppack`` writes the bitstream of the
                                      committed seed after ``pnr`` passes
================  ==================  ==============================================

``pnr-seeds`` fails when any of the four seeds misses a clock, which is
stricter than the committed seed and one other. nextpnr-ecp5 0.11 writes
no hold figure, so ``hold-seeds`` fails until a hold analysis exists.

14.2 Line Coverage
------------------

``cover-top`` builds the top-level testbench with the sources of
``test-top`` and Verilator's ``--coverage-line``, runs the nine CI cases
and merges their coverage data with ``verilator_coverage``.
``flow/coverage.py`` counts the lines of each file in ``rtl/`` with at
least one hit, and the testbench and primitive models are left out. A
case that stops on a failed testbench check writes no coverage data, and
the missing file fails the target. The comparison with the model is run
and printed, but its result is judged by ``test-top``, not here.

Verilator places line points only in procedural blocks. A file of assigns
and instances therefore has no points and is listed as such. A file with
procedural blocks and no points is listed as not instantiated and is
outside the total.

14.3 Netlist Smoke Test
-----------------------

``gate-top`` synthesizes the lane with ``read_slang`` and ``synth_ecp5`` as
``make synth`` does, writes the netlist as Verilog and simulates it under
the top-level testbench in Verilator. The comparison with the model is the
one of ``test-top``. Table 14.2 gives the source of each cell type in the
netlist. The yosys library is read in place from the installed tools.

====================================================  ==============================
Cell                                                  Model
====================================================  ==============================
LUT4, PFUMX, L6MUX21, CCU2C, TRELLIS_FF,              yosys ``ecp5/common_sim.vh``
TRELLIS_DPR16X4                                       and ``ecp5/ccu2c_sim.vh``
``$_TBUF_`` (tristates of ``qspi_io`` and             yosys ``simcells.v``
``adc_spi_mosi``)
DP16KD                                                ``tb/prim/dp16kd.v``
MULT18X18D                                            ``tb/prim/mult18x18d.v``
IDDRX2F, ODDRX2F, DELAYF, EHXPLLL, ECLKSYNCB,         ``tb/prim``
CLKDIVF
====================================================  ==============================

The ECP5 ``cells_sim.v`` of yosys is not read, because its DP16KD declares
ports and parameters and has no contents. A netlist simulated with it
reads zeros from every block RAM, and the lane never locks. The DP16KD
model covers the widths of 18 and 36 bits without output registers, which
are the forms that the yosys memory mapping gives the lane. The MULT18X18D
model covers the four register stages on any of the four clock, enable and
reset lines, with synchronous reset. Both stop the run on a form that they
do not model.

The testbench reads internal signals of the RTL hierarchy for its log. The
netlist is flat, so ``tb/gate/gate_top.sv`` stands in for ``dmt_rx_top``,
instantiates the netlist and gives each probed name the kept net of the
same name. Keep is set on these nets in synthesis, because yosys leaves a
net undriven once its logic has been merged into the logic that reads it
(``est_tag`` and ``split.data_held`` of the netlist that place and route
reads). Keep changes no function, but the netlist under test holds the
kept nets and their drivers (about 170 LUT4 and 150 flip-flops) on top of
the netlist that place and route reads. The probes are delayed by 1 ps, so
that the testbench reads every one on the same side of a clock edge, as it
does in RTL. A new internal probe in the testbench must be added to the
wrapper and to ``GATE_KEEP`` in ``mk/release.mk``, or the build stops on
the missing name.

14.4 Latest Results
-------------------

Table 14.3 gives the latest result of each check, from the runs recorded
in ``runs/release-first.md``. The full-length run, line coverage and
four-state run were made on commit c7e51d7 and the other checks on
f93bdae.

================  ===========  =========================================================
Check             Result       Figures
================  ===========  =========================================================
Full-length run   pass         2,996 of 2,996 frames equal, 757,651 symbols/s,
                               worst latency 14.91 us (11.29 symbols)
Line coverage     pass         94.2 % (3,448 of 3,661 lines), 91.8 % without the
                               twiddle ROM
Netlist smoke     pass         normal case on 6609512, 60 of 60 frames equal,
test                           512 link words at the pins equal to the RTL run
                               in value and time, model check 679,966 reads
                               with none wrong, monitor netlist 13 of 13
                               (``runs/release-gate.md``)
Four-state run    fail         vvp of Icarus 13 stops at once with a
                               segmentation fault (c7e51d7)
Place and route   fail         sample_clk and link_clk missed on all four seeds,
                               best 97.83 and 97.28 MHz against 100 MHz. On
                               c7e51d7 seed 1 misses sample_clk (82.71 MHz)
Hold              fail         no hold analysis in nextpnr-ecp5 0.11
Bitstream         not run      ``pnr`` fails timing on the committed seed
================  ===========  =========================================================

14.5 Planted Faults
-------------------

Table 14.4 lists the faults that ``make plant-release`` plants and what
catches each.

=====================================  ==========================================
Fault                                  Caught by
=====================================  ==========================================
every coverage count cleared           ``coverage.py``, total under the bar
coverage data of one case missing      ``coverage.py``, missing file
sign extension of operand A dropped    ``gate-top``, frames differ from the
in a copy of the MULT18X18D model      model
=====================================  ==========================================
