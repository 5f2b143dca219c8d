# ==========================================================================
# release.mk  Release checks of the whole lane
# ==========================================================================

RELEASE_BUILD := $(BUILD)/release
RELEASE_COVER := $(RELEASE_BUILD)/cover
RELEASE_GATE  := $(RELEASE_BUILD)/gate
COVER_BAR     := 90

.PHONY: release release-parts cover-top gate-model gate-monitor gate-top hold-seeds hold-cases plant-release \
        check-constraints check-growth plant-grade7 release-netlist

# This file is read before top.mk and toptb.mk, so their variables in
# prerequisites are expanded a second time, after every file is read.
.SECONDEXPANSION:

# --------------------------------------------------------------------------
# Line coverage of the CI cases
# --------------------------------------------------------------------------
$(RELEASE_COVER)/obj/tb_top: $$(call stamp,$(RELEASE_COVER)/obj.sha1,$$(TOPTB_SRC) $$(TOPTB_INC))
	@mkdir -p $(RELEASE_COVER)
	$(VERILATOR) --binary --timing --coverage-line -j 8 -O2 -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ps/1fs -Itb/top --Mdir $(RELEASE_COVER)/obj --top-module tb_top -o tb_top \
	  $(TOPTB_SRC) > $(RELEASE_COVER)/build.log 2>&1 || (tail -30 $(RELEASE_COVER)/build.log; exit 1)

