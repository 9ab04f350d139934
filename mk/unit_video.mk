# ------------------------------------------------------------------------------
# unit_video.mk
# Carrier loop and video path unit tests against the model
# ------------------------------------------------------------------------------

VERILATOR        ?= verilator
IVERILOG         ?= iverilog
YOSYS            ?= yosys
UNIT_VIDEO_DIR   := build/unit/video
UNIT_VIDEO_CASES := $(UNIT_VIDEO_DIR)/cases
UNIT_VIDEO_TAPS  := 24 32 40 48
UNIT_VIDEO_FLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique

# Start states of the registers and memories without reset: all ones and
# three random seeds. Each bench judges outputs only after its reset.
UNIT_VIDEO_STARTS := ones 1 2 3

UNIT_VIDEO_PKG     := rtl/atvd_pkg.sv rtl/video_tables_pkg.sv rtl/product_pair.sv
UNIT_VIDEO_CARRIER := rtl/cmixer.sv rtl/nco.sv rtl/phase_detect.sv rtl/freq_detect.sv rtl/pi_filter.sv \
                      rtl/carrier_loop.sv
UNIT_VIDEO_BACK    := rtl/window_mean.sv rtl/if_agc.sv rtl/synctip_clamp.sv rtl/interp2.sv

# The PDK clock-gate cell has no simulation model that Verilator takes, so the
# unit benches use a latch model of the same wrapper.
UNIT_VIDEO_GATE    := tests/unit/video/clock_gate_model.sv

# Icarus compiles the real wrapper with the kit's cell models
UNIT_VIDEO_CELLS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                      $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: unit_video unit_video_lint unit_video_model unit_video_carrier unit_video_nyquist \
        unit_video_back unit_video_phase unit_video_checks unit_video_start unit_video_cells unit_video_tip

unit_video: unit_video_lint unit_video_model unit_video_carrier unit_video_nyquist unit_video_back \
            unit_video_phase unit_video_checks unit_video_start
	@echo "unit_video: passed"

# ------------------------------------------------------------------------------
# Lint and generated tables
# ------------------------------------------------------------------------------
unit_video_lint:
	$(PYTHON) model/gen_video_tables.py --check
	for top in carrier_loop nyquist_filter if_agc synctip_clamp interp2; do \
	  $(VERILATOR) --lint-only -Wall tests/unit/video/lint.vlt --top-module $$top \
	    $(UNIT_VIDEO_PKG) $(UNIT_VIDEO_CARRIER) rtl/nyquist_filter.sv $(UNIT_VIDEO_BACK) \
	    $(UNIT_VIDEO_GATE) || exit 1; \
	done
	mkdir -p $(UNIT_VIDEO_DIR)
	for top in carrier_loop nyquist_filter if_agc synctip_clamp interp2; do \
	  $(IVERILOG) -g2012 -o $(UNIT_VIDEO_DIR)/$$top.vvp -s $$top \
	    $(UNIT_VIDEO_PKG) $(UNIT_VIDEO_CARRIER) rtl/nyquist_filter.sv $(UNIT_VIDEO_BACK) rtl/clock_gate.sv \
	    $(UNIT_VIDEO_CELLS) || exit 1; \
	done

