# ==========================================================================
# readtiming.mk  Quad-SPI read service time at the pins
# ==========================================================================

READTIMING_BUILD := $(BUILD)/readtiming
READTIMING_TB    := tb/unit/host/tb_read_timing.sv

.PHONY: test-read-timing

# DESIGN is set in top.mk, which is read after this fragment, so the
# prerequisites name the sources themselves.
$(READTIMING_BUILD)/obj/tb_read_timing: $(wildcard rtl/*/*.sv) $(wildcard tb/prim/*.v) $(READTIMING_TB)
	@mkdir -p $(READTIMING_BUILD)
	verilator --binary --timing -j 2 -O1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1fs \
	  --Mdir $(READTIMING_BUILD)/obj --top-module tb_read_timing -o tb_read_timing \
	  $(DESIGN) $(wildcard tb/prim/*.v) $(READTIMING_TB) > $(READTIMING_BUILD)/build.log 2>&1 \
	  || (tail -30 $(READTIMING_BUILD)/build.log; exit 1)

test-read-timing: $(READTIMING_BUILD)/obj/tb_read_timing
	timeout 1800 $< > $(READTIMING_BUILD)/run.log 2>&1; status=$$?; cat $(READTIMING_BUILD)/run.log; \
	  test $$status -eq 0 && grep -q "^[1-9][0-9]* passed, 0 failed" $(READTIMING_BUILD)/run.log
