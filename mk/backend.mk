# ------------------------------------------------------------------------------
# backend.mk
# Scan, clock tree, routing, GDS and hand-off views
# ------------------------------------------------------------------------------

# ==============================================================================
# Settings
# ==============================================================================
FLOW_DIR      ?= build/flow
BACKEND_DIR   ?= $(FLOW_DIR)
BACKEND_START ?= $(FLOW_DIR)/3_place.odb
VIEWS_DIR     ?= build/views
SCAN_SDC      ?= constraints/atvd_scan.sdc
SCAN_PORT_SDC ?= constraints/atvd_func_scan.sdc
KLAYOUT       ?= klayout

# Stages in order, each restarting from the database before it:
#   3_scan.odb  4_clock.odb  5_route.odb  5_eco1.odb  5_eco.odb  5_fanout.odb
#   5_eco3.odb  6_final.odb  6_final.gds

# ==============================================================================
# Content stamps
# ==============================================================================
# This file is read before flow.mk, so the lists are expanded only when used.
STAMP_scan   = $(FLOW_LIB) flow/atvd/scan.tcl $(FLOW_SDC)
STAMP_clock  = $(FLOW_LIB) flow/atvd/clock.tcl $(FLOW_SDC)
STAMP_route  = $(FLOW_LIB) flow/atvd/route.tcl $(FLOW_SDC)
STAMP_extract = $(FLOW_LIB) flow/atvd/extract.tcl flow/atvd/net_names.tcl
STAMP_eco    = $(FLOW_LIB) flow/lib/parasitics.tcl flow/atvd/eco.tcl flow/atvd/net_names.tcl $(FLOW_SDC) \
               $(SCAN_PORT_SDC)
STAMP_fanout = $(FLOW_LIB) flow/atvd/fanout.tcl
STAMP_final  = $(FLOW_LIB) flow/atvd/final.tcl flow/atvd/net_names.tcl $(FLOW_SDC)
STAMP_gds    = flow/atvd/gds.py
STAMP_views  = $(FLOW_LIB) flow/lib/parasitics.tcl flow/atvd/views.tcl $(FLOW_SDC) $(SCAN_PORT_SDC) \
               $(SCAN_SDC)

STAMP_VARS_scan   = $(STAMP_VARS_floorplan)
STAMP_VARS_clock  = $(STAMP_VARS_floorplan)
STAMP_VARS_route  = $(STAMP_VARS_floorplan)
STAMP_VARS_extract = $(STAMP_VARS_floorplan)
STAMP_VARS_eco    = $(STAMP_VARS_floorplan)
STAMP_VARS_fanout = $(STAMP_VARS_floorplan)
STAMP_VARS_final  = $(STAMP_VARS_floorplan)
STAMP_VARS_gds    = $(shell $(KLAYOUT) -v 2>/dev/null)
STAMP_VARS_views  = $(STAMP_VARS_floorplan)

# The flow's own rule serves when both trees are one.
ifneq ($(abspath $(BACKEND_DIR)),$(abspath $(FLOW_DIR)))
$(BACKEND_DIR)/stamps/%: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_$*) > $@.list
	@echo '$(STAMP_VARS_$*)' >> $@.list
	@sha256sum < $@.list > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

.PRECIOUS: $(BACKEND_DIR)/stamps/%
endif

# ==============================================================================
# Stages
# ==============================================================================
# Each stage runs $(1) from database $(2) into $(3), logged under $(4), with
# the further settings $(5).
define backend_stage
	@mkdir -p $(BACKEND_DIR)/logs
	$(5) FLOW_PREVIOUS=$(2) FLOW_SDC=$(FLOW_SDC) FLOW_DATABASE=$(3) FLOW_REPORTS=$(BACKEND_DIR)/reports \
	FLOW_THREADS=$(FLOW_THREADS) \
	$(FLOW_OPENROAD) $(1) > $(BACKEND_DIR)/logs/$(4).log 2>&1 \
	|| { tail -20 $(BACKEND_DIR)/logs/$(4).log; exit 1; }
endef

$(BACKEND_DIR)/3_scan.odb: $(BACKEND_START) $(BACKEND_DIR)/stamps/scan
	$(call backend_stage,flow/atvd/scan.tcl,$<,$@,3_scan)

$(BACKEND_DIR)/4_clock.odb: $(BACKEND_DIR)/3_scan.odb $(BACKEND_DIR)/stamps/clock
	$(call backend_stage,flow/atvd/clock.tcl,$<,$@,4_clock)

$(BACKEND_DIR)/5_route.odb: $(BACKEND_DIR)/4_clock.odb $(BACKEND_DIR)/stamps/route
	$(call backend_stage,flow/atvd/route.tcl,$<,$@,5_route)

