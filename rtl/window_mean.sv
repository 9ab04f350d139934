// ----------------------------------------------------------------------------
// window_mean.sv
// Mean of the first 32 window samples of a line
// ----------------------------------------------------------------------------

module window_mean (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sample,
  input  logic signed [15:0] value,
  input  logic               window,
  output logic               mean_valid,
  output logic signed [15:0] mean
);

  logic [5:0]         count;
  logic signed [20:0] sum;
  logic signed [21:0] final_sum;
  logic signed [15:0] rounded;

  // the mean of 32 s16 samples fits s16
  assign final_sum = 22'(sum) + 22'(value) + 22'sd16;
  assign rounded   = 16'(final_sum >>> 5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count      <= 6'd0;
      sum        <= 21'sd0;
      mean_valid <= 1'b0;
    end else begin
      mean_valid <= 1'b0;
      if (sample) begin
        if (!window) begin
          count <= 6'd0;
          sum   <= 21'sd0;
        end else if (count < 6'd32) begin
          count <= count + 6'd1;
          sum   <= sum + 21'(value);
          mean_valid <= (count == 6'd31);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample && window && count == 6'd31) begin
      mean <= rounded;
    end
  end

endmodule
