# ------------------------------------------------------------------------------
# unit_sound.mk
# Sound path unit test against the model
# ------------------------------------------------------------------------------

VERILATOR        ?= verilator
IVERILOG         ?= iverilog
VVP              ?= vvp
UNIT_SOUND_DIR   ?= build/unit/sound
UNIT_SOUND_SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
UNIT_SOUND_RTL   := rtl/sound_path.sv rtl/sound_mixer.sv rtl/cordic_rotator.sv \
                    rtl/cic_decimator.sv rtl/channel_fir.sv rtl/channel_fir_rom.sv rtl/multiply_accumulate.sv \
                    rtl/sound_detect.sv rtl/deemphasis.sv rtl/audio_resampler.sv \
                    rtl/resampler_rom.sv rtl/rate_trim.sv rtl/sram_1p.sv
UNIT_SOUND_MACRO := $(UNIT_SOUND_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                    $(UNIT_SOUND_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                    $(UNIT_SOUND_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
UNIT_SOUND_UNITS := sound_path sound_mixer cordic_rotator cic_decimator channel_fir channel_fir_rom \
                    multiply_accumulate sound_detect deemphasis audio_resampler resampler_rom rate_trim
UNIT_SOUND_CASES := bg dk i l mn reserved quiesce overload tight reset_dk reset_l
UNIT_SOUND_BIN   := $(UNIT_SOUND_DIR)/tb_sound
UNIT_SOUND_CHECK := $(PYTHON) tests/unit/sound/check_trim.py
UNIT_SOUND_FLAGS := --binary --timing --timescale 1ns/1ps -j 2 -DFUNCTIONAL -Wno-lint -Wno-style -Wno-fatal \
                    --x-initial unique --x-assign unique

# Start states of the registers and memories without reset: all ones and
# three random seeds, with the SRAM words filled to match
UNIT_SOUND_STARTS       := ones 1 2 3
UNIT_SOUND_START_CASES  := reserved reset_dk reset_l

.PHONY: unit_sound unit_sound_lint unit_sound_icarus unit_sound_model unit_sound_stimulus \
        unit_sound_cases unit_sound_start unit_sound_mutants unit_sound_trim unit_sound_four_state

unit_sound: unit_sound_lint unit_sound_icarus unit_sound_model unit_sound_cases unit_sound_start \
            unit_sound_mutants unit_sound_trim unit_sound_four_state
	@echo "unit_sound: passed"

# ------------------------------------------------------------------------------
# Static checks
# ------------------------------------------------------------------------------

unit_sound_lint:
	for top in $(UNIT_SOUND_UNITS); do \
	  $(VERILATOR) --lint-only -Wall -DFUNCTIONAL tests/unit/sound/lint.vlt \
	    --top-module $$top $(UNIT_SOUND_RTL) $(UNIT_SOUND_MACRO) || exit 1; \
	done

# Icarus must take every unit without a message, for the four-state runs
unit_sound_icarus:
	mkdir -p $(UNIT_SOUND_DIR)
	$(IVERILOG) -g2012 -DFUNCTIONAL -s sound_path -o $(UNIT_SOUND_DIR)/sound_path.vvp \
	  $(UNIT_SOUND_RTL) $(UNIT_SOUND_MACRO) 2>&1 | tee $(UNIT_SOUND_DIR)/icarus.log
	test ! -s $(UNIT_SOUND_DIR)/icarus.log

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

# Distortion per standard and the 1 s trim runs on the model alone
unit_sound_model:
	cd model && $(PYTHON) -m atvd_model.sound

unit_sound_stimulus:
	$(PYTHON) tests/unit/sound/gen_sound_stimulus.py $(UNIT_SOUND_DIR)/cases $(UNIT_SOUND_CASES)

# ------------------------------------------------------------------------------
# Verilator runs
# ------------------------------------------------------------------------------

$(UNIT_SOUND_BIN): $(UNIT_SOUND_RTL) tests/unit/sound/tb_sound.sv
	mkdir -p $(UNIT_SOUND_DIR)
	$(VERILATOR) $(UNIT_SOUND_FLAGS) --top-module tb_sound -Mdir $(UNIT_SOUND_DIR)/obj -o ../tb_sound \
	  $(UNIT_SOUND_RTL) $(UNIT_SOUND_MACRO) tests/unit/sound/tb_sound.sv

# Bit-exact frames for every case
unit_sound_cases: $(UNIT_SOUND_BIN) unit_sound_stimulus
	for name in $(UNIT_SOUND_CASES); do \
	  $(UNIT_SOUND_BIN) +dir=$(UNIT_SOUND_DIR)/cases/$$name \
	    $$(cat $(UNIT_SOUND_DIR)/cases/$$name/config.txt) || exit 1; \
	done

# Random start, at power-up and across a mid-run reset
unit_sound_start: $(UNIT_SOUND_BIN) unit_sound_stimulus
	for start in $(UNIT_SOUND_STARTS); do \
	  case $$start in \
	    ones) options="+verilator+rand+reset+1 +sram_fill=ones" ;; \
	    *)    options="+verilator+rand+reset+2 +verilator+seed+$$start +sram_fill=random +fill_seed=$$start" ;; \
	  esac; \
	  for name in $(UNIT_SOUND_START_CASES); do \
	    echo "start $$start, case $$name"; \
	    $(UNIT_SOUND_BIN) $$options +dir=$(UNIT_SOUND_DIR)/cases/$$name \
	      $$(cat $(UNIT_SOUND_DIR)/cases/$$name/config.txt) | grep -v '^- ' || exit 1; \
	  done; \
	done

# Each mutant brings back one way that state from before a reset reaches
# the audio, and the reset_dk case from a random start must catch it.
#   channel: channel filter taps beyond the written samples not forced to zero
#   history: resampler taps beyond the written samples not forced to zero
#   combs:   only two CIC outputs dropped after reset
#   phase:   mixer phase stepped with the sample, by the reset value of the word
UNIT_SOUND_MUTANTS := channel history combs phase

unit_sound_mutants: unit_sound_stimulus
	for mutant in $(UNIT_SOUND_MUTANTS); do \
	  folder=$(UNIT_SOUND_DIR)/mutant_$$mutant; \
	  mkdir -p $$folder/rtl; \
	  cp $(UNIT_SOUND_RTL) $$folder/rtl/; \
	  case $$mutant in \
	    channel) file=channel_fir.sv;     edit='s/? product_half : 16.sd0/? product_half : product_half/' ;; \
	    history) file=audio_resampler.sv; edit='s/? tap_sample : 16.sd0)/? tap_sample : tap_sample)/' ;; \
	    combs)   file=cic_decimator.sv;   edit='s/primed == 2.d3/primed >= 2'"'"'d2/' ;; \
	    phase)   file=sound_mixer.sv;     edit='s/if (advance) begin/if (in_valid) begin/' ;; \
	  esac; \
	  sed -i "$$edit" $$folder/rtl/$$file; \
	  if cmp -s $$folder/rtl/$$file rtl/$$file; then echo "mutant $$mutant: edit did not apply"; exit 1; fi; \
	  $(VERILATOR) $(UNIT_SOUND_FLAGS) --top-module tb_sound -Mdir $$folder/obj -o ../tb_sound \
	    $(addprefix $$folder/rtl/,$(notdir $(UNIT_SOUND_RTL))) $(UNIT_SOUND_MACRO) \
	    tests/unit/sound/tb_sound.sv > $$folder/build.log 2>&1 || { tail -20 $$folder/build.log; exit 1; }; \
	  $$folder/tb_sound +verilator+rand+reset+2 +verilator+seed+1 +sram_fill=random +fill_seed=1 \
	    +dir=$(UNIT_SOUND_DIR)/cases/reset_dk $$(cat $(UNIT_SOUND_DIR)/cases/reset_dk/config.txt) \
	    > $$folder/run.log 2>&1 && { echo "mutant $$mutant: not caught"; exit 1; }; \
	  grep -q '^ERROR: frame [0-9]' $$folder/run.log || { echo "mutant $$mutant: failed without a frame error"; tail -5 $$folder/run.log; exit 1; }; \
	  echo "mutant $$mutant: caught, $$(grep -c '^ERROR: frame [0-9]' $$folder/run.log) frame errors shown"; \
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

# ------------------------------------------------------------------------------
# Four-state run
# ------------------------------------------------------------------------------

# The SRAM words stay unknown here, so any read of them that reaches the
# audio shows as an unknown frame
unit_sound_four_state: unit_sound_stimulus
	$(IVERILOG) -g2012 -DFUNCTIONAL -s tb_sound -o $(UNIT_SOUND_DIR)/tb_sound.vvp \
	  $(UNIT_SOUND_RTL) $(UNIT_SOUND_MACRO) tests/unit/sound/tb_sound.sv
	for name in reserved reset_dk; do \
	  $(VVP) -n $(UNIT_SOUND_DIR)/tb_sound.vvp +dir=$(UNIT_SOUND_DIR)/cases/$$name \
	    $$(cat $(UNIT_SOUND_DIR)/cases/$$name/config.txt) | tee $(UNIT_SOUND_DIR)/four_state_$$name.log; \
	  grep -q '^PASS' $(UNIT_SOUND_DIR)/four_state_$$name.log || exit 1; \
	done
