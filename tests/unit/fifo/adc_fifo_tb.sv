// ----------------------------------------------------------------------------
// adc_fifo_tb.sv
// ADC capture and FIFO across clock stops and resets
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module adc_fifo_tb;

  localparam real DSP_HALF = 4.3475;
  localparam real ADC_HALF = 9.259;

  // ==========================================================================
  // Clocks and sources
  // ==========================================================================
  logic clk_dsp = 1'b0;
  logic clk_adc = 1'b0;
  logic adc_running = 1'b0;
  logic rst_n;
  logic valid_clk_adc = 1'b0;
  logic soft_reset_dsp = 1'b0;
  logic soft_reset_adc = 1'b0;
  logic [11:0] adc_i = '0;
  logic [11:0] adc_q = '0;
  logic adc_valid = 1'b0;
  logic adc_ovr = 1'b0;

  always #(DSP_HALF) clk_dsp = ~clk_dsp;

  initial begin
    forever begin
      if (adc_running) begin
        #(ADC_HALF) clk_adc = 1'b1;
        #(ADC_HALF) clk_adc = 1'b0;
      end else begin
        #0.1;
      end
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic [7:0]  rst_dsp_n;
  logic        rst_reg_n;
  logic        rst_keep_n;
  logic        rst_fifo_dsp_n;
  logic        rst_adc_n;
  logic        rst_vid_n;
  logic        rst_aud_n;
  logic        rst_fifo_adc_n;
  logic        rst_fifo_vid_n;
  logic        rst_fifo_aud_n;
  logic        soft_reset_dsp_clear;
  logic        dsp_quiesce;
  logic        wr_valid;
  logic [31:0] wr_data;
  logic        wr_discard;
  logic        adc_drop_event;
  logic        fe_valid;
  logic [31:0] fe_data;
  logic [8:0]  rd_count;

  reset_ctrl u_reset_ctrl (
    .clk_dsp              (clk_dsp),
    .clk_adc              (clk_adc),
    .clk_vid              (1'b0),
    .clk_aud              (1'b0),
    .rst_n                (rst_n),
    .valid_clk_adc        (valid_clk_adc),
    .valid_clk_vid        (1'b0),
    .valid_clk_aud        (1'b0),
    .test_mode            (1'b0),
    .soft_reset_dsp       (soft_reset_dsp),
    .soft_reset_adc       (soft_reset_adc),
    .soft_reset_vid       (1'b0),
    .soft_reset_aud       (1'b0),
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

  adc_capture u_adc_capture (
    .clk_adc        (clk_adc),
    .rst_fifo_adc_n (rst_fifo_adc_n),
    .rst_adc_n      (rst_adc_n),
    .adc_i          (adc_i),
    .adc_q          (adc_q),
    .adc_valid      (adc_valid),
    .adc_ovr        (adc_ovr),
    .wr_valid       (wr_valid),
    .wr_data        (wr_data),
    .wr_discard     (wr_discard),
    .clk_dsp        (clk_dsp),
    .rst_reg_n      (rst_reg_n),
    .adc_drop_event (adc_drop_event)
  );

  cdc_fifo #(
    .WORDS (256),
    .WIDTH (32),
    .MODE  (0)
  ) u_adc_fifo (
    .test_mode    (1'b0),
    .wr_clk       (clk_adc),
    .wr_rst_n     (rst_fifo_adc_n),
    .wr_quiesce   (1'b0),
    .wr_valid     (wr_valid),
    .wr_data      (wr_data),
    .wr_skippable (1'b0),
    .wr_full      (),
    .wr_count     (),
    .wr_read_seen (),
    .wr_armed     (),
    .wr_discard   (wr_discard),
    .wr_skip      (),
    .rd_clk       (clk_dsp),
    .rd_rst_n     (rst_fifo_dsp_n),
    .rd_stop_n    (1'b1),
    .rd_quiesce   (dsp_quiesce),
    .rd_en        (1'b1),
    .rd_valid     (fe_valid),
    .rd_data      (fe_data),
    .rd_count     (rd_count),
    .rd_armed     ()
  );

  // The register file clears the self-clearing bit
  always @(posedge clk_dsp) begin
    if (soft_reset_dsp_clear) begin
      soft_reset_dsp <= 1'b0;
    end
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  // A sample is accepted at every clk_adc edge with adc_valid high and the
  // domain out of reset. Every accepted sample must be read once, in order,
  // with its value.
  logic [24:0] expected [$];
  int          accepted = 0;
  int          delivered = 0;
  int          errors = 0;
  int          drops = 0;
  logic [23:0] next_value = 24'h000001;
  logic        quiet = 1'b0;
  logic [1:0]  quiesce_history = 2'b00;

  always @(posedge clk_adc) begin
    if (adc_valid && rst_adc_n && rst_fifo_adc_n) begin
      expected.push_back({adc_ovr, adc_q, adc_i});
      accepted++;
    end
  end

  always @(posedge clk_dsp) begin
    if (fe_valid) begin
      if (expected.size() == 0) begin
        $display("ERROR %0t: read %h with no accepted sample outstanding", $time, fe_data[24:0]);
        errors++;
      end else begin
        if (fe_data[24:0] !== expected[0]) begin
          $display("ERROR %0t: read %h, expected %h", $time, fe_data[24:0], expected[0]);
          errors++;
        end
        void'(expected.pop_front());
      end
      if (fe_data[31:25] !== 7'd0) begin
        $display("ERROR %0t: spare bits set in %h", $time, fe_data);
        errors++;
      end
      delivered++;
    end
    // a word on fe_in comes from a read two edges earlier, which dsp_quiesce stops
    quiesce_history <= {quiesce_history[0], dsp_quiesce};
    if (fe_valid && quiesce_history[1]) begin
      $display("ERROR %0t: read started during dsp_quiesce", $time);
      errors++;
    end
    if (adc_drop_event) begin
      drops++;
    end
  end

  // ADC source, a fresh value for every clk_adc edge
  always @(posedge clk_adc) begin
    adc_i     <= next_value[11:0];
    adc_q     <= next_value[23:12];
    adc_ovr   <= next_value[3] ^ next_value[7];
    adc_valid <= !quiet && ($urandom_range(0, 15) != 0);
    next_value <= next_value + 24'd1;
  end

  // ==========================================================================
  // Tasks
  // ==========================================================================
  task automatic run_dsp(input int cycles);
    repeat (cycles) @(posedge clk_dsp);
  endtask

  task automatic drain;
    quiet = 1'b1;
    run_dsp(40);
    if (expected.size() != 0) begin
      $display("ERROR %0t: %0d accepted samples never read", $time, expected.size());
      errors++;
      expected.delete();
    end
    quiet = 1'b0;
  endtask

  task automatic stop_adc;
    #($urandom_range(0, 18518) * 0.001);
    adc_running = 1'b0;
    @(negedge clk_adc or posedge clk_dsp);
  endtask

  task automatic start_adc;
    #($urandom_range(0, 18518) * 0.001);
    adc_running = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int seed;
  int random_state;
  int run_restarts;
  int first_after;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = seed;
    void'($urandom(random_state));

    // rst_n goes from unknown to low, as at power-up
    #0.1;
    rst_n = 1'b0;

    // power up with clk_adc stopped
    #100;
    rst_n = 1'b1;
    run_dsp(10);
    start_adc();
    #50;
    valid_clk_adc = 1'b1;
    run_dsp(400);

    // random stops at random phase, valid falling before or after the stop
    for (int n = 0; n < 20; n++) begin
      run_dsp($urandom_range(20, 200));
      if ($urandom_range(0, 1) == 1) begin
        stop_adc();
        #($urandom_range(0, 40000) * 0.001);
        valid_clk_adc = 1'b0;
      end else begin
        #($urandom_range(0, 40000) * 0.001);
        valid_clk_adc = 1'b0;
        stop_adc();
      end
      run_dsp($urandom_range(10, 120));
      // the clock restarts before valid returns
      start_adc();
      #($urandom_range(0, 200000) * 0.001);
      valid_clk_adc = 1'b1;
      run_restarts++;
    end
    drain();
    $display("INFO random restarts %0d, accepted %0d, delivered %0d", run_restarts, accepted, delivered);

    // valid glitch with the clock running
    for (int n = 0; n < 20; n++) begin
      run_dsp($urandom_range(5, 50));
      #($urandom_range(0, 18518) * 0.001);
      valid_clk_adc = 1'b0;
      #2;
      valid_clk_adc = 1'b1;
    end
    drain();

    // valid falls exactly at a clk_adc edge
    for (int n = 0; n < 10; n++) begin
      run_dsp($urandom_range(5, 50));
      @(posedge clk_adc);
      valid_clk_adc = 1'b0;
      run_dsp(20);
      valid_clk_adc = 1'b1;
    end
    drain();

    // captured sample pending across a stop, value checked
    for (int n = 0; n < 10; n++) begin
      logic [24:0] marker;
      run_dsp($urandom_range(5, 50));
      @(posedge clk_adc);
      while (!(adc_valid && rst_adc_n)) @(posedge clk_adc);
      marker = {adc_ovr, adc_q, adc_i};
      #1;
      adc_running = 1'b0;
      #3;
      valid_clk_adc = 1'b0;
      run_dsp(30);
      if (u_adc_capture.wr_valid !== 1'b1) begin
        $display("ERROR %0t: no capture pending before the stop", $time);
        errors++;
      end
      if (rst_adc_n !== 1'b0 || wr_data[24:0] !== marker) begin
        $display("ERROR %0t: pending sample %h changed to %h in reset", $time, marker, wr_data[24:0]);
        errors++;
      end
      adc_running = 1'b1;
      run_dsp(60);
      valid_clk_adc = 1'b1;
      drain();
    end

    // soft reset of the domain in mid-traffic, with an access on the first edge after
    for (int n = 0; n < 10; n++) begin
      run_dsp($urandom_range(5, 50));
      soft_reset_adc = 1'b1;
      run_dsp($urandom_range(1, 20));
      soft_reset_adc = 1'b0;
      run_dsp(10);
    end
    drain();

    // dsp soft reset in mid-traffic on the read side
    for (int n = 0; n < 10; n++) begin
      run_dsp($urandom_range(5, 50));
      @(negedge clk_dsp);
      soft_reset_dsp = 1'b1;
      run_dsp(30);
    end
    drain();

    // chip reset while clk_adc is stopped with entries in the FIFO
    for (int n = 0; n < 5; n++) begin
      run_dsp(50);
      force u_adc_fifo.may_read = 1'b0;
      run_dsp(40);
      adc_running = 1'b0;
      run_dsp(5);
      release u_adc_fifo.may_read;
      if (rd_count == 9'd0) begin
        $display("ERROR %0t: FIFO empty before the chip reset", $time);
        errors++;
      end
      #($urandom_range(0, 8695) * 0.001);
      rst_n = 1'b0;
      expected.delete();
      run_dsp(3);
      if (fe_valid !== 1'b0 || rd_count !== 9'd0) begin
        $display("ERROR %0t: chip reset left rd_count %0d", $time, rd_count);
        errors++;
      end
      rst_n = 1'b1;
      run_dsp(60);
      start_adc();
      run_dsp(200);
    end
    drain();

    if (drops != 0) begin
      $display("ERROR drop events %0d with the read side always ready", drops);
      errors++;
    end
    $display("INFO accepted %0d, delivered %0d", accepted, delivered);
    if (errors == 0 && accepted > 2000) begin
      $display("PASS adc_fifo_tb seed %0d", seed);
    end else begin
      $display("FAIL adc_fifo_tb seed %0d errors %0d", seed, errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL adc_fifo_tb watchdog");
    $finish;
  end

endmodule
