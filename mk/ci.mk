# ==========================================================================
# ci.mk  Aggregate lint, test and fault targets
# ==========================================================================

UNIT_TESTS := test-fft test-eq test-pilot test-sync test-split test-link test-host test-monitor
UNIT_LINTS := lint-fft lint-eq lint-pilot lint-sync lint-split lint-link lint-monitor lint-top
UNIT_OOC   := ooc-fft ooc-eq ooc-pilot ooc-sync ooc-split ooc-link ooc-monitor ooc-host

.PHONY: lint test-units faults ci ooc

lint: $(UNIT_LINTS)

test-units: $(UNIT_TESTS)

# Out-of-context timing of every unit on the selected grade. Every unit runs
# even after another has failed, and the target fails if any did.
OOC_JOBS ?= 1

ooc:
	$(MAKE) --no-print-directory -k -j$(OOC_JOBS) -Otarget $(UNIT_OOC)

faults:
	$(PYTHON) tools/mutants.py run --jobs $(FAULT_JOBS)

# The longest stages start first. Synthesis and packing share the netlist,
# so they run in one worker.
CI_JOBS    ?= 4
FAULT_JOBS ?= 6

ci:
	@$(PYTHON) tools/ci_summary.py --jobs $(CI_JOBS) $(MAKE) BUILD=$(BUILD) -- \
	  faults test-top synth+pack lint+test-model+test-spectests test-jumps test-lock $(UNIT_TESTS) test-read-timing \
	  check-pins check-sync hold-cases