# The routed database is extracted in a session of its own, since extraction
# drops the router's patches from the database it works on.
$(BACKEND_DIR)/5_route.spef: $(BACKEND_DIR)/5_route.odb $(BACKEND_DIR)/stamps/extract
	$(call backend_stage,flow/atvd/extract.tcl,$<,$@,5_extract,FLOW_SPEF=$@.tmp)
	mv -f $@.tmp $@

# The ECO runs three times: the second round repairs on an extraction of the
# first round's routes, and the third on an extraction of the fanout stage's
# database, after the clock buffers' split.
$(BACKEND_DIR)/5_eco1.odb: $(BACKEND_DIR)/5_route.odb $(BACKEND_DIR)/5_route.spef $(BACKEND_DIR)/stamps/eco
	$(call backend_stage,flow/atvd/eco.tcl,$<,$@,5_eco1,FLOW_SPEF=$(BACKEND_DIR)/5_route.spef \
	  FLOW_SCAN_PORT_SDC=$(SCAN_PORT_SDC) FLOW_ECO_ROUND=1 FLOW_STAGE=5_eco1 \
	  FLOW_PREVIOUS_DRC=$(BACKEND_DIR)/reports/5_route_drc.rpt)

$(BACKEND_DIR)/5_eco1.spef: $(BACKEND_DIR)/5_eco1.odb $(BACKEND_DIR)/stamps/extract
	$(call backend_stage,flow/atvd/extract.tcl,$<,$@,5_eco1_extract,FLOW_SPEF=$@.tmp)
	mv -f $@.tmp $@

$(BACKEND_DIR)/5_eco.odb: $(BACKEND_DIR)/5_eco1.odb $(BACKEND_DIR)/5_eco1.spef $(BACKEND_DIR)/stamps/eco
	$(call backend_stage,flow/atvd/eco.tcl,$<,$@,5_eco,FLOW_SPEF=$(BACKEND_DIR)/5_eco1.spef \
	  FLOW_SCAN_PORT_SDC=$(SCAN_PORT_SDC) FLOW_ECO_ROUND=2 FLOW_STAGE=5_eco \
	  FLOW_PREVIOUS_DRC=$(BACKEND_DIR)/reports/5_eco1_drc.rpt)

$(BACKEND_DIR)/5_fanout.odb: $(BACKEND_DIR)/5_eco.odb $(BACKEND_DIR)/stamps/fanout
	$(call backend_stage,flow/atvd/fanout.tcl,$<,$@,5_fanout,FLOW_STAGE=5_fanout \
	  FLOW_PREVIOUS_DRC=$(BACKEND_DIR)/reports/5_eco_drc.rpt)

$(BACKEND_DIR)/5_fanout.spef: $(BACKEND_DIR)/5_fanout.odb $(BACKEND_DIR)/stamps/extract
	$(call backend_stage,flow/atvd/extract.tcl,$<,$@,5_fanout_extract,FLOW_SPEF=$@.tmp)
	mv -f $@.tmp $@

$(BACKEND_DIR)/5_eco3.odb: $(BACKEND_DIR)/5_fanout.odb $(BACKEND_DIR)/5_fanout.spef $(BACKEND_DIR)/stamps/eco
	$(call backend_stage,flow/atvd/eco.tcl,$<,$@,5_eco3,FLOW_SPEF=$(BACKEND_DIR)/5_fanout.spef \
	  FLOW_SCAN_PORT_SDC=$(SCAN_PORT_SDC) FLOW_ECO_ROUND=3 FLOW_STAGE=5_eco3 \
	  FLOW_PREVIOUS_DRC=$(BACKEND_DIR)/reports/5_fanout_drc.rpt)

$(BACKEND_DIR)/6_final.odb: $(BACKEND_DIR)/5_eco3.odb $(BACKEND_DIR)/stamps/final
	$(call backend_stage,flow/atvd/final.tcl,$<,$@,6_final,FLOW_PREVIOUS_DRC=$(BACKEND_DIR)/reports/5_eco3_drc.rpt)

$(BACKEND_DIR)/6_final.gds: $(BACKEND_DIR)/6_final.odb $(BACKEND_DIR)/stamps/gds
	$(KLAYOUT) -b -zz -r flow/atvd/gds.py -rd def_file=$(BACKEND_DIR)/6_final.def \
	    -rd gds_file=$@ -rd lefs="$(FLOW_CELL_LEF) $(FLOW_SRAM_LEF)" \
	    > $(BACKEND_DIR)/logs/6_gds.log 2>&1 \
	|| { tail -20 $(BACKEND_DIR)/logs/6_gds.log; exit 1; }

$(BACKEND_DIR)/6_final.png: $(BACKEND_DIR)/6_final.odb
	klayout -b -r flow/image.py -rd def_file=$(BACKEND_DIR)/6_final.def \
	    -rd png_file=$@ -rd width=$(FLOW_IMAGE_PX) \
	    -rd lefs="$(FLOW_CELL_LEF) $(FLOW_SRAM_LEF)" > $(BACKEND_DIR)/logs/6_final_image.log 2>&1

