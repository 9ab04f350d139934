// ----------------------------------------------------------------------------
// channel_fir.sv
// Channel filter, decimation by 2, delay lines in SRAM
// ----------------------------------------------------------------------------
module channel_fir (
  input  logic               clk,
  input  logic               rst_n,

  // CIC outputs of both carriers, valid together
  input  logic               in_valid,
  input  logic signed [15:0] in0_i,
  input  logic signed [15:0] in0_q,
  input  logic signed [15:0] in1_i,
  input  logic signed [15:0] in1_q,

  // Delay-line port (words 0 to 127)
  output logic [1:0]         ram_enable,
  output logic               ram_write,
  output logic [7:0]         ram_address,
  output logic [31:0]        ram_wdata0,
  output logic [31:0]        ram_wdata1,
  input  logic [31:0]        ram_word0,
  input  logic [31:0]        ram_word1,

  // Common multiply-accumulate
  output logic               mac_request,
  output logic [1:0]         mac_index,
  output logic               mac_load,
  output logic signed [23:0] mac_init,
  output logic signed [15:0] mac_data,
  output logic signed [15:0] mac_coefficient,
  input  logic signed [23:0] mac_accumulator [4],

  // Filter output, carrier 0 then carrier 1
  output logic               out_valid,
  output logic               out_carrier,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,

  // The resampler may use the SRAMs and the multiplier from this pulse until
  // the next CIC output.
  output logic               resampler_start
);

  localparam int TAPS      = 32;
  localparam int LAST_STEP = 134;

  // --------------------------------------------------------------------------
  // Write and job start
  // --------------------------------------------------------------------------
  logic       write_pending;
  logic       odd;
  logic [6:0] ring;
  logic [6:0] newest;
  logic [5:0] fill;
  logic       running;
  logic [7:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending   <= 1'b0;
      odd             <= 1'b0;
      ring            <= '0;
      newest          <= '0;
      fill            <= '0;
      running         <= 1'b0;
      step            <= '0;
      resampler_start <= 1'b0;
    end else begin
      write_pending   <= in_valid;
      resampler_start <= write_pending && !odd;

      if (write_pending) begin
        odd    <= !odd;
        ring   <= ring + 7'd1;
        newest <= ring;
        if (fill != 6'(TAPS)) begin
          fill <= fill + 6'd1;
        end
      end

      if (write_pending && odd) begin
        running <= 1'b1;
        step    <= '0;
      end else if (running) begin
        running <= (step != 8'(LAST_STEP));
        step    <= step + 8'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // SRAM port
  // --------------------------------------------------------------------------
  // Tap j of carrier c is read at step 64c + 2j.
  logic       read_request;
  logic [4:0] read_tap;
  logic       read_carrier;

  assign read_request = running && !step[7] && !step[0];
  assign read_tap     = step[5:1];
  assign read_carrier = step[6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable <= '0;
      ram_write  <= 1'b0;
    end else begin
      ram_enable <= in_valid ? 2'b11 : (read_request ? {read_carrier, !read_carrier} : 2'b00);
      ram_write  <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      ram_address <= {1'b0, ring};
      ram_wdata0  <= {in0_q, in0_i};
      ram_wdata1  <= {in1_q, in1_i};
    end else if (read_request) begin
      ram_address <= {1'b0, newest - 7'(read_tap)};
    end
  end

  // --------------------------------------------------------------------------
  // Coefficients and multiply requests
  // --------------------------------------------------------------------------
  // The word of a read is in ram_word three steps later. I is sent then
  // and Q one step after.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  lag2;
  logic [7:0]  lag3;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        requesting;
  logic [4:0]  product_tap;
  logic        product_carrier;
  logic [31:0] product_word;
  logic [15:0] product_half;

  assign lag2          = step - 8'd2;
  assign lag3          = step - 8'd3;
  assign requesting       = running && step >= 8'd3 && step <= 8'd130;
  assign product_tap     = lag3[5:1];
  assign product_carrier = lag3[6];
  assign product_word    = product_carrier ? ram_word1 : ram_word0;
  assign product_half    = lag3[0] ? product_word[31:16] : product_word[15:0];

  channel_fir_rom u_rom (
    .clk         (clk),
    .address     (lag2[5:1]),
    .coefficient (mac_coefficient)
  );

  assign mac_request = requesting;
  assign mac_index = {product_carrier, lag3[0]};
  assign mac_load  = product_tap == 5'd0;
  assign mac_init  = 24'sd16 + 24'(TAPS / 2);
  assign mac_data  = ({1'b0, product_tap} < fill) ? product_half : 16'sd0;

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------
  // Carrier 0 is complete four steps after its last request (step 70),
  // carrier 1 at step 134.
  logic               result_step;
  logic               result_carrier;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [23:0] result_i;
  logic signed [23:0] result_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign result_step    = running && (step == 8'd70 || step == 8'd134);
  assign result_carrier = step == 8'd134;
  assign result_i       = mac_accumulator[{result_carrier, 1'b0}];
  assign result_q       = mac_accumulator[{result_carrier, 1'b1}];

  function automatic logic signed [15:0] saturate(input logic signed [18:0] scaled);
    if (scaled > 19'sd32767) begin
      return 16'sd32767;
    end else if (scaled < -19'sd32768) begin
      return -16'sd32768;
    end
    return scaled[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_carrier <= 1'b0;
    end else begin
      out_valid <= result_step;
      if (result_step) begin
        out_carrier <= result_carrier;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_step) begin
      out_i <= saturate(result_i[23:5]);
      out_q <= saturate(result_q[23:5]);
    end
  end

endmodule