# A case that stops on a failed testbench check writes no coverage data,
# and coverage.py then fails on the missing file.
cover-top: $(RELEASE_COVER)/obj/tb_top $$(TOPTB_FILES)
	@rm -f $(RELEASE_COVER)/*.dat $(RELEASE_COVER)/*.log.txt
	@for case in $(TOPTB_CASES); do \
	  timeout 900 $(RELEASE_COVER)/obj/tb_top +case=$$case +hex=tests/cases/lane_$$case.hex \
	    +events=tests/cases/lane_$$case.events +log=$(RELEASE_COVER)/$$case.log.txt \
	    +verilator+coverage+file+$(RELEASE_COVER)/$$case.dat > $(RELEASE_COVER)/$$case.out 2>&1; \
	  echo "$$case: exit $$?, $$(tail -1 $(RELEASE_COVER)/$$case.out)"; \
	done
	-$(PYTHON) model/tools/top_compare.py --cases tests/cases \
	  $(foreach case,$(TOPTB_CASES),$(case)=$(RELEASE_COVER)/$(case).log.txt)
	$(PYTHON) flow/coverage.py --root rtl --bar $(COVER_BAR) --info $(RELEASE_COVER)/merged.info \
	  --missed $(RELEASE_COVER)/missed.txt $(foreach case,$(TOPTB_CASES),$(RELEASE_COVER)/$(case).dat) \
	  > $(RELEASE_COVER)/coverage.txt; status=$$?; cat $(RELEASE_COVER)/coverage.txt; exit $$status

# --------------------------------------------------------------------------
# Smoke test of the synthesized netlist
# --------------------------------------------------------------------------
# The lane is synthesized as for place and route, with keep set on the nets
# that the testbench probes. Without it yosys leaves some of them undriven
# (est_tag, split.data_held) once their logic is merged into the logic
# that reads them. Yosys simulation cells are used in place from the
# installed tools, and the cells that yosys ships only as black boxes come
# from tb/prim. The ECP5 library is read without cells_sim.v, whose DP16KD
# has ports and no contents and would shadow the model in tb/prim.
YOSYS_DATDIR := $(shell yosys-config --datdir)
GATE_LIB     := $(YOSYS_DATDIR)/ecp5/common_sim.vh $(YOSYS_DATDIR)/ecp5/ccu2c_sim.vh \
                $(YOSYS_DATDIR)/simcells.v
GATE_CASE    := normal
GATE_PRIM    := tb/prim
GATE_SRC      = rtl/common/dmt_pkg.sv tb/gate/gate_top.sv $(RELEASE_GATE)/dmt_rx_top_gate.v \
                $(GATE_LIB) $(sort $(wildcard $(GATE_PRIM)/*.v)) tb/top/tb_top.sv
GATE_KEEP    := w:word w:word_valid w:sample_rst w:tone_rst w:sample_down w:tone_down \
                w:sym_lock w:adc_clock_good w:table_ready w:mu_shift w:freeze w:est_tag \
                w:hreq_* w:hrsp_* w:eq.start_data w:eq.start_idle w:eq.start_tag w:eq.est \
                w:eq.last_col w:eq.b_issuing w:eq.active w:eq.col w:eq.pass_sym w:eq.withdraw \
                w:pilot.fifo_push w:pilot.symbol_tag w:split.count_rst_s w:split.data_held \
                w:link.frame_fifo.rd_count w:sample_reset.sync.chain w:tone_reset.sync.chain \
                w:host.qspi.bus_valid w:link_rst w:host_rst w:link_down w:link_reset.sync.chain \
                w:host.push w:host.bridge.accept w:host.bridge.done w:host.bridge.done_refused \
                w:sync.train

$(RELEASE_GATE)/dmt_rx_top_gate.v: $$(DESIGN) mk/release.mk
	@mkdir -p $(RELEASE_GATE)
	yosys -l $(RELEASE_GATE)/synth.log -p "read_slang -v $(ECP5_CELLS) $(DESIGN) --top dmt_rx_top; \
	  setattr -set keep 1 $(GATE_KEEP); synth_ecp5 -top dmt_rx_top; \
	  rename dmt_rx_top dmt_rx_top_gate; write_verilog -noattr $@" > /dev/null

$(RELEASE_GATE)/obj/tb_gate: $(GATE_SRC) $$(TOPTB_INC)
	$(VERILATOR) --binary --timing -j 8 -O2 -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ps/1fs -I$(YOSYS_DATDIR)/ecp5 -Itb/top --Mdir $(RELEASE_GATE)/obj --top-module tb_top \
	  -o tb_gate $(GATE_SRC) > $(RELEASE_GATE)/build.log 2>&1 || (tail -30 $(RELEASE_GATE)/build.log; exit 1)

# The normal case reaches only some of the block RAM forms (the snapshot
# store is never written), so the DP16KD model is first checked alone on
# every width, write mode and output mode against a reference of its own.
GATE_MODEL := $(RELEASE_GATE)/model

$(GATE_MODEL)/obj/tb_dp16kd: tb/gate/tb_dp16kd.sv $(GATE_PRIM)/dp16kd.v
	@mkdir -p $(GATE_MODEL)
	$(VERILATOR) --binary --timing -j 8 -O2 -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ps/1ps --Mdir $(GATE_MODEL)/obj --top-module tb_dp16kd -o tb_dp16kd \
	  $^ > $(GATE_MODEL)/build.log 2>&1 || (tail -30 $(GATE_MODEL)/build.log; exit 1)

gate-model: $(GATE_MODEL)/obj/tb_dp16kd
	timeout 600 $< > $(GATE_MODEL)/run.out 2>&1; status=$$?; \
	  grep "^tb_dp16kd\|^FAIL" $(GATE_MODEL)/run.out | head -8; \
	  test $$status = 0 && grep -q "^tb_dp16kd: PASS" $(GATE_MODEL)/run.out

# The snapshot store is the only DP16KD of 4 bits in the lane, and no
# top-level case writes it. The monitor unit test is therefore also run on
# the monitor's own netlist.
GATE_MONITOR := $(RELEASE_GATE)/monitor

$(GATE_MONITOR)/monitor_gate.v: $(MONITOR_RTL) mk/release.mk
	@mkdir -p $(GATE_MONITOR)
	yosys -q -l $(GATE_MONITOR)/synth.log -p "read_slang $(MONITOR_RTL) --top monitor; \
	  synth_ecp5 -top monitor; write_verilog -noattr $@" > /dev/null

$(GATE_MONITOR)/obj/tb_monitor: $(GATE_MONITOR)/monitor_gate.v $(GATE_LIB) $(GATE_PRIM)/dp16kd.v \
                               $(GATE_PRIM)/mult18x18d.v $(MONITOR_TB)
	$(VERILATOR) --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
	  +define+GATE_NETLIST \
	  -I$(YOSYS_DATDIR)/ecp5 --Mdir $(GATE_MONITOR)/obj --top-module tb_monitor -o tb_monitor \
	  rtl/common/dmt_pkg.sv rtl/common/cdc_bit.sv $^ > $(GATE_MONITOR)/build.log 2>&1 \
	  || (tail -30 $(GATE_MONITOR)/build.log; exit 1)

gate-monitor: $(GATE_MONITOR)/obj/tb_monitor tests/cases/monitor_unit.json
	$(PYTHON) tb/unit/monitor/gen.py tests/cases/monitor_unit.json $(GATE_MONITOR)/tb
	timeout 600 $< +vectors=$(GATE_MONITOR)/tb > $(GATE_MONITOR)/tb.log 2>&1; status=$$?; \
	  grep "^FAIL\|passed" $(GATE_MONITOR)/tb.log; test $$status = 0
	grep -q "^[1-9][0-9]* passed, 0 failed" $(GATE_MONITOR)/tb.log
	$(PYTHON) tb/unit/monitor/check_replay.py $(GATE_MONITOR)/tb

gate-top: gate-model gate-monitor $(RELEASE_GATE)/obj/tb_gate tests/cases/lane_$(GATE_CASE).hex tests/cases/lane_$(GATE_CASE).events
	timeout 3600 $(RELEASE_GATE)/obj/tb_gate +case=$(GATE_CASE) +hex=tests/cases/lane_$(GATE_CASE).hex \
	  +events=tests/cases/lane_$(GATE_CASE).events +log=$(RELEASE_GATE)/$(GATE_CASE).log.txt \
	  > $(RELEASE_GATE)/$(GATE_CASE).out 2>&1; status=$$?; \
	  tail -2 $(RELEASE_GATE)/$(GATE_CASE).out; exit $$status
	$(PYTHON) model/tools/top_compare.py --cases tests/cases $(GATE_CASE)=$(RELEASE_GATE)/$(GATE_CASE).log.txt

# --------------------------------------------------------------------------
# Hold on the routed seeds
# --------------------------------------------------------------------------
# nextpnr-ecp5 0.11 prints a hold line only for a violation it finds, and
# its analysis misses a late capture clock (hold-cases), so every seed is
# also judged by the bound of its routed netlist. Seeds are never routed
# from here, and a missing log, timing report or bound fails the seed.
# Every seed is checked and reported. The part passes when hold is met on
# the committed seed and on at least one other seed that met every clock.
hold-seeds:
	@held=""; for seed in $(PNR_SEEDS); do \
	  status=0; \
	  $(MAKE) --no-print-directory $(TOP_BUILD)/seed$$seed/hold_bound.txt || status=1; \
	  $(PYTHON) flow/check_hold.py $(TOP_BUILD)/seed$$seed/pnr.log $(TOP_BUILD)/seed$$seed/hold_bound.txt \
	    || status=1; \
	  $(call PNR_CHECK,$$seed) > /dev/null 2>&1 || status=1; \
	  if [ $$status = 0 ]; then held="$$held $$seed"; echo "seed $$seed: clocks and hold met"; \
	  else echo "seed $$seed: FAIL"; fi; \
	done; \
	echo "seeds with clocks and hold met:$${held:- none}"; \
	$(call SEEDS_PASS,$$held)

# --------------------------------------------------------------------------
# Hold check on small designs built to fail it
# --------------------------------------------------------------------------
# Each case must fail the check with status 1 and its own line: the late
# capture clock through the bound, which nextpnr does not flag, the same at
# an output register in the I/O cell, and the late launch clock through
# nextpnr's hold line, where the bound has margin. Where a pin is named,
# the bound must fail at it. The shift register on a global clock and the
# lane's registered multiplier must pass. A log cut after routing and a
# missing bound must leave the check undecided (status 2). The cases are
# routed and bounded on the selected speed grade.
HOLD_BUILD := $(BUILD)/hold$(SPEED)
HOLD_FLAGS := --85k --package CABGA554 --speed $(SPEED) --lpf tests/cases/hold_skew.lpf
HOLD_CASES := hold_capture_late hold_io_late hold_launch_late hold_global hold_multiplier

hold-cases: tests/cases/hold_skew.sv tests/cases/hold_skew.lpf rtl/common/dsp_mult.sv flow/hold_bound.py \
            flow/check_hold.py
	@status=0; for design in $(HOLD_CASES); do \
	  case $$design in \
	    hold_capture_late) want=1; expect="hold_bound.txt: hold bound: FAIL"; pin="";; \
	    hold_io_late)      want=1; expect="hold_bound.txt: hold bound: FAIL"; pin="IOL\.TXDATA0";; \
	    hold_launch_late)  want=1; expect="pnr.log: .*Hold/min time violation"; pin="";; \
	    hold_global)       want=0; expect="^hold: pass"; pin="";; \
	    hold_multiplier)   want=0; expect="^hold: pass"; pin="";; \
	  esac; \
	  dir=$(HOLD_BUILD)/$$design; rm -rf $$dir; mkdir -p $$dir; \
	  yosys -q -l $$dir/synth.log -p "read_slang -v $(ECP5_CELLS) rtl/common/dsp_mult.sv \
	    tests/cases/hold_skew.sv --top $$design; \
	    synth_ecp5 -top $$design -json $$dir/synth.json" > /dev/null; \
	  nextpnr-ecp5 $(HOLD_FLAGS) --placer static --router router2 --threads 1 --seed 1 \
	    --json $$dir/synth.json --write $$dir/routed.json -l $$dir/pnr.log -q > /dev/null 2>&1; \
	  echo "$$design: nextpnr exit $$?"; \
	  HOLD_SPEED=$(SPEED) HOLD_REPORT=$$dir/hold_bound.txt nextpnr-ecp5 $(HOLD_FLAGS) --json $$dir/routed.json \
	    --run flow/hold_bound.py -l $$dir/hold_bound.log -q > /dev/null 2>&1; \
	  $(PYTHON) flow/check_hold.py $$dir/pnr.log $$dir/hold_bound.txt > $$dir/check.out; check=$$?; \
	  sed 's/^/  /' $$dir/check.out; \
	  if [ -n "$$pin" ] && ! grep -q "^  slack -.*$$pin" $$dir/hold_bound.txt; then check=pin; fi; \
	  if [ $$check = $$want ] && grep -q "$$expect" $$dir/check.out; then echo "as expected  $$design"; \
	  else echo "MISSED  $$design, check exit $$check"; status=1; fi; \
	done; \
	dir=$(HOLD_BUILD)/hold_capture_late; \
	sed '/Info: Routing complete\./q' $$dir/pnr.log > $(HOLD_BUILD)/cut.log; \
	$(PYTHON) flow/check_hold.py $(HOLD_BUILD)/cut.log $$dir/hold_bound.txt > $(HOLD_BUILD)/cut.out; check=$$?; \
	if [ $$check = 2 ] && grep -q "no timing report after routing" $(HOLD_BUILD)/cut.out; \
	then echo "as expected  log cut after routing"; else echo "MISSED  log cut after routing, check exit $$check"; status=1; fi; \
	$(PYTHON) flow/check_hold.py $$dir/pnr.log $(HOLD_BUILD)/absent.txt > $(HOLD_BUILD)/absent.out; check=$$?; \
	if [ $$check = 2 ]; then echo "as expected  bound missing"; else echo "MISSED  bound missing, check exit $$check"; status=1; fi; \
	exit $$status

# --------------------------------------------------------------------------
# Grade 7 change against release 1.0
# --------------------------------------------------------------------------
# The pins, banks, I/O standards and clock frequencies stay those of the
# release, and no unit grows by more than a tenth over release 1.0.
RELEASE_BASE := 4307922

check-constraints:
	$(PYTHON) flow/check_constraints.py $(RELEASE_BASE)

# Units alone
GROWTH_BUILD   := $(BUILD)/growth
GROWTH_RELEASE := $(GROWTH_BUILD)/release
GROWTH_SOURCE  := $(GROWTH_RELEASE)/source
GROWTH_CURRENT := $(GROWTH_BUILD)/current

# Top-level instance and module of each unit, two for the link unit
GROWTH_PARTS := capture:adc_capture sync:symbol_sync fft:fft1024 split:split_buffers pilot:pilot_estimate \
                eq:eq_engine observe:monitor link:link_unit serializer:link_tx host:host_port
GROWTH_NAMES := $(foreach part,$(GROWTH_PARTS),$(firstword $(subst :, ,$(part))))
GROWTH_FILES  = $(foreach name,$(GROWTH_NAMES) top,$(1)/$(name).json)

# The lane is elaborated with its hierarchy kept, so that each unit module
# carries the parameters of its top-level instance, and synthesis starts
# from that module with the options of the whole lane. The top level is
# synthesized with the units as black boxes. Module names hold a $, which
# is escaped for the shell.
GROWTH_MODULE = $(patsubst $(1):%,%,$(filter $(1):%,$(GROWTH_PARTS)))\$$dmt_rx_top.$(1)
GROWTH_TOP    = $(if $(filter top,$(1)),dmt_rx_top,$(call GROWTH_MODULE,$(1)))
GROWTH_SYNTH  = mkdir -p $(dir $(3)) && yosys -q -l $(patsubst %.json,%.log,$(3)) -p "read_slang -v $(ECP5_CELLS) \
                  $(1) --top dmt_rx_top --keep-hierarchy; \
                  $(if $(filter top,$(2)),blackbox $(foreach name,$(GROWTH_NAMES),$(call GROWTH_MODULE,$(name))), \
                    hierarchy -top $(call GROWTH_TOP,$(2))); \
                  synth_ecp5 -top $(call GROWTH_TOP,$(2)) -json $(3).part" > /dev/null && mv $(3).part $(3)

# Release 1.0 is read from git, which a fresh clone holds, and its sources
# are named by the hash of their tree.
GROWTH_TREE   = $(shell git rev-parse -q --verify $(RELEASE_BASE):rtl)
GROWTH_DESIGN = $(addprefix $(GROWTH_SOURCE)/,$(COMMON_RTL)) \
                $(filter-out $(addprefix $(GROWTH_SOURCE)/,$(COMMON_RTL)),$(sort $(wildcard $(GROWTH_SOURCE)/rtl/*/*.sv)))

