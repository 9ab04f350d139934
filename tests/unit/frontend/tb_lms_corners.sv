// ----------------------------------------------------------------------------
// tb_lms_corners.sv
// Estimator corner blocks against the model's weight loads
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_lms_corners;

  localparam int    STIM_MAX     = 131072;
  localparam int    LOAD_MAX     = 256;
  localparam int    FLAG_LATENCY = 3;
  localparam int    TAIL_CYCLES  = 20000;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               rst_keep_n = 1'b0;
  logic               slot_valid = 1'b0;
  logic signed [15:0] slot_i = '0;
  logic signed [15:0] slot_q = '0;
  logic        [3:0]  slot_flags = '0;

  logic        [3:0]  flag_delay [FLAG_LATENCY];
  logic        [FLAG_LATENCY-1:0] valid_delay = '0;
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

  always #4.3475 clk = ~clk;

  // --------------------------------------------------------------------------
  // Store and estimator
  // --------------------------------------------------------------------------
  // The flags follow their slot after the detector's latency, as the store
  // expects.
  always @(posedge clk) begin
    valid_delay   <= {valid_delay[FLAG_LATENCY-2:0], slot_valid};
    flag_delay[0] <= slot_flags;
    for (int k = 1; k < FLAG_LATENCY; k++) begin
      flag_delay[k] <= flag_delay[k-1];
    end
  end

  assign flags_valid  = valid_delay[FLAG_LATENCY-1];
  assign line_start   = flag_delay[FLAG_LATENCY-1][3];
  assign capture      = flag_delay[FLAG_LATENCY-1][2];
  assign capture_last = flag_delay[FLAG_LATENCY-1][1];
  assign level_ok     = flag_delay[FLAG_LATENCY-1][0];

  synctip_store u_store (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .lms_enable        (1'b1),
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
    .dsp_quiesce     (1'b0),
    .standard        (3'd0),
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

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------
  logic [44:0] stim     [STIM_MAX];
  logic [67:0] expected [LOAD_MAX];
  logic [31:0] counts   [2];
  int          stim_count = 0;
  int          load_count = 0;

  // A patched copy of the sources keeps its cases apart, named by +cases=DIR
  string case_dir;

  initial begin
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    case_dir = {case_dir, "/lms_corners"};
    counts[0] = '0;
    counts[1] = '0;
    $readmemh({case_dir, "/stim.hex"}, stim);
    $readmemh({case_dir, "/loads.hex"}, expected);
    $readmemh({case_dir, "/counts.hex"}, counts);
    stim_count = int'(counts[0]);
    load_count = int'(counts[1]);
  end

  // --------------------------------------------------------------------------
  // Weight loads
  // --------------------------------------------------------------------------
  // The slot of a load counts flags since the last reset, as the model
  // counts slots from the start of its segment.
  int          errors = 0;
  int          loads_seen = 0;
  int          slots_seen = 0;
  logic [67:0] observed;

  always @(posedge clk) begin
    if (!rst_n) begin
      slots_seen <= 0;
    end else begin
      if (flags_valid) begin
        slots_seen <= slots_seen + 1;
      end
      if (weight_load) begin
        observed = {24'(slots_seen - 1), 2'b00, weight_index, weight_re, weight_im};
        if (loads_seen >= load_count) begin
          errors++;
          $display("ERROR %0t: load %0d beyond the %0d expected", $time, loads_seen, load_count);
        end else if (observed !== expected[loads_seen]) begin
          errors++;
          $display("ERROR %0t: load %0d slot %0d index %0d weight %0d %0d", $time, loads_seen,
                   slots_seen - 1, weight_index, weight_re, weight_im);
          $display("      expected slot %0d index %0d weight %0d %0d", expected[loads_seen][67:44],
                   expected[loads_seen][41:32], $signed(expected[loads_seen][31:16]),
                   $signed(expected[loads_seen][15:0]));
        end
        loads_seen <= loads_seen + 1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Player
  // --------------------------------------------------------------------------
  // A word with the restart bit resets both regions before its slot, so the
  // weight starts again from zero.
  logic [44:0] word;

  task automatic reset_all();
    rst_n      = 1'b0;
    rst_keep_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n      = 1'b1;
    rst_keep_n = 1'b1;
  endtask

  initial begin
    repeat (3) @(negedge clk);
    if (stim_count == 0 || load_count == 0 || stim_count > STIM_MAX || load_count > LOAD_MAX) begin
      $display("ERROR case files: %0d slots, %0d loads", stim_count, load_count);
      $display("BENCH FAIL");
      $finish;
    end
    reset_all();

    for (int n = 0; n < stim_count; n++) begin
      word = stim[n];
      if (word[44]) begin
        repeat (100) @(negedge clk);
        if (lms_active) begin
          errors++;
          $display("ERROR %0t: estimator still busy at the restart", $time);
        end
        reset_all();
      end
      repeat (int'(word[43:36]) - 1) @(negedge clk);
      {slot_flags, slot_q, slot_i} = word[35:0];
      slot_valid = 1'b1;
      @(negedge clk);
      slot_valid = 1'b0;
    end

    repeat (TAIL_CYCLES) @(negedge clk);
    if (loads_seen != load_count) begin
      errors++;
      $display("ERROR %0d loads, expected %0d", loads_seen, load_count);
    end
    if (lms_active) begin
      errors++;
      $display("ERROR estimator still busy at the end");
    end
    $display("%0d slots, %0d weight loads, %0d errors", stim_count, loads_seen, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------
  initial begin
    #20ms;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
