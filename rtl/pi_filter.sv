// ----------------------------------------------------------------------------
// pi_filter.sv
// Loop integrator and NCO frequency word
// ----------------------------------------------------------------------------

module pi_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_keep_n,
  input  logic               dsp_quiesce,
  input  logic               sample,
  input  logic signed [15:0] error,
  input  logic               fd_apply,
  input  logic signed [23:0] fd_step,
  input  logic        [23:0] nominal,
  output logic signed [23:0] integ,
  output logic               word_valid,
  output logic        [23:0] word
);

  // integral term: phase error per window sample, frequency step per window end
  logic signed [23:0] addend;
  logic signed [24:0] integ_sum;
  logic signed [23:0] integ_next;

  assign addend    = fd_apply ? fd_step : 24'(error);
  assign integ_sum = 25'(integ) + 25'(addend);

  always_comb begin
    if (integ_sum > 25'sd8388607) begin
      integ_next = 24'sd8388607;
    end else if (integ_sum < -25'sd8388608) begin
      integ_next = -24'sd8388608;
    end else begin
      integ_next = integ_sum[23:0];
    end
  end

  always_ff @(posedge clk or negedge rst_keep_n) begin
    if (!rst_keep_n) begin
      integ <= 24'sd0;
    end else if (sample && !dsp_quiesce) begin
      integ <= integ_next;
    end
  end

  // proportional term
  logic signed [15:0] proportional;
  logic               proportional_valid;

  always_ff @(posedge clk) begin
    proportional <= error;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proportional_valid <= 1'b0;
      word_valid         <= 1'b0;
    end else begin
      proportional_valid <= sample;
      word_valid         <= proportional_valid;
    end
  end

  // frequency word: nominal + integ / 64 + error * 32
  logic signed [23:0] integ_part;
  logic signed [23:0] proportional_part;

  assign integ_part        = 24'(integ >>> 6);
  assign proportional_part = 24'(proportional) <<< 5;

  always_ff @(posedge clk) begin
    word <= nominal + integ_part + proportional_part;
  end

endmodule
