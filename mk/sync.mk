# ==========================================================================
# sync.mk  Capture and symbol sync lint, tests and timing
# ==========================================================================

SYNC_BUILD   := $(BUILD)/sync
SYNC_RTL     := rtl/common/dmt_pkg.sv rtl/common/dsp_mult.sv rtl/sync/sync_ram.sv \
                rtl/sync/sync_square.sv \
                rtl/sync/sync_correlator.sv rtl/sync/sync_search.sv \
                rtl/sync/sync_align.sv rtl/sync/sync_near.sv rtl/sync/symbol_sync.sv
CAPTURE_RTL  := rtl/capture/adc_capture.sv
CAPTURE_PRIM := tb/prim/delayf.v tb/prim/iddrx2f.v
CAPTURE_TB   := rtl/common/gear_start.sv tb/prim/eclksyncb.v tb/prim/clkdivf.v tb/unit/link/gear_order.sv \
                tb/unit/sync/tb_adc_capture.sv
SYNC_PRIM    := tb/prim/mult18x18d.v

# The multipliers are instantiated, so the ECP5 cells are read as a library.
SYNC_CELLS   := $(shell yosys-config --datdir)/ecp5/cells_bb.v
SYNC_LINT    := -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM

.PHONY: lint-sync test-sync test-sync-4state test-capture test-search ooc-sync loads-sync depth-sync \
        loop-runs forced-probes

test: test-sync

lint-sync:
	verilator --lint-only $(SYNC_LINT) --timescale 1ps/1ps tb/unit/sync/sync_lint.vlt $(SYNC_RTL) $(SYNC_PRIM) --top-module symbol_sync
	verilator --lint-only $(SYNC_LINT) --timescale 1ps/1ps tb/unit/sync/capture_lint.vlt \
	  $(CAPTURE_RTL) $(CAPTURE_PRIM) --top-module adc_capture
	yosys -q -p "read_slang -v $(SYNC_CELLS) $(SYNC_RTL) --top symbol_sync; hierarchy -check -top symbol_sync"

test-sync: test-capture test-sync-4state test-search
	mkdir -p $(SYNC_BUILD)
	verilator --binary -O2 -Wno-fatal -j 4 --top-module tb_symbol_sync \
	  -Mdir $(SYNC_BUILD)/sim -o tb_symbol_sync \
	  --timescale 1ps/1ps $(SYNC_RTL) $(SYNC_PRIM) tb/unit/sync/tb_symbol_sync.sv >$(SYNC_BUILD)/verilate.log
	$(PYTHON) tb/unit/sync/check_sync.py --sim $(SYNC_BUILD)/sim/tb_symbol_sync \
	  --work $(SYNC_BUILD)/run >$(SYNC_BUILD)/sim.log; \
	  status=$$?; cat $(SYNC_BUILD)/sim.log; exit $$status
	grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(SYNC_BUILD)/sim.log
	$(PYTHON) tb/unit/sync/check_faint.py --sim $(SYNC_BUILD)/sim/tb_symbol_sync \
	  --work $(SYNC_BUILD)/faint >$(SYNC_BUILD)/faint.log; \
	  status=$$?; cat $(SYNC_BUILD)/faint.log; exit $$status
	grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(SYNC_BUILD)/faint.log

# Icarus keeps X, so this shorter run also shows no unknown output after reset.
test-sync-4state:
	mkdir -p $(SYNC_BUILD)
	iverilog -g2012 -o $(SYNC_BUILD)/tb_symbol_sync.vvp $(SYNC_RTL) $(SYNC_PRIM) tb/unit/sync/tb_symbol_sync.sv
	$(PYTHON) tb/unit/sync/check_sync.py --sim "vvp -n $(SYNC_BUILD)/tb_symbol_sync.vvp" \
	  --work $(SYNC_BUILD)/run4 --symbols 140 --timeout 200 >$(SYNC_BUILD)/sim4.log; \
	  status=$$?; cat $(SYNC_BUILD)/sim4.log; exit $$status
	grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(SYNC_BUILD)/sim4.log

# The capture runs with the divider in both power-up phases. A copy with
# the divider and gearbox resets tied low must then give wrong words in the
# other phase and none in the first.
CAPTURE_PLANT := $(SYNC_BUILD)/capture_plant

test-capture:
	mkdir -p $(CAPTURE_PLANT)
	iverilog -g2012 -o $(SYNC_BUILD)/tb_adc_capture $(CAPTURE_RTL) $(CAPTURE_PRIM) $(CAPTURE_TB)
	for phase in 0 1; do \
	  vvp -n $(SYNC_BUILD)/tb_adc_capture +divider_phase=$$phase >$(SYNC_BUILD)/capture$$phase.log || exit 1; \
	  cat $(SYNC_BUILD)/capture$$phase.log; \
	  grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(SYNC_BUILD)/capture$$phase.log || exit 1; \
	done
	sed 's/\.RST     (gearbox_rst)/.RST     (1'"'"'b0)/' $(CAPTURE_RTL) >$(CAPTURE_PLANT)/adc_capture.sv
	sed 's/\.RST     (divider_rst)/.RST     (1'"'"'b0)/' tb/unit/sync/tb_adc_capture.sv >$(CAPTURE_PLANT)/tb_adc_capture.sv
	test $$(cat $(CAPTURE_PLANT)/adc_capture.sv $(CAPTURE_PLANT)/tb_adc_capture.sv | grep -c "RST     (1'b0)") = 2
	iverilog -g2012 -o $(CAPTURE_PLANT)/tb_adc_capture $(CAPTURE_PLANT)/adc_capture.sv $(CAPTURE_PRIM) \
	  $(filter-out tb/unit/sync/tb_adc_capture.sv,$(CAPTURE_TB)) $(CAPTURE_PLANT)/tb_adc_capture.sv
	vvp -n $(CAPTURE_PLANT)/tb_adc_capture +divider_phase=0 >$(CAPTURE_PLANT)/phase0.log
	grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(CAPTURE_PLANT)/phase0.log
	vvp -n $(CAPTURE_PLANT)/tb_adc_capture +divider_phase=1 >$(CAPTURE_PLANT)/phase1.log
	grep -q '^words .*never sent\|^words .*words wrong' $(CAPTURE_PLANT)/phase1.log
	@echo "caught  gearing resets tied low, divider phase 1: $$(tail -2 $(CAPTURE_PLANT)/phase1.log | head -1)"

