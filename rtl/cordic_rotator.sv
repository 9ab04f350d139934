// ----------------------------------------------------------------------------
// cordic_rotator.sv
// Iterative CORDIC rotation, sixteen iterations
// ----------------------------------------------------------------------------
module cordic_rotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,
  input  logic signed [19:0] load_x,
  input  logic signed [19:0] load_y,
  input  logic signed [19:0] load_z,
  output logic               done,
  output logic signed [19:0] result_x,
  output logic signed [19:0] result_y
);

  // --------------------------------------------------------------------------
  // Arctangents in 2**-20 turn
  // --------------------------------------------------------------------------
  function automatic logic signed [19:0] arctangent(input logic [3:0] index);
    case (index)
      4'd0:    return 20'sd131072;
      4'd1:    return 20'sd77376;
      4'd2:    return 20'sd40884;
      4'd3:    return 20'sd20753;
      4'd4:    return 20'sd10417;
      4'd5:    return 20'sd5213;
      4'd6:    return 20'sd2607;
      4'd7:    return 20'sd1304;
      4'd8:    return 20'sd652;
      4'd9:    return 20'sd326;
      4'd10:   return 20'sd163;
      4'd11:   return 20'sd81;
      4'd12:   return 20'sd41;
      4'd13:   return 20'sd20;
      4'd14:   return 20'sd10;
      default: return 20'sd5;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Iteration
  // --------------------------------------------------------------------------
  logic               busy;
  logic [3:0]         iteration;
  logic               last;
  logic signed [19:0] x;
  logic signed [19:0] y;
  logic signed [19:0] z;
  logic signed [19:0] x_next;
  logic signed [19:0] y_next;
  logic signed [19:0] z_next;
  logic               turn_down;

  assign last      = busy && iteration == 4'd15;
  assign turn_down = !z[19];

  always_comb begin
    if (turn_down) begin
      x_next = x - (y >>> iteration);
      y_next = y + (x >>> iteration);
      z_next = z - arctangent(iteration);
    end else begin
      x_next = x + (y >>> iteration);
      y_next = y - (x >>> iteration);
      z_next = z + arctangent(iteration);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      iteration <= '0;
      done      <= 1'b0;
    end else begin
      done <= last;
      if (load) begin
        busy      <= 1'b1;
        iteration <= '0;
      end else if (busy) begin
        busy      <= !last;
        iteration <= iteration + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      x <= load_x;
      y <= load_y;
      z <= load_z;
    end else if (busy) begin
      x <= x_next;
      y <= y_next;
      z <= z_next;
    end
    if (last) begin
      result_x <= x_next;
      result_y <= y_next;
    end
  end

endmodule
