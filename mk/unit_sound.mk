# ------------------------------------------------------------------------------
# unit_sound.mk
# Sound path unit test against the model
# ------------------------------------------------------------------------------

VERILATOR        ?= verilator
IVERILOG         ?= iverilog
VVP              ?= vvp
UNIT_SOUND_DIR   := build/unit/sound
UNIT_SOUND_SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
UNIT_SOUND_RTL   := rtl/sound_path.sv rtl/sound_mixer.sv rtl/cordic_rotator.sv \
                    rtl/cic_decimator.sv rtl/channel_fir.sv rtl/channel_fir_rom.sv rtl/multiply_accumulate.sv \
                    rtl/sound_detect.sv rtl/deemphasis.sv rtl/audio_resampler.sv \
                    rtl/resampler_rom.sv rtl/rate_trim.sv rtl/sram_1p.sv
UNIT_SOUND_MACRO := $(UNIT_SOUND_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                    $(UNIT_SOUND_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                    $(UNIT_SOUND_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
UNIT_SOUND_CASES := bg dk i l mn reserved quiesce overload tight
UNIT_SOUND_BIN   := $(UNIT_SOUND_DIR)/tb_sound
UNIT_SOUND_CHECK := $(PYTHON) tests/unit/sound/check_trim.py

.PHONY: unit_sound unit_sound_lint unit_sound_model unit_sound_cases unit_sound_trim \
        unit_sound_four_state

unit_sound: unit_sound_lint unit_sound_model unit_sound_cases unit_sound_trim unit_sound_four_state
	@echo "unit_sound: passed"

unit_sound_lint:
	$(VERILATOR) --lint-only -Wall -DFUNCTIONAL tests/unit/sound/lint.vlt \
	  --top-module sound_path $(UNIT_SOUND_RTL) $(UNIT_SOUND_MACRO)

# Distortion per standard and the 1 s trim runs on the model alone
unit_sound_model:
	cd model && $(PYTHON) -m atvd_model.sound

$(UNIT_SOUND_BIN): $(UNIT_SOUND_RTL) tests/unit/sound/tb_sound.sv
	mkdir -p $(UNIT_SOUND_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -j 2 -DFUNCTIONAL -Wno-lint -Wno-style -Wno-fatal \
	  --top-module tb_sound -Mdir $(UNIT_SOUND_DIR)/obj -o ../tb_sound \
	  $(UNIT_SOUND_RTL) $(UNIT_SOUND_MACRO) tests/unit/sound/tb_sound.sv

# Bit-exact frames for every case
unit_sound_cases: $(UNIT_SOUND_BIN)
	$(PYTHON) tests/unit/sound/gen_sound_stimulus.py $(UNIT_SOUND_DIR)/cases $(UNIT_SOUND_CASES)
	for name in $(UNIT_SOUND_CASES); do \
	  $(UNIT_SOUND_BIN) +dir=$(UNIT_SOUND_DIR)/cases/$$name \
	    $$(cat $(UNIT_SOUND_DIR)/cases/$$name/config.txt) || exit 1; \
	done

# Trim against the model at nominal and +-200 ppm clk_aud, and across a
# clk_aud stop of 300000 cycles
unit_sound_trim: $(UNIT_SOUND_BIN)
	$(UNIT_SOUND_BIN) +zero_input +no_underflow +cycles=3000000 +ppm=0 +trim_log=$(UNIT_SOUND_DIR)/trim_nominal.log
	$(UNIT_SOUND_CHECK) $(UNIT_SOUND_DIR)/trim_nominal.log 1900 320 --expect-zero
	$(UNIT_SOUND_BIN) +zero_input +no_underflow +cycles=6000000 +ppm=200 +start_delay=150 \
	  +trim_log=$(UNIT_SOUND_DIR)/trim_fast.log
	$(UNIT_SOUND_CHECK) $(UNIT_SOUND_DIR)/trim_fast.log 1900 320 --expect-trim
	$(UNIT_SOUND_BIN) +zero_input +no_underflow +cycles=6000000 +ppm=-200 +start_delay=228 \
	  +trim_log=$(UNIT_SOUND_DIR)/trim_slow.log
	$(UNIT_SOUND_CHECK) $(UNIT_SOUND_DIR)/trim_slow.log 1900 320 --expect-trim
	$(UNIT_SOUND_BIN) +zero_input +no_underflow +cycles=6000000 +ppm=200 \
	  +aud_stop_at=2500000 +aud_stop_cycles=300000 +trim_log=$(UNIT_SOUND_DIR)/trim_restart.log
	$(UNIT_SOUND_CHECK) $(UNIT_SOUND_DIR)/trim_restart.log 1900 320 --expect-trim

# One case in four-state simulation: no unknown control output after reset
unit_sound_four_state:
	mkdir -p $(UNIT_SOUND_DIR)
	$(PYTHON) tests/unit/sound/gen_sound_stimulus.py $(UNIT_SOUND_DIR)/cases reserved
	$(IVERILOG) -g2012 -DFUNCTIONAL -s tb_sound -o $(UNIT_SOUND_DIR)/tb_sound.vvp \
	  $(UNIT_SOUND_RTL) $(UNIT_SOUND_MACRO) tests/unit/sound/tb_sound.sv
	$(VVP) -n $(UNIT_SOUND_DIR)/tb_sound.vvp +dir=$(UNIT_SOUND_DIR)/cases/reserved \
	  $$(cat $(UNIT_SOUND_DIR)/cases/reserved/config.txt) | tee $(UNIT_SOUND_DIR)/four_state.log
	grep -q '^PASS' $(UNIT_SOUND_DIR)/four_state.log
