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
	@echo "targets: ci signoff signoff-1.0 check-function model cases bench-local synth floorplan place"
	@echo "         check-floorplan scan clock route eco fanout final gds views $(OWN_CHECKS)"
	@echo "         base base-pins"

include $(sort $(wildcard mk/*.mk))

# ------------------------------------------------------------------------------
# Function checks that need only the sources
# ------------------------------------------------------------------------------
check-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff/function

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# The function checks and the flow to placement run side by side, the first
# on seven jobs and the second on eight threads.
ci:
	$(MAKE) -j 2 --output-sync=target ci-function ci-flow
	@echo "ci: 2 passed, 0 failed"

ci-function:
	$(MAKE) check-function SIGNOFF_JOBS=7

ci-flow:
	$(MAKE) place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_DIR)/3_place.odb --out build/signoff/early
	$(MAKE) check-floorplan FLOW_PRE_SCAN=1

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# The layout and the 1.0 layout that the frozen check compares it with are
# built side by side, every stage where its inputs changed. The sign-off
# command then runs every check, and each of the project's own checks follows.
# A failing own check is open, not failed, while signoff/pending has a row
# under its name.
OWN_CHECKS  := check-floorplan check-clocks check-resets check-macro-outputs \
               check-utilization check-current-density check-scan-shift check-xprop \
               check-views
SIGNOFF_ARGS ?=

# Runs configuration $(1) into $(2), logged as $(3), then the own checks with
# the settings $(4)
define signoff_run
	@mkdir -p build/signoff
	@status=0; \
	$(SIGNOFF) run $(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(2) 2>&1 | tee build/signoff/$(3).log || status=1; \
	verdict=$$(tail -n 1 build/signoff/$(3).log); \
	failed=0; open=0; passed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check $(4) > build/signoff/$(3)-$$check.log 2>&1; then \
	    passed=$$((passed + 1)); printf '%-24s pass\n' $$check; \
	  elif grep -q "^$$check[[:space:]]" signoff/pending 2>/dev/null; then \
	    open=$$((open + 1)); printf '%-24s open (signoff/pending)\n' $$check; \
	  else \
	    failed=$$((failed + 1)); printf '%-24s FAIL  build/signoff/%s-%s.log\n' $$check $(3) $$check; \
	  fi; \
	done; \
	echo "signoff: $$verdict"; \
	echo "own checks: $$passed passed, $$open open, $$failed failed"; \
	[ $$status = 0 ] && [ $$failed = 0 ]
endef

SIGNOFF_OUT ?= build/signoff/full

signoff:
	$(MAKE) -j 2 base final-views
	$(call signoff_run,$(CONFIG),$(SIGNOFF_OUT),full,FLOORPLAN_DB=$(BACKEND_DIR)/3_scan.odb)

final-views:
	$(MAKE) final gds views

.PHONY: help check-function ci ci-function ci-flow signoff final-views