$(GROWTH_SOURCE)/rtl/top/dmt_rx_top.sv: $$(call stamp,$(GROWTH_RELEASE)/source.sha1,/dev/null,$$(GROWTH_TREE))
	rm -rf $(GROWTH_SOURCE); mkdir -p $(GROWTH_SOURCE)
	git archive -o $(GROWTH_RELEASE)/source.tar $(RELEASE_BASE) rtl
	tar -x -m -f $(GROWTH_RELEASE)/source.tar -C $(GROWTH_SOURCE)

$(GROWTH_RELEASE)/%.json: $$(call stamp,$(GROWTH_RELEASE)/synth.sha1,$(ECP5_CELLS) mk/release.mk,$$(GROWTH_TREE)) \
                          | $(GROWTH_SOURCE)/rtl/top/dmt_rx_top.sv
	@echo "synth_ecp5 $* of release 1.0"
	@$(call GROWTH_SYNTH,$(GROWTH_DESIGN),$*,$@)

$(GROWTH_CURRENT)/%.json: $$(call stamp,$(GROWTH_CURRENT)/synth.sha1,$$(DESIGN) $(ECP5_CELLS) mk/release.mk)
	@echo "synth_ecp5 $* under test"
	@$(call GROWTH_SYNTH,$(DESIGN),$*,$@)

