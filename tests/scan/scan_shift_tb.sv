// ----------------------------------------------------------------------------
// scan_shift_tb.sv
// Shift of a random pattern through every scan chain
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS     = 11;
  localparam int  MAX_CYCLES = 32768;
  localparam real PERIOD_NS  = 40.0;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        tester_clock;
  wire         clk_dsp = tester_clock;
  wire         clk_adc = tester_clock;
  wire         clk_vid = tester_clock;
  wire         clk_aud = tester_clock;
  logic        rst_n;
  logic        valid_clk_adc;
  logic        valid_clk_vid;
  logic        valid_clk_aud;
  logic [11:0] adc_i;
  logic [11:0] adc_q;
  logic        adc_valid;
  logic        adc_ovr;
  wire  [9:0]  agc_gain;
  wire         agc_strobe;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic        reg_write;
  logic        reg_req;
  wire  [15:0] reg_rdata;
  wire         reg_ack;
  wire  [9:0]  cvbs_data;
  wire         cvbs_valid;
  wire         cvbs_sync;
  wire  [15:0] aud_ch1;
  wire  [15:0] aud_ch2;
  wire         aud_strobe;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in_dsp;
  logic        scan_in_adc;
  logic        scan_in_vid;
  logic        scan_in_aud;
  wire  [7:0]  scan_out_dsp;
  wire         scan_out_adc;
  wire         scan_out_vid;
  wire         scan_out_aud;

  atvd dut (.*);

  // Chains 0 to 7 are clk_dsp, then clk_adc, clk_vid and clk_aud
  logic [CHAINS-1:0] chain_in;
  wire  [CHAINS-1:0] chain_out = {scan_out_aud, scan_out_vid, scan_out_adc, scan_out_dsp};

  assign scan_in_dsp = chain_in[7:0];
  assign scan_in_adc = chain_in[8];
  assign scan_in_vid = chain_in[9];
  assign scan_in_aud = chain_in[10];

  // ==========================================================================
  // Tester clock
  // ==========================================================================
  initial begin
    tester_clock = 1'b0;
    forever #(PERIOD_NS / 2.0) tester_clock = ~tester_clock;
  end

  // ==========================================================================
  // Pattern source
  // ==========================================================================
  int unsigned random_state;

  function automatic bit next_bit();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state[0];
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================
  int length [CHAINS];
  int cycles;
  int extra;
  int seed;
  bit pattern  [CHAINS][MAX_CYCLES];
  bit captured [CHAINS][MAX_CYCLES];

  initial begin
    int longest;
    int value;
    string name;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("extra=%d", extra)) extra = 256;
    random_state = 32'h9e3779b9 ^ seed;
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      name = $sformatf("length%0d=%%d", k);
      if (!$value$plusargs(name, value)) value = -1;
      length[k] = value;
      if (length[k] > longest) longest = length[k];
    end
    cycles = longest + extra;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL chain longer than %0d cycles", MAX_CYCLES - extra);
      $finish;
    end

    // Scan mode with the chip reset pulsed, which test_mode passes straight
    // to every reset pin
    test_mode     = 1'b1;
    scan_en       = 1'b1;
    rst_n         = 1'b0;
    valid_clk_adc = 1'b1;
    valid_clk_vid = 1'b1;
    valid_clk_aud = 1'b1;
    adc_i         = '0;
    adc_q         = '0;
    adc_valid     = 1'b0;
    adc_ovr       = 1'b0;
    reg_addr      = '0;
    reg_wdata     = '0;
    reg_write     = 1'b0;
    reg_req       = 1'b0;
    chain_in      = '0;
    repeat (3) @(negedge tester_clock);
    rst_n = 1'b1;
    repeat (2) @(negedge tester_clock);

    // Bit c enters at rising edge c and is sampled at the falling edge after
    // rising edge c + length - 1, which is sample c + length.
    for (int c = 0; c < cycles; c++) begin
      @(negedge tester_clock);
      for (int k = 0; k < CHAINS; k++) begin
        captured[k][c] = chain_out[k];
        pattern[k][c]  = next_bit();
      end
      for (int k = 0; k < CHAINS; k++) chain_in[k] = pattern[k][c];
    end

    check();
    $finish;
  end

  // ==========================================================================
  // Check
  // ==========================================================================
  // The shift length is measured as the first offset at which every later
  // sample repeats the pattern, and compared with the traced length.
  function automatic int matching_offset(input int k);
    for (int offset = 0; offset <= cycles - extra / 2; offset++) begin
      bit same;
      same = 1'b1;
      for (int c = offset; c < cycles; c++) begin
        if (captured[k][c] != pattern[k][c - offset]) begin
          same = 1'b0;
          break;
        end
      end
      if (same) return offset;
    end
    return -1;
  endfunction

  task automatic check();
    int failures;
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int measured;
      int mismatches;
      int compared;
      measured   = matching_offset(k);
      mismatches = 0;
      compared   = 0;
      if (length[k] >= 0) begin
        for (int c = length[k]; c < cycles; c++) begin
          compared++;
          if (captured[k][c] != pattern[k][c - length[k]]) mismatches++;
        end
      end
      if (length[k] < 0 || measured != length[k] || mismatches != 0 || compared == 0) failures++;
      $display("CHAIN %0d length %0d measured %0d mismatches %0d compared %0d",
               k, length[k], measured, mismatches, compared);
    end
    $display("SCAN SHIFT %s after %0d shift cycles", failures == 0 ? "PASS" : "FAIL", cycles);
  endtask

endmodule
