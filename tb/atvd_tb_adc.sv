// ----------------------------------------------------------------------------
// atvd_tb_adc.sv
// ADC sample source with domain reset model
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module atvd_tb_adc #(
  parameter int SAMPLES = 524288
) (
  input  logic              clk_adc,
  input  logic              rst_n,
  input  logic              valid_clk_adc,
  input  int                seed,
  output logic signed [11:0] adc_i,
  output logic signed [11:0] adc_q,
  output logic              adc_valid,
  output logic              adc_ovr
);

  import atvd_tb_pkg::*;

  logic [24:0] samples [SAMPLES];
  int          count;
  int          next;

  // Controls, set by the test
  bit          enabled;
  bit          quiet;
  bit          soft_reset;
  int          density;
  int          ovr_mode;
  bit          ovr_once;
  real         drive_ns;

  // Results
  int          junk_offered;
  int          latency_worst;
  int          restarts;
  int          errors;

  int unsigned random_state;
  bit          offered_good;
  bit          offered_once;
  bit          latency_armed;
  int          edges_since_return;

  initial begin
    count         = 0;
    next          = 0;
    enabled       = 1'b0;
    quiet         = 1'b0;
    soft_reset    = 1'b0;
    density       = 100;
    ovr_mode      = 0;
    ovr_once      = 1'b0;
    drive_ns      = 0.3 * ADC_PERIOD_NS;
    offered_once  = 1'b0;
    junk_offered  = 0;
    latency_worst = 0;
    restarts      = 0;
    errors        = 0;
    offered_good  = 1'b0;
    latency_armed = 1'b0;
    adc_i         = '0;
    adc_q         = '0;
    adc_valid     = 1'b0;
    adc_ovr       = 1'b0;
    random_state  = random_seed(seed, 5);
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
    if (shown[kind] <= 4) $display("BENCH FAIL adc: %s at %0t ps", message, $time);
  endfunction

  function automatic void clear_latency();
    latency_worst = 0;
    restarts      = 0;
    latency_armed = 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Domain reset model
  // --------------------------------------------------------------------------
  // The domain asserts reset at once and leaves it on the second clk_adc edge
  // after the last cause clears.  The first sample is taken on the edge after.
  logic cause;
  int   release_edges;
  logic running;

  assign cause   = !rst_n || !valid_clk_adc || soft_reset;
  assign running = !cause && (release_edges == RELEASE_EDGES);

  always @(posedge clk_adc or posedge cause) begin
    if (cause) begin
      release_edges <= 0;
    end else if (release_edges < RELEASE_EDGES) begin
      release_edges <= release_edges + 1;
    end
  end

  always @(negedge cause) begin
    latency_armed      = 1'b1;
    edges_since_return = 0;
  end

  // --------------------------------------------------------------------------
  // Acceptance
  // --------------------------------------------------------------------------
  always @(posedge clk_adc) begin
    if (latency_armed) edges_since_return++;
    if (adc_valid && running) begin
      if (!offered_good) begin
        fail("junk offered to a running domain");
      end else begin
        next++;
        if (offered_once) ovr_once = 1'b0;
        if (latency_armed) begin
          latency_armed = 1'b0;
          restarts++;
          if (edges_since_return > latency_worst) latency_worst = edges_since_return;
        end
      end
    end else if (adc_valid) begin
      junk_offered++;
    end
  end

  // --------------------------------------------------------------------------
  // Drive
  // --------------------------------------------------------------------------
  // Inputs change 30% into the cycle, well inside the 8.3 ns input budget.
  always @(posedge clk_adc) begin
    #(drive_ns);
    offer();
  end

  task automatic offer();
    logic [24:0] word;
    offered_good = 1'b0;
    offered_once = 1'b0;
    word         = 25'(random_step(random_state));
    if (quiet) begin
      adc_valid = 1'b0;
    end else if (!running) begin
      adc_valid = 1'b1;
    end else if (enabled && next < count && random_range(random_state, 1, 100) <= density) begin
      adc_valid    = 1'b1;
      word         = samples[next];
      offered_good = 1'b1;
      if (ovr_mode == 1) begin
        word[24]     = ovr_once;
        offered_once = ovr_once;
      end
    end else begin
      adc_valid = 1'b0;
    end
    adc_i   = word[11:0];
    adc_q   = word[23:12];
    adc_ovr = word[24];
  endtask

  // Called by the test after a change of controls while the clock is stopped
  task automatic refresh();
    offer();
  endtask

endmodule
