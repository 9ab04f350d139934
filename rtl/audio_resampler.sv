// ----------------------------------------------------------------------------
// audio_resampler.sv
// Polyphase 270 to 48 ksps resampler with rate trim
// ----------------------------------------------------------------------------
module audio_resampler #(
  parameter int TRIM_CENTRE = 2100,
  parameter int TRIM_BAND   = 320
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               dsp_quiesce,

  // De-emphasized audio, carrier 0 then carrier 1
  input  logic               in_valid,
  input  logic               in_carrier,
  input  logic signed [15:0] in_data,

  // Start of the window in which the SRAMs and the multiplier are free
  input  logic               start,

  // History port (words 128 to 255)
  output logic [1:0]         ram_enable,
  output logic               ram_write,
  output logic [7:0]         ram_address,
  output logic [31:0]        ram_wdata0,
  output logic [31:0]        ram_wdata1,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        ram_word0,
  input  logic [31:0]        ram_word1,
  /* verilator lint_on UNUSEDSIGNAL */

  // Common multiply-accumulate
  output logic               mac_request,
  output logic [1:0]         mac_index,
  output logic               mac_load,
  output logic signed [23:0] mac_init,
  output logic signed [15:0] mac_data,
  output logic signed [15:0] mac_coefficient,
  input  logic signed [23:0] mac_accumulator [4],

  // Audio FIFO write side
  output logic               aud_wr_valid,
  output logic [31:0]        aud_wr_data,
  input  logic [8:0]         aud_wr_count,
  input  logic               aud_wr_read_seen,

  output logic signed [15:0] trim
);

  localparam int TAPS          = 40;
  localparam int ONE           = 1 << 17;
  localparam int NOMINAL_STEP  = 45 << 14;
  localparam int READ_LAST     = 4 * (TAPS - 1);
  localparam int SPLIT_STEP    = READ_LAST + 11;
  localparam int FINAL_STEP    = SPLIT_STEP + 7;

  // --------------------------------------------------------------------------
  // Input samples
  // --------------------------------------------------------------------------
  logic signed [15:0] pending [2];
  logic               ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (in_valid && in_carrier) begin
      ready <= 1'b1;
    end else if (start) begin
      ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      pending[in_carrier] <= in_data;
    end
  end

  // --------------------------------------------------------------------------
  // Output position in 2**-17 input samples
  // --------------------------------------------------------------------------
  logic [19:0] position;
  logic [19:0] step_less_one;
  logic        due;
  logic [2:0]  phase;
  logic [13:0] fraction;
  logic [6:0]  ring;
  logic [6:0]  newest;
  logic [5:0]  fill;
  logic        accept;

  assign accept = start && ready;
  assign due    = position < 20'(2 * ONE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position      <= 20'(ONE);
      step_less_one <= 20'(NOMINAL_STEP - ONE);
      phase         <= '0;
      fraction      <= '0;
      ring          <= '0;
      newest        <= '0;
      fill          <= '0;
    end else begin
      step_less_one <= 20'(NOMINAL_STEP - ONE) + 20'(trim);
      if (accept) begin
        position <= due ? position + step_less_one : position - 20'(ONE);
        if (due) begin
          phase    <= position[16:14];
          fraction <= position[13:0];
        end
        ring   <= ring + 7'd1;
        newest <= ring;
        if (fill != 6'(TAPS)) begin
          fill <= fill + 6'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Job sequence
  // --------------------------------------------------------------------------
  // Step 0 writes the history word. Tap k is read at step 4k + 1 and its
  // four products are requested at steps 4k + 4 to 4k + 7.
  logic       running;
  logic [7:0] step;
  logic       filtering;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running   <= 1'b0;
      step      <= '0;
      filtering <= 1'b0;
    end else if (accept) begin
      running   <= 1'b1;
      step      <= '0;
      filtering <= due;
    end else if (running) begin
      running <= filtering && step != 8'(FINAL_STEP);
      step    <= step + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // SRAM port
  // --------------------------------------------------------------------------
  logic [7:0] read_offset;
  logic       read_request;
  logic [5:0] read_tap;

  assign read_offset  = step - 8'd1;
  assign read_request = running && filtering && step >= 8'd1 && step <= 8'(READ_LAST + 1)
                        && read_offset[1:0] == 2'd0;
  assign read_tap     = read_offset[7:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable <= '0;
      ram_write  <= 1'b0;
    end else begin
      ram_enable <= (accept || read_request) ? 2'b11 : 2'b00;
      ram_write  <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      ram_address <= {1'b1, ring};
      ram_wdata0  <= {16'd0, pending[0]};
      ram_wdata1  <= {16'd0, pending[1]};
    end else if (read_request) begin
      ram_address <= {1'b1, newest - 7'(read_tap)};
    end
  end

  // --------------------------------------------------------------------------
  // Filter products
  // --------------------------------------------------------------------------
  // Request order per tap: channel 1 phase p, channel 1 phase p+1, channel 2
  // phase p, channel 2 phase p+1, into accumulators 0 to 3.
  logic [7:0] product_offset;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] rom_offset;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       filter_request;
  logic [5:0] product_tap;
  logic [5:0] rom_tap;
  logic [8:0] rom_address;
  logic signed [15:0] coefficient;
  logic signed [15:0] tap_sample;

  assign product_offset = step - 8'd4;
  assign rom_offset   = step - 8'd3;
  assign filter_request = running && filtering && step >= 8'd4 && step <= 8'(READ_LAST + 7);
  assign product_tap    = product_offset[7:2];
  assign rom_tap      = rom_offset[7:2];
  assign rom_address  = {rom_tap, 3'b000} + {5'd0, phase} + {8'd0, rom_offset[0]};
  assign tap_sample   = product_offset[1] ? ram_word1[15:0] : ram_word0[15:0];

  resampler_rom u_rom (
    .clk         (clk),
    .address     (rom_address),
    .coefficient (coefficient)
  );

  // --------------------------------------------------------------------------
  // Phase outputs and interpolation
  // --------------------------------------------------------------------------
  // Both phase sums are complete at SPLIT_STEP.  The next step forms the
  // rounded phase outputs, the step after their difference, and the two
  // interpolation products load accumulators 0 and 2 with 32 y_p + 16.
  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sd32767;
    end else if (value < -19'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  logic signed [15:0] low [2];
  logic signed [15:0] high [2];
  logic signed [15:0] difference [2];
  logic               interpolate;
  logic               interpolate_channel;

  assign interpolate         = running && filtering && (step == 8'(SPLIT_STEP + 2) || step == 8'(SPLIT_STEP + 3));
  assign interpolate_channel = step == 8'(SPLIT_STEP + 3);

  always_ff @(posedge clk) begin
    if (running && step == 8'(SPLIT_STEP)) begin
      low[0]  <= saturate(mac_accumulator[0][23:5]);
      high[0] <= saturate(mac_accumulator[1][23:5]);
      low[1]  <= saturate(mac_accumulator[2][23:5]);
      high[1] <= saturate(mac_accumulator[3][23:5]);
    end
    if (running && step == 8'(SPLIT_STEP + 1)) begin
      difference[0] <= saturate(19'(high[0]) - 19'(low[0]));
      difference[1] <= saturate(19'(high[1]) - 19'(low[1]));
    end
  end

  assign mac_request       = filter_request || interpolate;
  assign mac_index       = interpolate ? {interpolate_channel, 1'b0} : {product_offset[1], product_offset[0]};
  assign mac_load        = interpolate || product_tap == 6'd0;
  assign mac_init        = interpolate ? ((24'(low[interpolate_channel]) <<< 5) + 24'sd16)
                                       : 24'sd16 + 24'(TAPS / 2);
  assign mac_data        = interpolate ? difference[interpolate_channel]
                                       : ((product_tap < fill) ? tap_sample : 16'sd0);
  assign mac_coefficient = interpolate ? $signed({1'b0, fraction, 1'b0}) : coefficient;

  // --------------------------------------------------------------------------
  // Frame write
  // --------------------------------------------------------------------------
  // A frame meeting dsp_quiesce is dropped, so nothing is written in any
  // quiesce cycle.
  logic frame;
  logic frame_valid;

  assign frame        = running && filtering && step == 8'(FINAL_STEP);
  assign aud_wr_valid = frame_valid && !dsp_quiesce;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
    end else begin
      frame_valid <= frame;
    end
  end

  always_ff @(posedge clk) begin
    if (frame) begin
      aud_wr_data <= {saturate(mac_accumulator[2][23:5]), saturate(mac_accumulator[0][23:5])};
    end
  end

  // --------------------------------------------------------------------------
  // Rate trim
  // --------------------------------------------------------------------------
  rate_trim #(
    .CENTRE (TRIM_CENTRE),
    .BAND   (TRIM_BAND)
  ) u_trim (
    .clk         (clk),
    .rst_n       (rst_n),
    .write_event (aud_wr_valid),
    .read_event  (aud_wr_read_seen),
    .wr_count    (aud_wr_count),
    .trim        (trim)
  );

endmodule
