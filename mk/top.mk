# ==========================================================================
# top.mk  Host port, top level, pins and implementation
# ==========================================================================

TOP_BUILD := $(BUILD)/top
# One committed seed per speed grade, each chosen after it met every check
# from a clean checkout on that grade
TOP_SEED  := $(shell awk '$$1 == "$(SPEED)" { print $$2 }' flow/seed 2>/dev/null)

COMMON_RTL := rtl/common/dmt_pkg.sv rtl/common/cdc_bit.sv rtl/common/cdc_gray.sv \
              rtl/common/reset_sync.sv rtl/common/cdc_word.sv
HOST_RTL   := rtl/host/cdc_pulse.sv rtl/host/qspi_slave.sv rtl/host/mem_bridge.sv \
              rtl/host/adc_spi_master.sv rtl/host/host_port.sv rtl/top/domain_reset.sv
HOST_TB    := tb/top/cdc_checks.sv tb/unit/host/tb_host.sv

.PHONY: test-host lint-top check-pins check-sync synth pack pnr pnr-try pnr-seeds pin-paths bit usage loads ooc-host \
        plant-pnr-checks

TOP_LPF  := constraints/dmt_rx.lpf
TOP_PRIM := tb/prim/ehxplll.v tb/prim/eclksyncb.v tb/prim/clkdivf.v
DESIGN   := $(COMMON_RTL) $(filter-out $(COMMON_RTL),$(sort $(wildcard rtl/*/*.sv)))

# --------------------------------------------------------------------------
# Host port testbench
# --------------------------------------------------------------------------
$(TOP_BUILD)/tb_host.vvp: $(COMMON_RTL) $(HOST_RTL) $(HOST_TB)
	@mkdir -p $(TOP_BUILD)
	iverilog -g2012 -o $@ -s tb_host $^

$(TOP_BUILD)/top_host/tb_top_host: $(DESIGN) $(TOP_PRIM) tb/unit/host/tb_top_host.sv
	verilator --binary --timing -j 4 -O1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
	  --Mdir $(TOP_BUILD)/top_host --top-module tb_top_host -o tb_top_host \
	  $(DESIGN) $(wildcard tb/prim/*.v) tb/unit/host/tb_top_host.sv > $(TOP_BUILD)/top_host.log

test-host: $(TOP_BUILD)/tb_host.vvp $(TOP_BUILD)/top_host/tb_top_host
	vvp -n $(TOP_BUILD)/tb_host.vvp
	$(TOP_BUILD)/top_host/tb_top_host

# --------------------------------------------------------------------------
# Out-of-context timing of the host port, each clock a third above its own
# --------------------------------------------------------------------------
HOST_CLOCKS := host_clk=67,qspi_sclk=67,tone_clk=100

ooc-host:
	flow/ooc.sh host_port $(SPEED) $(TOP_BUILD)/ooc$(SPEED) $(HOST_CLOCKS) \
	  $(filter-out %dmt_pkg.sv,$(COMMON_RTL)) $(HOST_RTL)

# --------------------------------------------------------------------------
# Lint
# --------------------------------------------------------------------------
lint-top:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-SYNCASYNCNET rtl/top/lint.vlt \
	  $(filter-out %dmt_pkg.sv,$(COMMON_RTL)) $(HOST_RTL) --top-module host_port
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-SYNCASYNCNET -Wno-UNUSEDPARAM \
	  -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY --timescale 1ps/1ps rtl/top/lint.vlt $(DESIGN) $(TOP_PRIM) \
	  $(wildcard tb/prim/iddrx2f.v tb/prim/delayf.v tb/prim/oddrx2f.v tb/prim/mult18x18d.v) --top-module dmt_rx_top
	verilator --lint-only --timing --timescale 1ns/1ps -Wno-TIMESCALEMOD -Wno-WIDTH -Wno-INITIALDLY -Wno-ZERODLY \
	  $(filter-out %dmt_pkg.sv,$(COMMON_RTL)) $(HOST_RTL) $(HOST_TB) --top-module tb_host

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
check-pins:
	$(PYTHON) flow/check_pins.py $(TOP_LPF) rtl/top/dmt_rx_top.sv
	$(PYTHON) flow/pin_table.py $(TOP_LPF) rtl/top/dmt_rx_top.sv doc/interface.rst

# --------------------------------------------------------------------------
# Synthesis, packing, place and route, bitstream
# --------------------------------------------------------------------------
# The ECP5 cells are read as a library so that their parameters elaborate.
ECP5_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v

# --------------------------------------------------------------------------
# Synchronizer inputs
# --------------------------------------------------------------------------
# Every cdc_bit must take its input straight from a flip-flop of another
# clock, so that no decode glitch reaches its first stage. The check reads
# the RTL as yosys elaborates it, where opt_dff folds the synchronizer's
# own reset into its flip-flop and leaves the data input bare.
SYNC_SOURCES := $(TOP_BUILD)/sync_sources

check-sync:
	@mkdir -p $(SYNC_SOURCES); rm -f $(SYNC_SOURCES)/rtl.json
	yosys -q -l $(SYNC_SOURCES)/yosys.log -p "read_slang -v $(ECP5_CELLS) $(DESIGN) --top dmt_rx_top; \
	  hierarchy -top dmt_rx_top; proc; flatten; opt_expr; opt_clean; opt_dff; opt_clean; \
	  write_json $(SYNC_SOURCES)/rtl.json" > /dev/null
	$(PYTHON) flow/check_sync_sources.py $(SYNC_SOURCES)/rtl.json

SYNTH_STAMP = $(call stamp,$(TOP_BUILD)/synth.sha1,$(DESIGN) $(ECP5_CELLS))
PNR_STAMP   = $(call stamp,$(TOP_BUILD)/pnr.sha1,$(TOP_LPF) $(wildcard flow/floorplan.py flow/unit_names.py),speed $(SPEED))

$(TOP_BUILD)/dmt_rx_top.json: $$(SYNTH_STAMP)
	@mkdir -p $(TOP_BUILD)
	yosys -l $(TOP_BUILD)/synth.log -p "read_slang -v $(ECP5_CELLS) $(DESIGN) --top dmt_rx_top; \
	  synth_ecp5 -top dmt_rx_top -json $@; \
	  tee -o $(TOP_BUILD)/stat.txt stat -top dmt_rx_top" > /dev/null

synth: $(TOP_BUILD)/dmt_rx_top.json

usage: $(TOP_BUILD)/dmt_rx_top.json
	$(PYTHON) flow/unit_usage.py $<

# Nets other than clocks with more than 500 loads, for the run record
loads: $(TOP_BUILD)/dmt_rx_top.json
	$(PYTHON) flow/fanout.py $< --top dmt_rx_top --limit 500

pack: $(TOP_BUILD)/dmt_rx_top.json check-pins
	nextpnr-ecp5 --85k --package CABGA554 --speed $(SPEED) --json $< --lpf $(TOP_LPF) \
	  --pack-only -l $(TOP_BUILD)/pack.log -q

# router1 stalled on the full lane with 146,000 of 210,000 arcs left after
# 14 minutes, so every full-size run uses router2.
PNR_THREADS ?= 3
PNR_FLAGS   := --85k --package CABGA554 --speed $(SPEED) --lpf $(TOP_LPF) --pre-place flow/floorplan.py \
               --placer static --router router2 --threads $(PNR_THREADS)

# Clocks of every whole-device verdict, each judged at the frequency of its
# FREQUENCY statement in the constraints. The edge clocks drive only the
# I/O gearboxes and osc_25m only the PLL, so nextpnr reports no figure for
# them.
TOP_CLOCKS     := sample_clk tone_clk link_clk host_clk qspi_sclk
CROSSING_TABLE := doc/specification.rst

# Characterization only: timing may fail, and the result is never a sign-off.
# Router2 writes its congestion maps each iteration for flow/congestion.py.
PNR_TRY := $(TOP_BUILD)/try

pnr-try: $(TOP_BUILD)/dmt_rx_top.json check-pins
	@rm -rf $(PNR_TRY); mkdir -p $(PNR_TRY)
	FLOORPLAN_OUT=$(PNR_TRY)/regions.json nextpnr-ecp5 --85k --package CABGA554 \
	  --speed $(SPEED) --json $< --lpf $(TOP_LPF) --pre-place flow/floorplan.py \
	  --placer static --router router2 --seed $(or $(SEED),$(TOP_SEED)) --threads $(PNR_THREADS) \
	  --timing-allow-fail --router2-heatmap $(PNR_TRY)/heat --report $(PNR_TRY)/report.json \
	  --write $(PNR_TRY)/routed.json -l $(PNR_TRY)/pnr.log -q
	-$(PYTHON) flow/fmax.py $(PNR_TRY)/report.json --lpf $(TOP_LPF) $(TOP_CLOCKS)
	-CROSS_SPEED=$(SPEED) CROSS_PATHS=$(PNR_TRY)/crossings.json CROSS_NETLIST=$< nextpnr-ecp5 --85k \
	  --package CABGA554 --speed $(SPEED) --json $(PNR_TRY)/routed.json --lpf $(TOP_LPF) \
	  --run flow/crossing_paths.py -l $(PNR_TRY)/crossing_paths.log -q > /dev/null
	-$(PYTHON) flow/check_crossings.py $(PNR_TRY)/report.json $(PNR_TRY)/crossings.json --lpf $(TOP_LPF) \
	  --table $(CROSSING_TABLE)
	-$(PYTHON) flow/congestion.py $(PNR_TRY)/pnr.log $(PNR_TRY)/heat --regions $(PNR_TRY)/regions.json \
	  --netlist $(PNR_TRY)/routed.json
	$(PYTHON) flow/check_regions.py $(PNR_TRY)/routed.json $(PNR_TRY)/regions.json
	$(PYTHON) flow/placement_png.py $(PNR_TRY)/routed.json $(PNR_TRY)/placement.png $(PNR_TRY)/regions.json

# Placement picture of a routed seed, with the unit regions
$(TOP_BUILD)/seed%/placement.png: $(TOP_BUILD)/seed%/report.json
	$(PYTHON) flow/placement_png.py $(@D)/routed.json $@ $(@D)/regions.json

# The committed seed and three others, each judged without allow-fail. The
# seeds are separate targets so that make -j4 runs them side by side. A seed
# that fails timing keeps its report and exit status for pnr-seeds to show,
# so its folder must be removed to run it again.
PNR_SEEDS   := $(TOP_SEED) $(filter-out $(TOP_SEED),1 2 3 4)
# A route that has not converged in 50 minutes is stopped and fails (status
# 124). The seeds that met every clock in release-1.0 took 23 to 28 minutes.
PNR_TIMEOUT ?= 3000

# One seed's verdict. Each part runs, so that every figure is reported. A
# route of another speed grade, or one that does not name its grade, fails.
# Every clock of TOP_CLOCKS must be in the report at the frequency of its
# FREQUENCY statement, and no other clock may be, because nextpnr times a
# clock whose FREQUENCY line names no net at its default target.
PNR_CHECK  = ( status=0; \
               test "$$(cat $(TOP_BUILD)/seed$(1)/speed 2>/dev/null)" = $(SPEED) \
                 || { echo "seed $(1): not routed for speed grade $(SPEED)"; status=1; }; \
               test "$$(cat $(TOP_BUILD)/seed$(1)/status)" = 0 || status=1; \
               $(PYTHON) flow/fmax.py $(TOP_BUILD)/seed$(1)/report.json --lpf $(TOP_LPF) $(TOP_CLOCKS) \
                 || status=1; \
               $(MAKE) --no-print-directory $(TOP_BUILD)/seed$(1)/crossings.json || status=1; \
               $(PYTHON) flow/check_crossings.py $(TOP_BUILD)/seed$(1)/report.json \
                 $(TOP_BUILD)/seed$(1)/crossings.json --lpf $(TOP_LPF) --table $(CROSSING_TABLE) || status=1; \
               $(PYTHON) flow/check_regions.py $(TOP_BUILD)/seed$(1)/routed.json \
                 $(TOP_BUILD)/seed$(1)/regions.json || status=1; \
               exit $$status )

# Verdict over the seeds listed in $(1): the committed seed and at least
# one other
SEEDS_PASS = test -n "$(TOP_SEED)" || { echo "FAIL no committed seed for speed grade $(SPEED) in flow/seed"; exit 1; }; \
             case " $(1) " in *" $(TOP_SEED) "*) ;; *) echo "FAIL the committed seed $(TOP_SEED)"; exit 1;; esac; \
             test $$(echo $(1) | wc -w) -ge 2 || { echo "FAIL no seed but the committed one"; exit 1; }

$(TOP_BUILD)/seed%/report.json: $(TOP_BUILD)/dmt_rx_top.json $$(PNR_STAMP)
	@mkdir -p $(@D)
	rm -f $(@D)/routed.json $(@D)/regions.json $(@D)/heat_*.csv
	echo $(SPEED) > $(@D)/speed
	FLOORPLAN_OUT=$(@D)/regions.json timeout $(PNR_TIMEOUT) nextpnr-ecp5 $(PNR_FLAGS) --json $< --seed $* \
	  --router2-heatmap $(@D)/heat --report $@.part --textcfg $(@D)/dmt_rx_top.config \
	  --write $(@D)/routed.json -l $(@D)/pnr.log -q; echo $$? > $(@D)/status
	test -f $@.part || { echo "seed $*: no report, nextpnr exit $$(cat $(@D)/status)"; echo '{}' > $@.part; }
	mv $@.part $@

# Paths between clocks of a routed seed, in its routed delays and the cell
# figures of its speed grade. As for the hold bound, a seed that was not
# routed, or was routed for another grade, fails here.
$(TOP_BUILD)/seed%/crossings.json: $(TOP_BUILD)/seed%/routed.json flow/crossing_paths.py $$(PNR_STAMP)
	rm -f $@
	test "$$(cat $(@D)/speed 2>/dev/null)" = $(SPEED) || { echo "seed $*: not routed for speed grade $(SPEED)"; exit 1; }
	CROSS_SPEED=$(SPEED) CROSS_PATHS=$@ CROSS_NETLIST=$(TOP_BUILD)/dmt_rx_top.json nextpnr-ecp5 --85k \
	  --package CABGA554 --speed $(SPEED) --json $< --lpf $(TOP_LPF) --run flow/crossing_paths.py \
	  -l $(@D)/crossing_paths.log -q > /dev/null

# Hold bound of a routed seed, with the cell figures of its speed grade. It
# has no rule for the routed netlist, so a seed that was not routed fails
# here instead of starting a run, and so does a route of another grade.
$(TOP_BUILD)/seed%/hold_bound.txt: $(TOP_BUILD)/seed%/routed.json flow/hold_bound.py $$(PNR_STAMP)
	rm -f $@
	test "$$(cat $(@D)/speed 2>/dev/null)" = $(SPEED) || { echo "seed $*: not routed for speed grade $(SPEED)"; exit 1; }
	HOLD_SPEED=$(SPEED) HOLD_REPORT=$@ nextpnr-ecp5 --85k --package CABGA554 --speed $(SPEED) \
	  --json $< --lpf $(TOP_LPF) --run flow/hold_bound.py -l $(@D)/hold_bound.log -q > /dev/null

# Every seed is reported. The part passes when the committed seed and at
# least one of the others meet every clock and crossing bound.
pnr-seeds: $(foreach seed,$(PNR_SEEDS),$(TOP_BUILD)/seed$(seed)/report.json)
	@met=""; for seed in $(PNR_SEEDS); do \
	  echo "seed $$seed, nextpnr exit $$(cat $(TOP_BUILD)/seed$$seed/status)"; \
	  if $(call PNR_CHECK,$$seed); then met="$$met $$seed"; echo "seed $$seed: met"; \
	  else echo "seed $$seed: FAIL"; fi; \
	done; \
	echo "seeds met:$${met:- none}"; \
	$(call SEEDS_PASS,$$met)

# The committed seed alone, judged as in pnr-seeds
pnr: $(TOP_BUILD)/seed$(TOP_SEED)/report.json check-pins
	$(call PNR_CHECK,$(TOP_SEED))

# The clock and crossing verdicts must fail on planted copies of the
# committed seed's report and paths: sample_clk timed at 12 MHz with no
# link_clk, a read data path of 25 ns behind a reset path, a tighter row
# bound, a host_clk register read by a tone_clk flip-flop in no table, a
# split register read on host_clk, row 28 taken out of a copy of the
# crossing table, a row missing and the path file missing. No route is
# started, so the target fails until pnr has routed the committed seed and
# written its path file.
plant-pnr-checks:
	$(PYTHON) flow/plant_pnr_checks.py $(TOP_BUILD)/seed$(TOP_SEED) $(TOP_BUILD)/plant \
	  --lpf $(TOP_LPF) --table $(CROSSING_TABLE) $(TOP_CLOCKS)

# The io release after cs_n of the committed seed's route, in routed delays
# and the cell figures of its speed grade, against Table 3.2 of the
# interface document
pin-paths: pnr flow/pin_paths.py
	rm -f $(TOP_BUILD)/seed$(TOP_SEED)/pin_paths.txt
	PIN_SPEED=$(SPEED) PIN_REPORT=$(TOP_BUILD)/seed$(TOP_SEED)/pin_paths.txt nextpnr-ecp5 --85k \
	  --package CABGA554 --speed $(SPEED) --json $(TOP_BUILD)/seed$(TOP_SEED)/routed.json --lpf $(TOP_LPF) \
	  --run flow/pin_paths.py -l $(TOP_BUILD)/seed$(TOP_SEED)/pin_paths.log -q > /dev/null
	cat $(TOP_BUILD)/seed$(TOP_SEED)/pin_paths.txt
	grep -q ': pass$$' $(TOP_BUILD)/seed$(TOP_SEED)/pin_paths.txt

# The bitstream comes only from the route of the committed seed, after that
# route has met every clock and crossing bound.
bit: pnr
	ecppack --compress $(TOP_BUILD)/seed$(TOP_SEED)/dmt_rx_top.config $(TOP_BUILD)/dmt_rx_top.bit
