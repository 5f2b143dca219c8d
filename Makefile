# ==========================================================================
# Makefile  Build, test and implementation targets
# ==========================================================================

BUILD   ?= build
PYTHON  ?= python3
export PYTHONPATH := $(CURDIR)/model

.PHONY: all test lint

all: test

include $(sort $(wildcard mk/*.mk))
