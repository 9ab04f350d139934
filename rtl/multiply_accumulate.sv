// ----------------------------------------------------------------------------
// multiply_accumulate.sv
// Common multiplier with four accumulators
// ----------------------------------------------------------------------------
module multiply_accumulate (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               request,
  input  logic [1:0]         index,
  input  logic               load,
  input  logic signed [23:0] init,
  input  logic signed [15:0] data,
  input  logic signed [15:0] coefficient,
  output logic signed [23:0] accumulator [4]
);

  // --------------------------------------------------------------------------
  // Operand registers
  // --------------------------------------------------------------------------
  logic               request1;
  logic [1:0]         index1;
  logic               load1;
  logic signed [23:0] init1;
  logic signed [15:0] data1;
  logic signed [15:0] coefficient1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request1 <= 1'b0;
    end else begin
      request1 <= request;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      index1       <= index;
      load1        <= load;
      init1        <= init;
      data1        <= data;
      coefficient1 <= coefficient;
    end
  end

  // --------------------------------------------------------------------------
  // Partial products (low byte unsigned, high byte signed)
  // --------------------------------------------------------------------------
  logic               request2;
  logic [1:0]         index2;
  logic               load2;
  logic signed [23:0] init2;
  logic signed [24:0] partial_low;
  logic signed [23:0] partial_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request2 <= 1'b0;
    end else begin
      request2 <= request1;
    end
  end

  always_ff @(posedge clk) begin
    if (request1) begin
      index2       <= index1;
      load2        <= load1;
      init2        <= init1;
      partial_low  <= data1 * $signed({1'b0, coefficient1[7:0]});
      partial_high <= data1 * $signed(coefficient1[15:8]);
    end
  end

  // --------------------------------------------------------------------------
  // Product floor(data * coefficient / 2**10)
  // --------------------------------------------------------------------------
  // The product is partial_high * 256 + partial_low. Its low byte never
  // reaches the kept bits, so only a 24-bit sum is formed.
  logic               request3;
  logic [1:0]         index3;
  logic               load3;
  logic signed [23:0] init3;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [23:0] upper;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [21:0] term;

  assign upper = partial_high + 24'(partial_low >>> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request3 <= 1'b0;
    end else begin
      request3 <= request2;
    end
  end

  always_ff @(posedge clk) begin
    if (request2) begin
      index3 <= index2;
      load3  <= load2;
      init3  <= init2;
      term   <= upper[23:2];
    end
  end

  // --------------------------------------------------------------------------
  // Accumulate
  // --------------------------------------------------------------------------
  logic signed [23:0] base;

  assign base = load3 ? init3 : accumulator[index3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator[0] <= '0;
      accumulator[1] <= '0;
      accumulator[2] <= '0;
      accumulator[3] <= '0;
    end else if (request3) begin
      accumulator[index3] <= base + 24'(term);
    end
  end

endmodule
