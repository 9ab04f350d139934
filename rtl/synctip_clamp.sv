// ----------------------------------------------------------------------------
// synctip_clamp.sv
// Clamp of the video to fixed sync-tip and blanking codes
// ----------------------------------------------------------------------------

module synctip_clamp (
  input  logic               clk,
  input  logic               rst_n,
  input  logic        [2:0]  standard,

  input  logic               vid_valid,
  input  logic signed [15:0] vid,
  input  logic               vid_window,
  input  logic               vid_line_start,

  output logic               clamp_valid,
  output logic signed [15:0] clamp,
  output logic               clamp_sync
);

  // codes scaled by 32: tip 16, blanking 256, sync threshold 136
  localparam logic signed [19:0] TIP_LEVEL      = 20'sd512;
  localparam logic signed [19:0] BLANK_LEVEL    = 20'sd8192;
  localparam logic signed [19:0] SYNC_LEVEL     = 20'sd4352;
  localparam logic [6:0]         SYNC_SPAN      = 7'd64;

  logic positive;

  assign positive = (standard == atvd_pkg::STD_L);

  // reference level: first window mean, then a quarter of each new error
  logic               mean_valid;
  logic signed [15:0] mean;
  logic signed [15:0] reference;
  logic               reference_valid;
  logic signed [16:0] reference_error;
  logic signed [16:0] reference_step;

  window_mean u_window_mean (
    .clk        (clk),
    .rst_n      (rst_n),
    .sample     (vid_valid),
    .value      (vid),
    .window     (vid_window),
    .mean_valid (mean_valid),
    .mean       (mean)
  );

  assign reference_error = 17'(mean) - 17'(reference) + 17'sd2;
  assign reference_step  = reference_error >>> 2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference       <= 16'sd0;
      reference_valid <= 1'b0;
    end else if (mean_valid) begin
      reference_valid <= 1'b1;
      if (reference_valid) begin
        reference <= 16'(17'(reference) + reference_step);
      end else begin
        reference <= mean;
      end
    end
  end

  // samples since the line start
  logic [6:0] position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= SYNC_SPAN;
    end else if (vid_valid) begin
      if (vid_line_start) begin
        position <= 7'd0;
      end else if (position != 7'd127) begin
        position <= position + 7'd1;
      end
    end
  end

  // stage 1: offset from the reference, inverted for negative modulation
  logic signed [16:0] offset;
  logic               offset_valid;
  logic               offset_positive;
  logic               offset_near;
  logic               near_line_start;

  assign near_line_start = vid_line_start || (position < SYNC_SPAN - 7'd1);

  always_ff @(posedge clk) begin
    offset          <= positive ? 17'(vid) - 17'(reference) : 17'(reference) - 17'(vid);
    offset_positive <= positive;
    offset_near     <= near_line_start;
  end

  // stage 2: scale, 240 codes per sync amplitude
  logic signed [19:0] level;
  logic               level_valid;
  logic               level_near;
  logic signed [21:0] times_15;
  logic signed [21:0] times_25;

  assign times_15 = (22'(offset) <<< 4) - 22'(offset) + 22'sd2;
  assign times_25 = (22'(offset) <<< 4) + (22'(offset) <<< 3) + 22'(offset) + 22'sd4;

  always_ff @(posedge clk) begin
    if (offset_positive) begin
      level <= BLANK_LEVEL + 20'(times_25 >>> 3);
    end else begin
      level <= TIP_LEVEL + 20'(times_15 >>> 2);
    end
    level_near <= offset_near;
  end

  // stage 3: saturate and flag sync
  always_ff @(posedge clk) begin
    if (level > 20'sd32767) begin
      clamp <= 16'sd32767;
    end else if (level < -20'sd32768) begin
      clamp <= -16'sd32768;
    end else begin
      clamp <= level[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
      level_valid  <= 1'b0;
      clamp_valid  <= 1'b0;
      clamp_sync   <= 1'b0;
    end else begin
      offset_valid <= vid_valid;
      level_valid  <= offset_valid;
      clamp_valid  <= level_valid;
      clamp_sync   <= level_valid && level_near && (level < SYNC_LEVEL);
    end
  end

endmodule
