# ==========================================================================
# fft.mk  Packed FFT lint, unit test and out-of-context timing
# ==========================================================================

FFT_BUILD := $(BUILD)/fft
FFT_RTL   := rtl/common/dmt_pkg.sv rtl/common/dsp_mult.sv rtl/fft/fft_delay.sv \
             rtl/fft/fft_bf2.sv rtl/fft/fft_cmult.sv rtl/fft/fft_tag.sv \
             rtl/fft/fft_twiddle_rom.sv rtl/fft/fft1024.sv
FFT_PRIM  := tb/prim/mult18x18d.v

# The multipliers are instantiated, so synthesis reads the ECP5 cells as a
# library and the simulations use the behavioural model.
FFT_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v

.PHONY: lint-fft test-fft cover-fft ooc-fft

test: test-fft

lint-fft:
	$(PYTHON) rtl/fft/gen_twiddle.py --check
	verilator --lint-only -Wall --timescale 1ns/1ps rtl/fft/lint.vlt $(FFT_RTL) $(FFT_PRIM) --top-module fft1024
	yosys -q -p "read_slang -v $(FFT_CELLS) $(FFT_RTL) --top fft1024; hierarchy -check -top fft1024"

test-fft:
	$(PYTHON) rtl/fft/gen_twiddle.py --check
	$(PYTHON) -m pytest -q model/tests/test_fft_own.py
	$(PYTHON) tb/unit/fft/gen_vectors.py $(FFT_BUILD)/vectors
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 \
	  --top-module tb_fft1024 -Mdir $(FFT_BUILD)/sim -o tb_fft1024 \
	  $(FFT_RTL) $(FFT_PRIM) tb/unit/fft/tb_fft1024.sv >$(FFT_BUILD)/verilate.log
	$(FFT_BUILD)/sim/tb_fft1024 +vectors=$(FFT_BUILD)/vectors/vectors.txt \
	  +expected=$(FFT_BUILD)/vectors/expected.txt >$(FFT_BUILD)/sim.log; \
	  status=$$?; cat $(FFT_BUILD)/sim.log; exit $$status
	grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(FFT_BUILD)/sim.log
	iverilog -g2012 -c tb/unit/fft/icarus.cf -s tb_fft1024 -o $(FFT_BUILD)/tb_fft1024.vvp \
	  $(FFT_RTL) $(FFT_PRIM) tb/unit/fft/tb_fft1024.sv
	vvp -n $(FFT_BUILD)/tb_fft1024.vvp +vectors=$(FFT_BUILD)/vectors/vectors.txt \
	  +expected=$(FFT_BUILD)/vectors/expected.txt >$(FFT_BUILD)/sim4.log; \
	  status=$$?; tail -n 2 $(FFT_BUILD)/sim4.log; exit $$status
	grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(FFT_BUILD)/sim4.log

# Line coverage of the unit testbench, summed per file
cover-fft: test-fft
	rm -rf $(FFT_BUILD)/cover
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --coverage-line \
	  --top-module tb_fft1024 -Mdir $(FFT_BUILD)/cover -o tb_fft1024 \
	  $(FFT_RTL) $(FFT_PRIM) tb/unit/fft/tb_fft1024.sv >$(FFT_BUILD)/cover.log
	cd $(FFT_BUILD)/cover && ./tb_fft1024 +vectors=../vectors/vectors.txt \
	  +expected=../vectors/expected.txt | tail -n 1
	verilator_coverage --write-info $(FFT_BUILD)/cover/coverage.info $(FFT_BUILD)/cover/coverage.dat
	awk -F'[:,]' '/^SF:/ {file = $$2} /^DA:/ {total[file]++; if ($$3 > 0) hit[file]++} \
	  END {for (f in total) if (f ~ /rtl\/fft/) printf "%-32s %4d of %4d lines\n", f, hit[f], total[f]}' \
	  $(FFT_BUILD)/cover/coverage.info

# The FFT runs on sample_clk, 100 MHz, and is held a third above it.
ooc-fft:
	flow/ooc.sh fft1024 $(SPEED) $(FFT_BUILD)/ooc$(SPEED) clk=133 -v $(FFT_CELLS) $(FFT_RTL)
