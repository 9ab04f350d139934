# ------------------------------------------------------------------------------
# flow.mk
# Implementation flow of atvd by stage
# ------------------------------------------------------------------------------

# ==============================================================================
# Settings
# ==============================================================================
FLOW_DIR      ?= build/flow
FLOW_THREADS  ?= 8
NYQ_TAPS      ?= 24
FLOW_SDC      ?= constraints/atvd_func.sdc
FLOW_OPENROAD ?= openroad -no_init -no_splash -exit
FLOW_IMAGE_PX ?= 1200

# Until scan insertion the floorplan check skips the chains only when asked.
FLOW_PRE_SCAN ?=

# Pin shapes of the frozen 1.0 layout
FLOW_PIN_PLACES ?= flow/atvd/pins_1_0.tcl

# The RTL list is design.json's where it exists.
ifndef FLOW_RTL
FLOW_RTL      := $(sort $(if $(wildcard design.json),\
                   $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),\
                   $(wildcard rtl/*.sv)))
endif

FLOW_LIB      := flow/lib/stage.tcl flow/atvd/setup.tcl
FLOW_SRAM_LEF := $(foreach size,2P_256x32 2P_512x16 1P_512x32 1P_256x32,\
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_$(size)_c2_bm_bist.lef)
FLOW_CELL_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
                 $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

# Stages in order, each restarting from the database before it:
#   1_synth.v  2_floorplan.odb  3_place.odb, then the stages after placement

# ==============================================================================
# Content stamps
# ==============================================================================
# A stage is redone when the content of its inputs changes, not their dates,
# because a fresh checkout beside a kept build tree has every source newer.
# The stamp is rewritten only when the hash differs.
STAMP_synth     := $(FLOW_RTL) flow/synth.tcl flow/atvd/setup.tcl
STAMP_floorplan := $(FLOW_LIB) flow/atvd/floorplan.tcl flow/atvd/pins.tcl flow/atvd/pdn.tcl $(FLOW_SDC)
STAMP_place     := $(FLOW_LIB) flow/atvd/place.tcl flow/atvd/pins.tcl $(FLOW_SDC) $(FLOW_PIN_PLACES)

STAMP_VARS_synth     := NYQ_TAPS=$(NYQ_TAPS) $(shell yosys -V 2>/dev/null)
STAMP_VARS_floorplan := $(shell openroad -version 2>/dev/null)
STAMP_VARS_place     := $(STAMP_VARS_floorplan)

$(FLOW_DIR)/stamps/%: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_$*) > $@.list
	@echo '$(STAMP_VARS_$*)' >> $@.list
	@sha256sum < $@.list > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

FORCE:

.PRECIOUS: $(FLOW_DIR)/stamps/%

# ==============================================================================
# Stages
# ==============================================================================
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/stamps/synth
	@mkdir -p $(FLOW_DIR)/logs
	FLOW_RTL="$(FLOW_RTL)" FLOW_PARAMS="NYQ_TAPS=$(NYQ_TAPS)" FLOW_NETLIST=$@ \
	FLOW_REPORTS=$(FLOW_DIR)/reports \
	yosys -c flow/synth.tcl > $(FLOW_DIR)/logs/1_synth.log 2>&1 \
	|| { tail -20 $(FLOW_DIR)/logs/1_synth.log; exit 1; }

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/stamps/floorplan
	@mkdir -p $(FLOW_DIR)/logs
	FLOW_NETLIST=$< FLOW_SDC=$(FLOW_SDC) FLOW_DATABASE=$@ FLOW_REPORTS=$(FLOW_DIR)/reports \
	$(FLOW_OPENROAD) flow/atvd/floorplan.tcl > $(FLOW_DIR)/logs/2_floorplan.log 2>&1 \
	|| { tail -20 $(FLOW_DIR)/logs/2_floorplan.log; exit 1; }

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/stamps/place
	@mkdir -p $(FLOW_DIR)/logs
	FLOW_PREVIOUS=$< FLOW_SDC=$(FLOW_SDC) FLOW_DATABASE=$@ FLOW_REPORTS=$(FLOW_DIR)/reports \
	FLOW_THREADS=$(FLOW_THREADS) FLOW_PIN_PLACES=$(FLOW_PIN_PLACES) \
	$(FLOW_OPENROAD) flow/atvd/place.tcl > $(FLOW_DIR)/logs/3_place.log 2>&1 \
	|| { tail -20 $(FLOW_DIR)/logs/3_place.log; exit 1; }

$(FLOW_DIR)/3_place.png: $(FLOW_DIR)/3_place.odb
	klayout -b -r flow/image.py -rd def_file=$(FLOW_DIR)/3_place.def \
	    -rd png_file=$(FLOW_DIR)/3_place.png -rd width=$(FLOW_IMAGE_PX) \
	    -rd lefs="$(FLOW_CELL_LEF) $(FLOW_SRAM_LEF)" > $(FLOW_DIR)/logs/3_place_image.log 2>&1

# ==============================================================================
# Targets
# ==============================================================================
.PHONY: synth floorplan place check-floorplan

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/3_place.png

# Sign-off checks the scan-inserted database, CI the placed one before scan.
FLOORPLAN_DB ?= $(FLOW_DIR)/3_place.odb

check-floorplan: $(FLOORPLAN_DB)
	FLOW_DATABASE=$< CHECK_PRE_SCAN=$(FLOW_PRE_SCAN) $(FLOW_OPENROAD) scripts/check_floorplan.tcl > $(FLOW_DIR)/logs/check_floorplan.log 2>&1 \
	|| { cat $(FLOW_DIR)/logs/check_floorplan.log; exit 1; }
	@cat $(FLOW_DIR)/logs/check_floorplan.log
