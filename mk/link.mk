# ==========================================================================
# link.mk  Demapper, packer, framer and link targets
# ==========================================================================

LINK_BUILD := $(BUILD)/link

LINK_RTL := rtl/common/dmt_pkg.sv rtl/common/cdc_bit.sv rtl/common/cdc_gray.sv \
            rtl/common/reset_sync.sv rtl/link/link_fifo.sv rtl/link/demap_pack.sv \
            rtl/link/framer.sv rtl/link/clock_monitor.sv rtl/link/link_unit.sv
LINK_TX  := rtl/link/link_tx.sv
LINK_TB  := tb/prim/oddrx2f.v tb/unit/link/tb_link.sv

.PHONY: test-link lint-link ooc-link plant-link icarus-link cover-link

# --------------------------------------------------------------------------
# Lint
# --------------------------------------------------------------------------
lint-link:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(LINK_RTL) --top-module link_unit
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME $(LINK_TX) \
	  tb/prim/oddrx2f.v --top-module link_tx
	verilator --lint-only --timing --no-sched-zero-delay --timescale 1ps/1ps -Wno-INITIALDLY $(LINK_RTL) $(LINK_TX) $(LINK_TB) \
	  --top-module tb_link

# --------------------------------------------------------------------------
# Unit testbench
# --------------------------------------------------------------------------
$(LINK_BUILD)/sim/Vtb_link: $(LINK_RTL) $(LINK_TX) $(LINK_TB)
	verilator --binary --timing -j 0 -O2 -Wno-fatal --no-sched-zero-delay --timescale 1ps/1ps \
	  --Mdir $(LINK_BUILD)/sim --top-module tb_link -o Vtb_link \
	  $(LINK_RTL) $(LINK_TX) $(LINK_TB) > $(LINK_BUILD)/verilate.log

test-link: $(LINK_BUILD)/sim/Vtb_link
	$(PYTHON) tb/unit/link/run_link.py --sim $< --work $(LINK_BUILD)/test

$(LINK_BUILD)/cover/Vtb_link: $(LINK_RTL) $(LINK_TX) $(LINK_TB)
	verilator --binary --timing -j 0 -O2 -Wno-fatal --no-sched-zero-delay --timescale 1ps/1ps \
	  --coverage-line --Mdir $(LINK_BUILD)/cover --top-module tb_link -o Vtb_link \
	  $(LINK_RTL) $(LINK_TX) $(LINK_TB) > $(LINK_BUILD)/cover.log

cover-link: $(LINK_BUILD)/cover/Vtb_link
	rm -rf $(LINK_BUILD)/cover/data && mkdir -p $(LINK_BUILD)/cover/data
	$(PYTHON) tb/unit/link/run_link.py --sim $< --work $(LINK_BUILD)/cover/test \
	  --coverage $(LINK_BUILD)/cover/data

# Four-state run in Icarus. The timescale file comes first, because the
# sources leave the timescale to the command line.
$(LINK_BUILD)/icarus/tb_link: $(LINK_RTL) $(LINK_TX) $(LINK_TB)
	mkdir -p $(LINK_BUILD)/icarus
	echo '`timescale 1ps/1ps' > $(LINK_BUILD)/icarus/timescale.v
	iverilog -g2012 -o $@ -s tb_link $(LINK_BUILD)/icarus/timescale.v \
	  $(LINK_RTL) $(LINK_TX) $(LINK_TB) 2> $(LINK_BUILD)/icarus/build.log

icarus-link: $(LINK_BUILD)/icarus/tb_link
	$(PYTHON) tb/unit/link/run_link.py --sim "vvp -n $<" --work $(LINK_BUILD)/icarus \
	  random zero lock_gap clock_stop tone_reset link_reset

plant-link:
	tb/unit/link/plant_link.sh $(LINK_BUILD)/plant

# --------------------------------------------------------------------------
# Out-of-context timing, grade 8 and 7
# --------------------------------------------------------------------------
ooc-link:
	yosys -q -l $(LINK_BUILD)/link_tx.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
	  read_slang $(LINK_TX) --top link_tx; synth_ecp5 -top link_tx"
	flow/ooc.sh link_unit 133 8 $(LINK_BUILD)/ooc8 $(LINK_RTL)
	flow/ooc.sh link_unit 133 7 $(LINK_BUILD)/ooc7 $(LINK_RTL)
