// ----------------------------------------------------------------------------
// out_fifo_tb.sv
// CVBS and audio FIFOs across read-side restarts
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module out_fifo_tb;

  localparam real DSP_HALF = 4.3475;

  // ==========================================================================
  // Clocks and sources
  // ==========================================================================
  real  vid_half = 18.5185;
  real  aud_half = 40.690;
  logic clk_dsp = 1'b0;
  logic clk_vid = 1'b0;
  logic clk_aud = 1'b0;
  logic vid_running = 1'b0;
  logic aud_running = 1'b0;
  logic rst_n;
  logic valid_clk_vid = 1'b0;
  logic valid_clk_aud = 1'b0;
  logic soft_reset_dsp = 1'b0;
  logic soft_reset_vid = 1'b0;
  logic soft_reset_aud = 1'b0;

  always #(DSP_HALF) clk_dsp = ~clk_dsp;

  initial begin
    forever begin
      if (vid_running) begin
        #(vid_half) clk_vid = 1'b1;
        #(vid_half) clk_vid = 1'b0;
      end else begin
        #0.1;
      end
    end
  end

  initial begin
    forever begin
      if (aud_running) begin
        #(aud_half) clk_aud = 1'b1;
        #(aud_half) clk_aud = 1'b0;
      end else begin
        #0.1;
      end
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic [7:0]  rst_dsp_n;
  logic        rst_reg_n;
  logic        rst_keep_n;
  logic        rst_fifo_dsp_n;
  logic        rst_adc_n;
  logic        rst_vid_n;
  logic        rst_aud_n;
  logic        rst_fifo_adc_n;
  logic        rst_fifo_vid_n;
  logic        rst_fifo_aud_n;
  logic        soft_reset_dsp_clear;
  logic        dsp_quiesce;

  logic        cvbs_wr_valid;
  logic [9:0]  cvbs_wr_data;
  logic        cvbs_wr_sync;
  logic        cvbs_wr_discard;
  logic        cvbs_wr_skip;
  logic        cvbs_wr_armed;
  logic        cvbs_rd_en;
  logic        cvbs_rd_valid;
  logic [15:0] cvbs_rd_data;
  logic [9:0]  cvbs_rd_count;
  logic        cvbs_rd_armed;
  logic [9:0]  cvbs_data;
  logic        cvbs_valid;
  logic        cvbs_sync;
  logic        slip_event;

  logic        aud_wr_valid;
  logic [31:0] aud_wr_data;
  logic        aud_wr_discard;
  logic        aud_wr_armed;
  logic [8:0]  aud_wr_count;
  logic        aud_wr_read_seen;
  logic        aud_rd_en;
  logic        aud_rd_valid;
  logic [31:0] aud_rd_data;
  logic [8:0]  aud_rd_count;
  logic        aud_rd_armed;
  logic [15:0] aud_ch1;
  logic [15:0] aud_ch2;
  logic        aud_strobe;

  reset_ctrl u_reset_ctrl (
    .clk_dsp              (clk_dsp),
    .clk_adc              (1'b0),
    .clk_vid              (clk_vid),
    .clk_aud              (clk_aud),
    .rst_n                (rst_n),
    .valid_clk_adc        (1'b0),
    .valid_clk_vid        (valid_clk_vid),
    .valid_clk_aud        (valid_clk_aud),
    .test_mode            (1'b0),
    .soft_reset_dsp       (soft_reset_dsp),
    .soft_reset_adc       (1'b0),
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

  cdc_fifo #(
    .WORDS      (512),
    .WIDTH      (16),
    .MODE       (1),
    .SKIP_ABOVE (80)
  ) u_cvbs_fifo (
    .test_mode    (1'b0),
    .wr_clk       (clk_dsp),
    .wr_rst_n     (rst_fifo_dsp_n),
    .wr_quiesce   (dsp_quiesce),
    .wr_valid     (cvbs_wr_valid),
    .wr_data      ({5'd0, cvbs_wr_sync, cvbs_wr_data}),
    .wr_skippable (cvbs_wr_sync),
    .wr_full      (),
    .wr_count     (),
    .wr_read_seen (),
    .wr_armed     (cvbs_wr_armed),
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

  vid_out u_vid_out (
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
    .slip_event     (slip_event)
  );

  cdc_fifo #(
    .WORDS (256),
    .WIDTH (32),
    .MODE  (1)
  ) u_aud_fifo (
    .test_mode    (1'b0),
    .wr_clk       (clk_dsp),
    .wr_rst_n     (rst_fifo_dsp_n),
    .wr_quiesce   (dsp_quiesce),
    .wr_valid     (aud_wr_valid),
    .wr_data      (aud_wr_data),
    .wr_skippable (1'b0),
    .wr_full      (),
    .wr_count     (aud_wr_count),
    .wr_read_seen (aud_wr_read_seen),
    .wr_armed     (aud_wr_armed),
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

  aud_out u_aud_out (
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

  always @(posedge clk_dsp) begin
    if (soft_reset_dsp_clear) begin
      soft_reset_dsp <= 1'b0;
    end
  end

  // ==========================================================================
  // clk_dsp producers
  // ==========================================================================
  // Producer valid flops take their region reset, as the real units do, so a
  // dsp soft reset clears them asynchronously in mid-traffic.
  int unsigned cvbs_phase = 0;
  int unsigned cvbs_seq = 0;
  logic [31:0] cvbs_wr_seq;
  logic        cvbs_pause = 1'b0;
  int unsigned aud_seq = 0;
  int          aud_wait = 100;
  int          aud_index = 0;
  int          errors = 0;

  always_ff @(posedge clk_dsp or negedge rst_dsp_n[5]) begin
    if (!rst_dsp_n[5]) begin
      cvbs_wr_valid <= 1'b0;
    end else begin
      cvbs_phase    = cvbs_phase + 27;
      cvbs_wr_valid <= 1'b0;
      if (cvbs_phase >= 115) begin
        cvbs_phase    = cvbs_phase - 115;
        if (!cvbs_pause) begin
          cvbs_wr_valid <= 1'b1;
          cvbs_wr_data  <= cvbs_seq[9:0];
          cvbs_wr_seq   <= cvbs_seq;
          cvbs_wr_sync  <= (cvbs_seq % 1728) < 127;
          cvbs_seq      = cvbs_seq + 1;
        end
      end
    end
  end

  // Frames 5 or 6 input periods of 425.9 cycles apart, 8 frames per 45 inputs
  always_ff @(posedge clk_dsp or negedge rst_dsp_n[7]) begin
    if (!rst_dsp_n[7]) begin
      aud_wr_valid <= 1'b0;
    end else begin
      aud_wr_valid <= 1'b0;
      aud_wait     = aud_wait - 1;
      if (aud_wait == 0) begin
        aud_wr_valid <= 1'b1;
        aud_wr_data  <= aud_seq;
        aud_seq      = aud_seq + 1;
        aud_index    = aud_index + 1;
        aud_wait     = ((aud_index * 45 / 8) - ((aud_index - 1) * 45 / 8)) * 426;
      end
    end
  end

  // ==========================================================================
  // Write-side record
  // ==========================================================================
  // A word offered at one edge is resolved at the next by the discard and skip
  // pulses. Every stored word carries the write side's run number.
  typedef struct packed {
    logic [31:0] value;
    logic        sync;
    logic [15:0] run;
  } stored_t;

  stored_t     cvbs_stored [$];
  stored_t     aud_stored [$];
  int          cvbs_base = 0;
  int          aud_base = 0;
  logic [15:0] cvbs_run = 0;
  logic [15:0] aud_run = 0;
  logic        cvbs_offered = 1'b0;
  logic        aud_offered = 1'b0;
  stored_t     cvbs_offer;
  stored_t     aud_offer;
  logic        cvbs_armed_last = 1'b0;
  logic        aud_armed_last = 1'b0;
  int          cvbs_skips = 0;
  int          cvbs_slips_seen = 0;
  int          cvbs_discards = 0;
  int          aud_discards = 0;

  // Skips and repeats together, at most one in each line of 1728 words
  int          slips_in_line [int];

  function automatic void count_slip(input logic [31:0] sequence_number);
    int line;
    line = int'(sequence_number / 1728);
    if (!slips_in_line.exists(line)) begin
      slips_in_line[line] = 0;
    end
    slips_in_line[line]++;
    if (slips_in_line[line] > 1) begin
      $display("ERROR %0t: %0d slips in line %0d", $time, slips_in_line[line], line);
      errors++;
    end
  endfunction

  always @(posedge clk_dsp) begin
    if (cvbs_offered) begin
      if (cvbs_wr_skip) begin
        cvbs_skips++;
        count_slip(cvbs_offer.value);
        if (!cvbs_offer.sync) begin
          $display("ERROR %0t: skipped a word outside a sync tip", $time);
          errors++;
        end
      end else if (cvbs_wr_discard) begin
        cvbs_discards++;
      end else begin
        cvbs_stored.push_back(cvbs_offer);
      end
    end
    if (aud_offered) begin
      if (aud_wr_discard) begin
        aud_discards++;
      end else begin
        aud_stored.push_back(aud_offer);
      end
    end
    if (slip_event) begin
      cvbs_slips_seen++;
    end

    if (cvbs_wr_armed && !cvbs_armed_last) begin
      cvbs_run++;
    end
    if (aud_wr_armed && !aud_armed_last) begin
      aud_run++;
    end
    cvbs_armed_last = cvbs_wr_armed;
    aud_armed_last  = aud_wr_armed;

    cvbs_offered = cvbs_wr_valid && !dsp_quiesce;
    cvbs_offer   = '{value: cvbs_wr_seq, sync: cvbs_wr_sync, run: cvbs_run};
    aud_offered  = aud_wr_valid && !dsp_quiesce;
    aud_offer    = '{value: aud_wr_data, sync: 1'b0, run: aud_run};

    if (!rst_n) begin
      cvbs_offered = 1'b0;
      aud_offered  = 1'b0;
    end
  end

  // ==========================================================================
  // CVBS output check
  // ==========================================================================
  // Within a run each output word is the next stored word, or the same sync
  // word once more. The first word after a restart is the first word stored
  // after the write side resumed.
  int   cvbs_last = -1;
  int   cvbs_outputs = 0;
  int   cvbs_underflows = 0;
  int   cvbs_stretch = 0;
  logic cvbs_gaps_allowed = 1'b0;
  int   cvbs_repeats = 0;
  logic cvbs_repeated = 1'b0;
  logic cvbs_valid_last = 1'b0;
  int   vid_latency = -1;
  int   vid_latency_max = 0;
  int   vid_cycles = 0;

  function automatic int first_of_run(ref stored_t list [$], input int base, input logic [15:0] run);
    for (int k = 0; k < list.size(); k++) begin
      if (list[k].run == run) begin
        return base + k;
      end
    end
    return -1;
  endfunction

  always @(posedge clk_vid) begin
    vid_cycles++;
    if (cvbs_valid) begin
      cvbs_outputs++;
      cvbs_stretch++;
      if (cvbs_last < 0) begin
        cvbs_last = first_of_run(cvbs_stored, cvbs_base, cvbs_run);
        if (cvbs_last < 0 || cvbs_stored[cvbs_last - cvbs_base].value[9:0] !== cvbs_data
            || cvbs_stored[cvbs_last - cvbs_base].sync !== cvbs_sync) begin
          $display("ERROR %0t: first CVBS word %h after restart is not the first stored", $time, cvbs_data);
          errors++;
        end
        cvbs_repeated = 1'b0;
        if (vid_latency >= 0) begin
          if (vid_cycles - vid_latency > vid_latency_max) begin
            vid_latency_max = vid_cycles - vid_latency;
          end
          vid_latency = -1;
        end
      end else if (cvbs_stored[cvbs_last - cvbs_base].value[9:0] === cvbs_data && !cvbs_repeated
                   && cvbs_sync && cvbs_stored[cvbs_last - cvbs_base].sync) begin
        cvbs_repeats++;
        cvbs_repeated = 1'b1;
        count_slip(cvbs_stored[cvbs_last - cvbs_base].value);
      end else begin
        cvbs_last++;
        cvbs_repeated = 1'b0;
        if (cvbs_last - cvbs_base >= cvbs_stored.size()) begin
          $display("ERROR %0t: CVBS word %h never stored", $time, cvbs_data);
          errors++;
          cvbs_last--;
        end else if (cvbs_stored[cvbs_last - cvbs_base].value[9:0] !== cvbs_data
                     || cvbs_stored[cvbs_last - cvbs_base].sync !== cvbs_sync) begin
          $display("ERROR %0t: CVBS word %h, expected %h", $time, cvbs_data,
                   cvbs_stored[cvbs_last - cvbs_base].value[9:0]);
          errors++;
        end
      end
      while (cvbs_last - cvbs_base > 8) begin
        void'(cvbs_stored.pop_front());
        cvbs_base++;
      end
    end else if (cvbs_valid_last && rst_vid_n && cvbs_gaps_allowed) begin
      cvbs_underflows++;
      // a start needs 64 words, so output that stops soon after it is a bubble
      if (cvbs_stretch < 32) begin
        $display("ERROR %0t: CVBS output stopped %0d words after it started", $time, cvbs_stretch);
        errors++;
      end
    end else if (cvbs_valid_last && rst_vid_n) begin
      $display("ERROR %0t: cvbs_valid fell with the domain out of reset", $time);
      errors++;
    end
    if (!cvbs_valid) begin
      cvbs_stretch = 0;
    end
    cvbs_valid_last = cvbs_valid;
  end

  // a reset of the read domain starts a new run on the reader's side
  always @(negedge rst_vid_n or negedge rst_n) begin
    cvbs_last = -1;
  end

  int vid_handshake = -1;
  int vid_handshake_max = 0;
  logic vid_rd_armed_last = 1'b0;

  always @(posedge valid_clk_vid) begin
    vid_latency   = vid_cycles;
    vid_handshake = vid_cycles;
  end

  always @(posedge clk_vid) begin
    if (cvbs_rd_armed && !vid_rd_armed_last && vid_handshake >= 0) begin
      if (vid_cycles - vid_handshake > vid_handshake_max) begin
        vid_handshake_max = vid_cycles - vid_handshake;
      end
      vid_handshake = -1;
    end
    vid_rd_armed_last = cvbs_rd_armed;
  end

  // ==========================================================================
  // Audio output check
  // ==========================================================================
  int aud_last = -1;
  int aud_strobes = 0;
  int aud_strobe_at = 0;
  int aud_cycles = 0;
  int aud_latency = -1;
  int aud_latency_max = 0;
  int aud_underflows = 0;
  logic aud_gap = 1'b0;
  logic aud_gaps_allowed = 1'b0;

  always @(posedge clk_aud) begin
    aud_cycles++;
    if (aud_strobe) begin
      aud_strobes++;
      if (aud_last < 0) begin
        aud_last = first_of_run(aud_stored, aud_base, aud_run);
        if (aud_last < 0 || aud_stored[aud_last - aud_base].value !== {aud_ch2, aud_ch1}) begin
          $display("ERROR %0t: first audio frame %h after restart is not the first stored", $time, {aud_ch2, aud_ch1});
          errors++;
        end
        if (aud_latency >= 0) begin
          if (aud_cycles - aud_latency > aud_latency_max) begin
            aud_latency_max = aud_cycles - aud_latency;
          end
          aud_latency = -1;
        end
      end else begin
        aud_last++;
        if (aud_cycles - aud_strobe_at != 256 && !aud_gap) begin
          $display("ERROR %0t: strobe spacing %0d", $time, aud_cycles - aud_strobe_at);
          errors++;
        end
        if (aud_last - aud_base >= aud_stored.size()
            || aud_stored[aud_last - aud_base].value !== {aud_ch2, aud_ch1}) begin
          $display("ERROR %0t: audio frame %h out of order", $time, {aud_ch2, aud_ch1});
          errors++;
          aud_last = -1;
        end
      end
      aud_strobe_at = aud_cycles;
      aud_gap       = 1'b0;
      while (aud_last - aud_base > 4) begin
        void'(aud_stored.pop_front());
        aud_base++;
      end
    end else if (aud_last >= 0 && rst_aud_n && aud_cycles - aud_strobe_at > 256 && aud_gaps_allowed && !aud_gap) begin
      // after a dsp soft reset the output may run empty and start again with
      // the next stored frame
      aud_underflows++;
      aud_gap = 1'b1;
    end else if (aud_last >= 0 && rst_aud_n && aud_cycles - aud_strobe_at > 256 && !aud_gap) begin
      $display("ERROR %0t: audio strobe missing", $time);
      errors++;
      aud_last = -1;
    end
  end

  always @(negedge rst_aud_n or negedge rst_n) begin
    aud_last = -1;
  end

  int aud_handshake = -1;
  int aud_handshake_max = 0;
  logic aud_rd_armed_last = 1'b0;

  always @(posedge valid_clk_aud) begin
    aud_latency   = aud_cycles;
    aud_handshake = aud_cycles;
  end

  always @(posedge clk_aud) begin
    if (aud_rd_armed && !aud_rd_armed_last && aud_handshake >= 0) begin
      if (aud_cycles - aud_handshake > aud_handshake_max) begin
        aud_handshake_max = aud_cycles - aud_handshake;
      end
      aud_handshake = -1;
    end
    aud_rd_armed_last = aud_rd_armed;
  end

  // ==========================================================================
  // Pointer steps
  // ==========================================================================
  // A pointer moves by at most one per edge, and the read pointer moves by more
  // only in its load cycle, while the write side is stopped.
  logic [9:0] cvbs_write_last = '0;
  logic [9:0] cvbs_read_last = '0;

  always @(posedge clk_dsp) begin
    #0.01;
    if (rst_fifo_dsp_n && (u_cvbs_fifo.write_ptr - cvbs_write_last) > 10'd1) begin
      $display("ERROR %0t: CVBS write pointer jumped", $time);
      errors++;
    end
    if (dsp_quiesce && u_cvbs_fifo.write_ptr != cvbs_write_last && u_reset_ctrl.soft_state != 1) begin
      $display("ERROR %0t: CVBS write during dsp_quiesce", $time);
      errors++;
    end
    cvbs_write_last = u_cvbs_fifo.write_ptr;
  end

  always @(posedge clk_vid) begin
    #0.01;
    if (rst_fifo_vid_n && (u_cvbs_fifo.read_ptr - cvbs_read_last) > 10'd1) begin
      if (!u_cvbs_fifo.write_stopped) begin
        $display("ERROR %0t: CVBS read pointer jumped while the write side runs", $time);
        errors++;
      end
    end
    cvbs_read_last = u_cvbs_fifo.read_ptr;
  end

  // The producer's valid flop may be cleared only inside the quiesce window
  logic [1:0] quiesce_history = 2'b00;

  always @(posedge clk_dsp) begin
    quiesce_history <= {quiesce_history[0], dsp_quiesce};
  end

  logic soft_active = 1'b0;

  always @(negedge rst_dsp_n[5]) begin
    soft_active = rst_n;
    if (rst_n && !(dsp_quiesce && quiesce_history == 2'b11)) begin
      $display("ERROR %0t: region reset asserted less than two cycles into dsp_quiesce", $time);
      errors++;
    end
  end

  always @(posedge rst_dsp_n[5]) begin
    if (soft_active && !dsp_quiesce) begin
      $display("ERROR %0t: region reset released after dsp_quiesce fell", $time);
      errors++;
    end
  end

  // ==========================================================================
  // Tasks
  // ==========================================================================
  task automatic run_dsp(input int cycles);
    repeat (cycles) @(posedge clk_dsp);
  endtask

  task automatic stop_vid(input int hold_cycles, input logic restart_early);
    #($urandom_range(0, 37037) * 0.001);
    if ($urandom_range(0, 1) == 1) begin
      vid_running = 1'b0;
      #($urandom_range(0, 40000) * 0.001);
      valid_clk_vid = 1'b0;
    end else begin
      valid_clk_vid = 1'b0;
      #($urandom_range(0, 40000) * 0.001);
      vid_running = 1'b0;
    end
    run_dsp(hold_cycles);
    if (restart_early) begin
      vid_running = 1'b1;
      #($urandom_range(0, 300000) * 0.001);
      valid_clk_vid = 1'b1;
    end else begin
      valid_clk_vid = 1'b1;
      #($urandom_range(0, 300000) * 0.001);
      vid_running = 1'b1;
    end
  endtask

  task automatic stop_aud(input int hold_cycles);
    #($urandom_range(0, 81380) * 0.001);
    aud_running = 1'b0;
    #($urandom_range(0, 80000) * 0.001);
    valid_clk_aud = 1'b0;
    run_dsp(hold_cycles);
    aud_running = 1'b1;
    #($urandom_range(0, 800000) * 0.001);
    valid_clk_aud = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int seed;
  int random_state;
  int ppm;
  int vid_stops = 0;
  int aud_stops = 0;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("ppm=%d", ppm)) begin
      ppm = 0;
    end
    random_state = seed;
    void'($urandom(random_state));
    vid_half = 18.5185 * (1.0 - ppm * 1.0e-6);
    aud_half = 40.690 * (1.0 - ppm * 1.0e-6);

    // rst_n goes from unknown to low, as at power-up
    #0.1;
    rst_n = 1'b0;

    // power up with both output clocks stopped
    #100;
    rst_n = 1'b1;
    run_dsp(20);
    vid_running = 1'b1;
    aud_running = 1'b1;
    #($urandom_range(0, 50000) * 0.001);
    valid_clk_vid = 1'b1;
    valid_clk_aud = 1'b1;

    if (ppm != 0) begin
      // rate slip only
      run_dsp(460000);
    end else begin
      run_dsp(20000);

      // clk_vid stops at random phase, the clock restarting before or after valid
      for (int n = 0; n < 10; n++) begin
        stop_vid($urandom_range(10, 400), $urandom_range(0, 1) == 1);
        vid_stops++;
        run_dsp($urandom_range(1500, 3000));
      end

      // clk_aud stops
      $display("INFO %0t: clk_aud stops", $time);
      for (int n = 0; n < 5; n++) begin
        stop_aud($urandom_range(10, 2000));
        aud_stops++;
        run_dsp($urandom_range(14000, 20000));
      end

      // CVBS underflows. The writer and reader run at the same rate, so a pause
      // that ends near the FIFO's last word leaves it running empty with reads
      // in flight, and a longer one empties it first.
      $display("INFO %0t: CVBS underflows", $time);
      cvbs_gaps_allowed = 1'b1;
      for (int n = 0; n < 30; n++) begin
        @(negedge clk_dsp);
        cvbs_pause = 1'b1;
        run_dsp($urandom_range(150, 450));
        @(negedge clk_dsp);
        cvbs_pause = 1'b0;
        run_dsp($urandom_range(1500, 3000));
      end
      if (cvbs_underflows < 10) begin
        $display("ERROR only %0d CVBS underflows in 30 pauses", cvbs_underflows);
        errors++;
      end
      cvbs_gaps_allowed = 1'b0;
      run_dsp(3000);

      // domain resets again within the restart handshake
      $display("INFO %0t: domain resets again within the restart handshake", $time);
      for (int n = 0; n < 20; n++) begin
        #($urandom_range(0, 37037) * 0.001);
        valid_clk_vid = 1'b0;
        #($urandom_range(1, 60000) * 0.001);
        valid_clk_vid = 1'b1;
        @(posedge rst_vid_n);
        repeat ($urandom_range(0, 12)) @(posedge clk_vid);
      end
      run_dsp(3000);

      // valid glitches with the clocks running
      $display("INFO %0t: valid glitches with the clocks running", $time);
      for (int n = 0; n < 5; n++) begin
        #($urandom_range(0, 37037) * 0.001);
        valid_clk_vid = 1'b0;
        #2;
        valid_clk_vid = 1'b1;
        run_dsp(2000);
      end

      // soft resets in mid-traffic
      $display("INFO %0t: soft resets in mid-traffic", $time);
      for (int n = 0; n < 5; n++) begin
        @(negedge clk_dsp);
        soft_reset_vid = 1'b1;
        run_dsp($urandom_range(1, 200));
        soft_reset_vid = 1'b0;
        run_dsp(2000);
      end
      @(negedge clk_dsp);
      soft_reset_aud = 1'b1;
      run_dsp(300);
      soft_reset_aud = 1'b0;
      run_dsp(16000);

      // dsp soft reset in mid-traffic
      $display("INFO %0t: dsp soft reset in mid-traffic", $time);
      aud_gaps_allowed = 1'b1;
      for (int n = 0; n < 20; n++) begin
        run_dsp($urandom_range(10, 600));
        @(negedge clk_dsp);
        soft_reset_dsp = 1'b1;
      end
      run_dsp(16000);
      aud_gaps_allowed = 1'b0;

      // chip reset while clk_vid and clk_aud are stopped
      $display("INFO %0t: chip reset while clk_vid and clk_aud are stopped", $time);
      vid_running = 1'b0;
      aud_running = 1'b0;
      run_dsp(100);
      rst_n = 1'b0;
      run_dsp(5);
      rst_n = 1'b1;
      run_dsp(200);
      vid_running = 1'b1;
      aud_running = 1'b1;
      run_dsp(20000);
    end

    if (cvbs_outputs < 10000 || aud_strobes < 30) begin
      $display("ERROR too little traffic: %0d CVBS words, %0d audio frames", cvbs_outputs, aud_strobes);
      errors++;
    end
    if (vid_latency_max > 512 || aud_latency_max > 512) begin
      $display("ERROR restart latency clk_vid %0d, clk_aud %0d cycles", vid_latency_max, aud_latency_max);
      errors++;
    end
    if (cvbs_slips_seen != cvbs_skips + cvbs_repeats) begin
      $display("ERROR slip events %0d, skips %0d + repeats %0d", cvbs_slips_seen, cvbs_skips, cvbs_repeats);
      errors++;
    end
    if (ppm != 0 && cvbs_skips + cvbs_repeats == 0) begin
      $display("ERROR no rate slip at %0d ppm", ppm);
      errors++;
    end
    $display("INFO ppm %0d: cvbs words %0d, repeats %0d, skips %0d, discards %0d, underflows %0d; audio frames %0d, discards %0d, underflows %0d",
             ppm, cvbs_outputs, cvbs_repeats, cvbs_skips, cvbs_discards, cvbs_underflows, aud_strobes, aud_discards, aud_underflows);
    $display("INFO restart latency max: clk_vid %0d cycles, clk_aud %0d cycles (%0d and %0d stops)",
             vid_latency_max, aud_latency_max, vid_stops, aud_stops);
    $display("INFO handshake max, valid high to read side armed: clk_vid %0d cycles, clk_aud %0d cycles",
             vid_handshake_max, aud_handshake_max);
    if (errors == 0) begin
      $display("PASS out_fifo_tb seed %0d ppm %0d", seed, ppm);
    end else begin
      $display("FAIL out_fifo_tb seed %0d ppm %0d errors %0d", seed, ppm, errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL out_fifo_tb watchdog");
    $finish;
  end

endmodule
