// ----------------------------------------------------------------------------
// wide_multiplier.sv
// Signed multiplier over three register stages
// ----------------------------------------------------------------------------
module wide_multiplier #(
  parameter int WIDTH = 17
) (
  input  logic                        clk,
  input  logic signed [WIDTH-1:0]     a,
  input  logic signed [WIDTH-1:0]     b,
  output logic signed [2*WIDTH-1:0]   product
);

  // b is split into a signed upper part and an unsigned lower byte. The sum
  // of the two partial products is wider than 24 bits, so it is added in two
  // halves with the carry registered between them.
  localparam int SUM  = 2 * WIDTH - 8;
  localparam int LOW  = SUM / 2;
  localparam int HIGH = SUM - LOW;

  logic signed [SUM-1:0]  upper;
  logic signed [WIDTH+8:0] lower;
  logic signed [SUM-1:0]  shifted;
  logic        [LOW:0]    low_sum;
  logic        [LOW-1:0]  low_part;
  logic        [HIGH-1:0] upper_high;
  logic        [HIGH-1:0] shifted_high;
  logic                   carry;
  logic        [7:0]      low_byte;

  assign shifted = SUM'(lower >>> 8);
  assign low_sum = {1'b0, upper[LOW-1:0]} + {1'b0, shifted[LOW-1:0]};

  always_ff @(posedge clk) begin
    upper        <= a * $signed(b[WIDTH-1:8]);
    lower        <= a * $signed({1'b0, b[7:0]});

    low_part     <= low_sum[LOW-1:0];
    carry        <= low_sum[LOW];
    upper_high   <= upper[SUM-1:LOW];
    shifted_high <= shifted[SUM-1:LOW];
    low_byte     <= lower[7:0];

    product      <= {upper_high + shifted_high + HIGH'(carry), low_part, low_byte};
  end

endmodule
