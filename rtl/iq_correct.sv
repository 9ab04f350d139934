// ----------------------------------------------------------------------------
// iq_correct.sv
// Widely-linear I/Q imbalance corrector
// ----------------------------------------------------------------------------
module iq_correct (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_keep_n,
  input  logic               dsp_quiesce,
  input  logic               in_valid,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic signed [15:0] weight_re,
  input  logic signed [15:0] weight_im,
  input  logic               weight_load,
  input  logic        [9:0]  weight_index,
  output logic               out_valid,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  logic        [9:0]  count;
  logic        [9:0]  target;
  logic               pending;
  logic               apply;
  logic signed [15:0] active_re;
  logic signed [15:0] active_im;
  logic signed [15:0] use_re;
  logic signed [15:0] use_im;
  logic signed [15:0] x_i [4];
  logic signed [15:0] x_q [4];
  logic signed [15:0] w_re;
  logic signed [15:0] w_im;
  logic signed [31:0] re_i;
  logic signed [31:0] im_q;
  logic signed [31:0] im_i;
  logic signed [31:0] re_q;
  logic signed [23:0] sum_re;
  logic signed [23:0] sum_im;
  logic signed [17:0] full_i;
  logic signed [17:0] full_q;
  logic        [4:0]  valid;

  // ----------------------------------------------------------------------------
  // Weight load at a counted input sample
  // ----------------------------------------------------------------------------
  assign apply  = in_valid & pending & (count == target) & ~dsp_quiesce;
  assign use_re = apply ? weight_re : active_re;
  assign use_im = apply ? weight_im : active_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count   <= '0;
      pending <= 1'b0;
      target  <= '0;
    end else begin
      if (in_valid) begin
        count <= count + 10'd1;
      end
      if (weight_load) begin
        pending <= 1'b1;
        target  <= weight_index;
      end else if (apply) begin
        pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_keep_n) begin
    if (!rst_keep_n) begin
      active_re <= '0;
      active_im <= '0;
    end else if (apply) begin
      active_re <= weight_re;
      active_im <= weight_im;
    end
  end

  // ----------------------------------------------------------------------------
  // Datapath
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[3:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    x_i[0] <= in_i;
    x_q[0] <= in_q;
    w_re   <= use_re;
    w_im   <= use_im;
    for (int stage = 1; stage < 4; stage++) begin
      x_i[stage] <= x_i[stage-1];
      x_q[stage] <= x_q[stage-1];
    end
  end

  pipelined_multiplier u_re_i (.clk(clk), .a(x_i[0]), .b(w_re), .product(re_i));
  pipelined_multiplier u_im_q (.clk(clk), .a(x_q[0]), .b(w_im), .product(im_q));
  pipelined_multiplier u_im_i (.clk(clk), .a(x_i[0]), .b(w_im), .product(im_i));
  pipelined_multiplier u_re_q (.clk(clk), .a(x_q[0]), .b(w_re), .product(re_q));

  // each product loses 8 bits before the sum, so every adder stays at 24 bits
  always_ff @(posedge clk) begin
    sum_re <= 24'(re_i >>> 8) + 24'(im_q >>> 8);
    sum_im <= 24'(im_i >>> 8) - 24'(re_q >>> 8);
  end

  assign full_i = 18'(x_i[3]) + 18'((sum_re + 24'sd64) >>> 7);
  assign full_q = 18'(x_q[3]) + 18'((sum_im + 24'sd64) >>> 7);

  always_ff @(posedge clk) begin
    out_i <= saturate(full_i);
    out_q <= saturate(full_q);
  end

  assign out_valid = valid[4];

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -18'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

endmodule
