// ----------------------------------------------------------------------------
// atvd_tb_agc.sv
// AGC gain word checker
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module atvd_tb_agc #(
  parameter int UPDATES = 4096
) (
  input logic       clk_dsp,
  input logic       rst_n,
  input logic [9:0] agc_gain,
  input logic       agc_strobe
);

  logic [9:0] expected [UPDATES];
  int         count;

  // Controls, set by the test
  bit         checking;
  bit         held;
  bit         second_step;

  // Results
  int         errors;
  int         position;
  int         lost;
  int         strobes;

  // A line lasts at least 858 slots of 8 clk_dsp cycles
  localparam int LINE_CYCLES_MIN = 858 * 8;
  localparam int STEP_MAX        = 8;
  localparam logic [9:0] RESET_GAIN = 10'd512;

  logic [9:0] gain_last;
  logic       strobe_last;
  logic       rst_last;
  longint     cycle;
  longint     strobe_cycle;
  int         reset_edges;

  initial begin
    count    = 0;
    checking = 1'b0;
    held     = 1'b0;
    second_step = 1'b0;
    errors   = 0;
    position = 0;
    lost     = 0;
    strobes  = 0;
    cycle    = 0;
    reset_edges = 0;
    strobe_cycle = -LINE_CYCLES_MIN;
  end

  // Each kind of failure is shown a few times.  The kind is the message up
  // to its first colon, without digits.
  int shown [string];

  function automatic void fail(input string message);
    string kind;
    kind = "";
    for (int k = 0; k < message.len() && message[k] != ":"; k++) if (message[k] < "0" || message[k] > "9") kind = {kind, message.substr(k, k)};
    errors++;
    if (!shown.exists(kind)) shown[kind] = 0;
    shown[kind]++;
    if (shown[kind] <= 4) $display("BENCH FAIL agc: %s at %0t ps", message, $time);
  endfunction

  // Reset values.  At power-up the reset acts only from the first clk_dsp
  // edges, so the outputs are judged from the fourth edge in reset on.
  always @(negedge rst_n) begin
    #0.001;
    if (cycle > 0 && (agc_gain !== RESET_GAIN || agc_strobe !== 1'b0))
      fail($sformatf("agc_gain 0x%03h agc_strobe %0d at rst_n, expected the reset values", agc_gain, agc_strobe));
    strobe_cycle = -LINE_CYCLES_MIN;
  end

  always @(posedge clk_dsp) begin
    cycle++;
    reset_edges = rst_n ? 0 : reset_edges + 1;
    if (reset_edges > 3 && (agc_gain !== RESET_GAIN || agc_strobe !== 1'b0))
      fail($sformatf("agc_gain 0x%03h agc_strobe %0d during rst_n", agc_gain, agc_strobe));
    if (rst_n && rst_last) begin
      if (agc_strobe) begin
        strobes++;
        if (strobe_last) fail("agc_strobe longer than one cycle");
        if (held) fail("agc_strobe while dsp_quiesce is high");
        if (agc_gain > gain_last + STEP_MAX || gain_last > agc_gain + STEP_MAX)
          fail($sformatf("agc_gain stepped from 0x%03h to 0x%03h", gain_last, agc_gain));
        if (cycle - strobe_cycle < LINE_CYCLES_MIN && !second_step)
          fail($sformatf("agc_strobe %0d clk_dsp cycles after the previous one", cycle - strobe_cycle));
        strobe_cycle = cycle;
        if (checking) begin
          if (position >= count) begin
            fail($sformatf("more agc_strobe pulses than the %0d expected", count));
          end else if (agc_gain !== expected[position]) begin
            fail($sformatf("update %0d: agc_gain 0x%03h, expected 0x%03h", position, agc_gain, expected[position]));
            lost++;
          end
          position++;
        end
      end else if (agc_gain !== gain_last) begin
        fail($sformatf("agc_gain changed from 0x%03h to 0x%03h without agc_strobe", gain_last, agc_gain));
      end
    end
    gain_last   <= agc_gain;
    strobe_last <= agc_strobe;
    rst_last    <= rst_n;
  end

endmodule
