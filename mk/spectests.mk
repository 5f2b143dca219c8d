# ==========================================================================
# spectests.mk  Model tests written from the specification
# ==========================================================================

SPECTESTS_BUILD := $(BUILD)/spectests

.PHONY: test-spectests plant-spectests

# --------------------------------------------------------------------------
# Unit tests of the model
# --------------------------------------------------------------------------
# The time-out is the limit for this target, so a slow run fails.
test-spectests:
	mkdir -p $(SPECTESTS_BUILD)
	timeout 120 $(PYTHON) -m pytest -q -p no:cacheprovider tests/model \
	  --junitxml=$(SPECTESTS_BUILD)/results.xml

# --------------------------------------------------------------------------
# Planted faults, outside CI
# --------------------------------------------------------------------------
plant-spectests:
	mkdir -p $(SPECTESTS_BUILD)/plants
	$(PYTHON) tests/model/plant_check.py --out $(SPECTESTS_BUILD)/plants
