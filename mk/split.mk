# ==========================================================================
# split.mk  Two-real split and buffers: test, lint, out-of-context
# ==========================================================================

SPLIT_BUILD := $(BUILD)/split
SPLIT_RTL   := rtl/common/dmt_pkg.sv rtl/common/cdc_bit.sv rtl/common/cdc_gray.sv \
               rtl/common/reset_sync.sv rtl/split/split_ram.sv rtl/split/split_reset.sv \
               rtl/split/split_buffers.sv
SPLIT_TB    := tb/unit/split/split_tb.sv

.PHONY: test-split lint-split ooc-split depth-split

test-split:
	$(PYTHON) tb/unit/split/check_model.py
	mkdir -p $(SPLIT_BUILD)
	$(PYTHON) tb/unit/split/make_vectors.py $(SPLIT_BUILD)/vectors 16 1
	verilator --binary --timing --no-sched-zero-delay --timescale 1ns/1fs -j 0 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module split_tb -Mdir $(SPLIT_BUILD)/obj -o split_tb $(SPLIT_RTL) $(SPLIT_TB) \
	  > $(SPLIT_BUILD)/verilator.log
	status=0; \
	$(SPLIT_BUILD)/obj/split_tb +vectors=$(SPLIT_BUILD)/vectors +verilator+quiet \
	  > $(SPLIT_BUILD)/sim.log 2>&1 || status=$$?; \
	grep -v '^- ' $(SPLIT_BUILD)/sim.log; \
	exit $$status

lint-split:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module split_buffers $(SPLIT_RTL)

# Each clock is held a third above its own. The crossing check runs even
# when timing misses, so both are reported.
SPLIT_CLOCKS := sample_clk=133,tone_clk=100

ooc-split:
	status=0; \
	flow/ooc.sh split_buffers $(SPEED) $(SPLIT_BUILD)/ooc$(SPEED) $(SPLIT_CLOCKS) $(SPLIT_RTL) || status=1; \
	$(PYTHON) tb/unit/split/crossing_delay.py $(SPLIT_BUILD)/ooc$(SPEED)/report.json 10 || status=1; \
	$(MAKE) --no-print-directory depth-split || status=1; \
	exit $$status

# The synchronized freed counts must reach the slot allocation and the drop
# count through the room register only, and the reset input may reach the
# drop count through two LUT levels at most.
depth-split:
	$(PYTHON) flow/logic_depth.py $(SPLIT_BUILD)/ooc$(SPEED)/split_buffers.json --top split_buffers \
	  --from '(data|pilot)_freed_cross.sync.q' \
	  --to 'slot_tag_[ab]|alloc_slot|alloc_count|pair_drops|overflow' --none
	$(PYTHON) flow/logic_depth.py $(SPLIT_BUILD)/ooc$(SPEED)/split_buffers.json --top split_buffers \
	  --from sample_rst --to 'pair_drops|overflow|drop_seen' --limit 2
