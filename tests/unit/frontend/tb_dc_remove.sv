// ----------------------------------------------------------------------------
// tb_dc_remove.sv
// Stimulus player for dc_remove
// ----------------------------------------------------------------------------
module tb_dc_remove;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               in_valid = 1'b0;
  logic signed [11:0] in_i = '0;
  logic signed [11:0] in_q = '0;
  logic               out_valid;
  logic signed [15:0] out_i;
  logic signed [15:0] out_q;
  logic signed [15:0] dc_i;
  logic signed [15:0] dc_q;
  logic        [24:0] word;
  int                 stim;
  int                 result;

  dc_remove u_dut (
    .clk(clk), .rst_n(rst_n), .rst_keep_n(rst_n), .dsp_quiesce(1'b0),
    .in_valid(in_valid), .in_i(in_i), .in_q(in_q),
    .out_valid(out_valid), .out_i(out_i), .out_q(out_q), .dc_i(dc_i), .dc_q(dc_q)
  );

  always #5 clk = ~clk;

  // outputs count only once reset has acted
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      $fwrite(result, "%0d %0d %0d %0d\n", out_i, out_q, dc_i, dc_q);
    end
  end

  initial begin
    stim   = $fopen("stim.hex", "r");
    result = $fopen("result.txt", "w");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    while ($fscanf(stim, "%h\n", word) == 1) begin
      @(negedge clk);
      {in_valid, in_q, in_i} = word;
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (20) @(negedge clk);
    $fclose(result);
    $finish;
  end

endmodule
