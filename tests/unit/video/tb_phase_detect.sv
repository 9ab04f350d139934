// ----------------------------------------------------------------------------
// tb_phase_detect.sv
// Phase detector normalization and saturation at every level
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_phase_detect;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic               clk = 1'b0;
  logic               rst_keep_n = 1'b0;
  logic               dsp_quiesce = 1'b0;
  logic               mix_valid = 1'b0;
  logic signed [17:0] mix_i = '0;
  logic signed [17:0] mix_q = '0;
  logic               window = 1'b0;
  logic               error_enable = 1'b0;
  logic               window_end = 1'b0;
  logic signed [15:0] bb_i;
  logic signed [15:0] bb_q;
  logic signed [15:0] error;
  logic signed [11:0] fd_i;
  logic signed [11:0] fd_q;
  logic               level_valid;

  phase_detect u_dut (.*);

  always #4.3475 clk = ~clk;

  // --------------------------------------------------------------------------
  // Reference
  // --------------------------------------------------------------------------
  // The level is the leading one of the OR of the ones'-complement magnitudes
  // over the last window. Samples are shifted so that it lands on bit 12, with
  // a left shift of at most 8, and saturate to s16. Detector operands are the
  // normalized samples shifted right by 3 and limited to plus or minus 2047.
  localparam longint NORM_MAX    = 32767;
  localparam longint NORM_MIN    = -32768;
  localparam longint OPERAND_MAX = 2047;

  function automatic longint limit(input longint value, input longint low, input longint high);
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint stretch(input longint value, input int level);
    int target;
    target = (level < 4) ? 4 : level;
    if (target >= 12) return value >>> (target - 12);
    return value <<< (12 - target);
  endfunction

  function automatic longint normalize(input longint value, input int level);
    return limit(stretch(value, level), NORM_MIN, NORM_MAX);
  endfunction

  function automatic longint magnitude(input longint value);
    return (value < 0) ? -value - 1 : value;
  endfunction

  function automatic int leading_one(input longint value);
    int position;
    position = 0;
    for (int bit_index = 0; bit_index < 18; bit_index++) begin
      if (value[bit_index]) position = bit_index;
    end
    return position;
  endfunction

  int     model_level = 12;
  logic   model_valid = 1'b0;
  longint model_or = 0;

  longint expect_bb_i;
  longint expect_bb_q;
  longint expect_error;
  longint expect_fd_i;
  longint expect_fd_q;
  logic   expect_level_valid = 1'b0;
  logic   primed = 1'b0;

  // Boundary counts, judged at the end
  int norm_high [2];
  int norm_low [2];
  int norm_top [2];
  int norm_bottom [2];
  int operand_high [2];
  int operand_low [2];
  int bb_high [2];
  int bb_low [2];
  int error_high;
  int error_low;
  int levels_seen [17];

  // The unlimited value tells a saturated sample from one on the boundary
  task automatic count_sample(input int lane, input longint mix, input longint norm, input longint raw);
    if (raw > NORM_MAX) norm_high[lane]++;
    if (raw < NORM_MIN) norm_low[lane]++;
    if (raw == NORM_MAX) norm_top[lane]++;
    if (raw == NORM_MIN) norm_bottom[lane]++;
    if ((norm >>> 3) > OPERAND_MAX) operand_high[lane]++;
    if ((norm >>> 3) < -OPERAND_MAX) operand_low[lane]++;
    if (mix > NORM_MAX) bb_high[lane]++;
    if (mix < NORM_MIN) bb_low[lane]++;
  endtask

  always @(posedge clk or negedge rst_keep_n) begin
    longint norm_i;
    longint norm_q;
    if (!rst_keep_n) begin
      model_level = 12;
      model_valid = 1'b0;
      model_or    = 0;
    end
    if (clk) begin
      norm_i       = normalize(mix_i, model_level);
      norm_q       = normalize(mix_q, model_level);
      expect_bb_i  = limit(mix_i, NORM_MIN, NORM_MAX);
      expect_bb_q  = limit(mix_q, NORM_MIN, NORM_MAX);
      expect_error = error_enable ? norm_q : 0;
      expect_fd_i  = limit(norm_i >>> 3, -OPERAND_MAX, OPERAND_MAX);
      expect_fd_q  = limit(norm_q >>> 3, -OPERAND_MAX, OPERAND_MAX);
      primed       = 1'b1;

      count_sample(0, mix_i, norm_i, stretch(mix_i, model_level));
      count_sample(1, mix_q, norm_q, stretch(mix_q, model_level));
      if (error_enable && norm_q == NORM_MAX && stretch(mix_q, model_level) > NORM_MAX) error_high++;
      if (error_enable && norm_q == NORM_MIN && stretch(mix_q, model_level) < NORM_MIN) error_low++;

      if (rst_keep_n && !dsp_quiesce) begin
        if (window_end) begin
          if (model_or != 0) begin
            model_level = leading_one(model_or);
            model_valid = 1'b1;
            levels_seen[model_level]++;
          end
          model_or = 0;
        end else if (mix_valid && window) begin
          model_or = model_or | magnitude(mix_i) | magnitude(mix_q);
        end
      end
    end
    expect_level_valid = model_valid;
  end

  // --------------------------------------------------------------------------
  // Comparison at every falling edge
  // --------------------------------------------------------------------------
  int errors = 0;
  int compared = 0;

  task automatic compare(input string name, input longint got, input longint wanted);
    if (got != wanted) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR %0t: %s %0d, expected %0d (mix %0d %0d, level %0d)",
                 $time, name, got, wanted, mix_i, mix_q, model_level);
      end
    end
  endtask

  always @(negedge clk) begin
    if (primed) begin
      compare("bb_i", bb_i, expect_bb_i);
      compare("bb_q", bb_q, expect_bb_q);
      compare("error", error, expect_error);
      compare("fd_i", fd_i, expect_fd_i);
      compare("fd_q", fd_q, expect_fd_q);
      if (level_valid !== expect_level_valid) begin
        errors++;
        $display("ERROR %0t: level_valid %b, expected %b", $time, level_valid, expect_level_valid);
      end
      compared++;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  // Inputs change 1 ns after the falling edge, after the comparison.
  int driven = 0;

  task automatic drive(input logic valid, input logic in_window, input longint i, input longint q,
                       input logic enable);
    @(negedge clk);
    #1;
    mix_valid    = valid;
    window       = in_window;
    window_end   = 1'b0;
    mix_i        = 18'(i);
    mix_q        = 18'(q);
    error_enable = enable;
    driven++;
  endtask

  task automatic close_window();
    @(negedge clk);
    #1;
    mix_valid  = 1'b0;
    window     = 1'b0;
    window_end = 1'b1;
    mix_i      = 18'($urandom);
    mix_q      = 18'($urandom);
    driven++;
    drive(1'b0, 1'b0, 0, 0, 1'b0);
  endtask

  // One window whose largest magnitude has its leading one at the given bit:
  // small samples, then -(2 << level) on Q, whose ones'-complement magnitude is
  // 2^(level+1) - 1. A sample without valid is never collected.
  task automatic set_level(input int level);
    longint top;
    top = longint'(1) << level;
    for (int k = 0; k < 6; k++) begin
      drive(1'b1, 1'b1, longint'($urandom_range(0, 32'(top - 1))) >>> 1, -(top >>> 2), k[0]);
    end
    drive(1'b0, 1'b1, 131071, -131072, 1'b1);
    drive(1'b1, 1'b1, top - 1, -(top <<< 1), 1'b1);
    close_window();
  endtask

  // Samples on both sides of every normalization and operand boundary, and at
  // full scale, on I and on Q with the error enabled and not
  longint targets [$] = '{32767, 32768, 32766, -32768, -32769, -32767, 16383, 16384,
                          16391, 16392, -16376, -16377, -16384, -16385, 8, -8, 1, 0, -1};

  task automatic sweep(input int level);
    int     target;
    longint base;
    longint sample;
    target = (level < 4) ? 4 : level;
    foreach (targets[index]) begin
      base = (target >= 12) ? (targets[index] <<< (target - 12)) : targets[index] / (longint'(1) << (12 - target));
      for (longint offset = -1; offset <= 1; offset++) begin
        sample = limit(base + offset, -131072, 131071);
        drive(1'(offset), 1'b0, sample, -sample, 1'b1);
        drive(1'b1, 1'b0, -sample - 1, sample, 1'(index));
      end
    end
    drive(1'b1, 1'b0, 131071, -131072, 1'b1);
    drive(1'b1, 1'b0, -131072, 131071, 1'b0);
    drive(1'b1, 1'b0, 32768, -32769, 1'b1);
    drive(1'b1, 1'b0, -32769, 32768, 1'b1);
  endtask

  // Levels in an order that steps both up and down by several bits
  int order [17] = '{10, 4, 16, 12, 0, 8, 13, 2, 14, 6, 15, 1, 11, 3, 9, 5, 7};

  initial begin
    void'($urandom(14));
    repeat (3) @(negedge clk);
    #1;
    rst_keep_n = 1'b1;

    // Level after reset
    sweep(12);

    // Every level, each entered from the one before
    foreach (order[index]) begin
      set_level(order[index]);
      sweep(order[index]);
    end

    // A window of zeros leaves the level
    drive(1'b1, 1'b1, 0, 0, 1'b0);
    drive(1'b1, 1'b1, 0, -1, 1'b0);
    close_window();
    sweep(7);

    // A window that rises 4 bits saturates inside itself
    set_level(8);
    for (int k = 0; k < 8; k++) begin
      drive(1'b1, 1'b1, (k[0] ? -1 : 1) * ((longint'(1) << 12) + k * 512), (k[1] ? 1 : -1) * (longint'(1) << 13), 1'b1);
    end
    close_window();
    sweep(13);

    // Quiesce holds the level
    dsp_quiesce = 1'b1;
    set_level(5);
    dsp_quiesce = 1'b0;
    sweep(13);

    // Reset of the surviving state returns to level 12
    @(negedge clk);
    #1;
    rst_keep_n = 1'b0;
    repeat (2) drive(1'b1, 1'b1, 50000, -50000, 1'b1);
    rst_keep_n = 1'b1;
    sweep(12);
    set_level(9);
    sweep(9);
    @(negedge clk);
    @(negedge clk);

    // Every sample compared, and every boundary reached
    if (compared < driven) begin
      errors++;
      $display("ERROR %0d cycles compared, %0d driven", compared, driven);
    end
    for (int lane = 0; lane < 2; lane++) begin
      $display("INFO lane %0d: %0d above and %0d below s16, %0d at 32767, %0d at -32768, %0d and %0d operands limited, %0d and %0d bb limited",
               lane, norm_high[lane], norm_low[lane], norm_top[lane], norm_bottom[lane],
               operand_high[lane], operand_low[lane], bb_high[lane], bb_low[lane]);
      if (norm_high[lane] < 100 || norm_low[lane] < 100 || norm_top[lane] < 20 || norm_bottom[lane] < 50
          || operand_high[lane] < 300 || operand_low[lane] < 300 || bb_high[lane] < 100 || bb_low[lane] < 100) begin
        errors++;
        $display("ERROR lane %0d: a boundary was reached too seldom", lane);
      end
    end
    $display("INFO error: %0d saturated high, %0d low", error_high, error_low);
    if (error_high < 50 || error_low < 50) begin
      errors++;
      $display("ERROR saturated error samples: %0d high, %0d low", error_high, error_low);
    end
    foreach (levels_seen[level]) begin
      if (levels_seen[level] == 0) begin
        errors++;
        $display("ERROR level %0d never reached", level);
      end
    end

    $display("tb_phase_detect: %0d cycles compared of %0d driven, %0d and %0d I samples saturated high and low, %0d and %0d Q, %0d errors",
             compared, driven, norm_high[0], norm_low[0], norm_high[1], norm_low[1], errors);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "tb_phase_detect: %0d mismatches", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $fatal(1, "tb_phase_detect: watchdog");
  end

endmodule
