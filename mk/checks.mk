# ------------------------------------------------------------------------------
# checks.mk
# Own checks of clocks, resets, loads, utilization and current
# ------------------------------------------------------------------------------

# ==============================================================================
# Settings
# ==============================================================================
CHECKS_DIR         ?= build/checks
CHECKS_DATABASE    ?= $(BACKEND_DIR)/6_final.odb
CHECKS_SPEF        ?= $(BACKEND_DIR)/6_final.spef
CHECKS_DEF         ?= $(BACKEND_DIR)/6_final.def
CHECKS_SDC         ?= constraints/atvd_func.sdc
CHECKS_FUNC_SDC    ?= constraints/atvd_func.sdc constraints/atvd_func_scan.sdc
CHECKS_SPEF_slow   ?= $(CHECKS_DIR)/corner_slow.spef
CHECKS_SPEF_fast   ?= $(CHECKS_DIR)/corner_fast.spef
SIGNOFF_OUT        ?= build/signoff/full

# The specification's limits. The scripts accept tighter values only.
CHECKS_INSERTION_NS ?= 2.7
CHECKS_SKEW_NS      ?= 0.6
CHECKS_SLACK_MIN_NS ?= 0.0
CHECKS_LIMIT_SCALE  ?= 1.0

CHECKS_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CHECKS_CELL_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(FLOW_SRAM_LEF)

# Corner parasitics
# The flow extracts nominal RC once. The timing reports read a copy of the
# SPEF with the sign-off's RC of the corner, because the nominal one reads the
# slow corner's recovery 0.26 ns too high.
CHECKS_TCLSH ?= tclsh

$(CHECKS_DIR)/corner_%.spef: $(CHECKS_SPEF) flow/lib/parasitics.tcl
	@mkdir -p $(@D)
	$(CHECKS_TCLSH) flow/lib/parasitics.tcl $< $* $@

# Each report runs $(1) at corner $(2) into $(CHECKS_DIR)/$(3)_$(2).txt.
define checks_timing
	@mkdir -p $(CHECKS_DIR)/logs
	CHECK_DATABASE=$(CHECKS_DATABASE) CHECK_SPEF=$(CHECKS_SPEF_$(2)) CHECK_SDC=$(CHECKS_SDC) CHECK_CORNER=$(2) \
	CHECK_REPORT=$(CHECKS_DIR)/$(3)_$(2).txt CHECK_INSERTION_NS=$(CHECKS_INSERTION_NS) \
	CHECK_SKEW_NS=$(CHECKS_SKEW_NS) CHECK_SLACK_MIN_NS=$(CHECKS_SLACK_MIN_NS) \
	$(FLOW_OPENROAD) $(1) > $(CHECKS_DIR)/logs/$(3)_$(2).log 2>&1 \
	&& cat $(CHECKS_DIR)/$(3)_$(2).txt \
	|| { tail -40 $(CHECKS_DIR)/logs/$(3)_$(2).log; touch $(CHECKS_DIR)/logs/$(3).failed; }
endef

# The path report at corner $(1) reads that corner's SPEF and every
# functional SDC.
define checks_paths
	@mkdir -p $(CHECKS_DIR)/logs
	CHECK_DATABASE=$(CHECKS_DATABASE) CHECK_SPEF=$(CHECKS_SPEF_$(1)) CHECK_SDC="$(CHECKS_FUNC_SDC)" \
	CHECK_CORNER=$(1) CHECK_REPORT=$(CHECKS_DIR)/worst_paths_$(1).txt \
	$(FLOW_OPENROAD) scripts/worst_paths.tcl > $(CHECKS_DIR)/logs/worst_paths_$(1).log 2>&1 \
	&& cat $(CHECKS_DIR)/worst_paths_$(1).txt \
	|| { tail -40 $(CHECKS_DIR)/logs/worst_paths_$(1).log; touch $(CHECKS_DIR)/logs/worst_paths.failed; }
endef

# ==============================================================================
# Targets
# ==============================================================================
.PHONY: check-clocks check-resets check-utilization check-current-density check-macro-outputs \
        worst-paths

# The clock limits bind at the slow corner, and the fast corner is printed.
check-clocks: $(CHECKS_SPEF_slow) $(CHECKS_SPEF_fast)
	@rm -f $(CHECKS_DIR)/logs/clock_tree.failed
	$(call checks_timing,scripts/clock_tree_report.tcl,slow,clock_tree)
	$(call checks_timing,scripts/clock_tree_report.tcl,fast,clock_tree)
	@test ! -e $(CHECKS_DIR)/logs/clock_tree.failed

check-resets: $(CHECKS_SPEF_slow) $(CHECKS_SPEF_fast)
	@rm -f $(CHECKS_DIR)/logs/reset_timing.failed
	$(call checks_timing,scripts/reset_timing_report.tcl,slow,reset_timing)
	$(call checks_timing,scripts/reset_timing_report.tcl,fast,reset_timing)
	@test ! -e $(CHECKS_DIR)/logs/reset_timing.failed

# SRAM outputs against their pins' load and slew limits, at both corners.
# The report scales the wire part itself, so it reads the nominal SPEF.
check-macro-outputs: CHECKS_SPEF_slow = $(CHECKS_SPEF)
check-macro-outputs: CHECKS_SPEF_fast = $(CHECKS_SPEF)
check-macro-outputs:
	@rm -f $(CHECKS_DIR)/logs/macro_outputs.failed
	$(call checks_timing,scripts/macro_output_report.tcl,slow,macro_outputs)
	$(call checks_timing,scripts/macro_output_report.tcl,fast,macro_outputs)
	@test ! -e $(CHECKS_DIR)/logs/macro_outputs.failed

