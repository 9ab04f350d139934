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
SIGNOFF_OUT        ?= build/signoff/full

# The specification's limits. The scripts accept tighter values only.
CHECKS_INSERTION_NS ?= 2.7
CHECKS_SKEW_NS      ?= 0.6
CHECKS_SLACK_MIN_NS ?= 0.0
CHECKS_LIMIT_SCALE  ?= 1.0

CHECKS_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CHECKS_CELL_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(FLOW_SRAM_LEF)

# Each report runs $(1) at corner $(2) into $(CHECKS_DIR)/$(3)_$(2).txt.
define checks_timing
	@mkdir -p $(CHECKS_DIR)/logs
	CHECK_DATABASE=$(CHECKS_DATABASE) CHECK_SPEF=$(CHECKS_SPEF) CHECK_SDC=$(CHECKS_SDC) CHECK_CORNER=$(2) \
	CHECK_REPORT=$(CHECKS_DIR)/$(3)_$(2).txt CHECK_INSERTION_NS=$(CHECKS_INSERTION_NS) \
	CHECK_SKEW_NS=$(CHECKS_SKEW_NS) CHECK_SLACK_MIN_NS=$(CHECKS_SLACK_MIN_NS) \
	$(FLOW_OPENROAD) $(1) > $(CHECKS_DIR)/logs/$(3)_$(2).log 2>&1 \
	&& cat $(CHECKS_DIR)/$(3)_$(2).txt \
	|| { tail -40 $(CHECKS_DIR)/logs/$(3)_$(2).log; touch $(CHECKS_DIR)/logs/$(3).failed; }
endef

# ==============================================================================
# Targets
# ==============================================================================
.PHONY: check-clocks check-resets check-utilization check-current-density check-macro-outputs

# The clock limits bind at the slow corner, and the fast corner is printed.
check-clocks:
	@rm -f $(CHECKS_DIR)/logs/clock_tree.failed
	$(call checks_timing,scripts/clock_tree_report.tcl,slow,clock_tree)
	$(call checks_timing,scripts/clock_tree_report.tcl,fast,clock_tree)
	@test ! -e $(CHECKS_DIR)/logs/clock_tree.failed

check-resets:
	@rm -f $(CHECKS_DIR)/logs/reset_timing.failed
	$(call checks_timing,scripts/reset_timing_report.tcl,slow,reset_timing)
	$(call checks_timing,scripts/reset_timing_report.tcl,fast,reset_timing)
	@test ! -e $(CHECKS_DIR)/logs/reset_timing.failed

# SRAM outputs against their pins' load and slew limits, at both corners
check-macro-outputs:
	@rm -f $(CHECKS_DIR)/logs/macro_outputs.failed
	$(call checks_timing,scripts/macro_output_report.tcl,slow,macro_outputs)
	$(call checks_timing,scripts/macro_output_report.tcl,fast,macro_outputs)
	@test ! -e $(CHECKS_DIR)/logs/macro_outputs.failed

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
