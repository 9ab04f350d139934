// ----------------------------------------------------------------------------
// sound_detect.sv
// CORDIC FM discriminator and AM envelope, two carriers
// ----------------------------------------------------------------------------
module sound_detect (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               am,
  input  logic               narrow,
  input  logic               in_valid,
  input  logic               in_carrier,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic               out_valid,
  output logic               out_carrier,
  output logic signed [15:0] out_data
);

  // --------------------------------------------------------------------------
  // Arctangents in 2**-20 turn
  // --------------------------------------------------------------------------
  function automatic logic [19:0] arctangent(input logic [3:0] index);
    case (index)
      4'd0:    return 20'd131072;
      4'd1:    return 20'd77376;
      4'd2:    return 20'd40884;
      4'd3:    return 20'd20753;
      4'd4:    return 20'd10417;
      4'd5:    return 20'd5213;
      4'd6:    return 20'd2607;
      4'd7:    return 20'd1304;
      4'd8:    return 20'd652;
      4'd9:    return 20'd326;
      4'd10:   return 20'd163;
      4'd11:   return 20'd81;
      4'd12:   return 20'd41;
      4'd13:   return 20'd20;
      4'd14:   return 20'd10;
      default: return 20'd5;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Vectoring, one iteration per cycle
  // --------------------------------------------------------------------------
  logic               busy;
  logic [3:0]         iteration;
  logic               carrier;
  logic signed [19:0] x;
  logic signed [19:0] y;
  logic [19:0]        z;
  logic signed [19:0] scaled_i;
  logic signed [19:0] scaled_q;

  assign scaled_i = {{2{in_i[15]}}, in_i, 2'b00};
  assign scaled_q = {{2{in_q[15]}}, in_q, 2'b00};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      iteration <= '0;
      carrier   <= 1'b0;
    end else if (in_valid) begin
      busy      <= 1'b1;
      iteration <= '0;
      carrier   <= in_carrier;
    end else if (busy) begin
      busy      <= (iteration != 4'd15);
      iteration <= iteration + 4'd1;
    end
  end

  // Left half-plane inputs are turned by half a turn first
  always_ff @(posedge clk) begin
    if (in_valid) begin
      x <= in_i[15] ? -scaled_i : scaled_i;
      y <= in_i[15] ? -scaled_q : scaled_q;
      z <= in_i[15] ? 20'h80000 : 20'h00000;
    end else if (busy) begin
      if (!y[19]) begin
        x <= x + (y >>> iteration);
        y <= y - (x >>> iteration);
        z <= z + arctangent(iteration);
      end else begin
        x <= x - (y >>> iteration);
        y <= y + (x >>> iteration);
        z <= z - arctangent(iteration);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Phase step and envelope
  // --------------------------------------------------------------------------
  logic               done;
  logic [19:0]        previous [2];
  logic               finish;
  logic               finish_carrier;
  logic signed [19:0] finish_value;

  assign done = busy && iteration == 4'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish         <= 1'b0;
      finish_carrier <= 1'b0;
      previous[0]    <= '0;
      previous[1]    <= '0;
    end else begin
      finish <= done;
      if (done) begin
        finish_carrier <= carrier;
      end
      if (finish && !am) begin
        previous[finish_carrier] <= z;
      end
    end
  end

  // The iteration result is in x and z one cycle after the last iteration
  always_ff @(posedge clk) begin
    if (finish) begin
      finish_value <= am ? x : $signed(z - previous[finish_carrier]);
    end
  end

  // --------------------------------------------------------------------------
  // Rounding, scaling and output
  // --------------------------------------------------------------------------
  logic               double_gain;
  logic signed [20:0] rounded;
  logic signed [20:0] shifted;
  logic               format;

  assign double_gain    = narrow && !am;
  assign rounded = 21'(finish_value) + (double_gain ? 21'sd2 : 21'sd4);
  assign shifted = double_gain ? (rounded >>> 2) : (rounded >>> 3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      format      <= 1'b0;
      out_valid   <= 1'b0;
      out_carrier <= 1'b0;
    end else begin
      format    <= finish;
      out_valid <= format;
      if (format) begin
        out_carrier <= finish_carrier;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (format) begin
      if (shifted > 21'sd32767) begin
        out_data <= 16'sd32767;
      end else if (shifted < -21'sd32768) begin
        out_data <= -16'sd32768;
      end else begin
        out_data <= shifted[15:0];
      end
    end
  end

endmodule