# The verdict is taken on the units alone. The count by name in the whole
# netlist is printed beside it.
GROWTH_CHECK = $(PYTHON) flow/check_growth.py $(1) $(TOP_BUILD)/dmt_rx_top.json $(GROWTH_RELEASE) $(2)

check-growth: $$(TOP_BUILD)/dmt_rx_top.json $(call GROWTH_FILES,$(GROWTH_RELEASE)) $(call GROWTH_FILES,$(GROWTH_CURRENT))
	$(call GROWTH_CHECK,doc/specification.rst,$(GROWTH_CURRENT))

# Each of these must be caught: the tone_clk frequency of the constraints,
# the equalizer's LUT figure cut to 0 in either baseline table of a copy
# of the specification, the frame FIFO of the link unit four times deeper
# in a copy of the RTL, and a unit netlist missing. A table plant changes
# only the eq row of table $(1) of the Resource Baseline section.
GRADE7_PLANT := $(RELEASE_BUILD)/plant_grade7
GRADE7_TABLE  = awk 'section && /^[0-9]+(\.[0-9]+)* [A-Z][a-z]/ { section = 0 } \
                  /^[0-9.]+ Resource Baseline$$/ { section = 1 } \
                  section && /^Unit +LUT/ { table++ } \
                  section && table == $(1) && /^eq +[0-9,]+ +[0-9,]+ +[0-9]+ +[0-9]+ *$$/ { sub(/[0-9,]+/, "0") } \
                  { print }' doc/specification.rst > $(GRADE7_PLANT)/specification$(1).rst