# ------------------------------------------------------------------------------
# Model: acquisition from line-frequency offsets, lock after a carrier step,
# the false lock that remains without the lock-loss detector, sync and carrier
# lock on L with its AM sound through the front end (about three and a half
# minutes on two processes), and on three processes acquisition with an
# uncorrected I/Q image in every standard (about 50 seconds), with an ADC
# offset from the reset and after lock (about 70 seconds), across the pull-in
# range (about 80 seconds) and SYNC_LOCK across both vertical intervals of L
# pictures (about 15 seconds)
# ------------------------------------------------------------------------------
# Every run goes ahead after a failed one, so that a listed miss in one run does
# not hide the result of the next.
unit_video_model:
	status=0; \
	$(PYTHON) tests/unit/video/check_carrier_model.py || status=1; \
	$(PYTHON) tests/unit/video/check_carrier_model.py --false-lock || status=1; \
	$(PYTHON) tests/unit/video/check_carrier_model.py --l-sound || status=1; \
	$(PYTHON) tests/unit/video/check_carrier_model.py --image || status=1; \
	$(PYTHON) tests/unit/video/check_carrier_model.py --offset || status=1; \
	$(PYTHON) tests/unit/video/check_carrier_model.py --pull-in || status=1; \
	$(PYTHON) tests/unit/video/check_carrier_model.py --l-bars || status=1; \
	exit $$status

# Sync-tip settling after carrier lock, 96 lines of each standard case. It
# prints a table and fails only when a case cannot be measured (about 35
# seconds).
unit_video_tip:
	$(PYTHON) tests/unit/video/tip_settling.py

$(UNIT_VIDEO_CASES)/info: tests/unit/video/gen_unit_cases.py tests/unit/video/tv_signal.py \
                          model/atvd_model/carrier.py model/atvd_model/video.py model/atvd_model/video_tables.py
	rm -rf $(UNIT_VIDEO_CASES)
	$(PYTHON) tests/unit/video/gen_unit_cases.py $(UNIT_VIDEO_CASES)
	ls $(UNIT_VIDEO_CASES) > $@

# ------------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------------
$(UNIT_VIDEO_DIR)/carrier/tb: $(UNIT_VIDEO_PKG) $(UNIT_VIDEO_CARRIER) tests/unit/video/tb_carrier_loop.sv
	mkdir -p $(UNIT_VIDEO_DIR)
	$(VERILATOR) $(UNIT_VIDEO_FLAGS) --top-module tb_carrier_loop -Mdir $(UNIT_VIDEO_DIR)/carrier -o tb \
	  $(UNIT_VIDEO_PKG) $(UNIT_VIDEO_CARRIER) tests/unit/video/tb_carrier_loop.sv

$(UNIT_VIDEO_DIR)/nyquist_%/tb: $(UNIT_VIDEO_PKG) rtl/nyquist_filter.sv tests/unit/video/tb_nyquist_filter.sv
	mkdir -p $(UNIT_VIDEO_DIR)
	$(VERILATOR) $(UNIT_VIDEO_FLAGS) --top-module tb_nyquist_filter -GNYQ_TAPS=$* \
	  -Mdir $(UNIT_VIDEO_DIR)/nyquist_$* -o tb \
	  $(UNIT_VIDEO_PKG) $(UNIT_VIDEO_GATE) rtl/nyquist_filter.sv tests/unit/video/tb_nyquist_filter.sv

$(UNIT_VIDEO_DIR)/back/tb: $(UNIT_VIDEO_PKG) $(UNIT_VIDEO_BACK) tests/unit/video/tb_video_back.sv
	mkdir -p $(UNIT_VIDEO_DIR)
	$(VERILATOR) $(UNIT_VIDEO_FLAGS) --top-module tb_video_back -Mdir $(UNIT_VIDEO_DIR)/back -o tb \
	  $(UNIT_VIDEO_PKG) $(UNIT_VIDEO_BACK) tests/unit/video/tb_video_back.sv

# Each run passes when its last line is PASS. The image cases carry a -1 dB,
# -5 degree imbalance in every standard, and the step case must drop a false
# lock on windows that carry a pull-back. The offset cases add a constant
# offset of 0.16 to 0.17 of the peak carrier, and the far case starts 60 kHz
# below nominal with the image.
UNIT_VIDEO_CARRIER_CASES := carrier_bg_line carrier_mn_small carrier_l_lines carrier_dk_zero \
                            carrier_bg_image carrier_dk_image carrier_i_image carrier_l_image \
                            carrier_mn_image carrier_bg_step carrier_bg_offset carrier_dk_offset \
                            carrier_bg_far

