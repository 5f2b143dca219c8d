# ==========================================================================
# Makefile  Build, test and implementation targets
# ==========================================================================

BUILD   ?= build
PYTHON  ?= python3
export PYTHONPATH := $(CURDIR)/model

# A stamp holds the hash of its inputs and is rewritten only when the hash
# changes. Stages that depend on a stamp are therefore redone for a change
# of content, never for a date alone, as in a checkout laid anew over an
# existing build folder.
stamp = $(shell mkdir -p $(dir $(1)) && hash=$$(cat $(2) | sha1sum | cut -d' ' -f1) \
          && { test "$$(cat $(1) 2>/dev/null)" = "$$hash" || echo "$$hash" > $(1); } && echo $(1))

.PHONY: all test lint

all: test

include $(sort $(wildcard mk/*.mk))
