// ----------------------------------------------------------------------------
// cmixer.sv
// Complex mixer by the NCO conjugate
// ----------------------------------------------------------------------------

module cmixer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sample_valid,
  input  logic signed [15:0] sample_i,
  input  logic signed [15:0] sample_q,
  input  logic signed [11:0] cosine,
  input  logic signed [11:0] sine,
  output logic               mix_valid,
  output logic signed [17:0] mix_i,
  output logic signed [17:0] mix_q
);

  // mixer input register
  logic signed [15:0] x_i;
  logic signed [15:0] x_q;

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      x_i <= sample_i;
      x_q <= sample_q;
    end
  end

  logic input_valid;
  logic stage1_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid  <= 1'b0;
      stage1_valid <= 1'b0;
      mix_valid    <= 1'b0;
    end else begin
      input_valid  <= sample_valid;
      stage1_valid <= input_valid;
      mix_valid    <= stage1_valid;
    end
  end

  // (x_i + j x_q)(cos - j sin), rounded by 2**10 before the shift
  product_pair #(
    .AW       (16),
    .BW       (12),
    .SPLIT    (6),
    .SUBTRACT (1'b0),
    .ROUND    (1024),
    .DROP     (11)
  ) u_real (
    .clk     (clk),
    .a0      (x_i),
    .b0      (cosine),
    .a1      (x_q),
    .b1      (sine),
    .product (mix_i)
  );

  product_pair #(
    .AW       (16),
    .BW       (12),
    .SPLIT    (6),
    .SUBTRACT (1'b1),
    .ROUND    (1024),
    .DROP     (11)
  ) u_imag (
    .clk     (clk),
    .a0      (x_q),
    .b0      (cosine),
    .a1      (x_i),
    .b1      (sine),
    .product (mix_q)
  );

endmodule
