// ----------------------------------------------------------------------------
// tb_sync_lms.sv
// Stimulus player for sync_detect, synctip_store and iq_lms
// ----------------------------------------------------------------------------
module tb_sync_lms;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               rst_keep_n = 1'b0;
  logic               dsp_quiesce = 1'b0;
  logic        [2:0]  standard = '0;
  logic               lms_enable = 1'b0;
  logic               slot_valid = 1'b0;
  logic signed [15:0] slot_i = '0;
  logic signed [15:0] slot_q = '0;
  logic        [3:0]  file_flags = '0;
  logic        [3:0]  file_delay [3];
  logic        [2:0]  file_valid = '0;
  logic               use_file_flags;

  // sync_detect outputs
  logic               detect_valid;
  logic               flag_window;
  logic               flag_line_start;
  logic               flag_skip_line;
  logic               flag_capture;
  logic               flag_capture_last;
  logic               flag_level_ok;
  logic               flag_lock;
  logic               sync_lock;

  // flags seen by the store and the estimator
  logic               flags_valid;
  logic               line_start;
  logic               capture;
  logic               capture_last;
  logic               level_ok;

  logic               filled;
  logic               read_en;
  logic        [7:0]  read_addr;
  logic               read_valid;
  logic signed [15:0] read_i;
  logic signed [15:0] read_q;
  logic               weight_load;
  logic        [9:0]  weight_index;
  logic signed [15:0] weight_re;
  logic signed [15:0] weight_im;
  logic               lms_active;

  logic        [44:0] word;
  longint             cycle = 0;
  longint             slot_cycles [$];
  longint             fill_cycle = 0;
  int                 flags_seen = 0;
  int                 timing_errors = 0;
  int                 late_loads = 0;
  int                 stim;
  int                 result;
  int                 std_arg;
  int                 gap;
  int                 loads_seen = 0;
  int                 reset_after = 0;

  sync_detect u_sync (
    .clk               (clk),
    .rst_n             (rst_n),
    .standard          (standard),
    .slot_valid        (slot_valid),
    .slot_i            (slot_i),
    .slot_q            (slot_q),
    .flags_valid       (detect_valid),
    .flag_window       (flag_window),
    .flag_line_start   (flag_line_start),
    .flag_skip_line    (flag_skip_line),
    .flag_capture      (flag_capture),
    .flag_capture_last (flag_capture_last),
    .flag_level_ok     (flag_level_ok),
    .flag_lock         (flag_lock),
    .sync_lock         (sync_lock)
  );

  // file flags take the detector's latency of 3 cycles
  always @(posedge clk) begin
    file_valid    <= {file_valid[1:0], slot_valid};
    file_delay[0] <= file_flags;
    file_delay[1] <= file_delay[0];
    file_delay[2] <= file_delay[1];
  end

  assign flags_valid  = use_file_flags ? file_valid[2]    : detect_valid;
  assign line_start   = use_file_flags ? file_delay[2][3] : flag_line_start;
  assign capture      = use_file_flags ? file_delay[2][2] : flag_capture;
  assign capture_last = use_file_flags ? file_delay[2][1] : flag_capture_last;
  assign level_ok     = use_file_flags ? file_delay[2][0] : flag_level_ok;

  synctip_store u_store (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .lms_enable        (lms_enable),
    .slot_valid        (slot_valid),
    .slot_i            (slot_i),
    .slot_q            (slot_q),
    .flags_valid       (flags_valid),
    .flag_line_start   (line_start),
    .flag_capture      (capture),
    .flag_capture_last (capture_last),
    .flag_level_ok     (level_ok),
    .filled            (filled),
    .read_en           (read_en),
    .read_addr         (read_addr),
    .read_valid        (read_valid),
    .read_i            (read_i),
    .read_q            (read_q)
  );

  iq_lms u_lms (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_keep_n      (rst_keep_n),
    .dsp_quiesce     (dsp_quiesce),
    .standard        (standard),
    .flags_valid     (flags_valid),
    .flag_line_start (line_start),
    .filled          (filled),
    .read_en         (read_en),
    .read_addr       (read_addr),
    .read_valid      (read_valid),
    .read_i          (read_i),
    .read_q          (read_q),
    .weight_load     (weight_load),
    .weight_index    (weight_index),
    .weight_re       (weight_re),
    .weight_im       (weight_im),
    .lms_active      (lms_active)
  );

  always #5 clk = ~clk;

  // ----------------------------------------------------------------------------
  // Records
  // ----------------------------------------------------------------------------
  logic [5:0] state_d = '0;

  // Records are taken only while the region is out of reset, so a random
  // start or the soft reset below adds none.
  always @(posedge clk) begin
    cycle   <= cycle + 1;
    state_d <= u_lms.state;
    if (rst_n) begin
      if (slot_valid) begin
        slot_cycles.push_back(cycle);
      end
      if (detect_valid) begin
        if (slot_cycles.size() == 0 || cycle - slot_cycles.pop_front() != 3) begin
          timing_errors++;
        end
        $fwrite(result, "F %0d %0d %0d %0d %0d %0d %0d %0d\n", flags_seen, flag_window, flag_line_start,
                flag_skip_line, flag_capture, flag_capture_last, flag_level_ok, flag_lock);
      end
      if (flags_valid) begin
        flags_seen <= flags_seen + 1;
      end
      if (filled) begin
        fill_cycle <= cycle;
        $fwrite(result, "FILL %0d\n", flags_seen - 1);
      end
      if (weight_load) begin
        loads_seen <= loads_seen + 1;
        $fwrite(result, "LOAD %0d %0d %0d %0d\n", flags_seen - 1, weight_index, weight_re, weight_im);
      end
      // estimator state, by sequencer step
      if (u_lms.state == u_lms.POWER && state_d != u_lms.POWER) begin
        $fwrite(result, "PIC %0d %0d %0d %0d\n", u_lms.sum_word[0], u_lms.sum_word[1],
                $signed(u_lms.sum_word[2]), $signed(u_lms.sum_word[3]));
      end
      if (u_lms.state == u_lms.TEST) begin
        $fwrite(result, "RHO %0d %0d %0d\n", u_lms.hypothesis, u_lms.rho_re, u_lms.rho_im);
      end
      if (u_lms.state == u_lms.DOWN_ISSUE) begin
        $fwrite(result, "DOWN %0d %0d\n", u_lms.index[0], $signed(u_lms.work));
      end
      if (u_lms.state == u_lms.ABS_LOAD && u_lms.work_task == u_lms.TASK_BLOCK && u_lms.index == 0) begin
        $fwrite(result, "ESUM %0d %0d\n", $signed(u_lms.sum_word[8]), $signed(u_lms.sum_word[9]));
      end
      if (u_lms.state == u_lms.IDLE && state_d != u_lms.IDLE) begin
        $fwrite(result, "DONE %0d %0d %0d\n", cycle - fill_cycle, u_lms.weight_acc[0], u_lms.weight_acc[1]);
      end
      if (u_lms.pending && u_lms.wait_slots == 0 && u_lms.state != u_lms.IDLE) begin
        late_loads++;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Training window inside the flat tip
  // ----------------------------------------------------------------------------
  // flat.txt gives the model's flat range of every line in positions from
  // its line start. The first and last sample of every window must lie in it.
  int   flat_file;
  int   flat_first = 1;
  int   flat_last = 0;
  int   flat_line = -1;
  int   flat_position = 0;
  int   window_first = 0;
  int   window_last = 0;
  logic window_open = 1'b0;
  logic window_inside;

  initial flat_file = $fopen("flat.txt", "r");

  always @(posedge clk) begin
    if (rst_n && detect_valid && flat_file != 0) begin
      if (window_open && !flag_window) begin
        window_inside = (window_first >= flat_first) && (window_last <= flat_last);
        $fwrite(result, "WINDOW %0d %0d %0d %0d\n", flat_line, window_first, window_last, window_inside);
        if (!window_inside) begin
          $display("window %0d to %0d of line %0d leaves the flat range %0d to %0d",
                   window_first, window_last, flat_line, flat_first, flat_last);
        end
      end
      if (flag_line_start) begin
        if ($fscanf(flat_file, "%d %d\n", flat_first, flat_last) != 2) begin
          flat_first = 1;
          flat_last  = 0;
        end
        flat_line++;
        flat_position = 0;
      end else begin
        flat_position++;
      end
      if (flag_window && !window_open) begin
        window_first = flat_position;
      end
      if (flag_window) begin
        window_last = flat_position;
      end
      window_open = flag_window;
    end
  end

  // ----------------------------------------------------------------------------
  // Soft reset: quiesce, reset of the region, release, quiesce low
  // ----------------------------------------------------------------------------
  initial begin
    if ($value$plusargs("soft_reset_after_load=%d", reset_after)) begin
      wait (loads_seen == reset_after);
      repeat (100) @(negedge clk);
      $fwrite(result, "KEEP %0d %0d %0d %0d\n", u_lms.weight_acc[0], u_lms.weight_acc[1], weight_re, weight_im);
      dsp_quiesce = 1'b1;
      repeat (2) @(negedge clk);
      rst_n = 1'b0;
      repeat (4) @(negedge clk);
      rst_n = 1'b1;
      repeat (2) @(negedge clk);
      dsp_quiesce = 1'b0;
      $fwrite(result, "KEEP %0d %0d %0d %0d\n", u_lms.weight_acc[0], u_lms.weight_acc[1], weight_re, weight_im);
    end
  end

  // ----------------------------------------------------------------------------
  // Player
  // ----------------------------------------------------------------------------
  initial begin
    dsp_quiesce    = $test$plusargs("quiesce");
    use_file_flags = $test$plusargs("file_flags");
    if (!$value$plusargs("standard=%d", std_arg)) begin
      std_arg = 0;
    end
    standard = 3'(std_arg);
    stim     = $fopen("stim.hex", "r");
    result   = $fopen("result.txt", "w");
    repeat (3) @(negedge clk);
    rst_n      = 1'b1;
    rst_keep_n = 1'b1;
    while ($fscanf(stim, "%h\n", word) == 1) begin
      gap = int'(word[44:37]);
      repeat (gap - 1) @(negedge clk);
      {lms_enable, file_flags, slot_q, slot_i} = word[36:0];
      slot_valid = 1'b1;
      @(negedge clk);
      slot_valid = 1'b0;
    end
    repeat (20000) @(negedge clk);
    $fwrite(result, "END %0d %0d\n", timing_errors, late_loads);
    $fclose(result);
    $finish;
  end

endmodule
