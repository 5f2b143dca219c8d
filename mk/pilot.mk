# ==========================================================================
# pilot.mk  Pilot phase estimate targets
# ==========================================================================

PILOT_RTL   := rtl/common/dmt_pkg.sv rtl/pilot/pilot_cordic.sv rtl/pilot/pilot_estimate.sv
PILOT_BUILD := $(BUILD)/pilot

.PHONY: test-pilot test-pilot-4state test-pilot-model cover-pilot pilot-figures lint-pilot ooc-pilot

test: test-pilot

# --------------------------------------------------------------------------
# Unit testbench
# --------------------------------------------------------------------------
test-pilot:
	rm -rf $(PILOT_BUILD)/tb $(PILOT_BUILD)/obj
	$(PYTHON) tb/unit/pilot/gen_vectors.py tests/cases/pilot_unit.json $(PILOT_BUILD)/tb
	verilator --cc --exe --build --timing -j 4 -Wno-fatal -Wno-WIDTHTRUNC \
	  --top-module tb_pilot -Mdir $(PILOT_BUILD)/obj -o tb_pilot \
	  $(PILOT_RTL) tb/unit/pilot/tb_pilot.sv tb/unit/pilot/tb_main.cpp > $(PILOT_BUILD)/verilator.log
	$(PILOT_BUILD)/obj/tb_pilot +vectors=$(PILOT_BUILD)/tb

# Icarus runs the same bench in four states, so unknown outputs show.
test-pilot-4state:
	rm -rf $(PILOT_BUILD)/icarus
	$(PYTHON) tb/unit/pilot/gen_vectors.py tests/cases/pilot_unit.json $(PILOT_BUILD)/icarus
	iverilog -g2012 -s tb_pilot -o $(PILOT_BUILD)/icarus/tb_pilot.vvp $(PILOT_RTL) tb/unit/pilot/tb_pilot.sv
	vvp -n $(PILOT_BUILD)/icarus/tb_pilot.vvp +vectors=$(PILOT_BUILD)/icarus

# Line coverage of the unit bench, summed per file
cover-pilot: test-pilot
	rm -rf $(PILOT_BUILD)/cover
	verilator --cc --exe --build --timing -j 4 -Wno-fatal -Wno-WIDTHTRUNC --coverage-line \
	  --top-module tb_pilot -Mdir $(PILOT_BUILD)/cover -o tb_pilot \
	  $(PILOT_RTL) tb/unit/pilot/tb_pilot.sv tb/unit/pilot/tb_main.cpp > $(PILOT_BUILD)/cover.log
	cd $(PILOT_BUILD)/cover && ./tb_pilot +vectors=../tb
	verilator_coverage --write-info $(PILOT_BUILD)/cover/coverage.info $(PILOT_BUILD)/cover/coverage.dat
	awk -F'[:,]' '/^SF:/ {file = $$2} /^DA:/ {total[file]++; if ($$3 > 0) hit[file]++} \
	  END {for (f in total) printf "%-32s %4d of %4d lines\n", f, hit[f], total[f]}' \
	  $(PILOT_BUILD)/cover/coverage.info

test-pilot-model:
	$(PYTHON) -m pytest -q model/tests/test_pilot_own.py

# Decision, unwrap and prediction figures of section 3.5, outside CI, about
# 25 minutes on four processes
pilot-figures:
	$(PYTHON) tb/unit/pilot/pilot_figures.py 4

# --------------------------------------------------------------------------
# Lint
# --------------------------------------------------------------------------
lint-pilot:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module pilot_estimate $(PILOT_RTL)
	yosys -q -p "read_slang $(PILOT_RTL) --top pilot_estimate; hierarchy -check -top pilot_estimate"

# --------------------------------------------------------------------------
# Out-of-context timing, a third above the 75 MHz tone clock
# --------------------------------------------------------------------------
ooc-pilot:
	flow/ooc.sh pilot_estimate $(SPEED) $(PILOT_BUILD)/ooc$(SPEED) clk=100 $(PILOT_RTL)
