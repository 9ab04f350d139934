// ----------------------------------------------------------------------------
// interp2.sv
// Half-band interpolator from 13.5 to 27 Msps
// ----------------------------------------------------------------------------

module interp2
  import video_tables_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               clamp_valid,
  input  logic signed [15:0] clamp,
  input  logic               clamp_sync,

  output logic               cvbs_wr_valid,
  output logic        [9:0]  cvbs_wr_data,
  output logic               cvbs_wr_sync
);

  // delay line and sync flags
  logic signed [15:0] line [16];
  logic               sync [16];

  always_ff @(posedge clk) begin
    if (clamp_valid) begin
      line[0] <= clamp;
      for (int tap = 1; tap < 16; tap++) begin
        line[tap] <= line[tap-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap < 16; tap++) begin
        sync[tap] <= 1'b0;
      end
    end else if (clamp_valid) begin
      sync[0] <= clamp_sync;
      for (int tap = 1; tap < 16; tap++) begin
        sync[tap] <= sync[tap-1];
      end
    end
  end

  // fill count: no output until 16 samples are in
  logic [3:0] fill;
  logic       full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 4'd0;
      full <= 1'b0;
    end else if (clamp_valid) begin
      full <= (fill == 4'd15);
      if (fill != 4'd15) begin
        fill <= fill + 4'd1;
      end
    end
  end

  // step sequencer over the eight coefficient pairs
  logic [2:0] step;
  logic       running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step    <= 3'd0;
      running <= 1'b0;
    end else if (clamp_valid) begin
      step    <= 3'd0;
      running <= 1'b1;
    end else if (running) begin
      step    <= step + 3'd1;
      running <= (step != 3'd7);
    end
  end

  logic [2:0] first_tag;
  logic [3:0] last_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_tag <= 3'd0;
      last_tag  <= 4'd0;
    end else begin
      first_tag <= {first_tag[1:0], running && (step == 3'd0)};
      last_tag  <= {last_tag[2:0], running && (step == 3'd7)};
    end
  end

  // even sample and flags, taken at the last step before the next shift
  logic signed [15:0] even_hold;
  logic               even_sync;
  logic               odd_sync;
  logic               hold_full;

  always_ff @(posedge clk) begin
    if (running && (step == 3'd7)) begin
      even_hold <= line[8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_sync <= 1'b0;
      odd_sync  <= 1'b0;
      hold_full <= 1'b0;
    end else if (running && (step == 3'd7)) begin
      even_sync <= sync[8];
      odd_sync  <= sync[8] && sync[7];
      hold_full <= full;
    end
  end

  // odd phase: symmetric pairs times coefficients
  logic [11:0] rom [8];

  for (genvar tap = 0; tap < 8; tap++) begin : g_rom
    assign rom[tap] = interp_coeff(tap);
  end

  logic signed [16:0] pair;
  logic signed [11:0] coeff;

  always_ff @(posedge clk) begin
    pair  <= 17'(line[32'(step)]) + 17'(line[15 - 32'(step)]);
    coeff <= rom[step];
  end

  logic signed [23:0] term;

  product_pair #(
    .AW       (17),
    .BW       (12),
    .SPLIT    (6),
    .SUBTRACT (1'b0),
    .ROUND    (32),
    .DROP     (6)
  ) u_product (
    .clk     (clk),
    .a0      (pair),
    .b0      (coeff),
    .a1      (17'sd0),
    .b1      (12'sd0),
    .product (term)
  );

  logic signed [23:0] accumulator;

  always_ff @(posedge clk) begin
    if (first_tag[2]) begin
      accumulator <= term;
    end else begin
      accumulator <= accumulator + term;
    end
  end

  // codes: round, saturate to 0..1023
  function automatic logic [9:0] code(input logic signed [23:0] value);
    if (value < 24'sd0) begin
      return 10'd0;
    end else if (value > 24'sd1023) begin
      return 10'd1023;
    end
    return value[9:0];
  endfunction

  logic signed [23:0] odd_rounded;
  logic signed [23:0] even_rounded;

  assign odd_rounded  = (accumulator + 24'sd512) >>> 10;
  assign even_rounded = (24'(even_hold) + 24'sd16) >>> 5;

  // two words per slot, even first
  logic [9:0] odd_code;
  logic       second;

  always_ff @(posedge clk) begin
    if (last_tag[3]) begin
      odd_code <= code(odd_rounded);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second        <= 1'b0;
      cvbs_wr_valid <= 1'b0;
      cvbs_wr_data  <= 10'd0;
      cvbs_wr_sync  <= 1'b0;
    end else begin
      second <= last_tag[3] && hold_full;
      if (last_tag[3] && hold_full) begin
        cvbs_wr_valid <= 1'b1;
        cvbs_wr_data  <= code(even_rounded);
        cvbs_wr_sync  <= even_sync;
      end else if (second) begin
        cvbs_wr_valid <= 1'b1;
        cvbs_wr_data  <= odd_code;
        cvbs_wr_sync  <= odd_sync;
      end else begin
        cvbs_wr_valid <= 1'b0;
      end
    end
  end

endmodule
