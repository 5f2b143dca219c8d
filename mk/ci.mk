# ==========================================================================
# ci.mk  Aggregate lint, test and fault targets
# ==========================================================================

UNIT_TESTS := test-fft test-eq test-pilot test-sync test-split test-link test-host test-monitor
UNIT_LINTS := lint-fft lint-eq lint-pilot lint-sync lint-split lint-link lint-monitor lint-top

.PHONY: lint test-units faults ci

lint: $(UNIT_LINTS)

test-units: $(UNIT_TESTS)

faults:
	$(PYTHON) tools/mutants.py run

ci:
	@$(PYTHON) tools/ci_summary.py $(MAKE) BUILD=$(BUILD) -- \
	  lint test-model test-spectests $(UNIT_TESTS) test-top check-pins synth pack hold-cases faults
