// ----------------------------------------------------------------------------
// sync_reset.sv
// Reset synchronizer with test-mode bypass
// ----------------------------------------------------------------------------
module sync_reset (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  input  logic rst_test_n,
  output logic rst_sync_n
);

  logic [1:0] stage;

  // Asserts at once, releases on the second clk edge
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign rst_sync_n = test_mode ? rst_test_n : stage[1];

endmodule
