# ==========================================================================
# top.mk  Host port, top level, pins and implementation
# ==========================================================================

TOP_BUILD := $(BUILD)/top
TOP_SEED  := $(shell cat flow/seed 2>/dev/null)

COMMON_RTL := rtl/common/dmt_pkg.sv rtl/common/cdc_bit.sv rtl/common/cdc_gray.sv \
              rtl/common/reset_sync.sv
HOST_RTL   := rtl/host/cdc_pulse.sv rtl/host/qspi_slave.sv rtl/host/mem_bridge.sv \
              rtl/host/adc_spi_master.sv rtl/host/host_port.sv rtl/top/domain_reset.sv
HOST_TB    := tb/unit/host/tb_host.sv

.PHONY: test-host lint-top

# --------------------------------------------------------------------------
# Host port testbench
# --------------------------------------------------------------------------
$(TOP_BUILD)/tb_host.vvp: $(COMMON_RTL) $(HOST_RTL) $(HOST_TB)
	@mkdir -p $(TOP_BUILD)
	iverilog -g2012 -o $@ -s tb_host $^

test-host: $(TOP_BUILD)/tb_host.vvp
	vvp -n $<