$(BACKEND_DIR)/6_final_units.png: $(BACKEND_DIR)/6_final.odb flow/unit_image.py
	$(KLAYOUT) -b -r flow/unit_image.py -rd def_file=$(BACKEND_DIR)/6_final.def \
	    -rd png_file=$@ -rd width=$(FLOW_IMAGE_PX) \
	    -rd lefs="$(FLOW_CELL_LEF) $(FLOW_SRAM_LEF)" > $(BACKEND_DIR)/logs/6_final_units.log 2>&1 \
	|| { tail -20 $(BACKEND_DIR)/logs/6_final_units.log; exit 1; }

# ==============================================================================
# Hand-off views
# ==============================================================================
# Liberty and SPEF come from one session per corner, so that no corner's
# clock-to-output leaks into the other's model. Each SPEF carries the
# sign-off's RC of its corner, and the model is written from it.
$(VIEWS_DIR)/atvd_%.lib: $(BACKEND_DIR)/6_final.odb $(BACKEND_DIR)/stamps/views
	@mkdir -p $(VIEWS_DIR) $(BACKEND_DIR)/logs
	FLOW_PREVIOUS=$< FLOW_SDC=$(FLOW_SDC) FLOW_VIEWS=$(VIEWS_DIR) FLOW_VIEW=$* \
	FLOW_REPORTS=$(BACKEND_DIR)/reports \
	$(FLOW_OPENROAD) flow/atvd/views.tcl > $(BACKEND_DIR)/logs/7_views_$*.log 2>&1 \
	|| { tail -20 $(BACKEND_DIR)/logs/7_views_$*.log; exit 1; }

$(VIEWS_DIR)/atvd.lef: $(BACKEND_DIR)/6_final.odb $(BACKEND_DIR)/stamps/views
	@mkdir -p $(VIEWS_DIR) $(BACKEND_DIR)/logs
	FLOW_PREVIOUS=$< FLOW_SDC=$(FLOW_SDC) FLOW_VIEWS=$(VIEWS_DIR) FLOW_VIEW=abstract \
	FLOW_REPORTS=$(BACKEND_DIR)/reports \
	$(FLOW_OPENROAD) flow/atvd/views.tcl > $(BACKEND_DIR)/logs/7_views_abstract.log 2>&1 \
	|| { tail -20 $(BACKEND_DIR)/logs/7_views_abstract.log; exit 1; }

$(VIEWS_DIR)/atvd.gds: $(BACKEND_DIR)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# A mode's SDC is written from its sources with the mean clock arrival
# resolved on the routed block at both corners, so it reads both SPEF views.
# The functional view holds the scan ports' functional budgets as well.
VIEWS_SDC_func = $(FLOW_SDC) $(SCAN_PORT_SDC)
VIEWS_SDC_scan = $(SCAN_SDC)

$(VIEWS_DIR)/atvd_%.sdc: $(BACKEND_DIR)/6_final.odb $(VIEWS_DIR)/atvd_slow.lib $(VIEWS_DIR)/atvd_fast.lib \
                         $(BACKEND_DIR)/stamps/views
	@mkdir -p $(VIEWS_DIR) $(BACKEND_DIR)/logs
	FLOW_PREVIOUS=$< FLOW_VIEW_SDC="$(VIEWS_SDC_$*)" FLOW_VIEWS=$(VIEWS_DIR) FLOW_VIEW=$* \
	FLOW_REPORTS=$(BACKEND_DIR)/reports \
	$(FLOW_OPENROAD) flow/atvd/views.tcl > $(BACKEND_DIR)/logs/7_views_sdc_$*.log 2>&1 \
	|| { tail -20 $(BACKEND_DIR)/logs/7_views_sdc_$*.log; exit 1; }

# ==============================================================================
# Targets
# ==============================================================================
.PHONY: scan clock route eco fanout eco3 final gds views

scan:  $(BACKEND_DIR)/3_scan.odb
clock: $(BACKEND_DIR)/4_clock.odb
route: $(BACKEND_DIR)/5_route.odb
eco:   $(BACKEND_DIR)/5_eco.odb
fanout: $(BACKEND_DIR)/5_fanout.odb
eco3:  $(BACKEND_DIR)/5_eco3.odb
final: $(BACKEND_DIR)/6_final.odb $(BACKEND_DIR)/6_final.png
gds:   $(BACKEND_DIR)/6_final.gds
views: $(VIEWS_DIR)/atvd.gds $(VIEWS_DIR)/atvd.lef $(VIEWS_DIR)/atvd_slow.lib $(VIEWS_DIR)/atvd_fast.lib \
       $(VIEWS_DIR)/atvd_func.sdc $(VIEWS_DIR)/atvd_scan.sdc
