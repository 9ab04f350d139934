// ----------------------------------------------------------------------------
// sync_detect.sv
// Line sync detector and training window
// ----------------------------------------------------------------------------
module sync_detect (
  input  logic               clk,
  input  logic               rst_n,
  input  logic        [2:0]  standard,

  input  logic               slot_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic signed [15:0] slot_i,
  input  logic signed [15:0] slot_q,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic               flags_valid,
  output logic               flag_window,
  output logic               flag_line_start,
  output logic               flag_skip_line,
  output logic               flag_capture,
  output logic               flag_capture_last,
  output logic               flag_level_ok,
  output logic               flag_lock,
  output logic               sync_lock
);

  localparam logic [23:0] ENV_MAX         = 24'h7fffff;
  localparam logic [8:0]  WIDTH_MAX       = 9'd511;
  localparam logic [8:0]  VSYNC_LINES_MAX = 9'd511;
  localparam logic [4:0]  BLANK_DELAY     = 5'd24;

  // Positions from the detected leading edge
  localparam logic [9:0]  TRAIN_START         = 10'd18;
  localparam logic [9:0]  TRAIN_START_L       = 10'd80;
  localparam logic [9:0]  TRAIN_LENGTH        = 10'd32;
  localparam logic [9:0]  CAPTURE_TIP_625     = 10'd28;
  localparam logic [9:0]  CAPTURE_PORCH_625   = 10'd109;
  localparam logic [9:0]  CAPTURE_TIP_525     = 10'd20;
  localparam logic [9:0]  CAPTURE_PORCH_525   = 10'd101;
  localparam logic [9:0]  CAPTURE_TIP_L       = 10'd14;
  localparam logic [9:0]  CAPTURE_PORCH_L     = 10'd95;
  localparam logic [9:0]  CAPTURE_LENGTH      = 10'd15;

  // ----------------------------------------------------------------------------
  // Standard
  // ----------------------------------------------------------------------------
  logic        positive;
  logic [9:0]  line_samples;
  logic [9:0]  half_line;
  logic [8:0]  skip_from;
  logic [9:0]  tip_start;
  logic [9:0]  porch_start;

  assign positive     = (standard == atvd_pkg::STD_L);
  assign line_samples = (standard == atvd_pkg::STD_MN) ? 10'd858 : 10'd864;
  assign half_line    = (standard == atvd_pkg::STD_MN) ? 10'd429 : 10'd432;
  assign skip_from    = (standard == atvd_pkg::STD_MN) ? 9'd255 : 9'd306;

  // Capture ranges between the burst and the active line
  always_comb begin
    if (positive) begin
      tip_start   = CAPTURE_TIP_L;
      porch_start = CAPTURE_PORCH_L;
    end else if (standard == atvd_pkg::STD_MN) begin
      tip_start   = CAPTURE_TIP_525;
      porch_start = CAPTURE_PORCH_525;
    end else begin
      tip_start   = CAPTURE_TIP_625;
      porch_start = CAPTURE_PORCH_625;
    end
  end

  // ----------------------------------------------------------------------------
  // Step sequence
  // ----------------------------------------------------------------------------
  // stage[k] is high k cycles after slot_valid. A step writes its state from
  // cycle 4 to cycle 8 and the flags of the next sample read it in that
  // sample's cycle 1, so slots 8 cycles apart never overlap.
  logic [8:1] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[7:1], slot_valid};
    end
  end

  // ----------------------------------------------------------------------------
  // Envelope
  // ----------------------------------------------------------------------------
  logic signed [11:0] i_hold;
  logic signed [11:0] q_hold;
  logic signed [11:0] i_last;
  logic signed [11:0] q_last;
  logic signed [12:0] notch_i;
  logic signed [12:0] notch_q;
  logic signed [12:0] square_in;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [28:0] square;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        [22:0] square_i;
  logic        [20:0] power;
  logic        [20:0] history [8];
  logic signed [21:0] env_step;
  logic        [23:0] env;

  // L sound notch
  // The AM sound carrier of L is kept out of the L envelope by a zero at
  // +3.75 MHz, (x[n] - z x[n-1]) / 2 with z = (-3 + 16j) / 16. Its output
  // enters the envelope one sample late, which keeps the adders off the
  // multiplier input.
  always_ff @(posedge clk) begin
    if (slot_valid) begin
      i_hold <= slot_i[15:4];
      q_hold <= slot_q[15:4];
    end
  end

  // The notch state takes the reset because the envelope sum keeps what
  // enters it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i_last  <= '0;
      q_last  <= '0;
      notch_i <= '0;
      notch_q <= '0;
    end else if (stage[1]) begin
      i_last  <= i_hold;
      q_last  <= q_hold;
      notch_i <= 13'(((18'(i_hold) <<< 4) + (18'(i_last) <<< 1) + 18'(i_last)
                      + (18'(q_last) <<< 4)) >>> 5);
      notch_q <= 13'(((18'(q_hold) <<< 4) + (18'(q_last) <<< 1) + 18'(q_last)
                      - (18'(i_last) <<< 4)) >>> 5);
    end
  end

  always_comb begin
    if (stage[1]) begin
      square_in = positive ? notch_q : 13'(q_hold);
    end else begin
      square_in = positive ? notch_i : 13'($signed(slot_i[15:4]));
    end
  end

  pipelined_multiplier #(
    .WIDTH_A (13)
  ) u_square (
    .clk     (clk),
    .a       (square_in),
    .b       (16'(square_in)),
    .product (square)
  );

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      square_i <= square[22:0];
    end
    if (stage[3]) begin
      power <= 21'((24'(square_i) + 24'(square[22:0])) >> 3);
    end
    if (stage[4]) begin
      env_step <= $signed({1'b0, power}) - $signed({1'b0, history[7]});
    end
  end

  // The history takes the reset because the running sum subtracts its
  // oldest entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap < 8; tap++) begin
        history[tap] <= '0;
      end
      env <= '0;
    end else begin
      if (stage[4]) begin
        history[0] <= power;
        for (int tap = 1; tap < 8; tap++) begin
          history[tap] <= history[tap-1];
        end
      end
      if (stage[5]) begin
        env <= env + 24'(env_step);
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Line state
  // ----------------------------------------------------------------------------
  logic        [23:0] line_max;
  logic        [23:0] line_min;
  logic        [23:0] threshold;
  logic        [23:0] porch;
  logic        [23:0] partial;
  logic        [19:0] spread;
  logic        [23:0] blank;
  logic        [23:0] blank_next;
  logic        [23:0] blank_half;
  logic               blank_valid;
  logic        [4:0]  blank_count;
  logic               above;
  logic               in_pulse;
  logic        [8:0]  width;
  logic        [9:0]  edge_pos;
  logic        [9:0]  pos;
  logic               locked;
  logic        [3:0]  lock_count;
  logic        [4:0]  miss_count;
  logic               line_hit;
  logic               vert_seen;
  logic        [8:0]  since_vsync;
  logic               skip;
  logic               line_end;

  // classification of the pulse now open, used if it ends in this step
  logic signed [10:0] error;
  logic               near;
  logic               centred;
  logic               end_ignored;
  logic               end_vertical;
  logic               end_broad;
  logic               end_hit;
  logic               end_relock;
  logic               end_normal;
  logic signed [10:0] end_correction;

  // cycle 6
  logic               is_glitch;
  logic               is_normal;
  logic signed [10:0] error_now;
  logic        [10:0] error_size;

  assign is_glitch  = (width < 9'd16);
  assign is_normal  = (width >= 9'd48) && (width <= 9'd80);
  assign error_now  = (edge_pos >= half_line) ? $signed({1'b0, edge_pos}) - $signed({1'b0, line_samples})
                                              : $signed({1'b0, edge_pos});
  assign error_size = error_now[10] ? 11'(-error_now) : 11'(error_now);

  always_ff @(posedge clk) begin
    if (stage[6]) begin
      error        <= error_now;
      near         <= (error_size <= 11'd4);
      centred      <= (error_size <= 11'd1);
      end_ignored  <= is_glitch;
      end_vertical <= !is_glitch && !is_normal;
      end_broad    <= !is_glitch && !is_normal && (width >= 9'd160);
      end_hit      <= !is_glitch && is_normal && (error_size <= 11'd4);
      end_relock   <= !is_glitch && is_normal && (error_size > 11'd4) && !locked;
      end_normal   <= !is_glitch && is_normal;
    end
  end

  // cycle 7
  logic               falling;
  logic signed [11:0] pos_sum;
  logic        [9:0]  pos_next;

  always_comb begin
    if (end_ignored || end_vertical) begin
      end_correction = '0;
    end else if (near) begin
      if (centred) begin
        end_correction = '0;
      end else begin
        end_correction = error[10] ? -11'sd1 : 11'sd1;
      end
    end else if (end_relock) begin
      end_correction = error;
    end else begin
      end_correction = '0;
    end
  end

  assign falling = in_pulse && !above;
  assign pos_sum = $signed({2'b00, pos}) + 12'sd1 - (falling ? 12'(end_correction) : 12'sd0);

  always_comb begin
    if (pos_sum >= $signed({2'b00, line_samples})) begin
      pos_next = 10'(pos_sum - $signed({2'b00, line_samples}));
    end else if (pos_sum < 12'sd0) begin
      pos_next = 10'(pos_sum + $signed({2'b00, line_samples}));
    end else begin
      pos_next = pos_sum[9:0];
    end
  end

  // threshold parts from the line extremes, one adder in each cycle
  assign blank_next = (blank_count == BLANK_DELAY) ? env : blank;

  always_ff @(posedge clk) begin
    if (stage[7]) begin
      partial    <= {1'b0, line_max[23:1]} + {2'b00, line_max[23:2]};
      spread     <= 20'((line_max - line_min) >> 4);
      blank_half <= (blank_next > line_min) ? (blank_next - line_min) >> 1 : 24'd0;
    end
  end

  // cycle 8
  logic [3:0] lock_next;
  logic [4:0] miss_next;
  logic       locked_next;
  logic [8:0] since_next;

  always_comb begin
    lock_next   = lock_count;
    miss_next   = miss_count;
    locked_next = locked;
    if (line_hit) begin
      miss_next = '0;
      if (lock_count < 4'd8) begin
        lock_next = lock_count + 4'd1;
      end
      if (lock_next >= 4'd8) begin
        locked_next = 1'b1;
      end
    end else begin
      if (miss_count < 5'd16) begin
        miss_next = miss_count + 5'd1;
      end
      if (miss_next >= 5'd16) begin
        locked_next = 1'b0;
        lock_next   = '0;
      end
    end
    since_next = (since_vsync < VSYNC_LINES_MAX) ? since_vsync + 9'd1 : since_vsync;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_max    <= '0;
      line_min    <= ENV_MAX;
      threshold   <= '0;
      porch       <= '0;
      above       <= 1'b0;
      in_pulse    <= 1'b0;
      width       <= '0;
      edge_pos    <= '0;
      pos         <= '0;
      locked      <= 1'b0;
      lock_count  <= '0;
      miss_count  <= '0;
      line_hit    <= 1'b0;
      vert_seen   <= 1'b0;
      since_vsync <= VSYNC_LINES_MAX;
      skip        <= 1'b1;
      line_end    <= 1'b0;
      blank       <= '0;
      blank_valid <= 1'b0;
      blank_count <= '0;
    end else begin
      // extremes and level, cycle 6
      if (stage[6]) begin
        if (env > line_max) begin
          line_max <= env;
        end
        if (env < line_min) begin
          line_min <= env;
        end
        above <= positive ? (env < threshold) : (env >= threshold);
      end

      // pulse and flywheel, cycle 7
      line_end <= 1'b0;
      if (stage[7]) begin
        if (blank_count == BLANK_DELAY) begin
          blank       <= env;
          blank_valid <= 1'b1;
          blank_count <= '0;
        end else if (blank_count != 5'd0) begin
          blank_count <= blank_count + 5'd1;
        end
        if (above) begin
          if (!in_pulse) begin
            in_pulse <= 1'b1;
            width    <= 9'd1;
            edge_pos <= pos;
          end else if (width < WIDTH_MAX) begin
            width <= width + 9'd1;
          end
        end else if (in_pulse) begin
          in_pulse <= 1'b0;
          if (end_vertical) begin
            vert_seen <= 1'b1;
          end
          if (end_broad) begin
            since_vsync <= '0;
          end
          if (end_hit) begin
            line_hit <= 1'b1;
          end
          if (end_relock) begin
            lock_count <= '0;
          end
          if (end_normal) begin
            blank_count <= 5'd1;
          end
        end
        pos      <= pos_next;
        line_end <= (pos_next == 10'd0);
      end

      // new line, cycle 8
      if (stage[8] && line_end) begin
        if (positive && blank_valid) begin
          threshold <= line_min + blank_half;
          porch     <= line_min + blank_half;
        end else if (positive) begin
          threshold <= line_min + {4'b0000, spread};
          porch     <= line_min + {4'b0000, spread};
        end else begin
          threshold <= partial + {6'b000000, line_max[23:6]};
          porch     <= {2'b00, line_max[23:2]} + {3'b000, line_max[23:3]};
        end
        line_max    <= '0;
        line_min    <= ENV_MAX;
        since_vsync <= since_next;
        vert_seen   <= 1'b0;
        lock_count  <= lock_next;
        miss_count  <= miss_next;
        locked      <= locked_next;
        line_hit    <= 1'b0;
        if (miss_next >= 5'd16 && !line_hit) begin
          blank_valid <= 1'b0;
        end
        skip        <= !locked_next || vert_seen
                       || ((since_next >= skip_from) && (since_next < VSYNC_LINES_MAX));
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Flags
  // ----------------------------------------------------------------------------
  // Cycle 1 reads the state left by the previous step, cycle 2 combines.
  logic active_d;
  logic start_d;
  logic skip_d;
  logic lock_d;
  logic tip_d;
  logic porch_range_d;
  logic train_d;
  logic last_d;
  logic over_threshold_d;
  logic over_porch_d;
  logic positive_d;

  always_ff @(posedge clk) begin
    if (stage[1]) begin
      active_d         <= locked && !skip;
      start_d          <= (pos == 10'd0);
      skip_d           <= skip;
      lock_d           <= locked;
      tip_d            <= (pos >= tip_start) && (pos < tip_start + CAPTURE_LENGTH);
      porch_range_d    <= (pos >= porch_start) && (pos < porch_start + CAPTURE_LENGTH);
      train_d          <= positive ? (pos >= TRAIN_START_L) && (pos < TRAIN_START_L + TRAIN_LENGTH)
                                   : (pos >= TRAIN_START) && (pos < TRAIN_START + TRAIN_LENGTH);
      last_d           <= (pos == porch_start + CAPTURE_LENGTH - 10'd1);
      over_threshold_d <= (env >= threshold);
      over_porch_d     <= (env >= porch);
      positive_d       <= positive;
    end
  end

  logic window_level;
  logic tip_level;
  logic porch_level;
  logic capture_now;

  assign window_level = positive_d ? over_porch_d : over_threshold_d;
  assign tip_level    = positive_d ? !over_threshold_d : over_threshold_d;
  assign porch_level  = positive_d ? over_porch_d : (over_porch_d && !over_threshold_d);
  assign capture_now  = active_d && (tip_d || porch_range_d);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_valid       <= 1'b0;
      flag_window       <= 1'b0;
      flag_line_start   <= 1'b0;
      flag_skip_line    <= 1'b0;
      flag_capture      <= 1'b0;
      flag_capture_last <= 1'b0;
      flag_level_ok     <= 1'b0;
      flag_lock         <= 1'b0;
    end else begin
      flags_valid <= stage[2];
      if (stage[2]) begin
        flag_window       <= active_d && train_d && window_level;
        flag_line_start   <= start_d;
        flag_skip_line    <= skip_d;
        flag_capture      <= capture_now;
        flag_capture_last <= capture_now && last_d;
        flag_level_ok     <= capture_now && (tip_d ? tip_level : porch_level);
        flag_lock         <= lock_d;
      end
    end
  end

  assign sync_lock = locked;

endmodule
