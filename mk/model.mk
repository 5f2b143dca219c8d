# ==========================================================================
# model.mk  Lane model cases, figures and unit tests
# ==========================================================================

MODEL_BUILD := $(BUILD)/model

.PHONY: cases cases-write level-runs long-cases lock-runs model-figures test-model

test: test-model

# --------------------------------------------------------------------------
# Committed top-level cases
# --------------------------------------------------------------------------
cases:
	$(PYTHON) -m dmt.cases --check --out tests/cases

cases-write:
	$(PYTHON) -m dmt.cases --out tests/cases

# --------------------------------------------------------------------------
# Long runs, outside CI
# --------------------------------------------------------------------------
LONG_RUNS ?= converge full_load swap reconverge sfo_plus sfo_minus snapshot

long-cases:
	$(PYTHON) -m dmt.cases --long $(LONG_RUNS) --out $(MODEL_BUILD)/cases

# Copy test margins over three links and timing jumps at four backoffs
lock-runs:
	mkdir -p $(MODEL_BUILD)
	$(PYTHON) model/tools/lock_runs.py > $(MODEL_BUILD)/lock_runs.txt; \
	  status=$$?; cat $(MODEL_BUILD)/lock_runs.txt; exit $$status

# Steps of the received level at 2, 4 and 6 bits a tone
level-runs:
	mkdir -p $(MODEL_BUILD)
	$(PYTHON) model/tools/level_runs.py > $(MODEL_BUILD)/level_runs.txt; \
	  status=$$?; cat $(MODEL_BUILD)/level_runs.txt; exit $$status

model-figures:
	mkdir -p $(MODEL_BUILD)
	$(PYTHON) model/tools/figures.py > $(MODEL_BUILD)/figures.txt; \
	  status=$$?; cat $(MODEL_BUILD)/figures.txt; exit $$status

# --------------------------------------------------------------------------
# Unit tests
# --------------------------------------------------------------------------
# The committed cases are compared first, so a stale case fails here too.
test-model: cases
	$(PYTHON) -m pytest -q -p no:cacheprovider model/tests model/tools/test_chain.py