unit_video_carrier: $(UNIT_VIDEO_DIR)/carrier/tb $(UNIT_VIDEO_CASES)/info
	for name in $(UNIT_VIDEO_CARRIER_CASES); do \
	  $< +case=$(UNIT_VIDEO_CASES)/$$name > $(UNIT_VIDEO_DIR)/$$name.log; \
	  grep 'RESULT\|^PULL-BACK' $(UNIT_VIDEO_DIR)/$$name.log; \
	  grep -v '^- ' $(UNIT_VIDEO_DIR)/$$name.log | tail -n 1 | grep -qx PASS || exit 1; \
	done

unit_video_nyquist: $(foreach taps,$(UNIT_VIDEO_TAPS),$(UNIT_VIDEO_DIR)/nyquist_$(taps)/tb) $(UNIT_VIDEO_CASES)/info
	for taps in $(UNIT_VIDEO_TAPS); do \
	  for standard in 0 3 4; do \
	    log=$(UNIT_VIDEO_DIR)/nyquist_$${taps}_$${standard}.log; \
	    $(UNIT_VIDEO_DIR)/nyquist_$$taps/tb +case=$(UNIT_VIDEO_CASES)/nyquist_$${taps}_$$standard > $$log; \
	    grep RESULT $$log; \
	    grep -v '^- ' $$log | tail -n 1 | grep -qx PASS || exit 1; \
	  done; \
	done

unit_video_back: $(UNIT_VIDEO_DIR)/back/tb $(UNIT_VIDEO_CASES)/info
	for standard in 0 3 4; do \
	  $< +case=$(UNIT_VIDEO_CASES)/back_$$standard > $(UNIT_VIDEO_DIR)/back_$$standard.log; \
	  grep RESULT $(UNIT_VIDEO_DIR)/back_$$standard.log; \
	  grep -v '^- ' $(UNIT_VIDEO_DIR)/back_$$standard.log | tail -n 1 | grep -qx PASS || exit 1; \
	done

# Phase detector alone, at every level and both saturation limits
unit_video_phase: rtl/phase_detect.sv tests/unit/video/tb_phase_detect.sv
	mkdir -p $(UNIT_VIDEO_DIR)
	$(VERILATOR) $(UNIT_VIDEO_FLAGS) --top-module tb_phase_detect -Mdir $(UNIT_VIDEO_DIR)/phase -o tb \
	  rtl/phase_detect.sv tests/unit/video/tb_phase_detect.sv
	$(UNIT_VIDEO_DIR)/phase/tb > $(UNIT_VIDEO_DIR)/phase.log || true
	grep '^INFO\|^ERROR\|^tb_phase_detect' $(UNIT_VIDEO_DIR)/phase.log
	grep -v '^- ' $(UNIT_VIDEO_DIR)/phase.log | tail -n 1 | grep -qx 'BENCH PASS'

# The round-trip, quiesce and drop checks must fail on a bad input: a 7-cycle
# limit, a quiesce dropped while samples are in flight and a drop asked of a
# case that keeps its lock
unit_video_checks: $(UNIT_VIDEO_DIR)/carrier/tb $(UNIT_VIDEO_CASES)/info
	$< +case=$(UNIT_VIDEO_CASES)/carrier_dk_zero +round_trip_limit=7 > $(UNIT_VIDEO_DIR)/bad_round_trip.log
	grep -q '^ROUND TRIP: 8 cycles' $(UNIT_VIDEO_DIR)/bad_round_trip.log
	grep -v '^- ' $(UNIT_VIDEO_DIR)/bad_round_trip.log | tail -n 1 | grep -qx FAIL
	$< +case=$(UNIT_VIDEO_CASES)/carrier_dk_zero +quiesce_fault > $(UNIT_VIDEO_DIR)/bad_quiesce.log
	grep -q '^QUIESCE: loop state changed' $(UNIT_VIDEO_DIR)/bad_quiesce.log
	grep -v '^- ' $(UNIT_VIDEO_DIR)/bad_quiesce.log | tail -n 1 | grep -qx FAIL
	$< +case=$(UNIT_VIDEO_CASES)/carrier_bg_image +drop_wanted > $(UNIT_VIDEO_DIR)/bad_drop.log
	grep -q '^DROP: no lock dropped' $(UNIT_VIDEO_DIR)/bad_drop.log
	grep -v '^- ' $(UNIT_VIDEO_DIR)/bad_drop.log | tail -n 1 | grep -qx FAIL
	@echo "unit_video_checks: all three checks fired on bad input"