plant-grade7: $$(TOP_BUILD)/dmt_rx_top.json $(call GROWTH_FILES,$(GROWTH_RELEASE)) $(call GROWTH_FILES,$(GROWTH_CURRENT))
	@rm -rf $(GRADE7_PLANT); mkdir -p $(GRADE7_PLANT)/constraints
	@status=0; \
	sed 's/^FREQUENCY NET "tone_clk"    75 MHz;$$/FREQUENCY NET "tone_clk"    70 MHz;/' constraints/dmt_rx.lpf \
	  > $(GRADE7_PLANT)/constraints/dmt_rx.lpf; \
	if ! grep -q '"tone_clk"    70 MHz' $(GRADE7_PLANT)/constraints/dmt_rx.lpf; \
	then echo "MISSED  tone_clk at 70 MHz, not applied"; status=1; \
	elif $(PYTHON) flow/check_constraints.py $(RELEASE_BASE) $(GRADE7_PLANT)/constraints \
	  > $(GRADE7_PLANT)/constraints.out 2>&1; \
	then echo "MISSED  tone_clk at 70 MHz"; status=1; \
	else echo "caught  tone_clk at 70 MHz, $$(grep -m1 '^FAIL' $(GRADE7_PLANT)/constraints.out)"; fi; \
	\
	$(call GRADE7_TABLE,1); \
	if cmp -s doc/specification.rst $(GRADE7_PLANT)/specification1.rst; \
	then echo "MISSED  equalizer LUT alone 0, not applied"; status=1; \
	elif $(call GROWTH_CHECK,$(GRADE7_PLANT)/specification1.rst,$(GROWTH_CURRENT)) > $(GRADE7_PLANT)/table1.out 2>&1 \
	  || ! grep -q '^eq  *alone .*FAIL' $(GRADE7_PLANT)/table1.out; \
	then echo "MISSED  equalizer LUT alone 0"; status=1; \
	else echo "caught  equalizer LUT alone 0, $$(grep '^eq  *alone' $(GRADE7_PLANT)/table1.out | grep -o 'FAIL.*')"; fi; \
	\
	$(call GRADE7_TABLE,2); \
	if cmp -s doc/specification.rst $(GRADE7_PLANT)/specification2.rst; \
	then echo "MISSED  equalizer LUT by name 0, not applied"; status=1; \
	elif $(call GROWTH_CHECK,$(GRADE7_PLANT)/specification2.rst,$(GROWTH_CURRENT)) > $(GRADE7_PLANT)/table2.out 2>&1; \
	  ! grep -A1 '^eq  *alone' $(GRADE7_PLANT)/table2.out | grep -q 'by name .*FAIL'; \
	then echo "MISSED  equalizer LUT by name 0"; status=1; \
	else echo "caught  equalizer LUT by name 0, $$(grep -A1 '^eq  *alone' $(GRADE7_PLANT)/table2.out | grep -o 'FAIL.*')"; fi; \
	\
	mkdir -p $(GRADE7_PLANT)/source $(GRADE7_PLANT)/fifo; cp -r rtl $(GRADE7_PLANT)/source; \
	cp $(call GROWTH_FILES,$(GROWTH_CURRENT)) $(GRADE7_PLANT)/fifo; \
	sed -i 's/link_fifo #(.WIDTH(64), .ADDR_W(8)/link_fifo #(.WIDTH(64), .ADDR_W(10)/' \
	  $(GRADE7_PLANT)/source/rtl/link/link_unit.sv; \
	if ! grep -q 'ADDR_W(10)' $(GRADE7_PLANT)/source/rtl/link/link_unit.sv; \
	then echo "MISSED  link frame FIFO 1,024 deep, not applied"; status=1; \
	elif ! { $(call GROWTH_SYNTH,$(addprefix $(GRADE7_PLANT)/source/,$(DESIGN)),link,$(GRADE7_PLANT)/fifo/link.json); }; \
	then echo "MISSED  link frame FIFO 1,024 deep, no netlist"; status=1; \
	elif $(call GROWTH_CHECK,doc/specification.rst,$(GRADE7_PLANT)/fifo) > $(GRADE7_PLANT)/fifo.out 2>&1 \
	  || ! grep -q '^link  *alone .*FAIL' $(GRADE7_PLANT)/fifo.out; \
	then echo "MISSED  link frame FIFO 1,024 deep"; status=1; \
	else echo "caught  link frame FIFO 1,024 deep, $$(grep '^link  *alone' $(GRADE7_PLANT)/fifo.out | grep -o 'FAIL.*')"; fi; \
	\
	mkdir -p $(GRADE7_PLANT)/missing; cp $(call GROWTH_FILES,$(GROWTH_CURRENT)) $(GRADE7_PLANT)/missing; \
	rm $(GRADE7_PLANT)/missing/eq.json; \
	if $(call GROWTH_CHECK,doc/specification.rst,$(GRADE7_PLANT)/missing) > $(GRADE7_PLANT)/missing.out 2>&1 \
	  || ! grep -q '^eq  *alone .*FAIL' $(GRADE7_PLANT)/missing.out; \
	then echo "MISSED  equalizer netlist missing"; status=1; \
	else echo "caught  equalizer netlist missing, $$(grep '^eq  *alone' $(GRADE7_PLANT)/missing.out | grep -o 'FAIL.*')"; fi; \
	exit $$status

