# ------------------------------------------------------------------------------
# own_sim.mk
# Scan shift and four-state reset simulations
# ------------------------------------------------------------------------------

SIM_JOBS        ?= 3

# ==============================================================================
# Scan shift
# ==============================================================================
SCAN_NETLIST    ?= build/views/atvd.v
SCAN_SIM_DIR    ?= build/scan_sim
SCAN_REPORT     ?= $(BACKEND_DIR)/reports/3_scan_chains.txt
SCAN_SEED       ?= 1

check-scan-shift:
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --work $(SCAN_SIM_DIR) \
	  --report $(SCAN_REPORT) --jobs $(SIM_JOBS) --seed $(SCAN_SEED)

# ==============================================================================
# Four-state reset
# ==============================================================================
XPROP_DIR       ?= build/xprop
XPROP_RTL       ?= $(RTL_FILES)
XPROP_TB        := tests/xprop/xprop_tb.sv
XPROP_RUNS      := normal adc_stopped
XPROP_WINDOW_US ?= 1000

# Icarus reports unsupported specify paths of the kit cells and wide
# sensitivity lists as "sorry", which change nothing here.
$(XPROP_DIR)/xprop_tb.vvp: $(XPROP_RTL) $(XPROP_TB) $(SRAM_FILES) $(CELL_FILES)
	@command -v iverilog > /dev/null || { echo "check-xprop: iverilog not found"; exit 1; }
	@mkdir -p $(XPROP_DIR)
	iverilog -g2012 -DFUNCTIONAL -s xprop_tb -o $@ \
	  $(CELL_FILES) $(SRAM_FILES) $(XPROP_RTL) $(XPROP_TB) > $(XPROP_DIR)/build.log 2>&1 \
	  || { grep -v 'sorry:' $(XPROP_DIR)/build.log | tail -30; exit 1; }

check-xprop: $(XPROP_DIR)/xprop_tb.vvp
	@command -v vvp > /dev/null || { echo "check-xprop: vvp not found"; exit 1; }
	@for run in $(XPROP_RUNS); do \
	  ( start=$$(date +%s); \
	    vvp -n $< +run=$$run +window_us=$(XPROP_WINDOW_US) > $(XPROP_DIR)/$$run.log 2>&1; \
	    echo "seconds $$(( $$(date +%s) - start ))" >> $(XPROP_DIR)/$$run.log ) & \
	done; wait
	@failed=0; \
	printf '%-12s %10s %8s %8s %8s  %s\n' run window_us control data idle result; \
	for run in $(XPROP_RUNS); do \
	  log=$(XPROP_DIR)/$$run.log; \
	  counts=$$(sed -n 's/.*control outputs unknown \([0-9]*\), data outputs unknown \([0-9]*\), strobes never high \([0-9]*\).*/\1 \2 \3/p' $$log); \
	  if [ -n "$$counts" ] && grep -q '^XPROP PASS' $$log && ! grep -q 'XPROP FAIL' $$log; then \
	    result=pass; \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  set -- $${counts:-- - -}; \
	  printf '%-12s %10s %8s %8s %8s  %s (%s s)\n' $$run $(XPROP_WINDOW_US) $$1 $$2 $$3 $$result \
	    "$$(sed -n 's/^seconds //p' $$log)"; \
	done; \
	echo "control: unknown control outputs; data: unknown data outputs (in reset, or while valid); idle: strobes never high"; \
	echo "check-xprop: $$failed of $(words $(XPROP_RUNS)) runs failed, logs in $(XPROP_DIR)"; \
	[ $$failed = 0 ]

.PHONY: check-scan-shift check-xprop
