// ----------------------------------------------------------------------------
// pipelined_multiplier.sv
// Signed multiplier over two register stages
// ----------------------------------------------------------------------------
module pipelined_multiplier #(
  parameter int WIDTH_A = 16
) (
  input  logic                          clk,
  input  logic signed [WIDTH_A-1:0]     a,
  input  logic signed [15:0]            b,
  output logic signed [WIDTH_A+15:0]    product
);

  // b is split into a signed upper byte and an unsigned lower byte, so the
  // second stage adds only WIDTH_A + 8 bits.
  logic signed [WIDTH_A+7:0] upper;
  logic signed [WIDTH_A+8:0] lower;

  always_ff @(posedge clk) begin
    upper   <= a * $signed(b[15:8]);
    lower   <= a * $signed({1'b0, b[7:0]});
    product <= {upper + (WIDTH_A+8)'(lower >>> 8), lower[7:0]};
  end

endmodule
