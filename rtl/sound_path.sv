// ----------------------------------------------------------------------------
// sound_path.sv
// Two-carrier sound demodulator to the audio FIFO
// ----------------------------------------------------------------------------
module sound_path #(
  parameter int TRIM_CENTRE = 2100,
  parameter int TRIM_BAND   = 320
) (
  input  logic               clk,
  input  logic               rst_sound_n,
  input  logic               rst_audio_n,
  input  logic               test_mode,
  input  logic               dsp_quiesce,
  input  logic               sound_enable,
  input  logic [2:0]         standard,

  input  logic               bb_valid,
  input  logic signed [15:0] bb_i,
  input  logic signed [15:0] bb_q,

  output logic               aud_wr_valid,
  output logic [31:0]        aud_wr_data,
  input  logic [8:0]         aud_wr_count,
  input  logic               aud_wr_read_seen,

  output logic signed [15:0] aud_trim
);

  // --------------------------------------------------------------------------
  // Standard decode
  // --------------------------------------------------------------------------
  // Carrier phase words are f / 13.5 MHz * 2**24.  Mono standards run both
  // carriers at the one offset, so both channels carry the same audio.
  logic [23:0] word0;
  logic [23:0] word1;
  logic        am;
  logic        narrow;
  logic [12:0] deemphasis_coefficient;

  always_ff @(posedge clk or negedge rst_sound_n) begin
    if (!rst_sound_n) begin
      word0                  <= 24'd6835162;
      word1                  <= 24'd7136142;
      am                     <= 1'b0;
      narrow                 <= 1'b0;
      deemphasis_coefficient <= 13'd4679;
    end else begin
      case (standard)
        3'd1: begin
          word0                  <= 24'd8077919;
          word1                  <= 24'd7776939;
          am                     <= 1'b0;
          narrow                 <= 1'b0;
          deemphasis_coefficient <= 13'd4679;
        end
        3'd2: begin
          word0                  <= 24'd7456540;
          word1                  <= 24'd7456540;
          am                     <= 1'b0;
          narrow                 <= 1'b0;
          deemphasis_coefficient <= 13'd4679;
        end
        3'd3: begin
          word0                  <= 24'd8077919;
          word1                  <= 24'd8077919;
          am                     <= 1'b1;
          narrow                 <= 1'b0;
          deemphasis_coefficient <= 13'd30;
        end
        3'd4: begin
          word0                  <= 24'd5592405;
          word1                  <= 24'd5871046;
          am                     <= 1'b0;
          narrow                 <= 1'b1;
          deemphasis_coefficient <= 13'd3158;
        end
        default: begin
          word0                  <= 24'd6835162;
          word1                  <= 24'd7136142;
          am                     <= 1'b0;
          narrow                 <= 1'b0;
          deemphasis_coefficient <= 13'd4679;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Mixers and CIC decimators
  // --------------------------------------------------------------------------
  logic               sample_valid;
  logic               mixed_valid;
  logic signed [15:0] mixed0_i;
  logic signed [15:0] mixed0_q;
  logic signed [15:0] mixed1_i;
  logic signed [15:0] mixed1_q;
  logic               decimated_valid;
  logic signed [15:0] decimated0_i;
  logic signed [15:0] decimated0_q;
  logic signed [15:0] decimated1_i;
  logic signed [15:0] decimated1_q;

  assign sample_valid = bb_valid && sound_enable;

  sound_mixer u_mixer0 (
    .clk       (clk),
    .rst_n     (rst_sound_n),
    .word      (word0),
    .in_valid  (sample_valid),
    .in_i      (bb_i),
    .in_q      (bb_q),
    .out_valid (mixed_valid),
    .out_i     (mixed0_i),
    .out_q     (mixed0_q)
  );

  // Both mixers and decimators run in step, so one valid serves both
  /* verilator lint_off PINCONNECTEMPTY */
  sound_mixer u_mixer1 (
    .clk       (clk),
    .rst_n     (rst_sound_n),
    .word      (word1),
    .in_valid  (sample_valid),
    .in_i      (bb_i),
    .in_q      (bb_q),
    .out_valid (),
    .out_i     (mixed1_i),
    .out_q     (mixed1_q)
  );

  cic_decimator u_cic0 (
    .clk       (clk),
    .rst_n     (rst_sound_n),
    .in_valid  (mixed_valid),
    .in_i      (mixed0_i),
    .in_q      (mixed0_q),
    .out_valid (decimated_valid),
    .out_i     (decimated0_i),
    .out_q     (decimated0_q)
  );

  cic_decimator u_cic1 (
    .clk       (clk),
    .rst_n     (rst_sound_n),
    .in_valid  (mixed_valid),
    .in_i      (mixed1_i),
    .in_q      (mixed1_q),
    .out_valid (),
    .out_i     (decimated1_i),
    .out_q     (decimated1_q)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // --------------------------------------------------------------------------
  // Delay-line SRAMs, used by the channel filter and the resampler
  // --------------------------------------------------------------------------
  // The channel filter works from an odd CIC output and the resampler from
  // an even one. Each finishes within 180 cycles, and CIC outputs are at
  // least 200 cycles apart, so the two never meet on the port or on the
  // multiplier.
  logic [1:0]  filter_enable;
  logic        filter_write;
  logic [7:0]  filter_address;
  logic [31:0] filter_wdata0;
  logic [31:0] filter_wdata1;
  logic [1:0]  audio_enable;
  logic        audio_write;
  logic [7:0]  audio_address;
  logic [31:0] audio_wdata0;
  logic [31:0] audio_wdata1;
  logic        audio_owns;
  logic [1:0]  ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] ram_wdata0;
  logic [31:0] ram_wdata1;
  logic [31:0] ram_rdata0;
  logic [31:0] ram_rdata1;
  logic [31:0] delay_word0;
  logic [31:0] delay_word1;

  assign audio_owns  = audio_enable != 2'b00;
  assign ram_enable  = filter_enable | audio_enable;
  assign ram_write   = audio_owns ? audio_write : filter_write;
  assign ram_address = audio_owns ? audio_address : filter_address;
  assign ram_wdata0  = audio_owns ? audio_wdata0 : filter_wdata0;
  assign ram_wdata1  = audio_owns ? audio_wdata1 : filter_wdata1;

  sram_1p #(
    .WORDS (256),
    .WIDTH (32)
  ) u_delay0 (
    .clk       (clk),
    .en        (ram_enable[0]),
    .write     (ram_write),
    .addr      (ram_address),
    .wdata     (ram_wdata0),
    .rdata     (ram_rdata0),
    .test_mode (test_mode)
  );

  sram_1p #(
    .WORDS (256),
    .WIDTH (32)
  ) u_delay1 (
    .clk       (clk),
    .en        (ram_enable[1]),
    .write     (ram_write),
    .addr      (ram_address),
    .wdata     (ram_wdata1),
    .rdata     (ram_rdata1),
    .test_mode (test_mode)
  );

  always_ff @(posedge clk) begin
    delay_word0 <= ram_rdata0;
    delay_word1 <= ram_rdata1;
  end

  // --------------------------------------------------------------------------
  // Common multiply-accumulate
  // --------------------------------------------------------------------------
  logic               filter_request;
  logic [1:0]         filter_index;
  logic               filter_load;
  logic signed [23:0] filter_init;
  logic signed [15:0] filter_data;
  logic signed [15:0] filter_coefficient;
  logic               audio_request;
  logic [1:0]         audio_index;
  logic               audio_load;
  logic signed [23:0] audio_init;
  logic signed [15:0] audio_data;
  logic signed [15:0] audio_coefficient;
  logic signed [23:0] accumulator [4];

  multiply_accumulate u_mac (
    .clk         (clk),
    .rst_n       (rst_sound_n),
    .request     (filter_request || audio_request),
    .index       (audio_request ? audio_index : filter_index),
    .load        (audio_request ? audio_load : filter_load),
    .init        (audio_request ? audio_init : filter_init),
    .data        (audio_request ? audio_data : filter_data),
    .coefficient (audio_request ? audio_coefficient : filter_coefficient),
    .accumulator (accumulator)
  );

  // --------------------------------------------------------------------------
  // Channel filter
  // --------------------------------------------------------------------------
  logic               channel_valid;
  logic               channel_carrier;
  logic signed [15:0] channel_i;
  logic signed [15:0] channel_q;
  logic               resampler_start;

  channel_fir u_channel (
    .clk             (clk),
    .rst_n           (rst_sound_n),
    .in_valid        (decimated_valid),
    .in0_i           (decimated0_i),
    .in0_q           (decimated0_q),
    .in1_i           (decimated1_i),
    .in1_q           (decimated1_q),
    .ram_enable      (filter_enable),
    .ram_write       (filter_write),
    .ram_address     (filter_address),
    .ram_wdata0      (filter_wdata0),
    .ram_wdata1      (filter_wdata1),
    .ram_word0       (delay_word0),
    .ram_word1       (delay_word1),
    .mac_request       (filter_request),
    .mac_index       (filter_index),
    .mac_load        (filter_load),
    .mac_init        (filter_init),
    .mac_data        (filter_data),
    .mac_coefficient (filter_coefficient),
    .mac_accumulator (accumulator),
    .out_valid       (channel_valid),
    .out_carrier     (channel_carrier),
    .out_i           (channel_i),
    .out_q           (channel_q),
    .resampler_start (resampler_start)
  );

  // --------------------------------------------------------------------------
  // Detector and de-emphasis
  // --------------------------------------------------------------------------
  logic               detect_valid;
  logic               detect_carrier;
  logic signed [15:0] detect_data;
  logic               audio_valid;
  logic               audio_carrier;
  logic signed [15:0] audio_data_out;

  sound_detect u_detect (
    .clk         (clk),
    .rst_n       (rst_audio_n),
    .am          (am),
    .narrow      (narrow),
    .in_valid    (channel_valid),
    .in_carrier  (channel_carrier),
    .in_i        (channel_i),
    .in_q        (channel_q),
    .out_valid   (detect_valid),
    .out_carrier (detect_carrier),
    .out_data    (detect_data)
  );

  deemphasis u_deemphasis (
    .clk         (clk),
    .rst_n       (rst_audio_n),
    .am          (am),
    .coefficient (deemphasis_coefficient),
    .in_valid    (detect_valid),
    .in_carrier  (detect_carrier),
    .in_data     (detect_data),
    .out_valid   (audio_valid),
    .out_carrier (audio_carrier),
    .out_data    (audio_data_out)
  );

  // --------------------------------------------------------------------------
  // Resampler and rate trim
  // --------------------------------------------------------------------------
  audio_resampler #(
    .TRIM_CENTRE (TRIM_CENTRE),
    .TRIM_BAND   (TRIM_BAND)
  ) u_resampler (
    .clk              (clk),
    .rst_n            (rst_audio_n),
    .dsp_quiesce      (dsp_quiesce),
    .in_valid         (audio_valid),
    .in_carrier       (audio_carrier),
    .in_data          (audio_data_out),
    .start            (resampler_start),
    .ram_enable       (audio_enable),
    .ram_write        (audio_write),
    .ram_address      (audio_address),
    .ram_wdata0       (audio_wdata0),
    .ram_wdata1       (audio_wdata1),
    .ram_word0        (delay_word0),
    .ram_word1        (delay_word1),
    .mac_request        (audio_request),
    .mac_index        (audio_index),
    .mac_load         (audio_load),
    .mac_init         (audio_init),
    .mac_data         (audio_data),
    .mac_coefficient  (audio_coefficient),
    .mac_accumulator  (accumulator),
    .aud_wr_valid     (aud_wr_valid),
    .aud_wr_data      (aud_wr_data),
    .aud_wr_count     (aud_wr_count),
    .aud_wr_read_seen (aud_wr_read_seen),
    .trim             (aud_trim)
  );

endmodule
