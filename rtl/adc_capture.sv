// ----------------------------------------------------------------------------
// adc_capture.sv
// ADC port registers and drop count crossing
// ----------------------------------------------------------------------------
module adc_capture (
  input  logic        clk_adc,
  input  logic        rst_fifo_adc_n,
  input  logic        rst_adc_n,
  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,
  input  logic        adc_valid,
  input  logic        adc_ovr,
  output logic        wr_valid,
  output logic [31:0] wr_data,
  input  logic        wr_discard,
  input  logic        clk_dsp,
  input  logic        rst_reg_n,
  output logic        adc_drop_event
);

  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        sample_ovr;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  // The domain reset blocks capture at the D input only. The flag itself takes
  // the chip reset alone, so a sample captured before the clock stopped is
  // written on the first edge after restart, exactly once.
  always_ff @(posedge clk_adc or negedge rst_fifo_adc_n) begin
    if (!rst_fifo_adc_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= adc_valid & rst_adc_n;
    end
  end

  // No reset on the data, so a domain reset cannot change a pending sample
  always_ff @(posedge clk_adc) begin
    sample_i   <= adc_i;
    sample_q   <= adc_q;
    sample_ovr <= adc_ovr;
  end

  assign wr_data = {7'd0, sample_ovr, sample_q, sample_i};

  // --------------------------------------------------------------------------
  // Drop count to clk_dsp
  // --------------------------------------------------------------------------
  sync_event u_drop_sync (
    .src_clk   (clk_adc),
    .src_rst_n (rst_fifo_adc_n),
    .src_event (wr_discard),
    .dst_clk   (clk_dsp),
    .dst_rst_n (rst_reg_n),
    .dst_hold  (1'b0),
    .dst_event (adc_drop_event)
  );

endmodule
