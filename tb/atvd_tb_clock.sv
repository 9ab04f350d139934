// ----------------------------------------------------------------------------
// atvd_tb_clock.sv
// Stoppable clock source with frequency offset
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module atvd_tb_clock (
  input  logic run,
  input  real  period_ns,
  input  real  ppm,
  output logic clk
);

  real    edge_time;
  real    cycle_ns;
  longint cycles;

  initial begin
    clk    = 1'b0;
    cycles = 0;
  end

  // Edges are placed on an ideal time grid and rounded only when waited for,
  // so the mean period stays exact at picosecond resolution.
  always begin
    wait (run);
    cycle_ns  = period_ns / (1.0 + ppm * 1.0e-6);
    edge_time = $realtime + cycle_ns / 2.0;
    #(edge_time - $realtime);

    while (run) begin
      clk       = 1'b1;
      cycles    = cycles + 1;
      edge_time = edge_time + cycle_ns / 2.0;
      #(edge_time - $realtime);
      clk       = 1'b0;
      cycle_ns  = period_ns / (1.0 + ppm * 1.0e-6);
      edge_time = edge_time + cycle_ns / 2.0;
      #(edge_time - $realtime);
    end
  end

endmodule
