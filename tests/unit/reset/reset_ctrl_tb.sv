// ----------------------------------------------------------------------------
// reset_ctrl_tb.sv
// Reset assertion, release order and dsp soft reset timing
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module reset_ctrl_tb;

  logic clk_dsp = 1'b0;
  logic clk_adc = 1'b0;
  logic clk_vid = 1'b0;
  logic clk_aud = 1'b0;
  logic adc_running = 1'b0;
  logic vid_running = 1'b0;
  logic aud_running = 1'b0;
  logic rst_n;
  logic valid_clk_adc;
  logic valid_clk_vid;
  logic valid_clk_aud;
  logic test_mode = 1'b0;
  logic soft_reset_dsp = 1'b0;
  logic soft_reset_adc = 1'b0;
  logic soft_reset_vid = 1'b0;
  logic soft_reset_aud = 1'b0;

  always #4.3475 clk_dsp = ~clk_dsp;
  always #9.259 if (adc_running) clk_adc = ~clk_adc; else clk_adc = 1'b0;
  always #18.5185 if (vid_running) clk_vid = ~clk_vid; else clk_vid = 1'b0;
  always #40.69 if (aud_running) clk_aud = ~clk_aud; else clk_aud = 1'b0;

  logic [7:0] rst_dsp_n;
  logic       rst_reg_n;
  logic       rst_keep_n;
  logic       rst_fifo_dsp_n;
  logic       rst_adc_n;
  logic       rst_vid_n;
  logic       rst_aud_n;
  logic       rst_fifo_adc_n;
  logic       rst_fifo_vid_n;
  logic       rst_fifo_aud_n;
  logic       soft_reset_dsp_clear;
  logic       dsp_quiesce;

  reset_ctrl u_dut (
    .clk_dsp              (clk_dsp),
    .clk_adc              (clk_adc),
    .clk_vid              (clk_vid),
    .clk_aud              (clk_aud),
    .rst_n                (rst_n),
    .valid_clk_adc        (valid_clk_adc),
    .valid_clk_vid        (valid_clk_vid),
    .valid_clk_aud        (valid_clk_aud),
    .test_mode            (test_mode),
    .soft_reset_dsp       (soft_reset_dsp),
    .soft_reset_adc       (soft_reset_adc),
    .soft_reset_vid       (soft_reset_vid),
    .soft_reset_aud       (soft_reset_aud),
    .soft_reset_dsp_clear (soft_reset_dsp_clear),
    .dsp_quiesce          (dsp_quiesce),
    .rst_dsp_n            (rst_dsp_n),
    .rst_reg_n            (rst_reg_n),
    .rst_keep_n           (rst_keep_n),
    .rst_fifo_dsp_n       (rst_fifo_dsp_n),
    .rst_adc_n            (rst_adc_n),
    .rst_vid_n            (rst_vid_n),
    .rst_aud_n            (rst_aud_n),
    .rst_fifo_adc_n       (rst_fifo_adc_n),
    .rst_fifo_vid_n       (rst_fifo_vid_n),
    .rst_fifo_aud_n       (rst_fifo_aud_n)
  );

  // The register file clears the self-clearing bit
  int clears = 0;

  always @(posedge clk_dsp) begin
    if (soft_reset_dsp_clear) begin
      soft_reset_dsp <= 1'b0;
      clears++;
    end
  end

  int errors = 0;

  task automatic expect_level(input string what, input logic actual, input logic wanted);
    if (actual !== wanted) begin
      $display("ERROR %0t: %s is %b, expected %b", $time, what, actual, wanted);
      errors++;
    end
  endtask

  task automatic expect_all_asserted(input string when);
    expect_level({when, ": rst_dsp_n"}, |rst_dsp_n, 1'b0);
    expect_level({when, ": rst_reg_n"}, rst_reg_n, 1'b0);
    expect_level({when, ": rst_keep_n"}, rst_keep_n, 1'b0);
    expect_level({when, ": rst_fifo_dsp_n"}, rst_fifo_dsp_n, 1'b0);
    expect_level({when, ": rst_adc_n"}, rst_adc_n, 1'b0);
    expect_level({when, ": rst_vid_n"}, rst_vid_n, 1'b0);
    expect_level({when, ": rst_aud_n"}, rst_aud_n, 1'b0);
    expect_level({when, ": rst_fifo_adc_n"}, rst_fifo_adc_n, 1'b0);
    expect_level({when, ": rst_fifo_vid_n"}, rst_fifo_vid_n, 1'b0);
    expect_level({when, ": rst_fifo_aud_n"}, rst_fifo_aud_n, 1'b0);
  endtask

  // ==========================================================================
  // Copy checks on every clk_dsp edge
  // ==========================================================================
  always @(negedge clk_dsp) begin
    if (rst_dsp_n != 8'h00 && rst_dsp_n != 8'hff) begin
      $display("ERROR %0t: regional copies differ %b", $time, rst_dsp_n);
      errors++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int edge_count;
  int quiesce_at;
  int assert_at;
  int release_at;
  int quiesce_low_at;

  initial begin
    // rst_n goes from unknown to low, as at power-up
    #0.1;
    rst_n = 1'b0;
    valid_clk_adc = 1'b0;
    valid_clk_vid = 1'b0;
    valid_clk_aud = 1'b0;

    // power up: every reset asserted with all clocks stopped
    #1;
    expect_all_asserted("power up");

    // clk_dsp resets release, stoppable domains stay in reset without clocks
    #20;
    rst_n = 1'b1;
    edge_count = 0;
    while (rst_reg_n !== 1'b1) begin
      @(posedge clk_dsp);
      #0.1;
      edge_count++;
    end
    expect_level("rst_reg_n release edge 3", edge_count == 3, 1'b1);
    expect_level("rst_keep_n with rst_reg_n", rst_keep_n, 1'b1);
    expect_level("rst_fifo_dsp_n with rst_reg_n", rst_fifo_dsp_n, 1'b1);
    expect_level("rst_dsp_n still asserted", |rst_dsp_n, 1'b0);
    repeat (2) @(posedge clk_dsp);
    #0.1;
    expect_level("rst_dsp_n two edges later", &rst_dsp_n, 1'b1);
    repeat (20) @(posedge clk_dsp);
    expect_level("rst_fifo_adc_n without clk_adc", rst_fifo_adc_n, 1'b0);
    expect_level("rst_adc_n without clk_adc", rst_adc_n, 1'b0);

    // stoppable domain releases on its second own edge once valid is high
    valid_clk_adc = 1'b1;
    valid_clk_vid = 1'b1;
    valid_clk_aud = 1'b1;
    adc_running = 1'b1;
    vid_running = 1'b1;
    aud_running = 1'b1;
    @(posedge clk_adc);
    #0.1;
    expect_level("rst_adc_n after one edge", rst_adc_n, 1'b0);
    @(posedge clk_adc);
    #0.1;
    expect_level("rst_adc_n after two edges", rst_adc_n, 1'b1);
    expect_level("rst_fifo_adc_n after two edges", rst_fifo_adc_n, 1'b1);
    repeat (3) @(posedge clk_aud);
    #0.1;
    expect_level("rst_aud_n", rst_aud_n, 1'b1);
    expect_level("rst_vid_n", rst_vid_n, 1'b1);

    // valid loss asserts at once without a clock and leaves the FIFO reset alone
    adc_running = 1'b0;
    #3;
    valid_clk_adc = 1'b0;
    #0.5;
    expect_level("rst_adc_n on valid loss", rst_adc_n, 1'b0);
    expect_level("rst_fifo_adc_n on valid loss", rst_fifo_adc_n, 1'b1);
    expect_level("rst_vid_n on adc valid loss", rst_vid_n, 1'b1);
    expect_level("rst_dsp_n on adc valid loss", &rst_dsp_n, 1'b1);
    #200;
    adc_running = 1'b1;
    repeat (4) @(posedge clk_adc);
    expect_level("rst_adc_n held while valid low", rst_adc_n, 1'b0);
    valid_clk_adc = 1'b1;
    repeat (2) @(posedge clk_adc);
    #0.1;
    expect_level("rst_adc_n after valid returns", rst_adc_n, 1'b1);

    // soft reset bits as levels
    @(posedge clk_dsp);
    soft_reset_vid <= 1'b1;
    #1;
    expect_level("rst_vid_n on soft bit", rst_vid_n, 1'b0);
    expect_level("rst_fifo_vid_n on soft bit", rst_fifo_vid_n, 1'b1);
    expect_level("rst_aud_n on vid soft bit", rst_aud_n, 1'b1);
    repeat (20) @(posedge clk_dsp);
    soft_reset_vid <= 1'b0;
    repeat (2) @(posedge clk_vid);
    #0.1;
    expect_level("rst_vid_n after soft bit", rst_vid_n, 1'b1);

    // dsp soft reset sequence, counted in clk_dsp edges
    repeat (3) begin
      @(negedge clk_dsp);
      soft_reset_dsp = 1'b1;
      clears = 0;
      edge_count = 0;
      quiesce_at = -1;
      assert_at = -1;
      release_at = -1;
      quiesce_low_at = -1;
      while (quiesce_low_at < 0 && edge_count < 40) begin
        @(posedge clk_dsp);
        #0.1;
        edge_count++;
        if (quiesce_at < 0 && dsp_quiesce) quiesce_at = edge_count;
        if (assert_at < 0 && rst_dsp_n == 8'h00) assert_at = edge_count;
        if (assert_at >= 0 && release_at < 0 && rst_dsp_n == 8'hff) release_at = edge_count;
        if (quiesce_at >= 0 && quiesce_low_at < 0 && !dsp_quiesce) quiesce_low_at = edge_count;
        expect_level("rst_reg_n in dsp soft reset", rst_reg_n, 1'b1);
        expect_level("rst_keep_n in dsp soft reset", rst_keep_n, 1'b1);
        expect_level("rst_fifo_dsp_n in dsp soft reset", rst_fifo_dsp_n, 1'b1);
        expect_level("rst_adc_n in dsp soft reset", rst_adc_n, 1'b1);
      end
      $display("INFO dsp soft reset: quiesce edge %0d, assert %0d, release %0d, quiesce low %0d",
               quiesce_at, assert_at, release_at, quiesce_low_at);
      expect_level("reset two edges after quiesce", assert_at - quiesce_at == 2, 1'b1);
      expect_level("reset held at least four cycles", release_at - assert_at >= 4, 1'b1);
      expect_level("quiesce falls two edges after release", quiesce_low_at - release_at == 2, 1'b1);
      expect_level("one clear pulse", clears == 1, 1'b1);
      expect_level("bit cleared", soft_reset_dsp, 1'b0);
      repeat (5) @(posedge clk_dsp);
    end

    // scan mode: every output follows rst_n
    test_mode = 1'b1;
    valid_clk_vid = 1'b0;
    soft_reset_aud = 1'b1;
    #1;
    expect_level("test_mode rst_dsp_n", &rst_dsp_n, 1'b1);
    expect_level("test_mode rst_vid_n", rst_vid_n, 1'b1);
    expect_level("test_mode rst_aud_n", rst_aud_n, 1'b1);
    rst_n = 1'b0;
    #1;
    expect_all_asserted("test_mode");
    rst_n = 1'b1;
    #1;
    expect_level("test_mode release rst_dsp_n", &rst_dsp_n, 1'b1);
    expect_level("test_mode release rst_fifo_aud_n", rst_fifo_aud_n, 1'b1);
    test_mode = 1'b0;
    valid_clk_vid = 1'b1;
    soft_reset_aud = 1'b0;

    // chip reset with every stoppable clock stopped
    repeat (20) @(posedge clk_aud);
    adc_running = 1'b0;
    vid_running = 1'b0;
    aud_running = 1'b0;
    #50;
    rst_n = 1'b0;
    #0.5;
    expect_all_asserted("chip reset, clocks stopped");
    #30;
    rst_n = 1'b1;
    repeat (10) @(posedge clk_dsp);
    expect_level("rst_fifo_vid_n held without clk_vid", rst_fifo_vid_n, 1'b0);

    if (errors == 0) begin
      $display("PASS reset_ctrl_tb");
      $display("BENCH PASS");
    end else begin
      $display("FAIL reset_ctrl_tb errors %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100us;
    $display("FAIL reset_ctrl_tb watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
