// ----------------------------------------------------------------------------
// xprop_tb.sv
// Four-state check of atvd outputs after reset
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module xprop_tb;

  localparam real DSP_PERIOD_NS = 8.695;
  localparam real ADC_PERIOD_NS = 18.518;
  localparam real VID_PERIOD_NS = 37.037;
  localparam real AUD_PERIOD_NS = 81.38;

  // Cycles of its own clock that a domain may take to leave reset: two
  // synchronizer stages, and one regional copy in clk_dsp
  localparam int SETTLE_EDGES = 3;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        clk_dsp;
  logic        clk_adc;
  logic        clk_vid;
  logic        clk_aud;
  logic        rst_n;
  logic        valid_clk_adc;
  logic        valid_clk_vid;
  logic        valid_clk_aud;
  logic [11:0] adc_i;
  logic [11:0] adc_q;
  logic        adc_valid;
  logic        adc_ovr;
  logic [9:0]  agc_gain;
  logic        agc_strobe;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic        reg_write;
  logic        reg_req;
  logic [15:0] reg_rdata;
  logic        reg_ack;
  logic [9:0]  cvbs_data;
  logic        cvbs_valid;
  logic        cvbs_sync;
  logic [15:0] aud_ch1;
  logic [15:0] aud_ch2;
  logic        aud_strobe;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in_dsp;
  logic        scan_in_adc;
  logic        scan_in_vid;
  logic        scan_in_aud;
  logic [7:0]  scan_out_dsp;
  logic        scan_out_adc;
  logic        scan_out_vid;
  logic        scan_out_aud;

  atvd dut (.*);

  // ==========================================================================
  // Run settings
  // ==========================================================================
  string run_name;
  string adc_file;
  real   window_us;
  real   adc_start_ns;
  bit    adc_held;

  initial begin
    if (!$value$plusargs("run=%s", run_name)) run_name = "normal";
    if (!$value$plusargs("adc=%s", adc_file)) adc_file = "tests/cases/workload/adc.hex";
    if (!$value$plusargs("window_us=%f", window_us)) window_us = 1000.0;
    adc_held     = (run_name == "adc_stopped");
    adc_start_ns = 2000.0;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Each clock starts at its own phase. clk_adc is held low through the chip
  // reset in the adc_stopped run and starts adc_start_ns after the release.
  bit run_adc;

  initial begin
    clk_dsp = 1'b0;
    #1.3;
    forever #(DSP_PERIOD_NS / 2.0) clk_dsp = ~clk_dsp;
  end

  initial begin
    clk_adc = 1'b0;
    #2.9;
    forever begin
      wait (run_adc);
      #(ADC_PERIOD_NS / 2.0) clk_adc = 1'b1;
      #(ADC_PERIOD_NS / 2.0) clk_adc = 1'b0;
    end
  end

  initial begin
    clk_vid = 1'b0;
    #5.1;
    forever #(VID_PERIOD_NS / 2.0) clk_vid = ~clk_vid;
  end

  initial begin
    clk_aud = 1'b0;
    #7.7;
    forever #(AUD_PERIOD_NS / 2.0) clk_aud = ~clk_aud;
  end

  // ==========================================================================
  // Chip reset and clk_adc restart
  // ==========================================================================
  // rst_n starts high for a moment, so that its fall is an edge for every
  // asynchronous reset, as at power-up in silicon where the level acts.
  real release_ns;
  bit  in_reset;
  bit  released;

  initial begin
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in_dsp   = '0;
    scan_in_adc   = 1'b0;
    scan_in_vid   = 1'b0;
    scan_in_aud   = 1'b0;
    valid_clk_vid = 1'b1;
    valid_clk_aud = 1'b1;
    run_adc       = !adc_held;
    valid_clk_adc = !adc_held;
    in_reset      = 1'b0;
    released      = 1'b0;
    rst_n         = 1'b1;
    #20.0;
    rst_n = 1'b0;
    #1.0;
    in_reset = 1'b1;
    #400.0;
    in_reset   = 1'b0;
    rst_n      = 1'b1;
    released   = 1'b1;
    release_ns = $realtime;

    if (adc_held) begin
      #(adc_start_ns);
      run_adc = 1'b1;
      repeat (4) @(posedge clk_adc);
      #(ADC_PERIOD_NS * 0.3);
      valid_clk_adc = 1'b1;
    end
  end

  // ==========================================================================
  // ADC samples
  // ==========================================================================
  // Words of the case file hold {ovr, q, i}, one sample per clk_adc cycle.
  logic [27:0] samples [0:262143];
  int          sample_count;
  int          next_sample;

  initial begin
    $readmemh(adc_file, samples);
    sample_count = 0;
    while (sample_count < 262144 && !$isunknown(samples[sample_count])) sample_count++;
    if (sample_count == 0) begin
      $display("XPROP FAIL no ADC samples read from %s", adc_file);
      $finish;
    end
    next_sample = 0;
    adc_i       = '0;
    adc_q       = '0;
    adc_ovr     = 1'b0;
    adc_valid   = 1'b0;
  end

  always @(posedge clk_adc) begin
    #(ADC_PERIOD_NS * 0.5);
    if (rst_n && valid_clk_adc) begin
      adc_i       = samples[next_sample][11:0];
      adc_q       = samples[next_sample][23:12];
      adc_ovr     = samples[next_sample][24];
      adc_valid   = 1'b1;
      next_sample = (next_sample + 1) % sample_count;
    end else begin
      adc_valid = 1'b0;
    end
  end

  // ==========================================================================
  // Register reads
  // ==========================================================================
  // Every address is read in turn, so that reg_ack toggles and every register
  // is seen on reg_rdata.
  int reads;

  task automatic read_register(input logic [7:0] address);
    @(posedge clk_dsp);
    #1.0;
    reg_addr  = address;
    reg_write = 1'b0;
    reg_wdata = '0;
    #1.0;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    @(posedge clk_dsp);
    #1.0;
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
    reads++;
  endtask

  initial begin
    reg_addr  = '0;
    reg_wdata = '0;
    reg_write = 1'b0;
    reg_req   = 1'b0;
    reads     = 0;
    wait (released);
    #600.0;
    forever begin
      for (int address = 0; address < 16; address++) begin
        fork : transfer
          read_register(address[7:0]);
          begin
            #2000.0;
            $display("XPROP FAIL no reg_ack for address 0x%02x at %0t ps", address, $time);
            $finish;
          end
        join_any
        disable transfer;
        #500.0;
      end
    end
  end

  // ==========================================================================
  // Sampling
  // ==========================================================================
  // Every output is sampled at each falling clk_dsp edge, the fastest clock.
  // In reset every output must hold its reset value, so none may be unknown.
  // After the release a domain's outputs are sampled once it has had
  // SETTLE_EDGES of its own edges. scan_out_* counts as control, since it must
  // sit at a known level in functional mode. After the release a data output
  // counts only while its strobe or valid is high (agc_gain always, as it holds
  // the gain).
  typedef enum int {DSP, VID, AUD} domain_t;

  localparam int OUTPUTS = 14;
  string   output_name    [OUTPUTS];
  bit      output_control [OUTPUTS];
  domain_t output_domain  [OUTPUTS];
  longint  reset_sampled  [OUTPUTS];
  longint  reset_unknown  [OUTPUTS];
  longint  sampled        [OUTPUTS];
  longint  unknown        [OUTPUTS];
  longint  active         [OUTPUTS];
  real     first_unknown  [OUTPUTS];
  real     first_active   [OUTPUTS];
  longint  unqualified_unknown [OUTPUTS];

  int settled [3];

  function automatic void describe(input int index, input string name, input bit control, input domain_t domain);
    output_name[index]         = name;
    output_control[index]      = control;
    output_domain[index]       = domain;
    reset_sampled[index]       = 0;
    reset_unknown[index]       = 0;
    sampled[index]             = 0;
    unknown[index]             = 0;
    active[index]              = 0;
    first_unknown[index]       = -1.0;
    first_active[index]        = -1.0;
    unqualified_unknown[index] = 0;
  endfunction

  initial begin
    describe(0,  "reg_ack",      1, DSP);
    describe(1,  "agc_strobe",   1, DSP);
    describe(2,  "cvbs_valid",   1, VID);
    describe(3,  "cvbs_sync",    1, VID);
    describe(4,  "aud_strobe",   1, AUD);
    describe(5,  "scan_out_dsp", 1, DSP);
    describe(6,  "scan_out_adc", 1, DSP);
    describe(7,  "scan_out_vid", 1, DSP);
    describe(8,  "scan_out_aud", 1, DSP);
    describe(9,  "reg_rdata",    0, DSP);
    describe(10, "agc_gain",     0, DSP);
    describe(11, "cvbs_data",    0, VID);
    describe(12, "aud_ch1",      0, AUD);
    describe(13, "aud_ch2",      0, AUD);
    settled = '{0, 0, 0};
  end

  always @(posedge clk_dsp) if (released && settled[DSP] < SETTLE_EDGES) settled[DSP]++;
  always @(posedge clk_vid) if (released && settled[VID] < SETTLE_EDGES) settled[VID]++;
  always @(posedge clk_aud) if (released && settled[AUD] < SETTLE_EDGES) settled[AUD]++;

  function automatic void sample(input int index, input logic [15:0] value, input bit qualified);
    if (in_reset) begin
      reset_sampled[index]++;
      if ($isunknown(value)) reset_unknown[index]++;
      return;
    end
    if (!released || settled[output_domain[index]] < SETTLE_EDGES) return;
    if (!output_control[index] && !qualified) begin
      if ($isunknown(value)) unqualified_unknown[index]++;
      return;
    end
    sampled[index]++;
    if (value === 16'd1 || !output_control[index]) begin
      if (active[index] == 0) first_active[index] = $realtime;
      active[index]++;
    end
    if ($isunknown(value)) begin
      if (unknown[index] == 0) first_unknown[index] = $realtime;
      unknown[index]++;
    end
  endfunction

  always @(negedge clk_dsp) begin
    sample(0,  {15'd0, reg_ack},      1'b1);
    sample(1,  {15'd0, agc_strobe},   1'b1);
    sample(2,  {15'd0, cvbs_valid},   1'b1);
    sample(3,  {15'd0, cvbs_sync},    1'b1);
    sample(4,  {15'd0, aud_strobe},   1'b1);
    sample(5,  {8'd0, scan_out_dsp},  1'b1);
    sample(6,  {15'd0, scan_out_adc}, 1'b1);
    sample(7,  {15'd0, scan_out_vid}, 1'b1);
    sample(8,  {15'd0, scan_out_aud}, 1'b1);
    sample(9,  reg_rdata,             reg_ack === 1'b1);
    sample(10, {6'd0, agc_gain},      1'b1);
    sample(11, {6'd0, cvbs_data},     cvbs_valid === 1'b1);
    sample(12, aud_ch1,               aud_strobe === 1'b1);
    sample(13, aud_ch2,               aud_strobe === 1'b1);
  end

  // ==========================================================================
  // Result
  // ==========================================================================
  // A control output that never leaves 0 proves little, so the run also
  // needs every strobe and valid to have been seen high.
  initial begin
    int    control_misses;
    int    data_misses;
    int    idle;
    string active_at;
    string unknown_at;

    wait (released);
    #(window_us * 1000.0 + (adc_held ? adc_start_ns : 0.0));

    control_misses = 0;
    data_misses    = 0;
    idle           = 0;
    $display("xprop %s: window %.1f us after release, %0d ADC samples, %0d register reads",
             run_name, ($realtime - release_ns) / 1000.0, next_sample, reads);
    $display("  %-14s %-8s %9s %9s %9s %9s %11s %9s %11s", "output", "class", "in reset", "unknown",
             "after", "active", "first (us)", "unknown", "first (us)");
    for (int k = 0; k < OUTPUTS; k++) begin
      active_at  = "-";
      unknown_at = "-";
      if (active[k])  active_at  = $sformatf("%.3f", (first_active[k] - release_ns) / 1000.0);
      if (unknown[k]) unknown_at = $sformatf("%.3f", (first_unknown[k] - release_ns) / 1000.0);
      $display("  %-14s %-8s %9d %9d %9d %9d %11s %9d %11s", output_name[k],
               output_control[k] ? "control" : "data", reset_sampled[k], reset_unknown[k],
               sampled[k], active[k], active_at, unknown[k], unknown_at);
      if (output_control[k]) control_misses += (reset_unknown[k] != 0 || unknown[k] != 0);
      else                   data_misses    += (reset_unknown[k] != 0 || unknown[k] != 0);
      if (k <= 4 && active[k] == 0) idle++;
    end
    for (int k = 9; k < OUTPUTS; k++) begin
      if (unqualified_unknown[k]) begin
        $display("  note: %s unknown in %0d samples while not valid", output_name[k], unqualified_unknown[k]);
      end
    end
    $display("  control outputs unknown %0d, data outputs unknown %0d, strobes never high %0d",
             control_misses, data_misses, idle);
    if (control_misses == 0 && data_misses == 0 && idle == 0) $display("XPROP PASS");
    else                                                      $display("XPROP FAIL");
    $finish;
  end

endmodule
