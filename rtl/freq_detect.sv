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
  input  logic signed [11:0] fd_i,
  input  logic signed [11:0] fd_q,
  output logic               track,
  output logic               fd_apply,
  output logic signed [23:0] fd_step,
  output logic        [10:0] smooth_level,
  output logic               window_full
);

  localparam logic signed [23:0] LOCK_THRESHOLD = 24'sd8192;
  localparam logic signed [23:0] DROP_THRESHOLD = 24'sd32768;
  localparam logic [3:0]         LOCK_WINDOWS   = 4'd4;
  localparam logic [3:0]         DROP_WINDOWS   = 4'd8;
  localparam logic [4:0]         FULL_PRODUCTS  = 5'd25;

  // binomial smoothing over the last seven window samples
  logic signed [11:0] history_i [6];
  logic signed [11:0] history_q [6];
  logic [2:0]         fill;
  logic [2:0]         fill_now;
  logic               pair_now;

  assign fill_now = continued ? fill : 3'd0;
  assign pair_now = window && continued && (fill == 3'd7);

  always_ff @(posedge clk or negedge rst_keep_n) begin
    if (!rst_keep_n) begin
      fill <= 3'd0;
    end else if (sample && window && !dsp_quiesce) begin
      fill <= (fill_now == 3'd7) ? 3'd7 : fill_now + 3'd1;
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

  function automatic logic signed [18:0] binomial(
    input logic signed [11:0] x0,
    input logic signed [11:0] x1,
    input logic signed [11:0] x2,
    input logic signed [11:0] x3,
    input logic signed [11:0] x4,
    input logic signed [11:0] x5,
    input logic signed [11:0] x6
  );
    logic signed [18:0] outer;
    logic signed [18:0] second;
    logic signed [18:0] third;
    logic signed [18:0] middle;
    outer  = 19'(x0) + 19'(x6);
    second = 19'(x1) + 19'(x5);
    third  = 19'(x2) + 19'(x4);
    middle = 19'(x3);
    return outer + (second <<< 2) + (second <<< 1) + (third <<< 4) - third + (middle <<< 4) + (middle <<< 2);
  endfunction

  logic signed [18:0] sum_i;
  logic signed [18:0] sum_q;
  logic               sum_pair;
  logic               sum_window;

  always_ff @(posedge clk) begin
    sum_i <= binomial(fd_i, history_i[0], history_i[1], history_i[2], history_i[3], history_i[4], history_i[5]);
    sum_q <= binomial(fd_q, history_q[0], history_q[1], history_q[2], history_q[3], history_q[4], history_q[5]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_pair   <= 1'b0;
      sum_window <= 1'b0;
    end else begin
      sum_pair   <= sample && pair_now;
      sum_window <= sample && window;
    end
  end

  // rounded smoothing output, held for the two products
  logic signed [11:0] smooth_i;
  logic signed [11:0] smooth_q;
  logic               smooth_pair;
  logic               smooth_window;
  logic signed [11:0] rounded_i;
  logic signed [11:0] rounded_q;

  // gain 64 over operands of +-2047, so the rounded sum fits 12 bits
  assign rounded_i = 12'((sum_i + 19'sd32) >>> 6);
  assign rounded_q = 12'((sum_q + 19'sd32) >>> 6);

  always_ff @(posedge clk) begin
    if (sum_window) begin
      smooth_i <= rounded_i;
      smooth_q <= rounded_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smooth_pair   <= 1'b0;
      smooth_window <= 1'b0;
    end else begin
      smooth_pair   <= sum_pair;
      smooth_window <= sum_window;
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
      end else if (smooth_pair) begin
        smooth_level <= smooth_level | smooth_magnitude_i | smooth_magnitude_q;
      end
    end
  end

  // cross product with the previous smoothed sample, one multiplier over
  // two cycles: last_i * smooth_q, then last_q * smooth_i
  logic signed [11:0] last_i;
  logic signed [11:0] last_q;
  logic               second_window;
  logic               second_pair;
  logic               first_ready;
  logic               second_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_window <= 1'b0;
      second_pair   <= 1'b0;
      first_ready   <= 1'b0;
      second_ready  <= 1'b0;
    end else begin
      second_window <= smooth_window;
      second_pair   <= smooth_pair;
      first_ready   <= second_pair;
      second_ready  <= first_ready;
    end
  end

  always_ff @(posedge clk or negedge rst_keep_n) begin
    if (!rst_keep_n) begin
      last_i <= 12'sd0;
      last_q <= 12'sd0;
    end else if (second_window && !dsp_quiesce) begin
      last_i <= smooth_i;
      last_q <= smooth_q;
    end
  end

  logic signed [11:0] multiplicand;
  logic signed [11:0] multiplier;
  logic signed [24:0] cross_product;

  assign multiplicand = second_pair ? last_q : last_i;
  assign multiplier   = second_pair ? smooth_i : smooth_q;

  product_pair #(
    .AW       (12),
    .BW       (12),
    .SPLIT    (6),
    .SUBTRACT (1'b0),
    .ROUND    (0)
  ) u_cross (
    .clk     (clk),
    .a0      (multiplicand),
    .b0      (multiplier),
    .a1      (12'sd0),
    .b1      (12'sd0),
    .product (cross_product)
  );

  // accumulate over the window, saturating at +-(2**23 - 1)
  logic signed [23:0] fd;
  logic signed [24:0] fd_sum;
  logic signed [23:0] fd_next;

  assign fd_sum = first_ready ? 25'(fd) + cross_product : 25'(fd) - cross_product;

  always_comb begin
    if (fd_sum > 25'sd8388607) begin
      fd_next = 24'sd8388607;
    end else if (fd_sum < -25'sd8388607) begin
      fd_next = -24'sd8388607;
    end else begin
      fd_next = fd_sum[23:0];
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

  // window end: acquisition step and lock decision
  logic [3:0] count;
  logic       below_lock;
  logic       above_drop;

  assign below_lock = (fd < LOCK_THRESHOLD) && (fd > -LOCK_THRESHOLD);
  assign above_drop = (fd >= DROP_THRESHOLD) || (fd <= -DROP_THRESHOLD);
  assign fd_apply   = window_end && active && window_full && !track;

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
      fd    <= 24'sd0;
      track <= 1'b0;
      count <= 4'd0;
    end else if (!dsp_quiesce) begin
      if (sample && window_end) begin
        fd <= 24'sd0;
        if (active && window_full) begin
          if (!track) begin
            if (!below_lock) begin
              count <= 4'd0;
            end else if (count + 4'd1 == LOCK_WINDOWS) begin
              track <= 1'b1;
              count <= 4'd0;
            end else begin
              count <= count + 4'd1;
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
      end else if (first_ready || second_ready) begin
        fd <= fd_next;
      end
    end
  end

endmodule
