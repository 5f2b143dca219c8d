# ==========================================================================
# toptb.mk  Top-level testbench against the lane model
# ==========================================================================

TOPTB_BUILD := $(BUILD)/toptb
VERILATOR   ?= verilator
TOPTB_CASES := normal idle_gap corrupt reset clock_loss sfo_late sfo_early swap not_ready \
               reset_link reset_tone reset_host reset_lock clock_fast clock_marginal \
               monitor_snapshot monitor_snr monitor_prbs adc_setup adc_divider0 \
               level_step backoff_relock jump_early jump_late clock_skip deskew_move jump_repeat probe_jump \
               stop_status fit_refused reset_registers lowpass_resets dropout_edges \
               probe_jump_early lowpass_acquire lowpass_early_window bringup_switch lowpass_stretch \
               acquire_10db lowpass_peaky_late lowpass_peaky_early
TOPTB_PKG   := rtl/common/dmt_pkg.sv
TOPTB_SRC   := $(TOPTB_PKG) $(filter-out $(TOPTB_PKG),$(sort $(wildcard rtl/*/*.sv))) \
               $(sort $(wildcard tb/prim/*.v)) tb/top/cdc_checks.sv tb/top/tb_top.sv
TOPTB_INC   := tb/top/tb_top_resets.svh tb/top/tb_top_monitor.svh tb/top/tb_top_train.svh \
               tb/top/tb_top_status.svh
TOPTB_FILES := $(foreach case,$(TOPTB_CASES),tests/cases/lane_$(case).hex tests/cases/lane_$(case).events)

.PHONY: test-top test-top-quick test-top-long sim-top-4state

# --------------------------------------------------------------------------
# Verilator build, one binary for every case
# --------------------------------------------------------------------------
$(TOPTB_BUILD)/obj/tb_top: $$(call stamp,$(TOPTB_BUILD)/obj.sha1,$(TOPTB_SRC) $(TOPTB_INC))
	@mkdir -p $(TOPTB_BUILD)
	$(VERILATOR) --binary --timing -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ps/1fs -Itb/top --Mdir $(TOPTB_BUILD)/obj --top-module tb_top -o tb_top \
	  $(TOPTB_SRC) > $(TOPTB_BUILD)/build.log 2>&1 || (tail -30 $(TOPTB_BUILD)/build.log; exit 1)

# --------------------------------------------------------------------------
# CI set
# --------------------------------------------------------------------------
# The cases run four at a time, because test-top sets the length of CI.
# Their verdict is the comparison, which fails on a missing or cut log.
TOPTB_JOBS ?= 4

test-top: $(TOPTB_BUILD)/obj/tb_top $(TOPTB_FILES)
	@rm -f $(TOPTB_BUILD)/*.log.txt $(foreach case,$(TOPTB_CASES),$(TOPTB_BUILD)/$(case).out)
	@printf '%s\n' $(TOPTB_CASES) | xargs -P $(TOPTB_JOBS) -I{} sh -c \
	  'timeout 600 $(TOPTB_BUILD)/obj/tb_top +case={} +hex=tests/cases/lane_{}.hex \
	     +events=tests/cases/lane_{}.events +log=$(TOPTB_BUILD)/{}.log.txt > $(TOPTB_BUILD)/{}.out 2>&1; true'
	@for case in $(TOPTB_CASES); do tail -1 $(TOPTB_BUILD)/$$case.out | sed "s/^/$$case: /"; done
	$(PYTHON) model/tools/top_compare.py --cases tests/cases \
	  $(foreach case,$(TOPTB_CASES),$(case)=$(TOPTB_BUILD)/$(case).log.txt)

# Both edge-clock dividers come up on their other edge.
test-top: test-top-phase
test-top-phase: $(TOPTB_BUILD)/obj/tb_top $(TOPTB_FILES)
	timeout 600 $< +case=normal +divider_phase=1 +hex=tests/cases/lane_normal.hex \
	  +events=tests/cases/lane_normal.events +log=$(TOPTB_BUILD)/phase1.log > $(TOPTB_BUILD)/phase1.out 2>&1; \
	  tail -1 $(TOPTB_BUILD)/phase1.out | sed "s/^/normal, divider phase 1: /"
	$(PYTHON) model/tools/top_compare.py --cases tests/cases normal=$(TOPTB_BUILD)/phase1.log

# --------------------------------------------------------------------------
# Deskew training
# --------------------------------------------------------------------------
# Three runs share the traffic of lane_train, each with the pair skews,
# insertion delay and jitter of the testbench's training cases. train
# trains every pair through the pins and compares the traffic after it
# with the model. train_stuck holds pair 9 still and passes only when that
# pair is refused. train_offset sets the centres from the skews, with pair
# 4 half a unit interval off its own, and passes only when the comparison
# fails on PRBS errors or a frame, or finds no pair because the lane never
# locks on the corrupted samples. Its testbench may then stop on its own
# time-out, which is not a failure of this target.
TOPTB_TRAIN_DIR := $(TOPTB_BUILD)/train
TOPTB_TRAIN      = timeout 600 $(TOPTB_BUILD)/obj/tb_top +case=$(1) +hex=tests/cases/lane_train.hex \
                   +events=tests/cases/lane_train.events +log=$(TOPTB_TRAIN_DIR)/$(1).log.txt \
                   > $(TOPTB_TRAIN_DIR)/$(1).out 2>&1

.PHONY: test-train

# The training runs take several minutes, so the quick set of the planted
# faults leaves them out.
TOPTB_TRAINING ?= test-train

test-top: $(TOPTB_TRAINING)
# The three runs go side by side, because they set the length of CI.
test-train: $(TOPTB_BUILD)/obj/tb_top tests/cases/lane_train.hex tests/cases/lane_train.events
	@rm -rf $(TOPTB_TRAIN_DIR); mkdir -p $(TOPTB_TRAIN_DIR); status=0; \
	for case in train train_stuck train_offset; do \
	  ( start=$$(date +%s); \
	    $(call TOPTB_TRAIN,$$case); echo $$? > $(TOPTB_TRAIN_DIR)/$$case.status; \
	    echo $$(( $$(date +%s) - start )) > $(TOPTB_TRAIN_DIR)/$$case.seconds ) & \
	done; \
	wait; \
	for case in train train_stuck train_offset; do \
	  test "$$(cat $(TOPTB_TRAIN_DIR)/$$case.status 2>/dev/null)" = 0 || test $$case = train_offset || status=1; \
	  echo "$$(grep -h ': testbench\|^FAIL' $(TOPTB_TRAIN_DIR)/$$case.out || echo "$$case: no result"), $$(cat $(TOPTB_TRAIN_DIR)/$$case.seconds 2>/dev/null) s"; \
	done; \
	$(PYTHON) model/tools/top_compare.py --cases tests/cases train=$(TOPTB_TRAIN_DIR)/train.log.txt \
	  || status=1; \
	$(PYTHON) model/tools/top_compare.py --cases tests/cases train=$(TOPTB_TRAIN_DIR)/train_offset.log.txt \
	  > $(TOPTB_TRAIN_DIR)/train_offset.compare 2>&1; \
	if grep -q "FAIL train: PRBS copy shows [1-9]\|FAIL train: frame (\|FAIL train: no pair to measure" \
	  $(TOPTB_TRAIN_DIR)/train_offset.compare; \
	then echo "caught  pair 4 half a unit interval off its centre:"; \
	  grep -m1 'FAIL train: PRBS copy\|FAIL train: frame (\|FAIL train: no pair to measure' \
	    $(TOPTB_TRAIN_DIR)/train_offset.compare; \
	else echo "MISSED  pair 4 half a unit interval off its centre"; status=1; fi; \
	exit $$status

# Planted faults in the top level are judged on a bring-up with traffic and
# a reset of each domain, which keeps the four builds of a fault run within
# the CI time. Both cases pass on the design.
TOPTB_QUICK := normal reset

test-top-quick:
	$(MAKE) --no-print-directory test-top TOPTB_CASES="$(TOPTB_QUICK)" TOPTB_TRAINING=

# --------------------------------------------------------------------------
# Full-length run, outside CI
# --------------------------------------------------------------------------
TOPTB_LONG := $(TOPTB_BUILD)/long

$(TOPTB_LONG)/lane_full_load.hex: model/dmt/cases.py model/dmt/channel.py model/dmt/tx.py
	$(PYTHON) -m dmt.cases --long full_load --out $(TOPTB_LONG)

test-top-long: $(TOPTB_BUILD)/obj/tb_top $(TOPTB_LONG)/lane_full_load.hex
	timeout 3600 $(TOPTB_BUILD)/obj/tb_top +case=full_load +hex=$(TOPTB_LONG)/lane_full_load.hex \
	  +events=$(TOPTB_LONG)/lane_full_load.events +adc_ppm=100 +osc_ppm=-100 +limit_us=6000 \
	  +log=$(TOPTB_LONG)/full_load.log.txt > $(TOPTB_LONG)/full_load.out 2>&1; \
	  tail -2 $(TOPTB_LONG)/full_load.out
	$(PYTHON) model/tools/top_compare.py --cases $(TOPTB_LONG) full_load=$(TOPTB_LONG)/full_load.log.txt

# --------------------------------------------------------------------------
# Planted faults, each of which the checks must catch
# --------------------------------------------------------------------------
TOPTB_PLANT   := $(TOPTB_BUILD)/plant
TOPTB_MONITOR := monitor_snapshot monitor_snr monitor_prbs
# The RTL fault runs only on cases that pass on the clean design, or a case
# that fails for a fault of the design itself would hide a miss. Every case
# passes at present.
TOPTB_FAILING :=
TOPTB_CLEAN   := $(filter-out $(TOPTB_FAILING),$(TOPTB_CASES))
TOPTB_RUN      = $(TOPTB_BUILD)/obj/tb_top +hex=tests/cases/lane_$(1).hex \
                 +events=tests/cases/lane_$(1).events +log=$(TOPTB_PLANT)/$(1)$(2).log.txt

.PHONY: plant-top

plant-top: $(TOPTB_BUILD)/obj/tb_top
	@mkdir -p $(TOPTB_PLANT)
	$(call TOPTB_RUN,normal,) +case=normal > $(TOPTB_PLANT)/normal.out 2>&1
	$(call TOPTB_RUN,idle_gap,) +case=idle_gap > $(TOPTB_PLANT)/idle_gap.out 2>&1
	$(PYTHON) model/tools/top_plant.py --logs $(TOPTB_PLANT) --out $(TOPTB_PLANT)/edited
	@for case in $(TOPTB_MONITOR); do \
	  $(call TOPTB_RUN,$$case,) +case=$$case > $(TOPTB_PLANT)/$$case.out 2>&1 || exit 1; \
	done
	$(PYTHON) model/tools/top_monitor_plant.py --logs $(TOPTB_PLANT) --out $(TOPTB_PLANT)/edited
	@status=0; \
	if $(call TOPTB_RUN,reset,_first) +case=reset +plant=first > $(TOPTB_PLANT)/first.out 2>&1 \
	  || ! grep -q "FAIL reset: access in the first host cycle" $(TOPTB_PLANT)/first.out; \
	then echo "MISSED  strobe one host cycle late"; status=1; else echo "caught  strobe one host cycle late"; fi; \
	if $(call TOPTB_RUN,reset_link,_first) +case=reset_link +plant=first > $(TOPTB_PLANT)/link_first.out 2>&1 \
	  || ! grep -q "FAIL reset_link: access in the first host cycle" $(TOPTB_PLANT)/link_first.out; \
	then echo "MISSED  strobe one host cycle late, link reset"; status=1; \
	else echo "caught  strobe one host cycle late, link reset"; fi; \
	if $(call TOPTB_RUN,reset_host,_first) +case=reset_host +plant=first > $(TOPTB_PLANT)/host_first.out 2>&1 \
	  || ! grep -q "FAIL reset_host: access in the first host cycle" $(TOPTB_PLANT)/host_first.out; \
	then echo "MISSED  request toggled in the board reset"; status=1; \
	else echo "caught  request toggled in the board reset"; fi; \
	if $(call TOPTB_RUN,clock_loss,_mark) +case=clock_loss +plant=mark > $(TOPTB_PLANT)/mark.out 2>&1 \
	  || ! grep -q "FAIL clock_loss: invalid mark" $(TOPTB_PLANT)/mark.out; \
	then echo "MISSED  clock stop 3 us earlier"; status=1; else echo "caught  clock stop 3 us earlier"; fi; \
	if $(MAKE) --no-print-directory test-top TOPTB_CASES=absent > $(TOPTB_PLANT)/absent.out 2>&1; \
	then echo "MISSED  case file missing"; status=1; else echo "caught  case file missing"; fi; \
	if $(MAKE) --no-print-directory test-top BUILD=$(TOPTB_PLANT)/no_tool VERILATOR=/nonexistent/verilator \
	  > $(TOPTB_PLANT)/no_tool.out 2>&1; \
	then echo "MISSED  simulator missing"; status=1; else echo "caught  simulator missing"; fi; \
	rm -rf $(TOPTB_PLANT)/design; mkdir -p $(TOPTB_PLANT)/design; \
	cp -r Makefile mk rtl tb model tests $(TOPTB_PLANT)/design/; \
	sed -i 's/gi = li ^ (li >> 1);/gi = (li ^ (li >> 1)) ^ 3'"'"'b001;/' \
	  $(TOPTB_PLANT)/design/rtl/common/gray_pkg.sv; \
	if ! grep -q "3'b001;" $(TOPTB_PLANT)/design/rtl/common/gray_pkg.sv; \
	then echo "MISSED  Gray bit inverted in gray_pkg, not applied"; status=1; \
	elif $(MAKE) --no-print-directory -C $(TOPTB_PLANT)/design test-top TOPTB_CASES="$(TOPTB_CLEAN)" \
	  BUILD=$(abspath $(TOPTB_PLANT))/design_build > $(TOPTB_PLANT)/design.out 2>&1; \
	then echo "MISSED  Gray bit inverted in gray_pkg"; status=1; \
	else echo "caught  Gray bit inverted in gray_pkg, $$(tail -2 $(TOPTB_PLANT)/design.out | head -1)"; fi; \
	rm -rf $(TOPTB_PLANT)/monitor; mkdir -p $(TOPTB_PLANT)/monitor; \
	cp -r Makefile mk rtl tb model tests $(TOPTB_PLANT)/monitor/; \
	sed -i 's/bit_index + 1'"'"'b1 < turnaround;/bit_index < turnaround;/' \
	  $(TOPTB_PLANT)/monitor/rtl/host/adc_spi_master.sv; \
	sed -i 's/refuse1    <= recording;/refuse1    <= 1'"'"'b0;/' \
	  $(TOPTB_PLANT)/monitor/rtl/monitor/monitor_snapshot.sv; \
	if ! grep -q "bit_index < turnaround;" $(TOPTB_PLANT)/monitor/rtl/host/adc_spi_master.sv \
	  || ! grep -q "refuse1    <= 1'b0;" $(TOPTB_PLANT)/monitor/rtl/monitor/monitor_snapshot.sv; \
	then echo "MISSED  ADC release and snapshot refusal faults, not applied"; status=1; \
	else \
	  $(MAKE) --no-print-directory -C $(TOPTB_PLANT)/monitor test-top TOPTB_CASES="adc_setup monitor_snapshot" \
	    BUILD=$(abspath $(TOPTB_PLANT))/monitor_build > $(TOPTB_PLANT)/monitor.out 2>&1; \
	  if grep -q "FAIL adc_setup: ADC setup 3-wire line turned round" \
	    $(TOPTB_PLANT)/monitor_build/toptb/adc_setup.out; \
	  then echo "caught  3-wire line released one bit late in adc_spi_master"; \
	  else echo "MISSED  3-wire line released one bit late in adc_spi_master"; status=1; fi; \
	  if grep -q "FAIL monitor_snapshot: window read refused during the capture" \
	    $(TOPTB_PLANT)/monitor_build/toptb/monitor_snapshot.out; \
	  then echo "caught  window read not refused during a capture in monitor_snapshot"; \
	  else echo "MISSED  window read not refused during a capture in monitor_snapshot"; status=1; fi; \
	fi; \
	rm -rf $(TOPTB_PLANT)/unknown; mkdir -p $(TOPTB_PLANT)/unknown; \
	cp -r Makefile mk rtl tb model tests $(TOPTB_PLANT)/unknown/; \
	sed -i "/^      adc_reset      <= 1'b0;$$/d" $(TOPTB_PLANT)/unknown/rtl/host/host_port.sv; \
	if grep -q "adc_reset      <= 1'b0;" $(TOPTB_PLANT)/unknown/rtl/host/host_port.sv; \
	then echo "MISSED  adc_reset without reset, not applied"; status=1; \
	elif $(MAKE) --no-print-directory -C $(TOPTB_PLANT)/unknown sim-top-4state TOPTB_IVL_CASES=normal \
	  BUILD=$(abspath $(TOPTB_PLANT))/unknown_build > $(TOPTB_PLANT)/unknown.out 2>&1 \
	  || ! grep -q "FAIL normal: no unknown on control outputs after reset" $(TOPTB_PLANT)/unknown.out; \
	then echo "MISSED  adc_reset without reset in host_port, four-state"; status=1; \
	else echo "caught  adc_reset without reset in host_port, four-state"; fi; \
	exit $$status

# --------------------------------------------------------------------------
# Four-state run in Icarus
# --------------------------------------------------------------------------
# The testbench itself compiles in Icarus 13. Any runtime error of vvp
# fails the run, and the timescale is that of the Verilator build.
TOPTB_IVL       := $(TOPTB_BUILD)/icarus
TOPTB_IVL_CASES := normal reset

$(TOPTB_IVL)/tb_top.vvp: $(TOPTB_SRC) $(TOPTB_INC)
	@mkdir -p $(TOPTB_IVL)
	echo '+timescale+1ps/1fs' > $(TOPTB_IVL)/icarus.cf
	iverilog -g2012 -I tb/top -c $(TOPTB_IVL)/icarus.cf -o $@ -s tb_top $(TOPTB_SRC) \
	  2> $(TOPTB_IVL)/build.log || (tail -20 $(TOPTB_IVL)/build.log; exit 1)

sim-top-4state: $(TOPTB_IVL)/tb_top.vvp \
                $(foreach case,$(TOPTB_IVL_CASES),tests/cases/lane_$(case).hex tests/cases/lane_$(case).events)
	@status=0; for case in $(TOPTB_IVL_CASES); do \
	  timeout 1800 vvp -n $(TOPTB_IVL)/tb_top.vvp +case=$$case +hex=tests/cases/lane_$$case.hex \
	    +events=tests/cases/lane_$$case.events +log=$(TOPTB_IVL)/$$case.log.txt +limit_us=200 \
	    > $(TOPTB_IVL)/$$case.out 2>&1 || status=1; \
	  grep "^FAIL\|: testbench" $(TOPTB_IVL)/$$case.out; \
	  if grep -n 'VVP ERROR\|^%.* error' $(TOPTB_IVL)/$$case.out; then status=1; fi; \
	  grep -q "^$$case: testbench [0-9]* passed, 0 failed" $(TOPTB_IVL)/$$case.out || status=1; \
	done; exit $$status
	$(PYTHON) model/tools/top_compare.py --cases tests/cases \
	  $(foreach case,$(TOPTB_IVL_CASES),$(case)=$(TOPTB_IVL)/$(case).log.txt)

# --------------------------------------------------------------------------
# Clock stop swept across a symbol, outside CI
# --------------------------------------------------------------------------
# The stop moves earlier by 16 or 17 words (about 0.17 us) from one run to
# the next. Moving it later would put the gap that the case file leaves at
# the original stop in front of it, where it upsets lock on its own. Only
# the testbench's own checks are judged, so the invalid mark is timed at
# each position.
TOPTB_SHIFTS := 0 -16 -33 -49 -66 -82 -99 -115 -132

.PHONY: sweep-top

sweep-top: $(TOPTB_BUILD)/obj/tb_top tests/cases/lane_clock_loss.hex tests/cases/lane_clock_loss.events
	@mkdir -p $(TOPTB_BUILD)/sweep
	@status=0; for shift in $(TOPTB_SHIFTS); do \
	  $(TOPTB_BUILD)/obj/tb_top +case=clock_loss +hex=tests/cases/lane_clock_loss.hex \
	    +events=tests/cases/lane_clock_loss.events +stop_shift=$$shift \
	    +log=$(TOPTB_BUILD)/sweep/shift$$shift.log.txt > $(TOPTB_BUILD)/sweep/shift$$shift.out 2>&1 \
	    || status=1; \
	  echo "shift $$shift words: $$(grep '^mark' $(TOPTB_BUILD)/sweep/shift$$shift.log.txt)"; \
	done; exit $$status
