# ------------------------------------------------------------------------------
# eco.mk
# Release 1.1 build from the 1.0 sources and eco/
# ------------------------------------------------------------------------------

# ==============================================================================
# Settings
# ==============================================================================
ECO_COMMIT   := 45e7de3
ECO_BASE     ?= build/v1.0
ECO_DIR      ?= build/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_FLOW     := $(ECO_DIR)/flow
ECO_VIEWS    := $(ECO_DIR)/views
ECO_DESIGN   := $(ECO_DIR)/design.json
ECO_CONFIG   := signoff/atvd_eco.toml
ECO_SIGNOFF  ?= build/signoff/eco
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
BASE_THREADS ?= 8

# The 1.0 sources that the patches change or that the 1.1 benches read
ECO_SOURCES  := rtl tb tests model design.json Makefile mk

# Settings that point the flow, the views and the own checks at 1.1. Icarus
# needs the packages first, in design.json's order.
ECO_RTL_ORDER = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_RTL       = $(sort $(ECO_RTL_ORDER))
ECO_PINS     := eco/pins_1_0.tcl
ECO_VARS      = FLOW_DIR=$(ECO_FLOW) FLOW_RTL="$(ECO_RTL)" FLOW_PIN_PLACES=$(ECO_PINS) VIEWS_DIR=$(ECO_VIEWS) \
                CHECKS_DIR=$(ECO_DIR)/checks SIGNOFF_OUT=$(ECO_SIGNOFF) \
                SCAN_NETLIST=$(ECO_VIEWS)/atvd.v SCAN_SIM_DIR=$(ECO_DIR)/scan_sim \
                XPROP_RTL="$(ECO_RTL_ORDER)" XPROP_DIR=$(ECO_DIR)/xprop

.PHONY: base eco-pins eco-src eco-place eco-build eco-function eco-unit

# ==============================================================================
# 1.0 database
# ==============================================================================
# The 1.0 layout is rebuilt from its release commit in a worktree with a build
# tree of its own. Release 1.1 is compared with it for ports, pins and outline.
base:
	@if [ ! -e $(ECO_BASE)/.git ]; then \
	  git worktree add --detach $(ECO_BASE) $(ECO_COMMIT); \
	fi
	@head=$$(git -C $(ECO_BASE) rev-parse HEAD); \
	if [ "$$head" != "$$(git rev-parse $(ECO_COMMIT)^{commit})" ]; then \
	  echo "base: $(ECO_BASE) is at $$head, not $(ECO_COMMIT)"; exit 1; \
	fi
	$(MAKE) -C $(ECO_BASE) final FLOW_THREADS=$(BASE_THREADS)

# The pin placer follows the logic, so 1.1 takes the pin shapes of the 1.0
# layout from eco/pins_1_0.tcl, which this target writes from the rebuilt 1.0
# database.
eco-pins:
	FLOW_PREVIOUS=$(ECO_BASE)/build/flow/6_final.odb FLOW_PIN_PLACES=$(ECO_PINS) \
	$(FLOW_OPENROAD) flow/atvd/pin_places.tcl

# ==============================================================================
# Patched sources
# ==============================================================================
# The checkout's RTL, benches and model are release 1.0's. Every patch must
# apply in full, and the cases are generated again from the patched model.
# The benches run from the checkout's root, so each run names the copy's
# cases with +cases=DIR.
$(ECO_DIR)/stamps/src: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_PATCHES) mk/eco.mk; \
	   find $(ECO_SOURCES) -type f -not -path 'tests/cases/*' | LC_ALL=C sort | xargs sha256sum; } > $@.list
	@sha256sum < $@.list > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

.PRECIOUS: $(ECO_DIR)/stamps/src

$(ECO_DESIGN): $(ECO_DIR)/stamps/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_SOURCES) $(ECO_SRC)/
	rm -rf $(ECO_SRC)/tests/cases
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -d $(ECO_SRC) --batch --forward --reject-file=- < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && $(PYTHON) model/gen_cases.py --out tests/cases --taps $(NYQ_TAPS) > ../cases.log 2>&1 \
	|| { tail -20 $(ECO_DIR)/cases.log; exit 1; }
	$(PYTHON) -c 'import json, sys; \
	  root = sys.argv[1]; design = json.load(open(root + "/design.json")); \
	  moved = lambda paths: [root + "/" + path for path in paths]; \
	  design["files"] = moved(design["files"]); design["inc"] = moved(design["inc"]); \
	  design["bench"]["files"] = moved(design["bench"]["files"]); \
	  design["bench"]["inc"] = moved(design["bench"]["inc"]); \
	  design["bench"]["data"] = moved(design["bench"]["data"]); \
	  design["bench"]["plusargs"] = [f"{run} +cases={root}/tests/cases" for run in design["bench"]["plusargs"]]; \
	  design["model"] = root + "/" + design["model"]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_SRC) $@.tmp
	mv -f $@.tmp $@

eco-src: $(ECO_DESIGN)

# ==============================================================================
# Layout
# ==============================================================================
# The estimator change replaces about a tenth of the cells, too many to place
# in its old region, so 1.1 is built again from its RTL on the 1.0 floorplan
# script, whose outline, pins and macro places are fixed numbers.
eco-place: eco-src
	$(MAKE) place $(ECO_VARS)

eco-build: eco-src
	$(MAKE) final gds views $(ECO_VARS)

# ==============================================================================
# Function
# ==============================================================================
eco-function: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff/eco-function

# The unit testbenches of 1.1 run in the patched copy, e.g. make eco-unit UNIT=unit_frontend
UNIT ?= unit_frontend
eco-unit: eco-src
	$(MAKE) -C $(ECO_SRC) $(UNIT)
