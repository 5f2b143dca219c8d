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
# which must keep the epoch and every valid bit. Four runs of 16
# acquisitions from resets over the same channels and offsets, with one bit
# on every data tone, in which no symbol of the first 24 after a lock may
# fail the lock test. Six switches from the bring-up table to data at
# backoff 8 over the one-pole channels and at backoffs 27, 29 and 31 over
# the ideal channel, with no symbol failing after the first lock. One run
# over the one-pole 0.7 channel at +50 ppm, one bit on the lower 70 % of the
# data tones, with three resets around the ordered stretch of the PRBS, in
# which no symbol may fail after each lock. Two runs of twelve sample-domain
# resets of 0.1 to 0.6 us at 10 dB, seven of which must lock within 120 us.
# Three runs over the one-pole 0.7 channel at 20 dB with a drawn table, the
# two top-level peaky cases and one of three short resets, in which every
# reset must give one acquisition and no symbol may fail after each lock.
# The acquisitions, switches, stretch run, short resets and peaky runs are
# runs of the full set. 40 runs in about 1.7 minutes on two workers.
test-lock:
	@mkdir -p $(LOCK_BUILD)
	timeout 600 $(PYTHON) model/tools/lock_tests.py ci --jobs $(LOCK_JOBS) > $(LOCK_BUILD)/ci.txt 2>&1; \
	  status=$$?; cat $(LOCK_BUILD)/ci.txt; exit $$status

# --------------------------------------------------------------------------
# Full set, outside CI
# --------------------------------------------------------------------------
# 40 rounds on each channel and offset and 40 dropout runs (480 dropouts),
# on other seeds than the CI set. 1,280 acquisitions in 80 runs. 176
# switches, four delays of each data table and offset at backoff 8 over
# the one-pole channels and at backoffs 26 to 31 over the ideal channel at
# -50, 0 and +50 ppm. 37 stretch runs over the one-pole 0.7 and bench
# channels at both offsets, eight seeds each and the failing reset of
# release 2.4 at five phases, and eight runs of short resets. 452 peaky
# runs at both offsets: 100 seeds each of three short resets with 260
# symbols after each lock and of 16 with 24 over the one-pole 0.7
# channel, 6 seeds of each form over the one-pole 0.5 and bench channels,
# the known run of seed 4010 and the two top-level peaky cases. 833 runs,
# about 12 minutes on four workers.
sweep-lock:
	@mkdir -p $(LOCK_BUILD)
	timeout 3600 $(PYTHON) model/tools/lock_tests.py full --jobs 4 > $(LOCK_BUILD)/full.txt 2>&1; \
	  status=$$?; cat $(LOCK_BUILD)/full.txt; exit $$status