# --------------------------------------------------------------------------
# Planted faults, each of which the release checks must catch
# --------------------------------------------------------------------------
RELEASE_PLANT := $(RELEASE_BUILD)/plant
COVER_DATA     = $(foreach case,$(TOPTB_CASES),$(RELEASE_COVER)/$(case).dat)
COVER_RUN      = $(PYTHON) flow/coverage.py --root rtl --bar $(COVER_BAR) --info $(RELEASE_PLANT)/$(1).info

plant-release: cover-top
	@mkdir -p $(RELEASE_PLANT)
	@status=0; \
	sed "s/' [0-9]*$$/' 0/" $(RELEASE_COVER)/normal.dat > $(RELEASE_PLANT)/zero.dat; \
	if $(call COVER_RUN,zero) $(RELEASE_PLANT)/zero.dat > $(RELEASE_PLANT)/zero.out 2>&1; \
	then echo "MISSED  coverage counts cleared"; status=1; \
	else echo "caught  coverage counts cleared, $$(tail -1 $(RELEASE_PLANT)/zero.out)"; fi; \
	if $(call COVER_RUN,absent) $(COVER_DATA) $(RELEASE_PLANT)/absent.dat > $(RELEASE_PLANT)/absent.out 2>&1; \
	then echo "MISSED  coverage data of a case missing"; status=1; \
	else echo "caught  coverage data of a case missing"; fi; \
	rm -rf $(RELEASE_PLANT)/prim; cp -r tb/prim $(RELEASE_PLANT)/prim; \
	sed -i 's/{{18{signed_a \& a\[17\]}}, a}/{18'"'"'d0, a}/' $(RELEASE_PLANT)/prim/mult18x18d.v; \
	if ! grep -q "{18'd0, a}" $(RELEASE_PLANT)/prim/mult18x18d.v; \
	then echo "MISSED  multiplier sign extension dropped, not applied"; status=1; \
	elif $(MAKE) --no-print-directory gate-top RELEASE_GATE=$(RELEASE_PLANT)/gate \
	  GATE_PRIM=$(RELEASE_PLANT)/prim > $(RELEASE_PLANT)/gate.out 2>&1 \
	  || ! grep -q "^$(GATE_CASE) *FAIL" $(RELEASE_PLANT)/gate.out; \
	then echo "MISSED  multiplier sign extension dropped"; status=1; \
	else echo "caught  multiplier sign extension dropped, $$(grep "^$(GATE_CASE) *FAIL" $(RELEASE_PLANT)/gate.out | cut -c1-90)"; fi; \
	exit $$status

