# ==========================================================================
# eq.mk  Equalizer lint, unit test and out-of-context timing
# ==========================================================================

EQ_BUILD := $(BUILD)/eq
EQ_RTL   := rtl/common/dmt_pkg.sv rtl/eq/eq_cordic.sv rtl/common/dsp_mult.sv rtl/eq/eq_lane.sv \
            rtl/eq/eq_engine.sv
EQ_PRIM  := tb/prim/mult18x18d.v
EQ_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v

.PHONY: lint-eq test-eq ooc-eq

test: test-eq

# Icarus only has to elaborate the unit, because the top-level four-state
# run compiles it.
lint-eq:
	verilator --lint-only -Wall --timescale 1ps/1ps rtl/eq/lint.vlt $(EQ_RTL) $(EQ_PRIM) --top-module eq_engine
	yosys -q -p "read_slang -v $(EQ_CELLS) $(EQ_RTL) --top eq_engine; hierarchy -check -top eq_engine"
	mkdir -p $(EQ_BUILD)
	iverilog -g2012 -s eq_engine -o $(EQ_BUILD)/lint.vvp $(EQ_RTL) $(EQ_PRIM)

test-eq:
	rm -rf $(EQ_BUILD)/run
	mkdir -p $(EQ_BUILD)
	$(PYTHON) tb/unit/eq/gen.py tests/cases/eq_unit.json $(EQ_BUILD)/run
	verilator --binary --timing -Wno-fatal -j 4 --top-module tb_eq \
	  -Mdir $(EQ_BUILD)/sim -o tb_eq $(EQ_RTL) $(EQ_PRIM) tb/unit/eq/tb_eq.sv >$(EQ_BUILD)/verilate.log
	$(EQ_BUILD)/sim/tb_eq +dir=$(EQ_BUILD)/run >$(EQ_BUILD)/sim.log; \
	  status=$$?; cat $(EQ_BUILD)/sim.log; exit $$status
	$(PYTHON) tb/unit/eq/check.py $(EQ_BUILD)/run >$(EQ_BUILD)/check.log; \
	  status=$$?; cat $(EQ_BUILD)/check.log; exit $$status
	grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(EQ_BUILD)/check.log

# The equalizer runs on tone_clk, 75 MHz, and is held a third above it.
ooc-eq:
	flow/ooc.sh eq_engine $(SPEED) $(EQ_BUILD)/ooc$(SPEED) clk=100 -v $(EQ_CELLS) $(EQ_RTL)
