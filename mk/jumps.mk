# ==========================================================================
# jumps.mk  Lane model across timing jumps, clock skips and deskew moves
# ==========================================================================

JUMPS_BUILD := $(BUILD)/jumps
JUMPS_JOBS  ?= 2

.PHONY: test-jumps sweep-jumps test-probe-jumps sweep-probe-jumps

# --------------------------------------------------------------------------
# CI set
# --------------------------------------------------------------------------
# Ten model runs: jumps out of the window both ways, a jump that keeps the
# window but not the pilot slope, two that must pass, a clock skip, the
# deskew move, the five jumps, and the first breaking moves at backoffs 8
# and 24, where a moved window is likeliest to pass. About 40 s on two
# workers.
test-jumps:
	@mkdir -p $(JUMPS_BUILD)
	timeout 300 $(PYTHON) model/tools/timing_jumps.py ci --jobs $(JUMPS_JOBS) > $(JUMPS_BUILD)/ci.txt 2>&1; \
	  status=$$?; cat $(JUMPS_BUILD)/ci.txt; exit $$status

# --------------------------------------------------------------------------
# Full sweep, outside CI
# --------------------------------------------------------------------------
# Jumps of 5 to 31 samples both ways at backoffs 2, 8, 24 and 31, clock
# stops of 8 to 16 samples at four points of a symbol, the deskew move with
# 65 to 68 words held back by each of its moves, and the five jumps, 269
# runs. About 4.5 minutes on four workers.
sweep-jumps:
	@mkdir -p $(JUMPS_BUILD)
	timeout 3600 $(PYTHON) model/tools/timing_jumps.py full --jobs 4 > $(JUMPS_BUILD)/full.txt 2>&1; \
	  status=$$?; cat $(JUMPS_BUILD)/full.txt; exit $$status

# --------------------------------------------------------------------------
# Jumps between a search and its probe
# --------------------------------------------------------------------------
# Six bits on every data tone, a sample-domain reset in traffic and a jump
# of 1 to 4 samples past the FFT window after the search that follows it,
# in the symbol before the one that the probe judges. Each run jumps at its
# own symbol with its own seed. The CI set repeats 24 runs of the full set,
# later jumps at backoffs 24, 26 and 28 and earlier ones at 6, 7 and 8.
# About 2 minutes on two workers.
test-jumps: test-probe-jumps
test-probe-jumps:
	@mkdir -p $(JUMPS_BUILD)
	timeout 300 $(PYTHON) model/tools/probe_jumps.py ci --jobs $(JUMPS_JOBS) > $(JUMPS_BUILD)/probe_ci.txt 2>&1; \
	  status=$$?; cat $(JUMPS_BUILD)/probe_ci.txt; exit $$status

# Later jumps at backoffs 24 to 28 and earlier ones at 6 to 8, each 1 to 4
# samples past the window at twelve points from 8 to 1,042 samples after
# the search, 384 runs. About 15 minutes on four workers.
sweep-probe-jumps:
	@mkdir -p $(JUMPS_BUILD)
	timeout 3600 $(PYTHON) model/tools/probe_jumps.py full --jobs 4 > $(JUMPS_BUILD)/probe_full.txt 2>&1; \
	  status=$$?; cat $(JUMPS_BUILD)/probe_full.txt; exit $$status
