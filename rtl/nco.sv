// ----------------------------------------------------------------------------
// nco.sv
// Phase accumulator and quarter-wave sine lookup
// ----------------------------------------------------------------------------

module nco
  import video_tables_pkg::*;
(
  input  logic               clk,
  input  logic               rst_keep_n,
  input  logic               dsp_quiesce,
  input  logic               advance,
  input  logic        [23:0] word,
  output logic signed [11:0] cosine,
  output logic signed [11:0] sine
);

  // phase accumulate
  logic [23:0] phase;

  always_ff @(posedge clk or negedge rst_keep_n) begin
    if (!rst_keep_n) begin
      phase <= 24'd0;
    end else if (advance && !dsp_quiesce) begin
      phase <= phase + word;
    end
  end

  // lookup, first stage
  logic [1:0]  quadrant;
  logic [10:0] direct;
  logic [10:0] mirror;

  always_ff @(posedge clk) begin
    quadrant <= phase[23:22];
    direct   <= nco_sine(phase[21:14]);
    mirror   <= nco_sine(~phase[21:14]);
  end

  // lookup, second stage: fold into four quadrants
  logic signed [11:0] direct_signed;
  logic signed [11:0] mirror_signed;

  assign direct_signed = {1'b0, direct};
  assign mirror_signed = {1'b0, mirror};

  always_ff @(posedge clk) begin
    case (quadrant)
      2'd0: begin
        cosine <= mirror_signed;
        sine   <= direct_signed;
      end
      2'd1: begin
        cosine <= -direct_signed;
        sine   <= mirror_signed;
      end
      2'd2: begin
        cosine <= -mirror_signed;
        sine   <= -direct_signed;
      end
      default: begin
        cosine <= direct_signed;
        sine   <= -mirror_signed;
      end
    endcase
  end

endmodule