# Setup is reported at the slow corner, hold at both.
worst-paths: $(CHECKS_SPEF_slow) $(CHECKS_SPEF_fast)
	@rm -f $(CHECKS_DIR)/logs/worst_paths.failed
	$(call checks_paths,slow)
	$(call checks_paths,fast)
	@test ! -e $(CHECKS_DIR)/logs/worst_paths.failed

check-utilization:
	@mkdir -p $(CHECKS_DIR)/logs
	CHECK_DATABASE=$(CHECKS_DATABASE) CHECK_REPORT=$(CHECKS_DIR)/utilization.txt \
	$(FLOW_OPENROAD) scripts/utilization_report.tcl > $(CHECKS_DIR)/logs/utilization.log 2>&1 \
	|| { tail -40 $(CHECKS_DIR)/logs/utilization.log; exit 1; }
	@cat $(CHECKS_DIR)/utilization.txt

# The currents are those of the sign-off ir check, on the same database.
check-current-density:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/current_density.py --tech-lef $(CHECKS_TECH_LEF) --cell-lef $(CHECKS_CELL_LEF) \
	    --def $(CHECKS_DEF) --current VDD=$(SIGNOFF_OUT)/ir/VDD.current.csv \
	    --current VSS=$(SIGNOFF_OUT)/ir/VSS.current.csv --limit-scale $(CHECKS_LIMIT_SCALE) \
	    --report $(CHECKS_DIR)/current_density.txt

# ==============================================================================
# Hand-off views
# ==============================================================================
# Each view is read back by the tool that consumes it, and the timing models
# are compared with the routed block, one corner a session, on that corner's
# SPEF of the views. The tolerance covers the linear interpolation of the
# models' load tables and the output wires that they lump into the load, a few
# ps each.
VIEWS_DIR                 ?= build/views
CHECKS_VIEWS_TOLERANCE_NS ?= 0.010
CHECKS_LAYER_MAP           = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

# Each step runs $(1) into $(CHECKS_DIR)/views_$(2), logged, and marks a failure.
define checks_views
	$(1) > $(CHECKS_DIR)/logs/views_$(2).log 2>&1 \
	|| { tail -20 $(CHECKS_DIR)/logs/views_$(2).log; touch $(CHECKS_DIR)/logs/views.failed; }
endef

.PHONY: check-views

check-views:
	@mkdir -p $(CHECKS_DIR)/logs
	@rm -f $(CHECKS_DIR)/views_* $(CHECKS_DIR)/logs/views.failed
	$(call checks_views,CHECK_VIEWS=$(VIEWS_DIR) CHECK_PART=abstract CHECK_REPORT=$(CHECKS_DIR)/views_abstract.txt \
	    CHECK_PINS=$(CHECKS_DIR)/views_pins.tsv $(FLOW_OPENROAD) scripts/views_readback.tcl,abstract)
	$(call checks_views,CHECK_VIEWS=$(VIEWS_DIR) CHECK_PART=netlist CHECK_REPORT=$(CHECKS_DIR)/views_netlist.txt \
	    CHECK_PINS=$(CHECKS_DIR)/views_pins.tsv $(FLOW_OPENROAD) scripts/views_readback.tcl,netlist)
	$(call checks_views,CHECK_VIEWS=$(VIEWS_DIR) CHECK_PART=parasitics CHECK_REPORT=$(CHECKS_DIR)/views_parasitics.txt \
	    CHECK_PINS=$(CHECKS_DIR)/views_pins.tsv $(FLOW_OPENROAD) scripts/views_readback.tcl,parasitics)
	$(call checks_views,$(KLAYOUT) -b -r scripts/views_gds.py -rd gds=$(VIEWS_DIR)/atvd.gds \
	    -rd pins=$(CHECKS_DIR)/views_pins.tsv -rd layer_map=$(CHECKS_LAYER_MAP) -rd design=atvd \
	    -rd report=$(CHECKS_DIR)/views_gds.txt,gds)
	$(call checks_views,CHECK_DATABASE=$(CHECKS_DATABASE) CHECK_CORNER=slow CHECK_SDC=$(VIEWS_DIR)/atvd_func.sdc \
	    CHECK_SPEF=$(VIEWS_DIR)/atvd_slow.spef CHECK_REPORT=$(CHECKS_DIR)/views_timing_slow.tsv \
	    $(FLOW_OPENROAD) scripts/views_timing.tcl,timing_slow)
	$(call checks_views,CHECK_DATABASE=$(CHECKS_DATABASE) CHECK_CORNER=fast CHECK_SDC=$(VIEWS_DIR)/atvd_func.sdc \
	    CHECK_SPEF=$(VIEWS_DIR)/atvd_fast.spef CHECK_REPORT=$(CHECKS_DIR)/views_timing_fast.tsv \
	    $(FLOW_OPENROAD) scripts/views_timing.tcl,timing_fast)
	$(call checks_views,$(PYTHON) scripts/views_compare.py --views $(VIEWS_DIR) --timing $(CHECKS_DIR) \
	    --tolerance-ns $(CHECKS_VIEWS_TOLERANCE_NS) --report $(CHECKS_DIR)/views_liberty.txt,liberty)
	@for report in abstract netlist parasitics gds liberty; do \
	  if [ -e $(CHECKS_DIR)/views_$$report.txt ]; then cat $(CHECKS_DIR)/views_$$report.txt; fi; \
	done
	@test ! -e $(CHECKS_DIR)/logs/views.failed
