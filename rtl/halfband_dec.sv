// ----------------------------------------------------------------------------
// halfband_dec.sv
// Complex half-band decimator by two
// ----------------------------------------------------------------------------
module halfband_dec (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic               out_valid,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  // 23 taps, Q15: 1/2 in the centre and six symmetric pairs on odd offsets.
  // Each pair sum is multiplied by its coefficient as signed digits, every
  // digit kept to 2**-6 of an LSB (floor), so no adder exceeds 24 bits.

  logic               phase;
  logic signed [15:0] odd_line  [2][12];
  logic signed [15:0] even_line [2][6];
  logic signed [16:0] pair      [2][6];
  logic signed [23:0] wide      [2][6];
  logic signed [23:0] product   [2][6];
  logic signed [23:0] centre    [2];
  logic signed [23:0] centre_d  [2];
  logic signed [23:0] total     [2];
  logic signed [17:0] rounded   [2];
  logic signed [15:0] in_data   [2];
  logic        [4:0]  valid;
  logic        [3:0]  fill;

  assign in_data[0] = in_i;
  assign in_data[1] = in_q;

  // ----------------------------------------------------------------------------
  // Polyphase delay lines
  // ----------------------------------------------------------------------------
  // The delay lines take no reset, so the first 11 outputs after a reset,
  // whose taps still reach samples from before it, are dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
      valid <= '0;
      fill  <= '0;
    end else begin
      if (in_valid) begin
        phase <= ~phase;
      end
      if (in_valid & phase & (fill != 4'd11)) begin
        fill <= fill + 4'd1;
      end
      valid <= {valid[3:0], in_valid & phase & (fill == 4'd11)};
    end
  end

  always_ff @(posedge clk) begin
    for (int rail = 0; rail < 2; rail++) begin
      if (in_valid & phase) begin
        odd_line[rail][0] <= in_data[rail];
        for (int tap = 1; tap < 12; tap++) begin
          odd_line[rail][tap] <= odd_line[rail][tap-1];
        end
      end
      if (in_valid & ~phase) begin
        even_line[rail][0] <= in_data[rail];
        for (int tap = 1; tap < 6; tap++) begin
          even_line[rail][tap] <= even_line[rail][tap-1];
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Pair sums, coefficient products, total
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int rail = 0; rail < 2; rail++) begin
      for (int k = 0; k < 6; k++) begin
        pair[rail][k] <= 17'(odd_line[rail][5-k]) + 17'(odd_line[rail][6+k]);
      end
      centre[rail] <= 24'(even_line[rail][5]) <<< 5;
    end
  end

  always_comb begin
    for (int rail = 0; rail < 2; rail++) begin
      for (int k = 0; k < 6; k++) begin
        wide[rail][k] = 24'(pair[rail][k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int rail = 0; rail < 2; rail++) begin
        product[rail][0] <= -(wide[rail][0] >>> 8) - (wide[rail][0] >>> 3) + (wide[rail][0] <<< 2) + (wide[rail][0] <<< 4);   // 10174
        product[rail][1] <= -(wide[rail][1] >>> 9) - (wide[rail][1] >>> 7) - (wide[rail][1] >>> 5) + (wide[rail][1] >>> 3) + (wide[rail][1] >>> 1) + (wide[rail][1] <<< 1) - (wide[rail][1] <<< 3);   // -2773
        product[rail][2] <= (wide[rail][2] >>> 9) + (wide[rail][2] >>> 3) + (wide[rail][2] <<< 1);   // 1089
        product[rail][3] <= (wide[rail][3] >>> 9) - (wide[rail][3] >>> 7) + (wide[rail][3] >>> 2) - wide[rail][3];   // -387
        product[rail][4] <= (wide[rail][4] >>> 8) - (wide[rail][4] >>> 4) + (wide[rail][4] >>> 2);   // 98
        product[rail][5] <= -(wide[rail][5] >>> 9) - (wide[rail][5] >>> 6);   // -9
      centre_d[rail] <= centre[rail];
    end
  end

  always_ff @(posedge clk) begin
    for (int rail = 0; rail < 2; rail++) begin
      total[rail] <= centre_d[rail] + product[rail][0] + product[rail][1] + product[rail][2]
                   + product[rail][3] + product[rail][4] + product[rail][5];
    end
  end

  // ----------------------------------------------------------------------------
  // Round and saturate
  // ----------------------------------------------------------------------------
  always_comb begin
    for (int rail = 0; rail < 2; rail++) begin
      rounded[rail] = 18'((total[rail] + 24'sd32) >>> 6);
    end
  end

  always_ff @(posedge clk) begin
    out_i <= saturate(rounded[0]);
    out_q <= saturate(rounded[1]);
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
