// ----------------------------------------------------------------------------
// tb_phase_detect.sv
// Phase detector level, normalization and phase error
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
  logic               error_enable = 1'b0;
  logic               window_end = 1'b0;
  logic               window_full = 1'b0;
  logic        [10:0] smooth_level = '0;
  logic signed [15:0] bb_i;
  logic signed [15:0] bb_q;
  logic signed [15:0] error;
  logic signed [12:0] fd_i;
  logic signed [12:0] fd_q;
  logic               level_valid;

  phase_detect u_dut (.*);

  always #4.3475 clk = ~clk;

  // --------------------------------------------------------------------------
  // Reference
  // --------------------------------------------------------------------------
  // At the end of a full window a non-zero smoothed level moves the level by
  // the distance of its leading one from bit 9, held within bits 4 to 16.
  // Samples are shifted so that the level lands on bit 12 and saturate to
  // s16. The error is floor((Q[n] + Q[n-1]) / 2) of the normalized Q, with
  // Q[n-1] that of the last valid sample. Detector operands are the
  // normalized samples shifted right by 3 and limited to plus or minus 4095.
  localparam longint NORM_MAX    = 32767;
  localparam longint NORM_MIN    = -32768;
  localparam longint OPERAND_MAX = 4095;
  localparam int     LEVEL_RESET = 12;
  localparam int     LEVEL_LOW   = 4;
  localparam int     LEVEL_HIGH  = 16;
  localparam int     SMOOTH_BIT  = 9;

  function automatic longint limit(input longint value, input longint low, input longint high);
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint stretch(input longint value, input int level);
    if (level >= 12) return value >>> (level - 12);
    return value <<< (12 - level);
  endfunction

  function automatic longint normalize(input longint value, input int level);
    return limit(stretch(value, level), NORM_MIN, NORM_MAX);
  endfunction

  function automatic longint floor_half(input longint sum);
    if (sum >= 0) return sum / 2;
    return -((1 - sum) / 2);
  endfunction

  function automatic int leading_one(input longint value);
    int position;
    position = -1;
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      if (value[bit_index]) position = bit_index;
    end
    return position;
  endfunction

  int     model_level = LEVEL_RESET;
  logic   model_valid = 1'b0;
  longint model_last_q = 0;
  logic   last_known = 1'b0;

  longint expect_bb_i;
  longint expect_bb_q;
  longint expect_error;
  longint expect_fd_i;
  longint expect_fd_q;
  logic   expect_level_valid = 1'b0;
  logic   primed = 1'b0;
  int     stimulus_errors = 0;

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
  int error_odd_positive;
  int error_odd_negative;
  int error_after_gap;
  int levels_seen [17];
  int level_rises;
  int level_falls;
  int level_clamped_low;
  int level_clamped_high;
  int ends_short;
  int ends_zero;
  int ends_quiesced;
  int full_not_ended;

  // The unlimited value tells a saturated sample from one on the boundary
  task automatic count_sample(input int lane, input longint mix, input longint norm, input longint raw);
    if (raw > NORM_MAX) norm_high[lane]++;
    if (raw < NORM_MIN) norm_low[lane]++;
    if (raw == NORM_MAX) norm_top[lane]++;
    if (raw == NORM_MIN) norm_bottom[lane]++;
    if ((norm >>> 3) == OPERAND_MAX) operand_high[lane]++;
    if ((norm >>> 3) < -OPERAND_MAX) operand_low[lane]++;
    if (mix > NORM_MAX) bb_high[lane]++;
    if (mix < NORM_MIN) bb_low[lane]++;
  endtask

  // Level update at a window end, with a count of each rule that applies
  task automatic end_window();
    int distance;
    int level;
    if (!window_full) begin
      ends_short++;
      return;
    end
    if (smooth_level == 0) begin
      ends_zero++;
      return;
    end
    distance = leading_one(longint'(smooth_level)) - SMOOTH_BIT;
    level    = model_level + distance;
    if (level < LEVEL_LOW) begin
      level = LEVEL_LOW;
      level_clamped_low++;
    end
    if (level > LEVEL_HIGH) begin
      level = LEVEL_HIGH;
      level_clamped_high++;
    end
    if (level > model_level) level_rises++;
    if (level < model_level) level_falls++;
    model_level = level;
    model_valid = 1'b1;
    levels_seen[model_level]++;
  endtask

  int last_valid_cycle = 0;
  int cycle = 0;

  always @(posedge clk or negedge rst_keep_n) begin
    longint norm_i;
    longint norm_q;
    longint sum;
    if (!rst_keep_n) begin
      model_level = LEVEL_RESET;
      model_valid = 1'b0;
    end
    if (clk) begin
      cycle++;
      norm_i      = normalize(mix_i, model_level);
      norm_q      = normalize(mix_q, model_level);
      expect_bb_i = limit(mix_i, NORM_MIN, NORM_MAX);
      expect_bb_q = limit(mix_q, NORM_MIN, NORM_MAX);
      expect_fd_i = limit(norm_i >>> 3, -OPERAND_MAX, OPERAND_MAX);
      expect_fd_q = limit(norm_q >>> 3, -OPERAND_MAX, OPERAND_MAX);
      primed      = 1'b1;

      expect_error = 0;
      if (error_enable) begin
        if (!last_known) begin
          stimulus_errors++;
          $display("ERROR %0t: error enabled before any valid sample", $time);
        end
        sum          = norm_q + model_last_q;
        expect_error = floor_half(sum);
        if (sum % 2 != 0 && sum > 0) error_odd_positive++;
        if (sum % 2 != 0 && sum < 0) error_odd_negative++;
        if (expect_error == NORM_MAX && stretch(mix_q, model_level) > NORM_MAX) error_high++;
        if (expect_error == NORM_MIN && stretch(mix_q, model_level) < NORM_MIN) error_low++;
        if (cycle - last_valid_cycle > 1) error_after_gap++;
      end

      count_sample(0, mix_i, norm_i, stretch(mix_i, model_level));
      count_sample(1, mix_q, norm_q, stretch(mix_q, model_level));

      // The previous sample has no reset and holds under quiesce
      if (mix_valid && !dsp_quiesce) begin
        model_last_q     = norm_q;
        last_known       = 1'b1;
        last_valid_cycle = cycle;
      end

      if (window_full && !window_end) full_not_ended++;
      if (rst_keep_n && window_end) begin
        if (dsp_quiesce) begin
          ends_quiesced++;
        end else begin
          end_window();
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
  // Inputs change 1 ns after the falling edge, after the comparison. The
  // error is enabled only on valid samples, as in the carrier loop.
  int driven = 0;

  task automatic drive(input logic valid, input longint i, input longint q, input logic enable);
    @(negedge clk);
    #1;
    mix_valid    = valid;
    window_end   = 1'b0;
    mix_i        = 18'(i);
    mix_q        = 18'(q);
    error_enable = valid && enable;
    driven++;
  endtask

  function automatic longint random_sample(input longint amplitude);
    longint value;
    value = longint'($urandom_range(0, 32'(2 * amplitude))) - amplitude;
    return limit(value, -131072, 131071);
  endfunction

  // Smoothed level with its leading one on the given bit, none below 0
  function automatic logic [10:0] smooth_word(input int lead);
    logic [10:0] below;
    if (lead < 0) return 11'd0;
    below = 11'($urandom) & ((11'd1 << lead) - 11'd1);
    return (11'd1 << lead) | below;
  endfunction

  // One window of random samples, with full set on its last few samples as
  // the product count completes, then the end with the given smoothed level.
  // The smoothed level is random until the end, which alone may read it.
  task automatic window(input int lead, input logic full, input longint amplitude);
    int samples;
    samples = $urandom_range(20, 32);
    for (int k = 0; k < samples; k++) begin
      window_full  = full && (k >= samples - 4);
      smooth_level = 11'($urandom);
      drive($urandom_range(0, 7) != 0, random_sample(amplitude), random_sample(amplitude),
            k > 0 && !dsp_quiesce && $urandom_range(0, 3) != 0);
    end
    @(negedge clk);
    #1;
    mix_valid    = 1'($urandom);
    mix_i        = 18'($urandom);
    mix_q        = 18'($urandom);
    error_enable = 1'b0;
    window_end   = 1'b1;
    window_full  = full;
    smooth_level = smooth_word(lead);
    driven++;
    @(negedge clk);
    #1;
    window_end   = 1'b0;
    window_full  = 1'b0;
    smooth_level = 11'($urandom);
    mix_valid    = 1'b0;
    error_enable = 1'b0;
    driven++;
  endtask

  // Full windows that reach the level, at most one bit up and nine down each
  task automatic set_level(input int target);
    int lead;
    while (model_level != target) begin
      lead = target - model_level + SMOOTH_BIT;
      if (lead > 10) lead = 10;
      if (lead < 0) lead = 0;
      window(lead, 1'b1, longint'(1) << (model_level + 1));
    end
  endtask

  // Samples on both sides of every normalization and operand boundary, and at
  // full scale, on I and on Q, with the error on pairs of either sign and
  // after an invalid sample
  longint targets [$] = '{32767, 32768, 32766, -32768, -32769, -32767, 16383, 16384,
                          16391, 16392, -16376, -16377, -16384, -16385, 8, -8, 1, 0, -1};

  task automatic sweep(input int level);
    longint base;
    longint sample;
    foreach (targets[index]) begin
      base = (level >= 12) ? (targets[index] <<< (level - 12)) : targets[index] / (longint'(1) << (12 - level));
      for (longint offset = -1; offset <= 1; offset++) begin
        sample = limit(base + offset, -131072, 131071);
        drive(1'(offset), sample, -sample, 1'b1);
        drive(1'b1, -sample - 1, sample, 1'(index));
        drive(1'b1, sample, limit(sample + offset, -131072, 131071), 1'b1);
      end
    end
    drive(1'b1, 131071, -131072, 1'b1);
    drive(1'b1, -131072, 131071, 1'b0);
    drive(1'b1, 32768, -32769, 1'b1);
    drive(1'b1, -32769, 32768, 1'b1);
  endtask

  // Levels in an order that rises by up to twelve bits and falls by up to nine
  int order [14] = '{10, 4, 16, 12, 5, 8, 13, 4, 14, 6, 15, 7, 11, 9};

  initial begin
    void'($urandom(14));
    repeat (3) @(negedge clk);
    #1;
    rst_keep_n = 1'b1;

    // Level after reset, which a short, an empty or a quiesced window leaves
    drive(1'b1, 100, -100, 1'b0);
    sweep(12);
    window(0, 1'b0, 8192);
    window(-1, 1'b1, 8192);
    dsp_quiesce = 1'b1;
    window(0, 1'b1, 8192);
    dsp_quiesce = 1'b0;
    sweep(12);

    // Every level, each entered from the one before
    foreach (order[index]) begin
      set_level(order[index]);
      sweep(order[index]);
    end

    // Limits of the level
    set_level(16);
    window(10, 1'b1, 131071);
    sweep(16);
    window(0, 1'b1, 131071);
    set_level(5);
    window(0, 1'b1, 64);
    window(0, 1'b1, 64);
    sweep(4);

    // A carrier 16 times stronger saturates while the level rises bit by bit
    set_level(8);
    for (int k = 0; k < 4; k++) begin
      window(10, 1'b1, longint'(1) << 13);
    end
    sweep(12);

    // Quiesce holds the level and the previous sample
    dsp_quiesce = 1'b1;
    window(2, 1'b1, 4096);
    drive(1'b1, 20000, 30000, 1'b0);
    dsp_quiesce = 1'b0;
    drive(1'b1, 20000, -30000, 1'b1);
    sweep(12);

    // Reset of the surviving state returns to level 12 and no level
    @(negedge clk);
    #1;
    set_level(7);
    rst_keep_n = 1'b0;
    repeat (2) drive(1'b1, 50000, -50000, 1'b1);
    rst_keep_n = 1'b1;
    sweep(12);
    window(3, 1'b0, 4096);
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
      $display("INFO lane %0d: %0d above and %0d below s16, %0d at 32767, %0d at -32768, %0d operands at the top and %0d limited, %0d and %0d bb limited",
               lane, norm_high[lane], norm_low[lane], norm_top[lane], norm_bottom[lane],
               operand_high[lane], operand_low[lane], bb_high[lane], bb_low[lane]);
      if (norm_high[lane] < 100 || norm_low[lane] < 100 || norm_top[lane] < 20 || norm_bottom[lane] < 50
          || operand_high[lane] < 50 || operand_low[lane] < 50 || bb_high[lane] < 100 || bb_low[lane] < 100) begin
        errors++;
        $display("ERROR lane %0d: a boundary was reached too seldom", lane);
      end
    end
    $display("INFO error: %0d saturated high, %0d low, %0d odd sums above and %0d below zero, %0d after a gap",
             error_high, error_low, error_odd_positive, error_odd_negative, error_after_gap);
    if (error_high < 20 || error_low < 20 || error_odd_positive < 20 || error_odd_negative < 20
        || error_after_gap < 20) begin
      errors++;
      $display("ERROR an error case was reached too seldom");
    end
    $display("INFO level: %0d rises, %0d falls, %0d and %0d held at 4 and 16, %0d short, %0d empty and %0d quiesced ends, %0d full samples before an end",
             level_rises, level_falls, level_clamped_low, level_clamped_high, ends_short, ends_zero,
             ends_quiesced, full_not_ended);
    if (level_rises < 20 || level_falls < 10 || level_clamped_low < 2 || level_clamped_high < 1
        || ends_short < 2 || ends_zero < 1 || ends_quiesced < 2 || full_not_ended < 100) begin
      errors++;
      $display("ERROR a level rule was reached too seldom");
    end
    for (int level = LEVEL_LOW; level <= LEVEL_HIGH; level++) begin
      if (levels_seen[level] == 0) begin
        errors++;
        $display("ERROR level %0d never reached", level);
      end
    end
    errors += stimulus_errors;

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
