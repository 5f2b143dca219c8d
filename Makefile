# ==========================================================================
# Makefile  Build, test and implementation targets
# ==========================================================================

BUILD   ?= build
PYTHON  ?= python3
export PYTHONPATH := $(CURDIR)/model

# Speed grade of every place and route, whole device and out of context,
# and of the hold bound
SPEED   ?= 7

# A stamp holds the hash of its inputs and is rewritten only when the hash
# changes. Stages that depend on a stamp are therefore redone for a change
# of content, never for a date alone, as in a checkout laid anew over an
# existing build folder. The optional third argument is text hashed with
# the files, for a setting such as the speed grade.
stamp = $(shell mkdir -p $(dir $(1)) && hash=$$( { cat $(2); printf '%s' '$(3)'; } | sha1sum | cut -d' ' -f1) \
          && { test "$$(cat $(1) 2>/dev/null)" = "$$hash" || echo "$$hash" > $(1); } && echo $(1))

.PHONY: all test lint

all: test

include $(sort $(wildcard mk/*.mk))
