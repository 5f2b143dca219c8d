# ==========================================================================
# locktests.mk  Lane model lock losses and dropout edges
# ==========================================================================

LOCK_BUILD := $(BUILD)/lock
LOCK_JOBS  ?= 2

.PHONY: test-lock sweep-lock

# --------------------------------------------------------------------------
# CI set
# --------------------------------------------------------------------------
# Twelve rounds from a sample-domain reset on each of the one-pole 0.5 and
# 0.7 channels at -50 and +50 ppm and 20 dB, with no lock loss allowed,
# and twelve runs of twelve dark dropouts of one to two symbols, each of
# which must keep the epoch and every valid bit. About 50 s on two
# workers.
test-lock:
	@mkdir -p $(LOCK_BUILD)
	timeout 600 $(PYTHON) model/tools/lock_tests.py ci --jobs $(LOCK_JOBS) > $(LOCK_BUILD)/ci.txt 2>&1; \
	  status=$$?; cat $(LOCK_BUILD)/ci.txt; exit $$status

# --------------------------------------------------------------------------
# Full set, outside CI
# --------------------------------------------------------------------------
# 40 rounds on each channel and offset and 40 dropout runs (480 dropouts),
# on other seeds than the CI set. About 1.5 minutes on four workers.
sweep-lock:
	@mkdir -p $(LOCK_BUILD)
	timeout 3600 $(PYTHON) model/tools/lock_tests.py full --jobs 4 > $(LOCK_BUILD)/full.txt 2>&1; \
	  status=$$?; cat $(LOCK_BUILD)/full.txt; exit $$status