# ------------------------------------------------------------------------------
# Random start: every bench again from all ones and from three seeds
# ------------------------------------------------------------------------------
unit_video_start: $(UNIT_VIDEO_DIR)/carrier/tb $(UNIT_VIDEO_DIR)/back/tb \
                  $(foreach taps,$(UNIT_VIDEO_TAPS),$(UNIT_VIDEO_DIR)/nyquist_$(taps)/tb) $(UNIT_VIDEO_CASES)/info
	for start in $(UNIT_VIDEO_STARTS); do \
	  case $$start in \
	    ones) options=+verilator+rand+reset+1 ;; \
	    *)    options="+verilator+rand+reset+2 +verilator+seed+$$start" ;; \
	  esac; \
	  runs="carrier carrier_bg_line carrier carrier_mn_small carrier carrier_l_lines carrier carrier_dk_zero"; \
	  runs="$$runs back back_0 back back_3 back back_4"; \
	  for taps in $(UNIT_VIDEO_TAPS); do \
	    runs="$$runs nyquist_$$taps nyquist_$${taps}_0 nyquist_$$taps nyquist_$${taps}_3 nyquist_$$taps nyquist_$${taps}_4"; \
	  done; \
	  set -- $$runs; \
	  while [ $$# -gt 0 ]; do \
	    log=$(UNIT_VIDEO_DIR)/start_$${start}_$$2.log; \
	    $(UNIT_VIDEO_DIR)/$$1/tb +case=$(UNIT_VIDEO_CASES)/$$2 $$options > $$log; \
	    echo "start $$start: $$(grep RESULT $$log)"; \
	    grep -v '^- ' $$log | tail -n 1 | grep -qx PASS || exit 1; \
	    shift 2; \
	  done; \
	done

# ------------------------------------------------------------------------------
# Quick cell counts (typical library), one Yosys run per unit and tap count
# ------------------------------------------------------------------------------
unit_video_cells:
	mkdir -p $(UNIT_VIDEO_DIR)/cells
	for top in carrier_loop if_agc synctip_clamp interp2; do \
	  TOP=$$top NYQ_TAPS=32 REPORT=$(UNIT_VIDEO_DIR)/cells/$$top.rpt \
	    $(YOSYS) -q -c tests/unit/video/cells.tcl > $(UNIT_VIDEO_DIR)/cells/$$top.log 2>&1 || exit 1; \
	done
	for taps in $(UNIT_VIDEO_TAPS); do \
	  TOP=nyquist_filter NYQ_TAPS=$$taps REPORT=$(UNIT_VIDEO_DIR)/cells/nyquist_$$taps.rpt \
	    $(YOSYS) -q -c tests/unit/video/cells.tcl > $(UNIT_VIDEO_DIR)/cells/nyquist_$$taps.log 2>&1 || exit 1; \
	done
	for report in $(UNIT_VIDEO_DIR)/cells/*.rpt; do \
	  count=$$(awk '$$NF == "cells" { print $$1 }' $$report); \
	  [ -n "$$count" ] || { echo "no cell count in $$report"; exit 1; }; \
	  printf '%-24s %7s cells\n' $$(basename $$report .rpt) $$count; \
	done
