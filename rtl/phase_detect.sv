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
  input  logic               error_enable,
  input  logic               window_end,
  input  logic               window_full,
  input  logic        [10:0] smooth_level,
  output logic signed [15:0] bb_i,
  output logic signed [15:0] bb_q,
  output logic signed [15:0] error,
  output logic signed [12:0] fd_i,
  output logic signed [12:0] fd_q,
  output logic               level_valid
);

  // level of the last window, as the leading-one position. The smoothed
  // detector samples of the frequency detector carry the picture carrier
  // without its sound, and they hold its leading one on bit 9 at the right
  // level, so the level moves by their leading one's distance from bit 9.
  // They are limited at bit 10, so a level more than one bit higher is
  // reached one bit per window.
  logic [4:0]        level_bit;
  logic [3:0]        leading_one;
  logic signed [6:0] level_next;

  always_comb begin
    leading_one = 4'd0;
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      if (smooth_level[bit_index]) begin
        leading_one = 4'(bit_index);
      end
    end
  end

  assign level_next = 7'(level_bit) + 7'(leading_one) - 7'sd9;

  always_ff @(posedge clk or negedge rst_keep_n) begin
    if (!rst_keep_n) begin
      level_bit   <= 5'd12;
      level_valid <= 1'b0;
    end else if (!dsp_quiesce && window_end && window_full && smooth_level != 11'd0) begin
      level_valid <= 1'b1;
      if (level_next < 7'sd4) begin
        level_bit <= 5'd4;
      end else if (level_next > 7'sd16) begin
        level_bit <= 5'd16;
      end else begin
        level_bit <= level_next[4:0];
      end
    end
  end

  // normalize to a leading one at bit 12: (mix << 8) >> (level - 4)
  logic [3:0]         shift;
  logic signed [25:0] shifted_i;
  logic signed [25:0] shifted_q;
  logic signed [15:0] norm_i;
  logic signed [15:0] norm_q;

  assign shift     = 4'(level_bit - 5'd4);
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

  // The operands keep the whole normalized range, so the L sound on the
  // porch reaches the detector's filter unclipped.
  function automatic logic signed [12:0] detector_operand(input logic signed [15:0] value);
    logic signed [12:0] reduced;
    reduced = 13'(value >>> 3);
    if (reduced < -13'sd4095) begin
      return -13'sd4095;
    end
    return reduced;
  endfunction

  assign norm_i = saturate16(shifted_i);
  assign norm_q = saturate16(shifted_q);

  // phase error as the mean of two samples. Its zero at half the sample rate
  // keeps the sound carriers, L's 0.25 MHz below it, out of the loop.
  logic signed [15:0] last_norm_q;
  logic signed [15:0] pair_error;

  assign pair_error = 16'((17'(norm_q) + 17'(last_norm_q)) >>> 1);

  always_ff @(posedge clk) begin
    if (mix_valid && !dsp_quiesce) begin
      last_norm_q <= norm_q;
    end
  end

  // outputs
  always_ff @(posedge clk) begin
    bb_i  <= saturate16(26'(mix_i));
    bb_q  <= saturate16(26'(mix_q));
    error <= error_enable ? pair_error : 16'sd0;
    fd_i  <= detector_operand(norm_i);
    fd_q  <= detector_operand(norm_q);
  end

endmodule
