# ----------------------------------------------------------------------------
# unit_fifo.mk
# Reset, FIFO and restart unit benches with fault checks
# ----------------------------------------------------------------------------

UNIT_FIFO_DIR   := build/unit/fifo
UNIT_FIFO_SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
UNIT_FIFO_RTL   := sync_bit sync_reset sync_event cdc_fifo sram_2p adc_capture vid_out aud_out reset_ctrl
UNIT_FIFO_PDK   := $(UNIT_FIFO_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                   $(UNIT_FIFO_SRAM)/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
                   $(UNIT_FIFO_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
UNIT_FIFO_VFLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL

# Runs: simulator, bench, plusargs
UNIT_FIFO_RUNS := verilator:reset_ctrl_tb: \
                  icarus:reset_ctrl_tb: \
                  verilator:adc_fifo_tb:+seed=1 \
                  verilator:adc_fifo_tb:+seed=2 \
                  verilator:adc_fifo_tb:+seed=3 \
                  icarus:adc_fifo_tb:+seed=4 \
                  verilator:out_fifo_tb:+seed=1 \
                  verilator:out_fifo_tb:+seed=2 \
                  verilator:out_fifo_tb:+seed=3 \
                  verilator:out_fifo_tb:+seed=7+ppm=500 \
                  verilator:out_fifo_tb:+seed=7+ppm=-500 \
                  verilator:restart_tb:+seed=1+ratio=0 \
                  verilator:restart_tb:+seed=2+ratio=1 \
                  verilator:restart_tb:+seed=3+ratio=2 \
                  verilator:restart_tb:+seed=4+ratio=3

.PHONY: unit_fifo unit_fifo_runs unit_fifo_faults unit_fifo_tools

unit_fifo: unit_fifo_runs unit_fifo_faults
	@echo "unit_fifo: passed"

unit_fifo_tools:
	@command -v verilator >/dev/null 2>&1 || { echo "unit_fifo: verilator not found" >&2; exit 1; }
	@command -v iverilog >/dev/null 2>&1 || { echo "unit_fifo: iverilog not found" >&2; exit 1; }
	@test -f $(UNIT_FIFO_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v || { echo "unit_fifo: SRAM models not found under PDK_ROOT" >&2; exit 1; }

# ----------------------------------------------------------------------------
# Benches on the RTL as it stands
# ----------------------------------------------------------------------------
unit_fifo_runs: unit_fifo_tools
	@mkdir -p $(UNIT_FIFO_DIR)
	@for bench in reset_ctrl_tb adc_fifo_tb out_fifo_tb restart_tb; do \
	  src=tests/unit/fifo/$$bench.sv; \
	  [ $$bench = reset_ctrl_tb ] && src=tests/unit/reset/$$bench.sv; \
	  verilator $(UNIT_FIFO_VFLAGS) --top-module $$bench -Mdir $(UNIT_FIFO_DIR)/$$bench \
	    $$src $(addprefix rtl/,$(addsuffix .sv,$(UNIT_FIFO_RTL))) $(UNIT_FIFO_PDK) > $(UNIT_FIFO_DIR)/$$bench.build.log 2>&1 \
	    || { tail -20 $(UNIT_FIFO_DIR)/$$bench.build.log; echo "unit_fifo: $$bench did not build" >&2; exit 1; }; \
	  if [ $$bench = reset_ctrl_tb ] || [ $$bench = adc_fifo_tb ]; then \
	    iverilog -g2012 -DFUNCTIONAL -s $$bench -o $(UNIT_FIFO_DIR)/$$bench.vvp \
	      $$src $(addprefix rtl/,$(addsuffix .sv,$(UNIT_FIFO_RTL))) $(UNIT_FIFO_PDK) \
	      || { echo "unit_fifo: $$bench did not build in iverilog" >&2; exit 1; }; \
	  fi; \
	done
	@for run in $(UNIT_FIFO_RUNS); do \
	  tool=$${run%%:*}; rest=$${run#*:}; bench=$${rest%%:*}; args=$$(echo $${rest#*:} | tr '+' ' ' | sed 's/ / +/g'); \
	  log=$(UNIT_FIFO_DIR)/$$bench.$$tool$$(echo $$args | tr -d ' +=').log; \
	  if [ $$tool = verilator ]; then \
	    timeout 120 $(UNIT_FIFO_DIR)/$$bench/V$$bench $$args > $$log 2>&1; \
	  else \
	    timeout 120 vvp -n $(UNIT_FIFO_DIR)/$$bench.vvp $$args > $$log 2>&1; \
	  fi; \
	  grep -E '^(INFO|PASS|FAIL|ERROR)' $$log | grep -v '^INFO [0-9]' | tail -4; \
	  grep -q '^PASS' $$log && ! grep -q '^FAIL\|^ERROR' $$log \
	    || { echo "unit_fifo: $$bench $$tool $$args failed, see $$log" >&2; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Each deliberate fault must make its bench fail
# ----------------------------------------------------------------------------
unit_fifo_faults: unit_fifo_tools
	@mkdir -p $(UNIT_FIFO_DIR)/faults
	@grep -v '^#' tests/unit/fifo/faults.txt | grep -v '^\s*$$' | while IFS= read -r line; do \
	  name=$$(echo "$$line" | awk -F ' :: ' '{print $$1}'); \
	  bench=$$(echo "$$line" | awk -F ' :: ' '{print $$2}'); \
	  args=$$(echo "$$line" | awk -F ' :: ' '{print $$3}'); \
	  file=$$(echo "$$line" | awk -F ' :: ' '{print $$4}'); \
	  expr=$$(echo "$$line" | awk -F ' :: ' '{print $$5}'); \
	  dir=$(UNIT_FIFO_DIR)/faults/$$name; \
	  rm -rf $$dir; mkdir -p $$dir/rtl; \
	  for m in $(UNIT_FIFO_RTL); do cp rtl/$$m.sv $$dir/rtl/; done; \
	  perl -0pi -e "$$expr" $$dir/rtl/$$file; \
	  if cmp -s rtl/$$file $$dir/rtl/$$file; then echo "unit_fifo: fault $$name did not apply" >&2; exit 1; fi; \
	  src=tests/unit/fifo/$$bench.sv; \
	  [ $$bench = reset_ctrl_tb ] && src=tests/unit/reset/$$bench.sv; \
	  if [ $$bench = out_fifo_tb ] || [ $$bench = restart_tb ]; then \
	    verilator $(UNIT_FIFO_VFLAGS) --top-module $$bench -Mdir $$dir/obj $$src \
	      $(addprefix $$dir/rtl/,$(addsuffix .sv,$(UNIT_FIFO_RTL))) $(UNIT_FIFO_PDK) > $$dir/build.log 2>&1 \
	      || { echo "unit_fifo: fault $$name did not build" >&2; exit 1; }; \
	    timeout 120 $$dir/obj/V$$bench $$args < /dev/null > $$dir/run.log 2>&1; \
	  else \
	    iverilog -g2012 -DFUNCTIONAL -s $$bench -o $$dir/sim.vvp $$src \
	      $(addprefix $$dir/rtl/,$(addsuffix .sv,$(UNIT_FIFO_RTL))) $(UNIT_FIFO_PDK) > $$dir/build.log 2>&1 \
	      || { echo "unit_fifo: fault $$name did not build" >&2; exit 1; }; \
	    timeout 120 vvp -n $$dir/sim.vvp $$args < /dev/null > $$dir/run.log 2>&1; \
	  fi; \
	  if grep -q '^PASS' $$dir/run.log; then \
	    echo "unit_fifo: fault $$name was not caught by $$bench" >&2; exit 1; \
	  fi; \
	  grep -q '^FAIL' $$dir/run.log || { echo "unit_fifo: fault $$name run did not finish" >&2; exit 1; }; \
	  echo "unit_fifo: fault $$name caught: $$(grep -m1 '^ERROR\|^FAIL' $$dir/run.log)"; \
	done
