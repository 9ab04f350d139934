// ----------------------------------------------------------------------------
// product_pair.sv
// Two-stage sum or difference of two products
// ----------------------------------------------------------------------------

module product_pair #(
  parameter int AW       = 16,
  parameter int BW       = 12,
  parameter int SPLIT    = 6,
  parameter bit SUBTRACT = 1'b0,
  parameter int ROUND    = 0,
  parameter int DROP     = 0,
  parameter bit PARTIAL  = 1'b0,
  parameter int PW       = AW + BW + 1
) (
  input  logic                 clk,
  input  logic signed [AW-1:0] a0,
  input  logic signed [BW-1:0] b0,
  input  logic signed [AW-1:0] a1,
  input  logic signed [BW-1:0] b1,
  output logic signed [PW-DROP-1:0] product
);

  localparam int HW = PW - SPLIT;
  localparam int LW = AW + SPLIT + 2;

  // operand halves
  logic signed [BW-SPLIT-1:0] b0_high;
  logic signed [BW-SPLIT-1:0] b1_high;
  logic signed [SPLIT:0]      b0_low;
  logic signed [SPLIT:0]      b1_low;

  assign b0_high = b0[BW-1:SPLIT];
  assign b1_high = b1[BW-1:SPLIT];
  assign b0_low  = {1'b0, b0[SPLIT-1:0]};
  assign b1_low  = {1'b0, b1[SPLIT-1:0]};

  // partial products
  logic signed [HW-1:0] p0_high;
  logic signed [HW-1:0] p1_high;
  logic signed [LW-1:0] p0_low;
  logic signed [LW-1:0] p1_low;

  assign p0_high = a0 * b0_high;
  assign p1_high = a1 * b1_high;
  assign p0_low  = a0 * b0_low;
  assign p1_low  = a1 * b1_low;

  // stage 1: partial sums, or with PARTIAL the four partial products, which
  // are then summed in stage 2
  logic signed [HW-1:0] high_sum;
  logic signed [LW-1:0] low_sum;

  if (PARTIAL) begin : g_partial
    logic signed [HW-1:0] p0_high_q;
    logic signed [HW-1:0] p1_high_q;
    logic signed [LW-1:0] p0_low_q;
    logic signed [LW-1:0] p1_low_q;

    always_ff @(posedge clk) begin
      p0_high_q <= p0_high;
      p1_high_q <= p1_high;
      p0_low_q  <= p0_low;
      p1_low_q  <= p1_low;
    end

    if (SUBTRACT) begin : g_subtract
      assign high_sum = p0_high_q - p1_high_q;
      assign low_sum  = p0_low_q - p1_low_q + LW'(ROUND);
    end else begin : g_add
      assign high_sum = p0_high_q + p1_high_q;
      assign low_sum  = p0_low_q + p1_low_q + LW'(ROUND);
    end
  end else begin : g_sums
    always_ff @(posedge clk) begin
      if (SUBTRACT) begin
        high_sum <= p0_high - p1_high;
        low_sum  <= p0_low - p1_low + LW'(ROUND);
      end else begin
        high_sum <= p0_high + p1_high;
        low_sum  <= p0_low + p1_low + LW'(ROUND);
      end
    end
  end

  // stage 2: recombine, the low SPLIT bits pass straight through and the
  // lowest DROP bits of the result are not kept
  logic signed [HW-1:0] upper;
  logic signed [HW-1:0] low_carry;

  assign low_carry = HW'(low_sum >>> SPLIT);
  assign upper     = high_sum + low_carry;

  always_ff @(posedge clk) begin
    product <= (PW-DROP)'({upper, low_sum[SPLIT-1:0]} >> DROP);
  end

endmodule
