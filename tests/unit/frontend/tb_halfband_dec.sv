// ----------------------------------------------------------------------------
// tb_halfband_dec.sv
// Stimulus player for halfband_dec and slot_buffer
// ----------------------------------------------------------------------------
module tb_halfband_dec;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               in_valid = 1'b0;
  logic signed [15:0] in_i = '0;
  logic signed [15:0] in_q = '0;
  logic               mid_valid;
  logic signed [15:0] mid_i;
  logic signed [15:0] mid_q;
  logic               out_valid;
  logic signed [15:0] out_i;
  logic signed [15:0] out_q;
  logic               slot_valid;
  logic signed [15:0] slot_i;
  logic signed [15:0] slot_q;
  logic               overflow;
  logic        [32:0] word;
  longint             cycle = 0;
  int                 stim;
  int                 result;
  int                 slots;

  halfband_dec u_first (
    .clk(clk), .rst_n(rst_n), .in_valid(in_valid), .in_i(in_i), .in_q(in_q),
    .out_valid(mid_valid), .out_i(mid_i), .out_q(mid_q)
  );

  halfband_dec u_second (
    .clk(clk), .rst_n(rst_n), .in_valid(mid_valid), .in_i(mid_i), .in_q(mid_q),
    .out_valid(out_valid), .out_i(out_i), .out_q(out_q)
  );

  slot_buffer u_slots (
    .clk(clk), .rst_n(rst_n), .in_valid(out_valid), .in_i(out_i), .in_q(out_q),
    .slot_valid(slot_valid), .slot_i(slot_i), .slot_q(slot_q), .overflow(overflow)
  );

  always #5 clk = ~clk;

  // outputs count only once reset has acted
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (mid_valid) begin
        $fwrite(result, "h1 %0d %0d %0d\n", cycle, mid_i, mid_q);
      end
      if (out_valid) begin
        $fwrite(result, "h2 %0d %0d %0d\n", cycle, out_i, out_q);
      end
      if (slot_valid) begin
        $fwrite(result, "sl %0d %0d %0d\n", cycle, slot_i, slot_q);
      end
      if (overflow) begin
        $fwrite(result, "ov %0d 0 0\n", cycle);
      end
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
    repeat (60) @(negedge clk);
    $fclose(result);
    $finish;
  end

endmodule
