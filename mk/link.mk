# ==========================================================================
# link.mk  Demapper, packer, framer and link targets
# ==========================================================================

LINK_BUILD := $(BUILD)/link

LINK_RTL := rtl/common/dmt_pkg.sv rtl/common/gray_pkg.sv rtl/common/cdc_bit.sv rtl/common/cdc_gray.sv \
            rtl/common/reset_sync.sv rtl/link/link_fifo.sv rtl/link/demap_pack.sv \
            rtl/link/framer.sv rtl/link/clock_monitor.sv rtl/link/link_unit.sv
LINK_TX  := rtl/link/link_tx.sv
LINK_TB  := tb/prim/oddrx2f.v tb/unit/link/tb_link.sv

# Simulators are built in a folder named after the content of their inputs,
# so a build is redone when a source changes and never for a date alone.
LINK_HASH := $(shell cat $(LINK_RTL) $(LINK_TX) $(LINK_TB) mk/link.mk | sha1sum | cut -c1-12)
LINK_SIM  := $(LINK_BUILD)/sim-$(LINK_HASH)
LINK_COV  := $(LINK_BUILD)/cover-$(LINK_HASH)
LINK_IVL  := $(LINK_BUILD)/icarus-$(LINK_HASH)

LINK_VERILATOR := verilator --binary --timing -j 0 -O2 -Wno-fatal --no-sched-zero-delay \
                  --timescale 1ps/1ps --top-module tb_link -o Vtb_link

.PHONY: test-link sim-link lint-link ooc-link plant-link icarus-link cover-link test-link-start

# --------------------------------------------------------------------------
# Lint
# --------------------------------------------------------------------------
lint-link:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(LINK_RTL) --top-module link_unit
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME $(LINK_TX) \
	  tb/prim/oddrx2f.v --top-module link_tx
	verilator --lint-only --timing --no-sched-zero-delay --timescale 1ps/1ps -Wno-INITIALDLY \
	  $(LINK_RTL) $(LINK_TX) $(LINK_TB) --top-module tb_link

# --------------------------------------------------------------------------
# Unit testbench
# --------------------------------------------------------------------------
$(LINK_SIM)/Vtb_link:
	mkdir -p $(LINK_SIM)
	$(LINK_VERILATOR) --Mdir $(LINK_SIM) $(LINK_RTL) $(LINK_TX) $(LINK_TB) > $(LINK_SIM)/build.log

sim-link: $(LINK_SIM)/Vtb_link

test-link: $(LINK_SIM)/Vtb_link test-link-start
	$(PYTHON) tb/unit/link/run_link.py --sim $< --work $(LINK_BUILD)/test

# Edge clock start-up with the divider in both power-up phases. A copy with
# the divider and serializer resets tied low must then send wrong words in
# the other phase and none in the first.
LINK_START    := rtl/common/gear_start.sv tb/prim/eclksyncb.v tb/prim/clkdivf.v tb/prim/oddrx2f.v \
                 tb/unit/link/gear_order.sv
LINK_START_TB := tb/unit/link/tb_link_start.sv
LINK_PLANT    := $(LINK_BUILD)/start_plant

test-link-start:
	mkdir -p $(LINK_PLANT)
	iverilog -g2012 -o $(LINK_BUILD)/tb_link_start $(LINK_TX) $(LINK_START) $(LINK_START_TB)
	for phase in 0 1; do \
	  vvp -n $(LINK_BUILD)/tb_link_start +divider_phase=$$phase >$(LINK_BUILD)/start$$phase.log || exit 1; \
	  cat $(LINK_BUILD)/start$$phase.log; \
	  grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(LINK_BUILD)/start$$phase.log || exit 1; \
	done
	sed 's/\.RST  (serializer_rst)/.RST  (1'"'"'b0)/' $(LINK_TX) >$(LINK_PLANT)/link_tx.sv
	sed 's/\.RST     (divider_rst)/.RST     (1'"'"'b0)/' $(LINK_START_TB) >$(LINK_PLANT)/tb_link_start.sv
	test $$(cat $(LINK_PLANT)/link_tx.sv $(LINK_PLANT)/tb_link_start.sv | grep -c "RST *(1'b0)") = 4
	iverilog -g2012 -o $(LINK_PLANT)/tb_link_start $(LINK_PLANT)/link_tx.sv $(LINK_START) \
	  $(LINK_PLANT)/tb_link_start.sv
	vvp -n $(LINK_PLANT)/tb_link_start +divider_phase=0 >$(LINK_PLANT)/phase0.log
	grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(LINK_PLANT)/phase0.log
	vvp -n $(LINK_PLANT)/tb_link_start +divider_phase=1 >$(LINK_PLANT)/phase1.log
	grep -q '^words .*words wrong\|^words .*never sent' $(LINK_PLANT)/phase1.log
	@echo "caught  gearing resets tied low, divider phase 1: $$(tail -2 $(LINK_PLANT)/phase1.log | head -1)"

$(LINK_COV)/Vtb_link:
	mkdir -p $(LINK_COV)
	$(LINK_VERILATOR) --coverage-line --Mdir $(LINK_COV) $(LINK_RTL) $(LINK_TX) $(LINK_TB) \
	  > $(LINK_COV)/build.log

cover-link: $(LINK_COV)/Vtb_link
	rm -rf $(LINK_BUILD)/cover-data && mkdir -p $(LINK_BUILD)/cover-data
	$(PYTHON) tb/unit/link/run_link.py --sim $< --work $(LINK_BUILD)/cover-test \
	  --coverage $(LINK_BUILD)/cover-data

# Four-state run in Icarus. The timescale file comes first, because the
# sources leave the timescale to the command line.
$(LINK_IVL)/tb_link:
	mkdir -p $(LINK_IVL)
	echo '`timescale 1ps/1ps' > $(LINK_IVL)/timescale.v
	iverilog -g2012 -o $@ -s tb_link $(LINK_IVL)/timescale.v \
	  $(LINK_RTL) $(LINK_TX) $(LINK_TB) 2> $(LINK_IVL)/build.log

icarus-link: $(LINK_IVL)/tb_link
	$(PYTHON) tb/unit/link/run_link.py --sim "vvp -n $<" --work $(LINK_BUILD)/icarus-test \
	  random zero lock_gap clock_stop tone_reset link_reset

plant-link:
	tb/unit/link/plant_link.sh $(LINK_BUILD)/plant

# --------------------------------------------------------------------------
# Out-of-context timing, each clock a third above its own
# --------------------------------------------------------------------------
LINK_CLOCKS := link_clk=133,sample_clk=133,tone_clk=100

ooc-link:
	mkdir -p $(LINK_BUILD)
	yosys -q -l $(LINK_BUILD)/link_tx.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
	  read_slang $(LINK_TX) --top link_tx; synth_ecp5 -top link_tx"
	flow/ooc.sh link_unit $(SPEED) $(LINK_BUILD)/ooc$(SPEED) $(LINK_CLOCKS) $(LINK_RTL)
