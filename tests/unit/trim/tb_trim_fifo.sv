// ----------------------------------------------------------------------------
// tb_trim_fifo.sv
// Audio rate trim fed by the audio FIFO
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_trim_fifo;

  // Trim centre and band as the top sets them for a start delay of 160
  localparam int CENTRE = (160 + 3) * 115000 / 12288 + 31;
  localparam int BAND   = 320;
  localparam int LIMIT  = 368;
  localparam int FRAME_SPACING = 2396;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clk_dsp = 1'b0;
  logic clk_aud = 1'b0;
  logic rst_n = 1'b0;
  logic rd_stop_n = 1'b0;

  always #4.3475 clk_dsp = ~clk_dsp;
  always #40.69 clk_aud = ~clk_aud;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic               wr_valid = 1'b0;
  logic [31:0]        wr_data = '0;
  logic               wr_full;
  logic [8:0]         wr_count;
  logic               wr_read_seen;
  logic               wr_armed;
  logic               wr_discard;
  logic               wr_skip;
  logic               rd_en = 1'b0;
  logic               rd_valid;
  logic [31:0]        rd_data;
  logic [8:0]         rd_count;
  logic               rd_armed;
  logic signed [15:0] trim;

  cdc_fifo #(
    .WORDS (256),
    .WIDTH (32),
    .MODE  (1)
  ) u_fifo (
    .test_mode    (1'b0),
    .wr_clk       (clk_dsp),
    .wr_rst_n     (rst_n),
    .wr_quiesce   (1'b0),
    .wr_valid     (wr_valid),
    .wr_data      (wr_data),
    .wr_skippable (1'b0),
    .wr_full      (wr_full),
    .wr_count     (wr_count),
    .wr_read_seen (wr_read_seen),
    .wr_armed     (wr_armed),
    .wr_discard   (wr_discard),
    .wr_skip      (wr_skip),
    .rd_clk       (clk_aud),
    .rd_rst_n     (rst_n),
    .rd_stop_n    (rd_stop_n),
    .rd_quiesce   (1'b0),
    .rd_en        (rd_en),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .rd_count     (rd_count),
    .rd_armed     (rd_armed)
  );

  rate_trim #(
    .CENTRE (CENTRE),
    .BAND   (BAND)
  ) u_trim (
    .clk         (clk_dsp),
    .rst_n       (rst_n),
    .write_event (wr_valid),
    .read_event  (wr_read_seen),
    .wr_count    (wr_count),
    .trim        (trim)
  );

  // --------------------------------------------------------------------------
  // Write side: one frame every FRAME_SPACING clk_dsp cycles
  // --------------------------------------------------------------------------
  int  errors = 0;
  int  cycle = 0;
  int  write_cycles [$];
  int  frames_written = 0;
  logic writing = 1'b0;

  always @(posedge clk_dsp) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk_dsp) begin
    wr_valid = writing && (cycle % FRAME_SPACING == 0);
    if (wr_valid) begin
      wr_data = 32'(frames_written);
      write_cycles.push_back(cycle);
      frames_written++;
    end
  end

  always @(posedge clk_dsp) begin
    if (wr_discard) begin
      errors++;
      $display("ERROR %0t: frame discarded by the FIFO", $time);
    end
  end

  // --------------------------------------------------------------------------
  // Read side: each frame read read_delay clk_aud cycles after it is visible
  // --------------------------------------------------------------------------
  int read_delay = 230;
  int frames_read = 0;

  initial begin
    forever begin
      @(negedge clk_aud);
      if (rd_armed && rd_count != '0) begin
        repeat (read_delay) @(negedge clk_aud);
        rd_en = 1'b1;
        @(negedge clk_aud);
        rd_en = 1'b0;
      end
    end
  end

  always @(posedge clk_aud) begin
    if (rd_valid) begin
      if (rd_data !== 32'(frames_read)) begin
        errors++;
        $display("ERROR %0t: read frame %0d, expected %0d", $time, rd_data, frames_read);
      end
      frames_read++;
    end
  end

  // --------------------------------------------------------------------------
  // Expected trim from the write and read-seen cycles
  // --------------------------------------------------------------------------
  // Every wr_read_seen pulse takes the oldest frame's write cycle, and the
  // mean of eight latencies sets the trim two cycles after the eighth read.
  int                 reads_seen = 0;
  int                 block_sum = 0;
  int                 block_count = 0;
  int                 blocks = 0;
  int                 nonzero_blocks = 0;
  int                 check_at = -1;
  logic signed [15:0] expected = '0;

  function automatic logic signed [15:0] trim_for(input int mean);
    int excess;
    int outside;
    int half;
    excess = mean - CENTRE;
    if (excess < -BAND) begin
      outside = excess + BAND;
    end else if (excess > BAND) begin
      outside = excess - BAND;
    end else begin
      outside = 0;
    end
    half = outside >>> 1;
    if (half > LIMIT) half = LIMIT;
    if (half < -LIMIT) half = -LIMIT;
    return 16'(half);
  endfunction

  always @(negedge clk_dsp) begin
    if (wr_read_seen) begin
      if (write_cycles.size() == 0) begin
        errors++;
        $display("ERROR %0t: read seen with no frame written", $time);
      end else begin
        block_sum += cycle - write_cycles.pop_front();
        block_count++;
        reads_seen++;
        if (block_count == 8) begin
          expected = trim_for(block_sum / 8);
          $display("INFO block %0d: mean latency %0d cycles, expected trim %0d", blocks, block_sum / 8, expected);
          blocks++;
          if (expected != 0) nonzero_blocks++;
          block_sum = 0;
          block_count = 0;
          check_at = cycle + 3;
        end
      end
    end
    if (cycle == check_at) begin
      if (trim !== expected) begin
        errors++;
        $display("ERROR %0t: trim %0d after block %0d, expected %0d", $time, trim, blocks - 1, expected);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    #101;
    rst_n = 1'b1;
    repeat (3) @(posedge clk_aud);
    #1;
    rd_stop_n = 1'b1;
    while (!wr_armed) @(posedge clk_dsp);
    repeat (10) @(posedge clk_dsp);
    writing = 1'b1;

    // Latency above the band, then below it
    while (blocks < 2) @(posedge clk_dsp);
    read_delay = 60;
    while (blocks < 5) @(posedge clk_dsp);
    writing = 1'b0;
    repeat (4 * FRAME_SPACING) @(posedge clk_dsp);

    if (nonzero_blocks < 3) begin
      errors++;
      $display("ERROR only %0d blocks left the band", nonzero_blocks);
    end
    $display("tb_trim_fifo: %0d frames written, %0d read, %0d read pulses seen, %0d blocks, %0d errors",
             frames_written, frames_read, reads_seen, blocks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("ERROR watchdog: %0d blocks", blocks);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
