// ----------------------------------------------------------------------------
// sound_mixer.sv
// Sound carrier to DC by iterative CORDIC rotation
// ----------------------------------------------------------------------------
module sound_mixer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [23:0]        word,
  input  logic               in_valid,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic               out_valid,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  // --------------------------------------------------------------------------
  // Phase accumulator and start angle
  // --------------------------------------------------------------------------
  logic [23:0]        phase;
  logic               advance;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0]        shifted;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]         start_quadrant;
  logic signed [19:0] start_angle;

  // Rotation is by minus the phase. Adding 1/8 turn centres the residual.
  assign shifted = (~phase) + 24'd1 + 24'h200000;

  // The phase steps in the cycle after a sample. A sample in the first
  // cycle after reset would otherwise step by the reset value of the word
  // register and not by the standard's word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance        <= 1'b0;
      phase          <= '0;
      start_quadrant <= '0;
      start_angle    <= '0;
    end else begin
      advance <= in_valid;
      if (advance) begin
        phase <= phase + word;
      end
      start_quadrant <= shifted[23:22];
      start_angle    <= {{3{~shifted[21]}}, shifted[20:4]};
    end
  end

  // --------------------------------------------------------------------------
  // Quadrant pre-rotation
  // --------------------------------------------------------------------------
  logic signed [19:0] scaled_i;
  logic signed [19:0] scaled_q;
  logic signed [19:0] load_x;
  logic signed [19:0] load_y;

  assign scaled_i = {{2{in_i[15]}}, in_i, 2'b00};
  assign scaled_q = {{2{in_q[15]}}, in_q, 2'b00};

  always_comb begin
    case (start_quadrant)
      2'd0: begin
        load_x = scaled_i;
        load_y = scaled_q;
      end
      2'd1: begin
        load_x = -scaled_q;
        load_y = scaled_i;
      end
      2'd2: begin
        load_x = -scaled_i;
        load_y = -scaled_q;
      end
      default: begin
        load_x = scaled_q;
        load_y = -scaled_i;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Two rotator lanes, one iteration per cycle each
  // --------------------------------------------------------------------------
  // A rotation takes 16 cycles and samples arrive at least 8 apart, so the
  // lanes take samples in turn.
  logic               lane;
  logic [1:0]         lane_load;
  logic [1:0]         lane_done;
  logic signed [19:0] lane_x [2];
  logic signed [19:0] lane_y [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane <= 1'b0;
    end else if (in_valid) begin
      lane <= !lane;
    end
  end

  assign lane_load = {in_valid && lane, in_valid && !lane};

  for (genvar index = 0; index < 2; index++) begin : g_lane
    cordic_rotator u_rotator (
      .clk      (clk),
      .rst_n    (rst_n),
      .load     (lane_load[index]),
      .load_x   (load_x),
      .load_y   (load_y),
      .load_z   (start_angle),
      .done     (lane_done[index]),
      .result_x (lane_x[index]),
      .result_y (lane_y[index])
    );
  end

  // --------------------------------------------------------------------------
  // Output rounding
  // --------------------------------------------------------------------------
  logic signed [19:0] result_x;
  logic signed [19:0] result_y;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [19:0] rounded_x;
  logic signed [19:0] rounded_y;
  /* verilator lint_on UNUSEDSIGNAL */

  assign result_x  = lane_done[1] ? lane_x[1] : lane_x[0];
  assign result_y  = lane_done[1] ? lane_y[1] : lane_y[0];
  assign rounded_x = result_x + 20'sd8;
  assign rounded_y = result_y + 20'sd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= lane_done != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_done != 2'b00) begin
      out_i <= rounded_x[19:4];
      out_q <= rounded_y[19:4];
    end
  end

endmodule
