# ------------------------------------------------------------------------------
# unit_trim.mk
# Audio rate trim unit benches with fault checks
# ------------------------------------------------------------------------------

VERILATOR       ?= verilator
UNIT_TRIM_DIR   := build/unit/trim
UNIT_TRIM_SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
UNIT_TRIM_FLAGS := --binary --timing --timescale 1ns/1ps -j 2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
                   --x-initial unique --x-assign unique
UNIT_TRIM_FIFO  := rtl/sync_bit.sv rtl/sram_2p.sv rtl/cdc_fifo.sv rtl/rate_trim.sv \
                   $(UNIT_TRIM_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                   $(UNIT_TRIM_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: unit_trim unit_trim_rate unit_trim_faults unit_trim_fifo

unit_trim: unit_trim_rate unit_trim_faults unit_trim_fifo
	@echo "unit_trim: passed"

# ------------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------------
$(UNIT_TRIM_DIR)/tb_rate_trim: rtl/rate_trim.sv tests/unit/trim/tb_rate_trim.sv
	mkdir -p $(UNIT_TRIM_DIR)
	$(VERILATOR) $(UNIT_TRIM_FLAGS) --top-module tb_rate_trim -Mdir $(UNIT_TRIM_DIR)/rate_obj -o ../tb_rate_trim \
	  rtl/rate_trim.sv tests/unit/trim/tb_rate_trim.sv > $(UNIT_TRIM_DIR)/rate_build.log 2>&1 \
	  || { tail -20 $(UNIT_TRIM_DIR)/rate_build.log; exit 1; }

$(UNIT_TRIM_DIR)/tb_trim_fifo: $(UNIT_TRIM_FIFO) tests/unit/trim/tb_trim_fifo.sv
	mkdir -p $(UNIT_TRIM_DIR)
	$(VERILATOR) $(UNIT_TRIM_FLAGS) --top-module tb_trim_fifo -Mdir $(UNIT_TRIM_DIR)/fifo_obj -o ../tb_trim_fifo \
	  $(UNIT_TRIM_FIFO) tests/unit/trim/tb_trim_fifo.sv > $(UNIT_TRIM_DIR)/fifo_build.log 2>&1 \
	  || { tail -20 $(UNIT_TRIM_DIR)/fifo_build.log; exit 1; }

# Each run passes when its last line is BENCH PASS; Verilator's closing lines
# start with a dash
unit_trim_rate: $(UNIT_TRIM_DIR)/tb_rate_trim
	$< > $(UNIT_TRIM_DIR)/rate.log
	grep '^tb_rate_trim' $(UNIT_TRIM_DIR)/rate.log
	grep -v '^- ' $(UNIT_TRIM_DIR)/rate.log | tail -n 1 | grep -qx 'BENCH PASS'

unit_trim_fifo: $(UNIT_TRIM_DIR)/tb_trim_fifo
	$< > $(UNIT_TRIM_DIR)/fifo.log || true
	grep '^INFO\|^ERROR\|^tb_trim_fifo' $(UNIT_TRIM_DIR)/fifo.log
	grep -v '^- ' $(UNIT_TRIM_DIR)/fifo.log | tail -n 1 | grep -qx 'BENCH PASS'

# ------------------------------------------------------------------------------
# Each deliberate fault in a copy of rate_trim must fail the rate bench
# ------------------------------------------------------------------------------
#   mean_rounded       block mean rounded instead of truncated
#   band_offset        distance above the band measured from BAND - 2
#   limit_low          upper limit one LSB short
#   logical_shift      halving without sign extension
#   overflow_kept      a fifth write overwrites the oldest stamp in place
#   resync_off         no quiet resync
#   resync_oldest      resync keeps the oldest stamps
#   resync_block_kept  resync keeps the partial block sum
#   block_seven        block closed after seven reads
UNIT_TRIM_FAULTS := mean_rounded band_offset limit_low logical_shift overflow_kept \
                    resync_off resync_oldest resync_block_kept block_seven

unit_trim_faults:
	for fault in $(UNIT_TRIM_FAULTS); do \
	  folder=$(UNIT_TRIM_DIR)/fault_$$fault; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  cp rtl/rate_trim.sv $$folder/; \
	  case $$fault in \
	    mean_rounded)      edit='s/mean <= block_total\[18:3\];/mean <= 16'"'"'((block_total + 19'"'"'d4) >> 3);/' ;; \
	    band_offset)       edit='s/excess - 17'"'"'\(BAND\) : 17'"'"'sd0/excess - 17'"'"'(BAND - 2) : 17'"'"'sd0/' ;; \
	    limit_low)         edit='s/trim <= 16'"'"'\(LIMIT\);/trim <= 16'"'"'(LIMIT - 1);/' ;; \
	    logical_shift)     edit='s/outside >>> 1/outside >> 1/' ;; \
	    overflow_kept)     edit='s/if \(pop \|\| overflow\) begin/if (pop) begin/' ;; \
	    resync_off)        edit='s/assign resync = quiet == 4'"'"'d15 &&/assign resync = 1'"'"'b0 \&\&/' ;; \
	    resync_oldest)     edit='s/head  <= head \+ \(count\[1:0\] - wr_count\[1:0\]\);/head <= head;/' ;; \
	    resync_block_kept) edit='s/(if \(resync\) begin\n\s+block_count <= '"'"'0;\n\s+)block_sum   <= '"'"'0;/$$1/' ;; \
	    block_seven)       edit='s/block_done <= pop && block_count == 3'"'"'d7;/block_done <= pop \&\& block_count == 3'"'"'d6;/' ;; \
	  esac; \
	  perl -0pi -e "$$edit" $$folder/rate_trim.sv; \
	  if cmp -s rtl/rate_trim.sv $$folder/rate_trim.sv; then echo "fault $$fault: edit did not apply"; exit 1; fi; \
	  $(VERILATOR) $(UNIT_TRIM_FLAGS) --top-module tb_rate_trim -Mdir $$folder/obj -o ../tb_rate_trim \
	    $$folder/rate_trim.sv tests/unit/trim/tb_rate_trim.sv > $$folder/build.log 2>&1 \
	    || { tail -20 $$folder/build.log; exit 1; }; \
	  $$folder/tb_rate_trim > $$folder/run.log 2>&1 || true; \
	  grep -v '^- ' $$folder/run.log | tail -n 1 | grep -qx 'BENCH FAIL' \
	    || { echo "fault $$fault: not caught"; exit 1; }; \
	  echo "fault $$fault: caught, $$(grep -m 1 '^ERROR' $$folder/run.log)"; \
	done
