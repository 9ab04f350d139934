// ----------------------------------------------------------------------------
// atvd.sv
// Multistandard analog TV demodulator top level
// ----------------------------------------------------------------------------
// Unused FIFO status pins are left open
/* verilator lint_off PINCONNECTEMPTY */
module atvd
  import atvd_pkg::*;
#(
  parameter int NYQ_TAPS = 24
) (
  input  logic        clk_dsp,
  input  logic        clk_adc,
  input  logic        clk_vid,
  input  logic        clk_aud,
  input  logic        rst_n,
  input  logic        valid_clk_adc,
  input  logic        valid_clk_vid,
  input  logic        valid_clk_aud,

  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,
  input  logic        adc_valid,
  input  logic        adc_ovr,

  output logic [9:0]  agc_gain,
  output logic        agc_strobe,

  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  input  logic        reg_write,
  input  logic        reg_req,
  output logic [15:0] reg_rdata,
  output logic        reg_ack,

  output logic [9:0]  cvbs_data,
  output logic        cvbs_valid,
  output logic        cvbs_sync,

  output logic [15:0] aud_ch1,
  output logic [15:0] aud_ch2,
  output logic        aud_strobe,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in_dsp,
  input  logic        scan_in_adc,
  input  logic        scan_in_vid,
  input  logic        scan_in_aud,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out_dsp,
  output logic        scan_out_adc,
  output logic        scan_out_vid,
  output logic        scan_out_aud
);

  // --------------------------------------------------------------------------
  // Signals
  // --------------------------------------------------------------------------
  // Resets. Domain resets also enter synchronizers and run flags as data.
  /* verilator lint_off SYNCASYNCNET */
  logic [REGIONS-1:0] rst_dsp_n;
  logic               rst_reg_n;
  logic               rst_keep_n;
  logic               rst_fifo_dsp_n;
  logic               rst_adc_n;
  logic               rst_vid_n;
  logic               rst_aud_n;
  logic               rst_fifo_adc_n;
  logic               rst_fifo_vid_n;
  logic               rst_fifo_aud_n;
  logic               dsp_quiesce;
  /* verilator lint_on SYNCASYNCNET */

  // Registers
  logic               access_write;
  logic [7:0]         access_addr;
  logic [15:0]        access_wdata;
  logic [15:0]        read_data;
  logic               soft_reset_dsp;
  logic               soft_reset_dsp_clear;
  logic               soft_reset_adc;
  logic               soft_reset_vid;
  logic               soft_reset_aud;
  logic [2:0]         standard;
  logic               lms_enable;
  logic               carrier_enable;
  logic               agc_enable;
  logic               sound_enable;
  logic               adc_drop_event;
  logic               cvbs_slip_event;

  // ADC FIFO
  logic               adc_wr_valid;
  logic [31:0]        adc_wr_data;
  logic               adc_wr_discard;
  logic               fe_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]        fe_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Front end
  logic               dc_valid;
  logic signed [15:0] dc_out_i;
  logic signed [15:0] dc_out_q;
  logic signed [15:0] dc_i;
  logic signed [15:0] dc_q;
  logic               iq_valid;
  logic signed [15:0] iq_i;
  logic signed [15:0] iq_q;
  logic               hb1_valid;
  logic signed [15:0] hb1_i;
  logic signed [15:0] hb1_q;
  logic               hb2_valid;
  logic signed [15:0] hb2_i;
  logic signed [15:0] hb2_q;
  logic               slot_valid;
  logic signed [15:0] slot_i;
  logic signed [15:0] slot_q;

  // Sync flags
  logic               flags_valid;
  logic               flag_window;
  logic               flag_line_start;
  logic               flag_capture;
  logic               flag_capture_last;
  logic               flag_level_ok;
  logic               sync_lock;

  // Sync-tip store and estimator
  logic               store_filled;
  logic               store_read_en;
  logic [7:0]         store_read_addr;
  logic               store_read_valid;
  logic signed [15:0] store_read_i;
  logic signed [15:0] store_read_q;
  logic               weight_load;
  logic [9:0]         weight_index;
  logic signed [15:0] weight_re;
  logic signed [15:0] weight_im;
  logic               lms_active;

  // Carrier loop
  logic               bb_valid;
  logic signed [15:0] bb_i;
  logic signed [15:0] bb_q;
  logic               bb_window;
  logic               bb_line_start;
  logic               carrier_lock;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [23:0] carrier_freq;
  /* verilator lint_on UNUSEDSIGNAL */

  // Video path
  logic               vid_valid;
  logic signed [15:0] vid;
  logic               vid_window;
  logic               vid_line_start;
  logic               clamp_valid;
  logic signed [15:0] clamp;
  logic               clamp_sync;
  logic               cvbs_wr_valid;
  logic [9:0]         cvbs_wr_data;
  logic               cvbs_wr_sync;
  logic               cvbs_wr_discard;
  logic               cvbs_wr_skip;
  logic               adc_read_phase;
  logic               cvbs_rd_en;
  logic               cvbs_rd_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]        cvbs_rd_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]         cvbs_rd_count;
  logic               cvbs_rd_armed;

  // Sound path
  logic               aud_wr_valid;
  logic [31:0]        aud_wr_data;
  logic [8:0]         aud_wr_count;
  logic               aud_wr_read_seen;
  logic               aud_wr_discard;
  logic signed [15:0] aud_trim;
  logic               aud_rd_en;
  logic               aud_rd_valid;
  logic [31:0]        aud_rd_data;
  logic [8:0]         aud_rd_count;
  logic               aud_rd_armed;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  reset_ctrl u_reset (
    .clk_dsp              (clk_dsp),
    .clk_adc              (clk_adc),
    .clk_vid              (clk_vid),
    .clk_aud              (clk_aud),
    .rst_n                (rst_n),
    .valid_clk_adc        (valid_clk_adc),
    .valid_clk_vid        (valid_clk_vid),
    .valid_clk_aud        (valid_clk_aud),
    .test_mode            (test_mode),
    .soft_reset_dsp       (soft_reset_dsp),
    .soft_reset_adc       (soft_reset_adc),
    .soft_reset_vid       (soft_reset_vid),
    .soft_reset_aud       (soft_reset_aud),
    .soft_reset_dsp_clear (soft_reset_dsp_clear),
    .dsp_quiesce          (dsp_quiesce),
    .rst_dsp_n            (rst_dsp_n),
    .rst_reg_n            (rst_reg_n),
    .rst_keep_n           (rst_keep_n),
    .rst_fifo_dsp_n       (rst_fifo_dsp_n),
    .rst_adc_n            (rst_adc_n),
    .rst_vid_n            (rst_vid_n),
    .rst_aud_n            (rst_aud_n),
    .rst_fifo_adc_n       (rst_fifo_adc_n),
    .rst_fifo_vid_n       (rst_fifo_vid_n),
    .rst_fifo_aud_n       (rst_fifo_aud_n)
  );

  // --------------------------------------------------------------------------
  // Register port and file
  // --------------------------------------------------------------------------
  reg_port u_reg_port (
    .clk          (clk_dsp),
    .rst_n        (rst_reg_n),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_write    (reg_write),
    .reg_req      (reg_req),
    .reg_rdata    (reg_rdata),
    .reg_ack      (reg_ack),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .read_data    (read_data)
  );

  reg_file u_regs (
    .clk                  (clk_dsp),
    .rst_n                (rst_reg_n),
    .access_write         (access_write),
    .access_addr          (access_addr),
    .access_wdata         (access_wdata),
    .read_data            (read_data),
    .soft_reset_dsp       (soft_reset_dsp),
    .soft_reset_dsp_clear (soft_reset_dsp_clear),
    .dsp_reset_busy       (dsp_quiesce),
    .soft_reset_adc       (soft_reset_adc),
    .soft_reset_vid       (soft_reset_vid),
    .soft_reset_aud       (soft_reset_aud),
    .standard             (standard),
    .lms_enable           (lms_enable),
    .carrier_enable       (carrier_enable),
    .agc_enable           (agc_enable),
    .sound_enable         (sound_enable),
    .rst_adc_n            (rst_adc_n),
    .rst_vid_n            (rst_vid_n),
    .rst_aud_n            (rst_aud_n),
    .sync_lock            (sync_lock),
    .carrier_lock         (carrier_lock),
    .lms_active           (lms_active),
    .adc_drop_event       (adc_drop_event),
    .cvbs_drop_event      (cvbs_wr_discard),
    .aud_drop_event       (aud_wr_discard),
    .cvbs_slip_event      (cvbs_slip_event),
    .adc_ovr_event        (fe_valid & fe_data[24]),
    .carrier_freq         (carrier_freq[23:8]),
    .iq_weight_re         (weight_re),
    .iq_weight_im         (weight_im),
    .agc_level            (agc_gain),
    .dc_i                 (dc_i),
    .dc_q                 (dc_q),
    .aud_trim             (aud_trim),
    .line_start_event     (flags_valid & flag_line_start)
  );

  // --------------------------------------------------------------------------
  // ADC capture and FIFO
  // --------------------------------------------------------------------------
  adc_capture u_adc_capture (
    .clk_adc        (clk_adc),
    .rst_fifo_adc_n (rst_fifo_adc_n),
    .rst_adc_n      (rst_adc_n),
    .adc_i          (adc_i),
    .adc_q          (adc_q),
    .adc_valid      (adc_valid),
    .adc_ovr        (adc_ovr),
    .wr_valid       (adc_wr_valid),
    .wr_data        (adc_wr_data),
    .wr_discard     (adc_wr_discard),
    .clk_dsp        (clk_dsp),
    .rst_reg_n      (rst_reg_n),
    .adc_drop_event (adc_drop_event)
  );

  // Reads are paced to every second cycle, which caps the front end at
  // 57.5 Msps. A faster clk_adc then fills the FIFO and is counted in
  // ADC_DROP, and the slot buffer can never overflow.
  always_ff @(posedge clk_dsp or negedge rst_fifo_dsp_n) begin
    if (!rst_fifo_dsp_n) begin
      adc_read_phase <= 1'b0;
    end else begin
      adc_read_phase <= ~adc_read_phase;
    end
  end

  cdc_fifo #(
    .WORDS (ADC_FIFO_WORDS),
    .WIDTH (ADC_FIFO_WIDTH),
    .MODE  (0)
  ) u_adc_fifo (
    .test_mode    (test_mode),
    .wr_clk       (clk_adc),
    .wr_rst_n     (rst_fifo_adc_n),
    .wr_quiesce   (1'b0),
    .wr_valid     (adc_wr_valid),
    .wr_data      (adc_wr_data),
    .wr_skippable (1'b0),
    .wr_full      (),
    .wr_count     (),
    .wr_read_seen (),
    .wr_armed     (),
    .wr_discard   (adc_wr_discard),
    .wr_skip      (),
    .rd_clk       (clk_dsp),
    .rd_rst_n     (rst_fifo_dsp_n),
    .rd_stop_n    (1'b1),
    .rd_quiesce   (dsp_quiesce),
    .rd_en        (adc_read_phase),
    .rd_valid     (fe_valid),
    .rd_data      (fe_data),
    .rd_count     (),
    .rd_armed     ()
  );

  // --------------------------------------------------------------------------
  // Front end, region 0 and 1
  // --------------------------------------------------------------------------
  dc_remove u_dc_remove (
    .clk         (clk_dsp),
    .rst_n       (rst_dsp_n[REGION_FRONT]),
    .rst_keep_n  (rst_keep_n),
    .dsp_quiesce (dsp_quiesce),
    .in_valid    (fe_valid),
    .in_i        (fe_data[11:0]),
    .in_q        (fe_data[23:12]),
    .out_valid   (dc_valid),
    .out_i       (dc_out_i),
    .out_q       (dc_out_q),
    .dc_i        (dc_i),
    .dc_q        (dc_q)
  );

  iq_correct u_iq_correct (
    .clk          (clk_dsp),
    .rst_n        (rst_dsp_n[REGION_FRONT]),
    .rst_keep_n   (rst_keep_n),
    .dsp_quiesce  (dsp_quiesce),
    .in_valid     (dc_valid),
    .in_i         (dc_out_i),
    .in_q         (dc_out_q),
    .weight_re    (weight_re),
    .weight_im    (weight_im),
    .weight_load  (weight_load),
    .weight_index (weight_index),
    .out_valid    (iq_valid),
    .out_i        (iq_i),
    .out_q        (iq_q)
  );

  halfband_dec u_halfband1 (
    .clk       (clk_dsp),
    .rst_n     (rst_dsp_n[REGION_DECIMATE]),
    .in_valid  (iq_valid),
    .in_i      (iq_i),
    .in_q      (iq_q),
    .out_valid (hb1_valid),
    .out_i     (hb1_i),
    .out_q     (hb1_q)
  );

  halfband_dec u_halfband2 (
    .clk       (clk_dsp),
    .rst_n     (rst_dsp_n[REGION_DECIMATE]),
    .in_valid  (hb1_valid),
    .in_i      (hb1_i),
    .in_q      (hb1_q),
    .out_valid (hb2_valid),
    .out_i     (hb2_i),
    .out_q     (hb2_q)
  );

  // Paced reads keep slots 8 cycles apart, so overflow is left unread
  slot_buffer u_slot_buffer (
    .clk        (clk_dsp),
    .rst_n      (rst_dsp_n[REGION_DECIMATE]),
    .in_valid   (hb2_valid),
    .in_i       (hb2_i),
    .in_q       (hb2_q),
    .slot_valid (slot_valid),
    .slot_i     (slot_i),
    .slot_q     (slot_q),
    .overflow   ()
  );

  // --------------------------------------------------------------------------
  // Sync detection and imbalance estimation, region 2
  // --------------------------------------------------------------------------
  sync_detect u_sync_detect (
    .clk               (clk_dsp),
    .rst_n             (rst_dsp_n[REGION_SYNC]),
    .standard          (standard),
    .slot_valid        (slot_valid),
    .slot_i            (slot_i),
    .slot_q            (slot_q),
    .flags_valid       (flags_valid),
    .flag_window       (flag_window),
    .flag_line_start   (flag_line_start),
    .flag_skip_line    (),
    .flag_capture      (flag_capture),
    .flag_capture_last (flag_capture_last),
    .flag_level_ok     (flag_level_ok),
    .flag_lock         (),
    .sync_lock         (sync_lock)
  );

  synctip_store u_synctip_store (
    .clk               (clk_dsp),
    .rst_n             (rst_dsp_n[REGION_SYNC]),
    .test_mode         (test_mode),
    .lms_enable        (lms_enable),
    .slot_valid        (slot_valid),
    .slot_i            (slot_i),
    .slot_q            (slot_q),
    .flags_valid       (flags_valid),
    .flag_line_start   (flag_line_start),
    .flag_capture      (flag_capture),
    .flag_capture_last (flag_capture_last),
    .flag_level_ok     (flag_level_ok),
    .filled            (store_filled),
    .read_en           (store_read_en),
    .read_addr         (store_read_addr),
    .read_valid        (store_read_valid),
    .read_i            (store_read_i),
    .read_q            (store_read_q)
  );

  iq_lms u_iq_lms (
    .clk             (clk_dsp),
    .rst_n           (rst_dsp_n[REGION_SYNC]),
    .rst_keep_n      (rst_keep_n),
    .dsp_quiesce     (dsp_quiesce),
    .standard        (standard),
    .flags_valid     (flags_valid),
    .flag_line_start (flag_line_start),
    .filled          (store_filled),
    .read_en         (store_read_en),
    .read_addr       (store_read_addr),
    .read_valid      (store_read_valid),
    .read_i          (store_read_i),
    .read_q          (store_read_q),
    .weight_load     (weight_load),
    .weight_index    (weight_index),
    .weight_re       (weight_re),
    .weight_im       (weight_im),
    .lms_active      (lms_active)
  );

  // --------------------------------------------------------------------------
  // Carrier loop, region 3
  // --------------------------------------------------------------------------
  carrier_loop u_carrier_loop (
    .clk             (clk_dsp),
    .rst_n           (rst_dsp_n[REGION_CARRIER]),
    .rst_keep_n      (rst_keep_n),
    .dsp_quiesce     (dsp_quiesce),
    .standard        (standard),
    .carrier_enable  (carrier_enable),
    .slot_valid      (slot_valid),
    .slot_i          (slot_i),
    .slot_q          (slot_q),
    .flags_valid     (flags_valid),
    .flag_window     (flag_window),
    .flag_line_start (flag_line_start),
    .bb_valid        (bb_valid),
    .bb_i            (bb_i),
    .bb_q            (bb_q),
    .bb_window       (bb_window),
    .bb_line_start   (bb_line_start),
    .carrier_lock    (carrier_lock),
    .carrier_freq    (carrier_freq)
  );

  // --------------------------------------------------------------------------
  // Video path, regions 4 and 5
  // --------------------------------------------------------------------------
  nyquist_filter #(
    .NYQ_TAPS (NYQ_TAPS)
  ) u_nyquist_filter (
    .clk            (clk_dsp),
    .rst_n          (rst_dsp_n[REGION_NYQUIST]),
    .test_enable    (scan_en),
    .standard       (standard),
    .bb_valid       (bb_valid),
    .bb_i           (bb_i),
    .bb_q           (bb_q),
    .bb_window      (bb_window),
    .bb_line_start  (bb_line_start),
    .vid_valid      (vid_valid),
    .vid            (vid),
    .vid_window     (vid_window),
    .vid_line_start (vid_line_start)
  );

  if_agc u_if_agc (
    .clk         (clk_dsp),
    .rst_n       (rst_dsp_n[REGION_VIDEO]),
    .rst_keep_n  (rst_keep_n),
    .dsp_quiesce (dsp_quiesce),
    .standard    (standard),
    .agc_enable  (agc_enable),
    .vid_valid   (vid_valid),
    .vid         (vid),
    .vid_window  (vid_window),
    .agc_gain    (agc_gain),
    .agc_strobe  (agc_strobe)
  );

  synctip_clamp u_synctip_clamp (
    .clk            (clk_dsp),
    .rst_n          (rst_dsp_n[REGION_VIDEO]),
    .standard       (standard),
    .vid_valid      (vid_valid),
    .vid            (vid),
    .vid_window     (vid_window),
    .vid_line_start (vid_line_start),
    .clamp_valid    (clamp_valid),
    .clamp          (clamp),
    .clamp_sync     (clamp_sync)
  );

  interp2 u_interp2 (
    .clk           (clk_dsp),
    .rst_n         (rst_dsp_n[REGION_VIDEO]),
    .clamp_valid   (clamp_valid),
    .clamp         (clamp),
    .clamp_sync    (clamp_sync),
    .cvbs_wr_valid (cvbs_wr_valid),
    .cvbs_wr_data  (cvbs_wr_data),
    .cvbs_wr_sync  (cvbs_wr_sync)
  );

  // --------------------------------------------------------------------------
  // CVBS FIFO and output
  // --------------------------------------------------------------------------
  // The write side drops one sync-tip word when the fill runs above the band
  cdc_fifo #(
    .WORDS      (CVBS_FIFO_WORDS),
    .WIDTH      (CVBS_FIFO_WIDTH),
    .MODE       (1),
    .SKIP_ABOVE (CVBS_SKIP_ABOVE)
  ) u_cvbs_fifo (
    .test_mode    (test_mode),
    .wr_clk       (clk_dsp),
    .wr_rst_n     (rst_fifo_dsp_n),
    .wr_quiesce   (dsp_quiesce),
    .wr_valid     (cvbs_wr_valid),
    .wr_data      ({5'd0, cvbs_wr_sync, cvbs_wr_data}),
    .wr_skippable (cvbs_wr_sync),
    .wr_full      (),
    .wr_count     (),
    .wr_read_seen (),
    .wr_armed     (),
    .wr_discard   (cvbs_wr_discard),
    .wr_skip      (cvbs_wr_skip),
    .rd_clk       (clk_vid),
    .rd_rst_n     (rst_fifo_vid_n),
    .rd_stop_n    (rst_vid_n),
    .rd_quiesce   (1'b0),
    .rd_en        (cvbs_rd_en),
    .rd_valid     (cvbs_rd_valid),
    .rd_data      (cvbs_rd_data),
    .rd_count     (cvbs_rd_count),
    .rd_armed     (cvbs_rd_armed)
  );

  vid_out #(
    .START_LEVEL  (CVBS_START_LEVEL),
    .REPEAT_BELOW (CVBS_REPEAT_BELOW)
  ) u_vid_out (
    .clk_vid        (clk_vid),
    .rst_fifo_vid_n (rst_fifo_vid_n),
    .rst_vid_n      (rst_vid_n),
    .rd_armed       (cvbs_rd_armed),
    .rd_count       (cvbs_rd_count),
    .rd_valid       (cvbs_rd_valid),
    .rd_data        (cvbs_rd_data[10:0]),
    .rd_en          (cvbs_rd_en),
    .cvbs_data      (cvbs_data),
    .cvbs_valid     (cvbs_valid),
    .cvbs_sync      (cvbs_sync),
    .clk_dsp        (clk_dsp),
    .rst_reg_n      (rst_reg_n),
    .slip_skip      (cvbs_wr_skip),
    .slip_event     (cvbs_slip_event)
  );

  // --------------------------------------------------------------------------
  // Sound path, regions 6 and 7
  // --------------------------------------------------------------------------
  // The trim's dead band is centred on the nominal write-to-read time, which
  // is the audio start delay (plus its 3-cycle strobe stage) converted to
  // clk_dsp cycles, plus 31 cycles of pointer synchronizers.
  localparam int AUD_START_DELAY = 160;
  localparam int AUD_TRIM_CENTRE = (AUD_START_DELAY + 3) * 115000 / 12288 + 31;

  sound_path #(
    .TRIM_CENTRE (AUD_TRIM_CENTRE),
    .TRIM_BAND   (320)
  ) u_sound (
    .clk              (clk_dsp),
    .rst_sound_n      (rst_dsp_n[REGION_SOUND]),
    .rst_audio_n      (rst_dsp_n[REGION_AUDIO]),
    .test_mode        (test_mode),
    .dsp_quiesce      (dsp_quiesce),
    .sound_enable     (sound_enable),
    .standard         (standard),
    .bb_valid         (bb_valid),
    .bb_i             (bb_i),
    .bb_q             (bb_q),
    .aud_wr_valid     (aud_wr_valid),
    .aud_wr_data      (aud_wr_data),
    .aud_wr_count     (aud_wr_count),
    .aud_wr_read_seen (aud_wr_read_seen),
    .aud_trim         (aud_trim)
  );

  // --------------------------------------------------------------------------
  // Audio FIFO and output
  // --------------------------------------------------------------------------
  cdc_fifo #(
    .WORDS (AUD_FIFO_WORDS),
    .WIDTH (AUD_FIFO_WIDTH),
    .MODE  (1)
  ) u_aud_fifo (
    .test_mode    (test_mode),
    .wr_clk       (clk_dsp),
    .wr_rst_n     (rst_fifo_dsp_n),
    .wr_quiesce   (dsp_quiesce),
    .wr_valid     (aud_wr_valid),
    .wr_data      (aud_wr_data),
    .wr_skippable (1'b0),
    .wr_full      (),
    .wr_count     (aud_wr_count),
    .wr_read_seen (aud_wr_read_seen),
    .wr_armed     (),
    .wr_discard   (aud_wr_discard),
    .wr_skip      (),
    .rd_clk       (clk_aud),
    .rd_rst_n     (rst_fifo_aud_n),
    .rd_stop_n    (rst_aud_n),
    .rd_quiesce   (1'b0),
    .rd_en        (aud_rd_en),
    .rd_valid     (aud_rd_valid),
    .rd_data      (aud_rd_data),
    .rd_count     (aud_rd_count),
    .rd_armed     (aud_rd_armed)
  );

  aud_out #(
    .START_DELAY (AUD_START_DELAY)
  ) u_aud_out (
    .clk_aud        (clk_aud),
    .rst_fifo_aud_n (rst_fifo_aud_n),
    .rst_aud_n      (rst_aud_n),
    .rd_armed       (aud_rd_armed),
    .rd_count       (aud_rd_count),
    .rd_valid       (aud_rd_valid),
    .rd_data        (aud_rd_data),
    .rd_en          (aud_rd_en),
    .aud_ch1        (aud_ch1),
    .aud_ch2        (aud_ch2),
    .aud_strobe     (aud_strobe)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  // Chains are stitched at scan insertion, until then the outputs are tied low
  assign scan_out_dsp = '0;
  assign scan_out_adc = 1'b0;
  assign scan_out_vid = 1'b0;
  assign scan_out_aud = 1'b0;

endmodule
/* verilator lint_on PINCONNECTEMPTY */
