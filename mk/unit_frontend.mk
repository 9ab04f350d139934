# ------------------------------------------------------------------------------
# unit_frontend.mk
# Front-end unit tests against the model
# ------------------------------------------------------------------------------

UNIT_FRONTEND_DIR   := build/unit/frontend
UNIT_FRONTEND_RTL   := rtl/dc_remove.sv rtl/iq_correct.sv rtl/pipelined_multiplier.sv \
                       rtl/halfband_dec.sv rtl/slot_buffer.sv
UNIT_FRONTEND_UNITS := dc_remove iq_correct halfband halfband_burst \
                       sync_bg sync_dk_jump sync_i sync_l sync_l_flat sync_mn sync_reserved sync_glitch \
                       sync_bg_field sync_dk_field sync_mn_field lms_bg_a2 lms_bg_line lms_dk_a2 lms_l_am \
                       lms_mn_fm store_lms lms_keep

# Sync detector, sync-tip store and estimator, with the PDK memory models
UNIT_FRONTEND_SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
UNIT_FRONTEND_SYNC  := rtl/atvd_pkg.sv rtl/sync_detect.sv rtl/pipelined_multiplier.sv \
                       rtl/synctip_store.sv rtl/sram_1p.sv rtl/iq_lms.sv rtl/wide_multiplier.sv
UNIT_FRONTEND_MACRO := $(UNIT_FRONTEND_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                       $(UNIT_FRONTEND_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                       $(UNIT_FRONTEND_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Start states of the registers and memories without reset: all ones and
# three random seeds, on the units that cover every module
UNIT_FRONTEND_STARTS      := ones 1 2 3
UNIT_FRONTEND_START_UNITS := dc_remove iq_correct halfband halfband_burst sync_bg sync_l store_lms lms_keep

.PHONY: unit_frontend unit_frontend_lint unit_frontend_rtl unit_frontend_start unit_frontend_lms \
        unit_frontend_flat

unit_frontend: unit_frontend_lint unit_frontend_rtl unit_frontend_start unit_frontend_lms unit_frontend_flat
	@echo "unit_frontend: passed"

unit_frontend_lint:
	for top in dc_remove iq_correct halfband_dec slot_buffer; do \
	  verilator --lint-only -Wall --top-module $$top $(UNIT_FRONTEND_RTL) || exit 1; \
	done
	for top in sync_detect synctip_store iq_lms; do \
	  verilator --lint-only -Wall -DFUNCTIONAL tests/unit/frontend/lint.vlt --top-module $$top \
	    $(UNIT_FRONTEND_SYNC) $(UNIT_FRONTEND_MACRO) || exit 1; \
	done
	mkdir -p $(UNIT_FRONTEND_DIR)
	for top in dc_remove iq_correct halfband_dec slot_buffer; do \
	  iverilog -g2012 -o $(UNIT_FRONTEND_DIR)/$$top.vvp -s $$top $(UNIT_FRONTEND_RTL) || exit 1; \
	done
	for top in sync_detect synctip_store iq_lms; do \
	  iverilog -g2012 -DFUNCTIONAL -o $(UNIT_FRONTEND_DIR)/$$top.vvp -s $$top \
	    $(UNIT_FRONTEND_SYNC) $(UNIT_FRONTEND_MACRO) || exit 1; \
	done

# RTL against the model, bit for bit
unit_frontend_rtl:
	$(PYTHON) tests/unit/frontend/run_frontend.py --work $(UNIT_FRONTEND_DIR) $(UNIT_FRONTEND_UNITS)

# The same benches from a random start, judged only after reset
unit_frontend_start:
	for start in $(UNIT_FRONTEND_STARTS); do \
	  case $$start in \
	    ones) options="--start ones" ;; \
	    *)    options="--start random --seed $$start" ;; \
	  esac; \
	  $(PYTHON) tests/unit/frontend/run_frontend.py --work $(UNIT_FRONTEND_DIR)/start $$options \
	    $(UNIT_FRONTEND_START_UNITS) || exit 1; \
	done

# Estimator convergence in the model (about two and a half minutes on three
# processes). The grey and bar pictures of every standard add about 40
# seconds on two processes, and --pictures runs them alone.
unit_frontend_lms:
	$(PYTHON) tests/unit/frontend/lms_convergence.py

# Flat sync tip and porch of every standard and line type in the model,
# against the training window (about 40 seconds)
unit_frontend_flat:
	$(PYTHON) tests/unit/frontend/flat_tip.py --check
