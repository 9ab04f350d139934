// ----------------------------------------------------------------------------
// freq_detect.sv
// Window phase-slope detector and acquisition control
// ----------------------------------------------------------------------------

module freq_detect (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_keep_n,
  input  logic               dsp_quiesce,
  input  logic               sample,
  input  logic               window,
  input  logic               continued,
  input  logic               window_end,
  input  logic               active,
  input  logic        [2:0]  standard,
  input  logic signed [15:0] error,
  input  logic signed [12:0] fd_i,
  input  logic signed [12:0] fd_q,
  output logic               track,
  output logic               fd_apply,
  output logic signed [23:0] fd_step,
  output logic        [10:0] smooth_level,
  output logic               window_full
);

  localparam logic signed [25:0] LOCK_SUM       = 26'sd32768;
  localparam logic signed [23:0] DROP_THRESHOLD = 24'sd32768;
  localparam logic [3:0]         DROP_WINDOWS   = 4'd8;
  localparam logic [4:0]         FULL_PRODUCTS  = 5'd22;
  localparam logic [3:0]         SMOOTH_FILL    = 4'd7;
  localparam logic [3:0]         PAIR_FILL      = 4'd10;
  localparam logic [4:0]         PULL_FIRST     = 5'd4;
  localparam logic [4:0]         PULL_LAST      = 5'd25;

  // binomial smoothing over the last seven window samples, then three image
  // zeros, so a product needs ten earlier window samples
  logic signed [12:0] history_i [6];
  logic signed [12:0] history_q [6];
  logic [3:0]         fill;
  logic [3:0]         fill_now;
  logic               pair_now;
  logic               level_now;

  assign fill_now  = continued ? fill : 4'd0;
  assign pair_now  = window && continued && (fill == PAIR_FILL);
  assign level_now = window && continued && (fill >= SMOOTH_FILL);

  always_ff @(posedge clk or negedge rst_keep_n) begin
    if (!rst_keep_n) begin
      fill <= 4'd0;
    end else if (sample && window && !dsp_quiesce) begin
      fill <= (fill_now == PAIR_FILL) ? PAIR_FILL : fill_now + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (sample && window && !dsp_quiesce) begin
      history_i[0] <= fd_i;
      history_q[0] <= fd_q;
      for (int index = 1; index < 6; index++) begin
        history_i[index] <= history_i[index-1];
        history_q[index] <= history_q[index-1];
      end
    end
  end

  function automatic logic signed [19:0] binomial(
    input logic signed [12:0] x0,
    input logic signed [12:0] x1,
    input logic signed [12:0] x2,
    input logic signed [12:0] x3,
    input logic signed [12:0] x4,
    input logic signed [12:0] x5,
    input logic signed [12:0] x6
  );
    logic signed [19:0] outer;
    logic signed [19:0] second;
    logic signed [19:0] third;
    logic signed [19:0] middle;
    outer  = 20'(x0) + 20'(x6);
    second = 20'(x1) + 20'(x5);
    third  = 20'(x2) + 20'(x4);
    middle = 20'(x3);
    return outer + (second <<< 2) + (second <<< 1) + (third <<< 4) - third + (middle <<< 4) + (middle <<< 2);
  endfunction

  logic signed [19:0] sum_i;
  logic signed [19:0] sum_q;
  logic               sum_pair;
  logic               sum_level;
  logic               sum_window;

  always_ff @(posedge clk) begin
    sum_i <= binomial(fd_i, history_i[0], history_i[1], history_i[2], history_i[3], history_i[4], history_i[5]);
    sum_q <= binomial(fd_q, history_q[0], history_q[1], history_q[2], history_q[3], history_q[4], history_q[5]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_pair   <= 1'b0;
      sum_level  <= 1'b0;
      sum_window <= 1'b0;
    end else begin
      sum_pair   <= sample && pair_now;
      sum_level  <= sample && level_now;
      sum_window <= sample && window;
    end
  end

  // rounded smoothing output for the level, limited to +-2047
  logic signed [13:0] rounded_i;
  logic signed [13:0] rounded_q;
  logic signed [11:0] smooth_i;
  logic signed [11:0] smooth_q;
  logic               smooth_level_now;

  function automatic logic signed [11:0] limit12(input logic signed [13:0] value);
    if (value > 14'sd2047) begin
      return 12'sd2047;
    end else if (value < -14'sd2047) begin
      return -12'sd2047;
    end
    return value[11:0];
  endfunction

  assign rounded_i = 14'((sum_i + 20'sd32) >>> 6);
  assign rounded_q = 14'((sum_q + 20'sd32) >>> 6);

  always_ff @(posedge clk) begin
    if (sum_window) begin
      smooth_i <= limit12(rounded_i);
      smooth_q <= limit12(rounded_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smooth_level_now <= 1'b0;
    end else begin
      smooth_level_now <= sum_level;
    end
  end

  // level of the smoothed samples, which carry no sound carrier
  logic [10:0] smooth_magnitude_i;
  logic [10:0] smooth_magnitude_q;

  assign smooth_magnitude_i = smooth_i[11] ? ~smooth_i[10:0] : smooth_i[10:0];
  assign smooth_magnitude_q = smooth_q[11] ? ~smooth_q[10:0] : smooth_q[10:0];

  always_ff @(posedge clk or negedge rst_keep_n) begin
    if (!rst_keep_n) begin
      smooth_level <= 11'd0;
    end else if (!dsp_quiesce) begin
      if (sample && window_end) begin
        smooth_level <= 11'd0;
      end else if (smooth_level_now) begin
        smooth_level <= smooth_level | smooth_magnitude_i | smooth_magnitude_q;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Image zeros
  // ----------------------------------------------------------------------------
  // Three complex zeros per standard, (re + j im) / 128: one on the ADC
  // offset, which the mixer puts 2.75 MHz above the picture carrier (1.75 MHz
  // for M/N), the others on the sound images 0.5 MHz or more below it, then
  // on the sound carriers and picture image above it. No zero comes nearer
  // the carrier, so the response stays flat over the pull-in range. The
  // gain, over 2048, brings the cascade to unity at DC with 3 fraction bits.
  // The D/K order keeps every stage within the 21-bit operands.
  logic signed [11:0] gain;
  logic signed [11:0] zero_re [3];
  logic signed [11:0] zero_im [3];

  always_comb begin
    case (standard)
      atvd_pkg::STD_DK: begin
        gain       = 12'sd1337;
        zero_re[0] = 12'sd120;   zero_im[0] = -12'sd44;
        zero_re[1] = 12'sd37;    zero_im[1] = 12'sd123;
        zero_re[2] = 12'sd114;   zero_im[2] = -12'sd57;
      end
      atvd_pkg::STD_I: begin
        gain       = 12'sd462;
        zero_re[0] = 12'sd125;   zero_im[0] = -12'sd30;
        zero_re[1] = 12'sd37;    zero_im[1] = 12'sd123;
        zero_re[2] = -12'sd120;  zero_im[2] = 12'sd44;
      end
      atvd_pkg::STD_L: begin
        gain       = 12'sd234;
        zero_re[0] = 12'sd114;   zero_im[0] = -12'sd57;
        zero_re[1] = 12'sd37;    zero_im[1] = 12'sd123;
        zero_re[2] = -12'sd127;  zero_im[2] = 12'sd15;
      end
      atvd_pkg::STD_MN: begin
        gain       = 12'sd387;
        zero_re[0] = 12'sd113;   zero_im[0] = -12'sd60;
        zero_re[1] = 12'sd88;    zero_im[1] = 12'sd93;
        zero_re[2] = -12'sd64;   zero_im[2] = 12'sd111;
      end
      default: begin
        gain       = 12'sd58;
        zero_re[0] = 12'sd37;    zero_im[0] = 12'sd123;
        zero_re[1] = -12'sd107;  zero_im[1] = 12'sd70;
        zero_re[2] = -12'sd114;  zero_im[2] = 12'sd58;
      end
    endcase
  end

  // A window sample's steps follow each other two cycles apart on one
  // two-stage complex multiplier: the gain from cycle 2, the zeros from
  // cycles 4, 6 and 8, each result taken two cycles after its operands. The
  // last is taken in cycle 10, before the next sample's first in cycle 12.
  // Operands and coefficient are registered in the cycle before their step.
  logic [12:1]        step;
  logic signed [20:0] zero_i;
  logic signed [20:0] zero_q;
  logic signed [20:0] zero_last_i [3];
  logic signed [20:0] zero_last_q [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[11:1], sample && window};
    end
  end

  logic signed [20:0] operand_i;
  logic signed [20:0] operand_q;
  logic signed [11:0] coefficient_re;
  logic signed [11:0] coefficient_im;
  logic signed [33:0] product_re;
  logic signed [33:0] product_im;

  always_ff @(posedge clk) begin
    operand_i      <= 21'(sum_i);
    operand_q      <= 21'(sum_q);
    coefficient_re <= gain;
    coefficient_im <= 12'sd0;
    for (int index = 0; index < 3; index++) begin
      if (step[2*index+3]) begin
        operand_i      <= zero_last_i[index];
        operand_q      <= zero_last_q[index];
        coefficient_re <= zero_re[index];
        coefficient_im <= zero_im[index];
      end
    end
  end

  // The first stage of each product pair registers its four partial
  // products and the second sums them, so that each stage holds one product
  // array.
  product_pair #(
    .AW       (21),
    .BW       (12),
    .SPLIT    (6),
    .SUBTRACT (1'b1),
    .ROUND    (0),
    .PARTIAL  (1'b1)
  ) u_zero_re (
    .clk     (clk),
    .a0      (operand_i),
    .b0      (coefficient_re),
    .a1      (operand_q),
    .b1      (coefficient_im),
    .product (product_re)
  );

  product_pair #(
    .AW       (21),
    .BW       (12),
    .SPLIT    (6),
    .SUBTRACT (1'b0),
    .ROUND    (0),
    .PARTIAL  (1'b1)
  ) u_zero_im (
    .clk     (clk),
    .a0      (operand_q),
    .b0      (coefficient_re),
    .a1      (operand_i),
    .b1      (coefficient_im),
    .product (product_im)
  );

  // gain result in cycle 4, zero results in cycles 6, 8 and 10
  always_ff @(posedge clk) begin
    if (step[4]) begin
      zero_i <= 21'((product_re + 34'sd1024) >>> 11);
      zero_q <= 21'((product_im + 34'sd1024) >>> 11);
    end else if (step[6] || step[8] || step[10]) begin
      zero_i <= zero_i - 21'((product_re + 34'sd64) >>> 7);
      zero_q <= zero_q - 21'((product_im + 34'sd64) >>> 7);
    end
  end

  // each zero keeps its input of the last window sample, taken after the
  // zero's own operands have been read
  always_ff @(posedge clk) begin
    for (int index = 0; index < 3; index++) begin
      if (step[2*index+6] && !dsp_quiesce) begin
        zero_last_i[index] <= zero_i;
        zero_last_q[index] <= zero_q;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Cross and dot products
  // ----------------------------------------------------------------------------
  // I[n-1] Q[n] - Q[n-1] I[n] and I[n-1] I[n] + Q[n-1] Q[n] of the filtered
  // samples, registered in cycle 11, operands in cycle 12, products in 14
  logic signed [11:0] filtered_i;
  logic signed [11:0] filtered_q;
  logic signed [11:0] last_i;
  logic signed [11:0] last_q;
  logic [16:2]        pair_stage;
  logic signed [24:0] cross_product;
  logic signed [24:0] dot_product;

  function automatic logic signed [11:0] limit_filtered(input logic signed [20:0] value);
    logic signed [17:0] reduced;
    reduced = 18'((value + 21'sd4) >>> 3);
    if (reduced > 18'sd2047) begin
      return 12'sd2047;
    end else if (reduced < -18'sd2047) begin
      return -12'sd2047;
    end
    return reduced[11:0];
  endfunction

  always_ff @(posedge clk) begin
    if (step[11]) begin
      filtered_i <= limit_filtered(zero_i);
      filtered_q <= limit_filtered(zero_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_stage <= '0;
    end else begin
      pair_stage <= {pair_stage[15:2], sum_pair};
    end
  end

  always_ff @(posedge clk or negedge rst_keep_n) begin
    if (!rst_keep_n) begin
      last_i <= 12'sd0;
      last_q <= 12'sd0;
    end else if (step[12] && !dsp_quiesce) begin
      last_i <= filtered_i;
      last_q <= filtered_q;
    end
  end

  product_pair #(
    .AW       (12),
    .BW       (12),
    .SPLIT    (6),
    .SUBTRACT (1'b1),
    .ROUND    (0)
  ) u_cross (
    .clk     (clk),
    .a0      (last_i),
    .b0      (filtered_q),
    .a1      (last_q),
    .b1      (filtered_i),
    .product (cross_product)
  );

  product_pair #(
    .AW       (12),
    .BW       (12),
    .SPLIT    (6),
    .SUBTRACT (1'b0),
    .ROUND    (0)
  ) u_dot (
    .clk     (clk),
    .a0      (last_i),
    .b0      (filtered_i),
    .a1      (last_q),
    .b1      (filtered_q),
    .product (dot_product)
  );

  // accumulate over the window in cycle 14, saturating at +-(2**23 - 1)
  logic signed [23:0] fd;
  logic signed [24:0] fd_sum;
  logic signed [23:0] fd_next;

  assign fd_sum = 25'(fd) + cross_product;

  always_comb begin
    if (fd_sum > 25'sd8388607) begin
      fd_next = 24'sd8388607;
    end else if (fd_sum < -25'sd8388607) begin
      fd_next = -24'sd8388607;
    end else begin
      fd_next = fd_sum[23:0];
    end
  end

  // window decisions: the step at the sample after the window end, the mode
  // two cycles later, once the pull-back of the last product has arrived
  logic       pending;
  logic       pending_full;
  logic       pending_active;
  logic       decide;
  logic [2:1] decide_stage;
  logic       decide_mode;

  assign decide      = sample && pending;
  assign decide_mode = decide_stage[2];

  // ----------------------------------------------------------------------------
  // Pull-back of the proportional term
  // ----------------------------------------------------------------------------
  // In the tracking mode the proportional corrections inside the window also
  // turn the filtered samples, and after a phase or frequency step they pull
  // back the whole drift since the last window. The lock-loss test adds them
  // back: the phase errors of positions 4 to 25, which act on the products'
  // samples through the filters' delay, times the last product's dot product
  // and 32 x 2 pi / 2^24 (201 / 4096 after the dot's shift by 12). The
  // product is formed after every product of the window, in cycles 14 to 16.
  logic [4:0]         position;
  logic [4:0]         position_now;
  logic signed [20:0] pull_sum;
  logic signed [11:0] pull_dot;
  logic signed [33:0] pull_product;
  logic signed [40:0] pull_scaled;
  logic signed [28:0] pull_term;

  assign position_now = continued ? position : 5'd0;

  always_ff @(posedge clk or negedge rst_keep_n) begin
    if (!rst_keep_n) begin
      position <= 5'd0;
      pull_sum <= 21'sd0;
    end else if (sample && !dsp_quiesce) begin
      if (window) begin
        position <= (position_now == PULL_LAST + 5'd1) ? position_now : position_now + 5'd1;
      end
      if (decide) begin
        pull_sum <= 21'sd0;
      end else if (window && position_now >= PULL_FIRST && position_now <= PULL_LAST) begin
        pull_sum <= pull_sum + 21'(error);
      end
    end
  end

  assign pull_dot = 12'(dot_product >>> 12);

  product_pair #(
    .AW       (21),
    .BW       (12),
    .SPLIT    (6),
    .SUBTRACT (1'b0),
    .ROUND    (0)
  ) u_pull (
    .clk     (clk),
    .a0      (pull_sum),
    .b0      (pull_dot),
    .a1      (21'sd0),
    .b1      (12'sd0),
    .product (pull_product)
  );

  assign pull_scaled = (41'(pull_product) <<< 7) + (41'(pull_product) <<< 6) + (41'(pull_product) <<< 3)
                       + 41'(pull_product);

  always_ff @(posedge clk) begin
    if (pair_stage[16]) begin
      pull_term <= 29'(pull_scaled >>> 12);
    end
  end

  logic signed [29:0] track_sum;
  logic signed [23:0] fd_track;

  assign track_sum = 30'(fd) + 30'(pull_term);

  always_comb begin
    if (track_sum > 30'sd8388607) begin
      fd_track = 24'sd8388607;
    end else if (track_sum < -30'sd8388607) begin
      fd_track = -24'sd8388607;
    end else begin
      fd_track = track_sum[23:0];
    end
  end

  // products in the window, since the thresholds hold for a full window only
  logic [4:0] products;

  assign window_full = (products == FULL_PRODUCTS);

  always_ff @(posedge clk or negedge rst_keep_n) begin
    if (!rst_keep_n) begin
      products <= 5'd0;
    end else if (sample && !dsp_quiesce) begin
      if (window_end) begin
        products <= 5'd0;
      end else if (pair_now && !window_full) begin
        products <= products + 5'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Acquisition step and lock decision
  // ----------------------------------------------------------------------------
  // They act at the sample after the window end, when the window's last
  // product and pull-back have arrived. The lock test reads the sum of the
  // last four full windows, because the beats of the sound images that no
  // zero reaches change sign from line to line.
  logic [3:0]         count;
  logic signed [23:0] recent [3];
  logic [1:0]         recent_count;
  logic signed [25:0] recent_sum;
  logic               below_lock;
  logic               above_drop;

  always_ff @(posedge clk or negedge rst_keep_n) begin
    if (!rst_keep_n) begin
      pending        <= 1'b0;
      pending_full   <= 1'b0;
      pending_active <= 1'b0;
      decide_stage   <= '0;
    end else begin
      decide_stage <= {decide_stage[1], decide && !dsp_quiesce};
      if (sample && !dsp_quiesce) begin
        pending <= window_end;
        if (window_end) begin
          pending_full   <= window_full;
          pending_active <= active;
        end
      end
    end
  end

  assign recent_sum = 26'(fd) + 26'(recent[0]) + 26'(recent[1]) + 26'(recent[2]);
  assign below_lock = (recent_count == 2'd3) && (recent_sum < LOCK_SUM) && (recent_sum > -LOCK_SUM);
  assign above_drop = (fd_track >= DROP_THRESHOLD) || (fd_track <= -DROP_THRESHOLD);
  assign fd_apply   = decide && pending_active && pending_full && !track;

  always_comb begin
    if (fd > 24'sd2097151) begin
      fd_step = 24'sd8388607;
    end else if (fd < -24'sd2097152) begin
      fd_step = -24'sd8388608;
    end else begin
      fd_step = fd <<< 2;
    end
  end

  always_ff @(posedge clk or negedge rst_keep_n) begin
    if (!rst_keep_n) begin
      fd           <= 24'sd0;
      track        <= 1'b0;
      count        <= 4'd0;
      recent[0]    <= 24'sd0;
      recent[1]    <= 24'sd0;
      recent[2]    <= 24'sd0;
      recent_count <= 2'd0;
    end else if (!dsp_quiesce) begin
      if (decide_mode) begin
        fd <= 24'sd0;
        if (pending_active && pending_full) begin
          if (!track) begin
            if (below_lock) begin
              track        <= 1'b1;
              recent_count <= 2'd0;
            end else begin
              recent[0]    <= fd;
              recent[1]    <= recent[0];
              recent[2]    <= recent[1];
              recent_count <= (recent_count == 2'd3) ? 2'd3 : recent_count + 2'd1;
            end
          end else begin
            if (!above_drop) begin
              count <= 4'd0;
            end else if (count + 4'd1 == DROP_WINDOWS) begin
              track <= 1'b0;
              count <= 4'd0;
            end else begin
              count <= count + 4'd1;
            end
          end
        end
      end else if (pair_stage[14]) begin
        fd <= fd_next;
      end
    end
  end

endmodule
