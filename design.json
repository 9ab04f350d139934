{
  "top": "atvd",
  "files": [
    "rtl/atvd_pkg.sv",
    "rtl/video_tables_pkg.sv",
    "rtl/adc_capture.sv",
    "rtl/atvd.sv",
    "rtl/aud_out.sv",
    "rtl/audio_resampler.sv",
    "rtl/carrier_loop.sv",
    "rtl/cdc_fifo.sv",
    "rtl/channel_fir.sv",
    "rtl/channel_fir_rom.sv",
    "rtl/cic_decimator.sv",
    "rtl/clock_gate.sv",
    "rtl/cmixer.sv",
    "rtl/cordic_rotator.sv",
    "rtl/dc_remove.sv",
    "rtl/deemphasis.sv",
    "rtl/freq_detect.sv",
    "rtl/halfband_dec.sv",
    "rtl/if_agc.sv",
    "rtl/interp2.sv",
    "rtl/iq_correct.sv",
    "rtl/iq_lms.sv",
    "rtl/multiply_accumulate.sv",
    "rtl/nco.sv",
    "rtl/nyquist_filter.sv",
    "rtl/phase_detect.sv",
    "rtl/pi_filter.sv",
    "rtl/pipelined_multiplier.sv",
    "rtl/product_pair.sv",
    "rtl/rate_trim.sv",
    "rtl/reg_file.sv",
    "rtl/reg_port.sv",
    "rtl/resampler_rom.sv",
    "rtl/reset_ctrl.sv",
    "rtl/slot_buffer.sv",
    "rtl/sound_detect.sv",
    "rtl/sound_mixer.sv",
    "rtl/sound_path.sv",
    "rtl/sram_1p.sv",
    "rtl/sram_2p.sv",
    "rtl/sync_bit.sv",
    "rtl/sync_detect.sv",
    "rtl/sync_event.sv",
    "rtl/sync_reset.sv",
    "rtl/synctip_clamp.sv",
    "rtl/synctip_store.sv",
    "rtl/vid_out.sv",
    "rtl/wide_multiplier.sv",
    "rtl/window_mean.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_adc",
      "period_ns": 18.518,
      "target_ns": 18.518
    },
    {
      "port": "clk_vid",
      "period_ns": 37.037,
      "target_ns": 37.037
    },
    {
      "port": "clk_aud",
      "period_ns": 81.38,
      "target_ns": 81.38
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "atvd_tb",
    "files": [
      "tb/atvd_tb_pkg.sv",
      "tb/atvd_tb_clock.sv",
      "tb/atvd_tb_registers.sv",
      "tb/atvd_tb_adc.sv",
      "tb/atvd_tb_cvbs.sv",
      "tb/atvd_tb_audio.sv",
      "tb/atvd_tb_agc.sv",
      "tb/atvd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=restart +seed=2",
      "+test=resets +seed=3",
      "+test=chip_reset_adc_stopped +seed=4",
      "+test=valid_glitch +seed=5",
      "+test=regs +seed=6",
      "+test=standards +seed=7",
      "+test=signals +seed=10",
      "+test=ppm +seed=8",
      "+test=trim +seed=11",
      "+test=fifo_limits +seed=9",
      "+test=fifo_rates +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/atvd_model/chain.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/atvd_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}