# ==========================================================================
# jumps.mk  Lane model across timing jumps, clock skips and deskew moves
# ==========================================================================

JUMPS_BUILD := $(BUILD)/jumps
JUMPS_JOBS  ?= 2

.PHONY: test-jumps sweep-jumps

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