# --------------------------------------------------------------------------
# Whole release
# --------------------------------------------------------------------------
# Every part runs even after another has failed, so that each is reported.
# The simulations run beside the four seeds, and hold and the bitstream
# follow the seeds. The four-state run must also end with both cases on
# their testbench summary line with no failed check.
RELEASE_PARTS := check-pins check-constraints check-growth test-top-long cover-top gate-top sim-top-4state \
                 pnr-seeds hold-seeds pin-paths bit
RELEASE_JOBS  ?= 8

release-part-%:
	@mkdir -p $(RELEASE_BUILD)
	@$(MAKE) --no-print-directory $* > $(RELEASE_BUILD)/$*.out 2>&1; echo $$? > $(RELEASE_BUILD)/$*.status

release-part-hold-seeds release-part-pin-paths release-part-bit: release-part-pnr-seeds

# The growth check and the seeds read one netlist, which is written once
# before either starts. The units alone are then synthesized beside the
# seeds.
release-netlist:
	@mkdir -p $(RELEASE_BUILD)
	@-$(MAKE) --no-print-directory synth > $(RELEASE_BUILD)/synth.out 2>&1

release-part-check-growth release-part-pnr-seeds: release-netlist

release-parts: $(foreach part,$(RELEASE_PARTS),release-part-$(part))

release:
	@rm -rf $(RELEASE_BUILD)/*.status $(RELEASE_BUILD)/summary.txt
	@$(MAKE) --no-print-directory -j$(RELEASE_JOBS) release-parts
	@for part in $(RELEASE_PARTS); do \
	  status=$$(cat $(RELEASE_BUILD)/$$part.status 2>/dev/null || echo missing); \
	  if [ $$part = sim-top-4state ]; then \
	    for case in normal reset; do \
	      grep -q "^$$case: testbench [0-9]* passed, 0 failed" $(RELEASE_BUILD)/$$part.out || status=1; \
	    done; \
	  fi; \
	  if [ "$$status" = 0 ]; then result=pass; else result=FAIL; fi; \
	  printf "%-16s %s\n" $$part $$result | tee -a $(RELEASE_BUILD)/summary.txt; \
	done
	@! grep -q FAIL $(RELEASE_BUILD)/summary.txt
