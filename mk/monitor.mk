# ==========================================================================
# monitor.mk  SNR, PRBS counter and snapshot targets
# ==========================================================================

MONITOR_RTL   := rtl/common/dmt_pkg.sv rtl/common/gray_pkg.sv rtl/common/cdc_bit.sv \
                 rtl/common/cdc_gray.sv rtl/common/cdc_word.sv \
                 rtl/monitor/monitor_snr.sv rtl/monitor/monitor_prbs.sv \
                 rtl/monitor/monitor_snapshot.sv rtl/monitor/monitor.sv
MONITOR_TB    := rtl/common/reset_sync.sv rtl/top/domain_reset.sv tb/unit/monitor/tb_monitor.sv
MONITOR_BUILD := $(BUILD)/monitor

.PHONY: test-monitor lint-monitor ooc-monitor

test: test-monitor

# --------------------------------------------------------------------------
# Unit testbench
# --------------------------------------------------------------------------
test-monitor:
	rm -rf $(MONITOR_BUILD)/tb $(MONITOR_BUILD)/obj
	$(PYTHON) tb/unit/monitor/gen.py tests/cases/monitor_unit.json $(MONITOR_BUILD)/tb
	verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
	  --top-module tb_monitor -Mdir $(MONITOR_BUILD)/obj -o tb_monitor \
	  $(MONITOR_RTL) $(MONITOR_TB) > $(MONITOR_BUILD)/verilator.log
	$(MONITOR_BUILD)/obj/tb_monitor +vectors=$(MONITOR_BUILD)/tb | tee $(MONITOR_BUILD)/tb.log
	grep -q "^[1-9][0-9]* passed, 0 failed" $(MONITOR_BUILD)/tb.log
	$(PYTHON) tb/unit/monitor/check_replay.py $(MONITOR_BUILD)/tb

# --------------------------------------------------------------------------
# Lint
# --------------------------------------------------------------------------
lint-monitor:
	verilator --lint-only -Wall rtl/monitor/lint.vlt --top-module monitor $(MONITOR_RTL)
	yosys -q -p "read_slang $(MONITOR_RTL) --top monitor; hierarchy -check -top monitor"

# --------------------------------------------------------------------------
# Out-of-context timing, each clock a third above its own
# --------------------------------------------------------------------------
MONITOR_CLOCKS := host_clk=67,sample_clk=133,tone_clk=100

ooc-monitor:
	flow/ooc.sh monitor $(SPEED) $(MONITOR_BUILD)/ooc$(SPEED) $(MONITOR_CLOCKS) $(MONITOR_RTL)
