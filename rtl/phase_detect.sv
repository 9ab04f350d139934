// ----------------------------------------------------------------------------
// phase_detect.sv
// Level normalization and phase error
// ----------------------------------------------------------------------------

module phase_detect (
  input  logic               clk,
  input  logic               rst_keep_n,
  input  logic               dsp_quiesce,
  input  logic               mix_valid,
  input  logic signed [17:0] mix_i,
  input  logic signed [17:0] mix_q,
  input  logic               window,
  input  logic               error_enable,
  input  logic               window_end,
  output logic signed [15:0] bb_i,
  output logic signed [15:0] bb_q,
  output logic signed [15:0] error,
  output logic signed [11:0] fd_i,
  output logic signed [11:0] fd_q,
  output logic               level_valid
);

  // level of the last window, as the leading-one position
  logic [16:0] level_or;
  logic [4:0]  level_bit;
  logic [16:0] magnitude_i;
  logic [16:0] magnitude_q;
  logic [4:0]  leading_one;

  assign magnitude_i = mix_i[17] ? ~mix_i[16:0] : mix_i[16:0];
  assign magnitude_q = mix_q[17] ? ~mix_q[16:0] : mix_q[16:0];

  always_comb begin
    leading_one = 5'd0;
    for (int bit_index = 0; bit_index < 17; bit_index++) begin
      if (level_or[bit_index]) begin
        leading_one = 5'(bit_index);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_keep_n) begin
    if (!rst_keep_n) begin
      level_or    <= 17'd0;
      level_bit   <= 5'd12;
      level_valid <= 1'b0;
    end else if (!dsp_quiesce) begin
      if (window_end) begin
        level_or <= 17'd0;
        if (level_or != 17'd0) begin
          level_bit   <= leading_one;
          level_valid <= 1'b1;
        end
      end else if (mix_valid && window) begin
        level_or <= level_or | magnitude_i | magnitude_q;
      end
    end
  end

  // normalize to a leading one at bit 12: (mix << 8) >> (level - 4)
  logic [3:0]         shift;
  logic signed [25:0] shifted_i;
  logic signed [25:0] shifted_q;
  logic signed [15:0] norm_i;
  logic signed [15:0] norm_q;

  assign shift     = (level_bit < 5'd4) ? 4'd0 : 4'(level_bit - 5'd4);
  assign shifted_i = $signed({mix_i, 8'd0}) >>> shift;
  assign shifted_q = $signed({mix_q, 8'd0}) >>> shift;

  function automatic logic signed [15:0] saturate16(input logic signed [25:0] value);
    if (value > 26'sd32767) begin
      return 16'sd32767;
    end else if (value < -26'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [11:0] detector_operand(input logic signed [15:0] value);
    logic signed [12:0] reduced;
    reduced = 13'(value >>> 3);
    if (reduced > 13'sd2047) begin
      return 12'sd2047;
    end else if (reduced < -13'sd2047) begin
      return -12'sd2047;
    end
    return reduced[11:0];
  endfunction

  assign norm_i = saturate16(shifted_i);
  assign norm_q = saturate16(shifted_q);

  // outputs
  always_ff @(posedge clk) begin
    bb_i  <= saturate16(26'(mix_i));
    bb_q  <= saturate16(26'(mix_q));
    error <= error_enable ? norm_q : 16'sd0;
    fd_i  <= detector_operand(norm_i);
    fd_q  <= detector_operand(norm_q);
  end

endmodule