# The peak search runs alone against sums formed in the testbench. A copy
# that takes a later tie within the even words, one that takes the later
# word on a tie of the even and odd bests, one that keeps the larger total
# of each lane pair and one that drops the previous word's term must each
# fail it.
SEARCH_BUILD    := $(SYNC_BUILD)/search
SEARCH_TB       := rtl/sync/sync_ram.sv tb/unit/sync/tb_sync_search.sv
SEARCH_TAKE     := least3 < best_even
SEARCH_TIE      := (equal \&\& odd_earlier)
SEARCH_LARGEST  := total_q\[2\*i\] <= total_q\[2\*i+1\]
SEARCH_PREVIOUS := >> 7) + mis_q\[l\];

test-search:
	mkdir -p $(SEARCH_BUILD)
	iverilog -g2012 -o $(SEARCH_BUILD)/tb_sync_search.vvp rtl/sync/sync_search.sv $(SEARCH_TB)
	vvp -n $(SEARCH_BUILD)/tb_sync_search.vvp >$(SEARCH_BUILD)/search.log; \
	  status=$$?; tail -10 $(SEARCH_BUILD)/search.log; exit $$status
	grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(SEARCH_BUILD)/search.log
	sed 's/$(SEARCH_TAKE)/least3 <= best_even/' rtl/sync/sync_search.sv >$(SEARCH_BUILD)/plant_tie.sv
	sed 's/$(SEARCH_TIE)/(equal \&\& !odd_earlier)/' rtl/sync/sync_search.sv >$(SEARCH_BUILD)/plant_parity.sv
	sed 's/$(SEARCH_LARGEST)/total_q[2*i] >= total_q[2*i+1]/' rtl/sync/sync_search.sv >$(SEARCH_BUILD)/plant_largest.sv
	sed 's/$(SEARCH_PREVIOUS)/>> 7);/' rtl/sync/sync_search.sv >$(SEARCH_BUILD)/plant_previous.sv
	for plant in tie parity largest previous; do \
	  ! cmp -s rtl/sync/sync_search.sv $(SEARCH_BUILD)/plant_$$plant.sv || exit 1; \
	  iverilog -g2012 -o $(SEARCH_BUILD)/plant_$$plant.vvp $(SEARCH_BUILD)/plant_$$plant.sv $(SEARCH_TB) || exit 1; \
	  vvp -n $(SEARCH_BUILD)/plant_$$plant.vvp +searches=60 >$(SEARCH_BUILD)/plant_$$plant.log; \
	  grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(SEARCH_BUILD)/plant_$$plant.log || exit 1; \
	  echo "caught  search plant $$plant: $$(grep -E '^[0-9]+ passed, ' $(SEARCH_BUILD)/plant_$$plant.log)"; \
	done

# The sync unit runs on sample_clk, 100 MHz, and is held a third above it.
# The load and depth checks run even when timing misses, so all are reported.
ooc-sync:
	flow/ooc.sh symbol_sync $(SPEED) $(SYNC_BUILD)/ooc$(SPEED) clk=133 -v $(SYNC_CELLS) $(SYNC_RTL); \
	  timing=$$?; \
	  $(MAKE) --no-print-directory loads-sync; \
	  loads=$$?; \
	  $(MAKE) --no-print-directory depth-sync; \
	  depth=$$?; \
	  exit $$((timing | loads | depth))

# No net but the clock may load more than 500 pins of the synthesized unit.
loads-sync:
	$(PYTHON) flow/fanout.py $(SYNC_BUILD)/ooc$(SPEED)/symbol_sync.json --top symbol_sync --limit 500 --fail

# The state register may reach the measurement control through three LUT
# levels at most, to leave room for a long hop in the whole lane.
depth-sync:
	$(PYTHON) flow/logic_depth.py $(SYNC_BUILD)/ooc$(SPEED)/symbol_sync.json --top symbol_sync \
	  --from state --to measuring --limit 3

# Lock losses and slips over three low-pass channels at both signs of the
# offset, one long run and 20 runs from a reset each, outside CI. About
# 4 minutes on six workers.
loop-runs:
	@mkdir -p $(SYNC_BUILD)
	timeout 3000 $(PYTHON) tb/unit/sync/loop_runs.py > $(SYNC_BUILD)/loop_runs.txt 2>&1; \
	  status=$$?; cat $(SYNC_BUILD)/loop_runs.txt; exit $$status

# Probes forced 1 or 2 samples past the FFT window at backoffs 6 to 8 and
# 24 to 28, 8,640 trials of the symbol sync alone, with the probes that
# passed and the trials that sent a valid pair outside its symbol. Outside
# CI, a few seconds on six workers.
forced-probes:
	@mkdir -p $(SYNC_BUILD)
	timeout 1200 $(PYTHON) model/tools/forced_probes.py --jobs 6 > $(SYNC_BUILD)/forced_probes.txt 2>&1; \
	  status=$$?; cat $(SYNC_BUILD)/forced_probes.txt; exit $$status
