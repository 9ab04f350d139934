// ----------------------------------------------------------------------------
// deemphasis.sv
// First-order de-emphasis, or AM carrier-level removal
// ----------------------------------------------------------------------------
module deemphasis (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               am,
  input  logic [12:0]        coefficient,
  input  logic               in_valid,
  input  logic               in_carrier,
  input  logic signed [15:0] in_data,
  output logic               out_valid,
  output logic               out_carrier,
  output logic signed [15:0] out_data
);

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // Cycle 0 forms the error, cycles 1 to 13 multiply it by the coefficient
  // one bit at a time (LSB first), cycle 14 updates the state, cycle 15 the
  // output.
  logic       busy;
  logic [3:0] count;
  logic       carrier;
  logic       multiply;
  logic       update;
  logic       finish;

  assign multiply = busy && count >= 4'd1 && count <= 4'd13;
  assign update   = busy && count == 4'd14;
  assign finish   = busy && count == 4'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy    <= 1'b0;
      count   <= '0;
      carrier <= 1'b0;
    end else if (in_valid) begin
      busy    <= 1'b1;
      count   <= '0;
      carrier <= in_carrier;
    end else if (busy) begin
      busy  <= !finish;
      count <= count + 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Error and serial product
  // --------------------------------------------------------------------------
  logic signed [21:0] state [2];
  logic signed [15:0] sample;
  logic signed [22:0] error;
  logic signed [23:0] product;
  logic signed [23:0] product_sum;
  logic [12:0]        bits;

  assign product_sum = product + (bits[0] ? 24'(error) : 24'sd0);

  always_ff @(posedge clk) begin
    if (in_valid) begin
      sample <= in_data;
    end
    if (busy && count == 4'd0) begin
      error   <= (23'(sample) <<< 6) - 23'(state[carrier]);
      product <= '0;
      bits    <= coefficient;
    end else if (multiply) begin
      product <= product_sum >>> 1;
      bits    <= bits >> 1;
    end
  end

  // --------------------------------------------------------------------------
  // State update
  // --------------------------------------------------------------------------
  // product holds floor(error * coefficient / 2**13), and the state takes a
  // further floor division by 8.
  logic signed [21:0] next_state;

  assign next_state = state[carrier] + 22'(product >>> 3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state[0] <= '0;
      state[1] <= '0;
    end else if (update) begin
      state[carrier] <= next_state;
    end
  end

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------
  logic signed [16:0] level;
  logic signed [16:0] value;

  assign level = 17'((state[carrier] + 22'sd32) >>> 6);
  assign value = am ? (17'(sample) - level) : level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_carrier <= 1'b0;
    end else begin
      out_valid <= finish;
      if (finish) begin
        out_carrier <= carrier;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      if (value > 17'sd32767) begin
        out_data <= 16'sd32767;
      end else if (value < -17'sd32768) begin
        out_data <= -16'sd32768;
      end else begin
        out_data <= value[15:0];
      end
    end
  end

endmodule
