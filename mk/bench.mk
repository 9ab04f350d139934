# ------------------------------------------------------------------------------
# bench.mk
# Local build and runs of the top-level testbench
# ------------------------------------------------------------------------------

BENCH_DIR    ?= build/bench
BENCH_JOBS   ?= 2
SRAM_MODELS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# The RTL list and the runs come from design.json
RTL_FILES    ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES  ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_RUNS   ?= $(shell $(PYTHON) -c 'import json; print("\n".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_PERIOD ?= 8.695

SRAM_FILES   := $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                $(SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                $(SRAM_MODELS)/RM_IHPSG13_2P_512x16_c2_bm_bist.v

# The clock gate wrapper instantiates the kit's sg13g2_slgcp_1
CELL_FILES   := $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
$(BENCH_DIR)/atvd_tb: $(RTL_FILES) $(BENCH_FILES) $(wildcard design.json)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL --top-module atvd_tb -j $(BENCH_JOBS) \
	  -Mdir $(BENCH_DIR)/obj -o ../atvd_tb \
	  $(CELL_FILES) $(SRAM_FILES) $(RTL_FILES) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
# Each run passes when its last line is BENCH PASS and no line says BENCH FAIL.
# Verilator's own closing lines start with a dash and are skipped.
bench-local: $(BENCH_DIR)/atvd_tb
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo "$$run" | tr ',' ' '); \
	  log=$(BENCH_DIR)/$$(echo "$$run" | tr -d '+' | tr '=,' '_-').log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/atvd_tb $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || true; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1 | grep -c '^BENCH PASS')" = 1 ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); printf '%-40s pass  %6.1f s\n' "$$args" $$seconds; \
	  else \
	    failed=$$((failed + 1)); printf '%-40s FAIL  %6.1f s  %s\n' "$$args" $$seconds \
	      "$$(grep -m 1 'BENCH FAIL' $$log || grep -v '^- ' $$log | tail -n 1)"; \
	  fi; \
	  grep '^FIGURE' $$log | sed 's/^/    /' || true; \
	done; \
	echo "bench-local: $$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

.PHONY: bench-local
