// ----------------------------------------------------------------------------
// nyquist_filter.sv
// VSB Nyquist-slope filter, time-shared complex taps
// ----------------------------------------------------------------------------

module nyquist_filter
  import video_tables_pkg::*;
#(
  parameter int NYQ_TAPS = 24
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic        [2:0]  standard,

  input  logic               bb_valid,
  input  logic signed [15:0] bb_i,
  input  logic signed [15:0] bb_q,
  input  logic               bb_window,
  input  logic               bb_line_start,

  output logic               vid_valid,
  output logic signed [15:0] vid,
  output logic               vid_window,
  output logic               vid_line_start
);

  localparam int LANES = NYQ_TAPS / 8;
  localparam int DELAY = NYQ_TAPS / 2;

  // An illegal tap count instantiates a module that does not exist, so
  // elaboration stops with its name as the message.
  if (NYQ_TAPS % 8 != 0 || NYQ_TAPS < 24 || NYQ_TAPS > 48) begin : g_taps_check
    nyq_taps_not_a_multiple_of_8_from_24_to_48 u_taps_check ();
  end

  // coefficient set per standard: B/G, D/K I L, M/N
  logic [1:0] coeff_set;

  always_comb begin
    case (standard)
      atvd_pkg::STD_DK, atvd_pkg::STD_I, atvd_pkg::STD_L: coeff_set = 2'd1;
      atvd_pkg::STD_MN:                             coeff_set = 2'd2;
      default:                                      coeff_set = 2'd0;
    endcase
  end

  // delay line, loaded once per slot on the gated clock
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (bb_valid),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  logic signed [15:0] line_i [NYQ_TAPS];
  logic signed [15:0] line_q [NYQ_TAPS];

  always_ff @(posedge gated_clk) begin
    line_i[0] <= bb_i;
    line_q[0] <= bb_q;
    for (int tap = 1; tap < NYQ_TAPS; tap++) begin
      line_i[tap] <= line_i[tap-1];
      line_q[tap] <= line_q[tap-1];
    end
  end

  // flags delayed by half the taps to match the group delay
  logic flag_window [DELAY+1];
  logic flag_line   [DELAY+1];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap <= DELAY; tap++) begin
        flag_window[tap] <= 1'b0;
        flag_line[tap]   <= 1'b0;
      end
    end else begin
      flag_window[0] <= bb_window;
      flag_line[0]   <= bb_line_start;
      for (int tap = 1; tap <= DELAY; tap++) begin
        flag_window[tap] <= flag_window[tap-1];
        flag_line[tap]   <= flag_line[tap-1];
      end
    end
  end

  // fill count: no output until the delay line holds NYQ_TAPS samples
  logic [5:0] fill;
  logic       full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 6'd0;
      full <= 1'b0;
    end else if (bb_valid) begin
      full <= (fill == 6'(NYQ_TAPS - 1));
      if (fill != 6'(NYQ_TAPS - 1)) begin
        fill <= fill + 6'd1;
      end
    end
  end

  // step sequencer, one tap per lane per cycle
  logic [2:0] step;
  logic       running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step    <= 3'd0;
      running <= 1'b0;
    end else if (bb_valid) begin
      step    <= 3'd0;
      running <= 1'b1;
    end else if (running) begin
      step    <= step + 3'd1;
      running <= (step != 3'd7);
    end
  end

  // tags down the lane pipeline
  logic [2:0] first_tag;
  logic [4:0] last_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_tag <= 3'd0;
      last_tag  <= 5'd0;
    end else begin
      first_tag <= {first_tag[1:0], running && (step == 3'd0)};
      last_tag  <= {last_tag[3:0], running && (step == 3'd7)};
    end
  end

  // flags and fill state are taken at the last step, before the next shift
  logic hold_window;
  logic hold_line;
  logic hold_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_window <= 1'b0;
      hold_line   <= 1'b0;
      hold_full   <= 1'b0;
    end else if (running && (step == 3'd7)) begin
      hold_window <= flag_window[DELAY];
      hold_line   <= flag_line[DELAY];
      hold_full   <= full;
    end
  end

  // lanes: operand select, product pair, accumulate
  logic signed [22:0] lane_sum [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [23:0] rom [3][8];

    for (genvar set = 0; set < 3; set++) begin : g_set
      for (genvar tap = 0; tap < 8; tap++) begin : g_tap
        assign rom[set][tap] = nyquist_coeff(NYQ_TAPS, set, 8 * lane + tap);
      end
    end

    logic signed [15:0] operand_i;
    logic signed [15:0] operand_q;
    logic signed [11:0] coeff_re;
    logic signed [11:0] coeff_im;
    logic [23:0]        coeff;

    assign coeff = rom[coeff_set][step];

    always_ff @(posedge clk) begin
      operand_i <= line_i[8 * lane + 32'(step)];
      operand_q <= line_q[8 * lane + 32'(step)];
      coeff_re  <= coeff[23:12];
      coeff_im  <= coeff[11:0];
    end

    logic signed [19:0] term;

    product_pair #(
      .AW       (16),
      .BW       (12),
      .SPLIT    (6),
      .SUBTRACT (1'b1),
      .ROUND    (256),
      .DROP     (9)
    ) u_product (
      .clk     (clk),
      .a0      (operand_i),
      .b0      (coeff_re),
      .a1      (operand_q),
      .b1      (coeff_im),
      .product (term)
    );

    logic signed [22:0] accumulator;

    always_ff @(posedge clk) begin
      if (first_tag[2]) begin
        accumulator <= 23'(term);
      end else begin
        accumulator <= accumulator + 23'(term);
      end
    end

    assign lane_sum[lane] = accumulator;
  end

  // lane sum over two stages, then rounding and output
  localparam int PAIRS = (LANES + 1) / 2;

  logic signed [23:0] pair_sum [PAIRS];
  logic signed [23:0] total;
  logic               total_valid;

  always_ff @(posedge clk) begin
    if (last_tag[3]) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (2 * pair + 1 < LANES) begin
          pair_sum[pair] <= 24'(lane_sum[2 * pair]) + 24'(lane_sum[2 * pair + 1]);
        end else begin
          pair_sum[pair] <= 24'(lane_sum[2 * pair]);
        end
      end
    end
  end

  logic signed [23:0] pair_total;

  always_comb begin
    pair_total = 24'sd0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_total = pair_total + pair_sum[pair];
    end
  end

  always_ff @(posedge clk) begin
    if (last_tag[4]) begin
      total <= pair_total;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= last_tag[4] && hold_full;
    end
  end

  logic signed [21:0] scaled;

  assign scaled = 22'((total + 24'sd2) >>> 2);

  always_ff @(posedge clk) begin
    if (total_valid) begin
      if (scaled > 22'sd32767) begin
        vid <= 16'sd32767;
      end else if (scaled < -22'sd32768) begin
        vid <= -16'sd32768;
      end else begin
        vid <= scaled[15:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vid_valid      <= 1'b0;
      vid_window     <= 1'b0;
      vid_line_start <= 1'b0;
    end else begin
      vid_valid      <= total_valid;
      vid_window     <= total_valid && hold_window;
      vid_line_start <= total_valid && hold_line;
    end
  end

endmodule
