// ----------------------------------------------------------------------------
// if_agc.sv
// IF gain word from the sync-tip or back-porch level
// ----------------------------------------------------------------------------

module if_agc (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_keep_n,
  input  logic               dsp_quiesce,
  input  logic        [2:0]  standard,
  input  logic               agc_enable,

  input  logic               vid_valid,
  input  logic signed [15:0] vid,
  input  logic               vid_window,

  output logic        [9:0]  agc_gain,
  output logic               agc_strobe
);

  // levels: sync tip 8192 for negative modulation, back porch 2458 for L
  localparam logic signed [16:0] TIP_TARGET   = 17'sd8192;
  localparam logic signed [16:0] PORCH_TARGET = 17'sd2458;

  logic               mean_valid;
  logic signed [15:0] mean;

  window_mean u_window_mean (
    .clk        (clk),
    .rst_n      (rst_n),
    .sample     (vid_valid),
    .value      (vid),
    .window     (vid_window),
    .mean_valid (mean_valid),
    .mean       (mean)
  );

  // step per line: (target - level) / 16, at most 8 gain codes
  logic signed [16:0] target;
  logic signed [16:0] difference;
  logic signed [12:0] reduced;
  logic signed [10:0] step;
  logic               step_valid;

  assign target     = (standard == atvd_pkg::STD_L) ? PORCH_TARGET : TIP_TARGET;
  assign difference = target - 17'(mean);
  assign reduced    = 13'(difference >>> 4);

  always_ff @(posedge clk) begin
    if (reduced > 13'sd512) begin
      step <= 11'sd512;
    end else if (reduced < -13'sd512) begin
      step <= -11'sd512;
    end else begin
      step <= reduced[10:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= mean_valid;
    end
  end

  // accumulator, gain = top 10 bits
  logic [15:0]        accumulator;
  logic signed [17:0] next;

  assign next = 18'({2'b00, accumulator}) + 18'(step);

  always_ff @(posedge clk or negedge rst_keep_n) begin
    if (!rst_keep_n) begin
      accumulator <= 16'h8000;
    end else if (step_valid && agc_enable && !dsp_quiesce) begin
      if (next < 18'sd0) begin
        accumulator <= 16'h0000;
      end else if (next > 18'sd65535) begin
        accumulator <= 16'hFFFF;
      end else begin
        accumulator <= next[15:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_keep_n) begin
    if (!rst_keep_n) begin
      agc_gain   <= 10'd512;
      agc_strobe <= 1'b0;
    end else begin
      agc_gain   <= accumulator[15:6];
      agc_strobe <= (accumulator[15:6] != agc_gain);
    end
  end

endmodule
