# ------------------------------------------------------------------------------
# Makefile
# Build, test and sign-off entry points for atvd
# ------------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
PYTHON       ?= python3
SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 12
CONFIG       := signoff/atvd.toml
export TMPDIR ?= /tmp

.DEFAULT_GOAL := help

help:
	@echo "targets: ci check-function model cases bench-local synth floorplan place check-floorplan scan clock route final gds views"

include $(sort $(wildcard mk/*.mk))

# ------------------------------------------------------------------------------
# Function checks that need only the sources
# ------------------------------------------------------------------------------

check-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci:
	$(MAKE) check-function
	$(MAKE) place
	$(SIGNOFF) run $(CONFIG) --early build/flow/3_place.odb --out build/signoff/early
	$(MAKE) check-floorplan FLOW_PRE_SCAN=1
	@echo "ci: 4 passed, 0 failed"

.PHONY: help check-function ci
