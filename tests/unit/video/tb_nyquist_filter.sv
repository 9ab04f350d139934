// ----------------------------------------------------------------------------
// tb_nyquist_filter.sv
// Nyquist filter against the model at one tap count
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_nyquist_filter #(
  parameter int NYQ_TAPS = 32
);

  localparam int DEPTH = 1 << 15;

  logic clk = 1'b0;
  always #4.3475 clk = ~clk;

  logic               rst_n;
  logic               test_enable;
  logic [2:0]         standard;
  logic               bb_valid;
  logic signed [15:0] bb_i;
  logic signed [15:0] bb_q;
  logic               bb_window;
  logic               bb_line_start;
  logic               vid_valid;
  logic signed [15:0] vid;
  logic               vid_window;
  logic               vid_line_start;

  nyquist_filter #(.NYQ_TAPS(NYQ_TAPS)) u_dut (.*);

  logic               next_valid;
  logic [33:0]        next_data;

  always_ff @(posedge clk) begin
    bb_valid      <= next_valid;
    bb_i          <= next_data[15:0];
    bb_q          <= next_data[31:16];
    bb_window     <= next_valid && next_data[32];
    bb_line_start <= next_valid && next_data[33];
  end

  logic [41:0] stim     [DEPTH];
  logic [17:0] expected [DEPTH];
  string       folder;
  int          errors;
  int          out_index;

  // outputs count only once reset has acted
  always_ff @(posedge clk) begin
    if (rst_n && vid_valid) begin
      if ({vid_line_start, vid_window, vid} !== expected[out_index]) begin
        errors++;
        if (errors < 10) begin
          $display("MISMATCH vid %0d: got %0d %0d %0d expected %0d %0d %0d", out_index, vid, vid_window,
                   vid_line_start, $signed(expected[out_index][15:0]), expected[out_index][16], expected[out_index][17]);
        end
      end
      out_index++;
    end
  end

  initial begin
    int count;
    int outputs;
    int fd;
    int code;
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case folder");
    end
    fd = $fopen({folder, "/info"}, "r");
    if (fd == 0) begin
      $fatal(1, "no info file in %s", folder);
    end
    code = $fscanf(fd, "%d %d %d", standard, count, outputs);
    $fclose(fd);
    if (code != 3 || count == 0 || count > DEPTH) begin
      $fatal(1, "bad info file in %s", folder);
    end
    $readmemh({folder, "/stim.hex"}, stim);
    $readmemh({folder, "/expect.hex"}, expected);

    rst_n         = 1'b0;
    test_enable   = 1'b0;
    next_valid    = 1'b0;
    next_data     = '0;
    errors        = 0;
    out_index     = 0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    for (int n = 0; n < count; n++) begin
      next_valid <= 1'b1;
      next_data  <= stim[n][33:0];
      @(posedge clk);
      next_valid <= 1'b0;
      next_data  <= {2'b00, 32'(n * 7919)};
      repeat (int'(stim[n][41:34]) - 1) @(posedge clk);
    end
    repeat (30) @(posedge clk);

    if (out_index != outputs) begin
      errors++;
      $display("COUNT: %0d outputs, expected %0d", out_index, outputs);
    end
    $display("RESULT %s taps %0d outputs %0d errors %0d", folder, NYQ_TAPS, out_index, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
