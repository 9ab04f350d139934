// ----------------------------------------------------------------------------
// carrier_loop.sv
// Picture-carrier loop: mixer, detectors, PI filter, NCO
// ----------------------------------------------------------------------------

module carrier_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_keep_n,
  input  logic               dsp_quiesce,
  input  logic        [2:0]  standard,
  input  logic               carrier_enable,

  input  logic               slot_valid,
  input  logic signed [15:0] slot_i,
  input  logic signed [15:0] slot_q,

  input  logic               flags_valid,
  input  logic               flag_window,
  input  logic               flag_line_start,

  output logic               bb_valid,
  output logic signed [15:0] bb_i,
  output logic signed [15:0] bb_q,
  output logic               bb_window,
  output logic               bb_line_start,

  output logic               carrier_lock,
  output logic signed [23:0] carrier_freq
);

  // nominal NCO words, picture carrier at -2.75 MHz (-1.75 MHz for M/N)
  localparam logic [23:0] NOMINAL_8MHZ = 24'hCBDA13;
  localparam logic [23:0] NOMINAL_6MHZ = 24'hDED098;

  logic [23:0] nominal;

  assign nominal = (standard == atvd_pkg::STD_MN) ? NOMINAL_6MHZ : NOMINAL_8MHZ;

  // mixer, cycles 0 to 2
  logic signed [11:0] cosine;
  logic signed [11:0] sine;
  logic               mix_valid;
  logic signed [17:0] mix_i;
  logic signed [17:0] mix_q;

  cmixer u_cmixer (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_valid (slot_valid),
    .sample_i     (slot_i),
    .sample_q     (slot_q),
    .cosine       (cosine),
    .sine         (sine),
    .mix_valid    (mix_valid),
    .mix_i        (mix_i),
    .mix_q        (mix_q)
  );

  // window flags arrive with the mixer output
  logic window_now;
  logic last_window;
  logic window_detect;
  logic continued;
  logic window_end;
  logic active;
  logic level_valid;
  logic track;
  logic error_enable;

  assign window_now   = flags_valid && flag_window;
  assign active       = carrier_enable && level_valid;
  assign error_enable = mix_valid && window_now && last_window && active && track;

  always_ff @(posedge clk or negedge rst_keep_n) begin
    if (!rst_keep_n) begin
      last_window <= 1'b0;
    end else if (mix_valid && !dsp_quiesce) begin
      last_window <= window_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bb_valid      <= 1'b0;
      bb_window     <= 1'b0;
      bb_line_start <= 1'b0;
      window_detect <= 1'b0;
      continued     <= 1'b0;
      window_end    <= 1'b0;
    end else begin
      bb_valid      <= mix_valid;
      bb_window     <= mix_valid && window_now;
      bb_line_start <= mix_valid && flags_valid && flag_line_start;
      window_detect <= mix_valid && window_now;
      continued     <= mix_valid && window_now && last_window;
      window_end    <= mix_valid && !window_now && last_window;
    end
  end

  logic active_detect;

  always_ff @(posedge clk) begin
    active_detect <= active;
  end

  // phase detector, cycle 3
  logic signed [15:0] error;
  logic signed [12:0] fd_i;
  logic signed [12:0] fd_q;
  logic        [10:0] smooth_level;
  logic               window_full;

  phase_detect u_phase_detect (
    .clk          (clk),
    .rst_keep_n   (rst_keep_n),
    .dsp_quiesce  (dsp_quiesce),
    .mix_valid    (mix_valid),
    .mix_i        (mix_i),
    .mix_q        (mix_q),
    .error_enable (error_enable),
    .window_end   (window_end),
    .window_full  (window_full),
    .smooth_level (smooth_level),
    .bb_i         (bb_i),
    .bb_q         (bb_q),
    .error        (error),
    .fd_i         (fd_i),
    .fd_q         (fd_q),
    .level_valid  (level_valid)
  );

  // frequency detector, cycles 3 to 10, acts at the end of a full window
  logic               fd_apply;
  logic signed [23:0] fd_step;

  freq_detect u_freq_detect (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_keep_n   (rst_keep_n),
    .dsp_quiesce  (dsp_quiesce),
    .sample       (bb_valid),
    .window       (window_detect),
    .continued    (continued),
    .window_end   (window_end),
    .active       (active_detect),
    .standard     (standard),
    .error        (error),
    .fd_i         (fd_i),
    .fd_q         (fd_q),
    .track        (track),
    .fd_apply     (fd_apply),
    .fd_step      (fd_step),
    .smooth_level (smooth_level),
    .window_full  (window_full)
  );

  // loop filter, cycles 4 and 5
  logic        word_valid;
  logic [23:0] word;

  pi_filter u_pi_filter (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_keep_n  (rst_keep_n),
    .dsp_quiesce (dsp_quiesce),
    .sample      (bb_valid),
    .error       (error),
    .fd_apply    (fd_apply),
    .fd_step     (fd_step),
    .nominal     (nominal),
    .integ       (carrier_freq),
    .word_valid  (word_valid),
    .word        (word)
  );

  // NCO, phase in cycle 6, cosine and sine in cycle 8
  nco u_nco (
    .clk         (clk),
    .rst_keep_n  (rst_keep_n),
    .dsp_quiesce (dsp_quiesce),
    .advance     (word_valid),
    .word        (word),
    .cosine      (cosine),
    .sine        (sine)
  );

  assign carrier_lock = track;

endmodule
