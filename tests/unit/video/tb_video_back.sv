// ----------------------------------------------------------------------------
// tb_video_back.sv
// AGC, clamp and interpolator against the model
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_video_back;

  localparam int DEPTH = 1 << 16;

  logic clk = 1'b0;
  always #4.3475 clk = ~clk;

  logic               rst_n;
  logic               rst_keep_n;
  logic               dsp_quiesce;
  logic [2:0]         standard;
  logic               agc_enable;
  logic               vid_valid;
  logic signed [15:0] vid;
  logic               vid_window;
  logic               vid_line_start;
  logic [9:0]         agc_gain;
  logic               agc_strobe;
  logic               clamp_valid;
  logic signed [15:0] clamp;
  logic               clamp_sync;
  logic               cvbs_wr_valid;
  logic [9:0]         cvbs_wr_data;
  logic               cvbs_wr_sync;

  if_agc u_agc (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_keep_n  (rst_keep_n),
    .dsp_quiesce (dsp_quiesce),
    .standard    (standard),
    .agc_enable  (agc_enable),
    .vid_valid   (vid_valid),
    .vid         (vid),
    .vid_window  (vid_window),
    .agc_gain    (agc_gain),
    .agc_strobe  (agc_strobe)
  );

  synctip_clamp u_clamp (
    .clk            (clk),
    .rst_n          (rst_n),
    .standard       (standard),
    .vid_valid      (vid_valid),
    .vid            (vid),
    .vid_window     (vid_window),
    .vid_line_start (vid_line_start),
    .clamp_valid    (clamp_valid),
    .clamp          (clamp),
    .clamp_sync     (clamp_sync)
  );

  interp2 u_interp (
    .clk           (clk),
    .rst_n         (rst_n),
    .clamp_valid   (clamp_valid),
    .clamp         (clamp),
    .clamp_sync    (clamp_sync),
    .cvbs_wr_valid (cvbs_wr_valid),
    .cvbs_wr_data  (cvbs_wr_data),
    .cvbs_wr_sync  (cvbs_wr_sync)
  );

  // registered producer of the vid stream
  logic        next_valid;
  logic [18:0] next_data;

  always_ff @(posedge clk) begin
    vid_valid      <= next_valid;
    vid            <= next_data[15:0];
    vid_window     <= next_valid && next_data[16];
    vid_line_start <= next_valid && next_data[17];
    agc_enable     <= next_valid ? next_data[18] : agc_enable;
  end

  logic [26:0] stim      [DEPTH];
  logic [16:0] clamp_ref [DEPTH];
  logic [10:0] cvbs_ref  [2 * DEPTH];
  logic [9:0]  agc_ref   [1024];
  string       folder;
  int          errors;
  int          clamp_index;
  int          cvbs_index;
  int          agc_index;
  logic        comparing;

  // outputs count only while the region is out of reset
  always_ff @(posedge clk) begin
    if (rst_n && !comparing) begin
      if (agc_strobe) begin
        agc_index++;
      end
    end else if (rst_n) begin
    if (clamp_valid) begin
      if ({clamp_sync, clamp} !== clamp_ref[clamp_index]) begin
        errors++;
        if (errors < 10) begin
          $display("MISMATCH clamp %0d: got %0d %0d expected %0d %0d", clamp_index, clamp, clamp_sync,
                   $signed(clamp_ref[clamp_index][15:0]), clamp_ref[clamp_index][16]);
        end
      end
      clamp_index++;
    end
    if (cvbs_wr_valid) begin
      if ({cvbs_wr_sync, cvbs_wr_data} !== cvbs_ref[cvbs_index]) begin
        errors++;
        if (errors < 10) begin
          $display("MISMATCH cvbs %0d: got %0d %0d expected %0d %0d", cvbs_index, cvbs_wr_data, cvbs_wr_sync,
                   cvbs_ref[cvbs_index][9:0], cvbs_ref[cvbs_index][10]);
        end
      end
      cvbs_index++;
    end
    if (agc_strobe) begin
      if (agc_gain !== agc_ref[agc_index]) begin
        errors++;
        $display("MISMATCH agc %0d: got %0d expected %0d", agc_index, agc_gain, agc_ref[agc_index]);
      end
      agc_index++;
    end
    end
  end

  task automatic send(input logic [18:0] data, input int gap);
    next_valid <= 1'b1;
    next_data  <= data;
    @(posedge clk);
    next_valid <= 1'b0;
    next_data  <= {3'b000, 16'(gap * 4049)};
    repeat (gap - 1) @(posedge clk);
  endtask

  initial begin
    int count;
    int words;
    int strobes;
    int fd;
    int code;
    logic [9:0] held_gain;
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case folder");
    end
    fd = $fopen({folder, "/info"}, "r");
    if (fd == 0) begin
      $fatal(1, "no info file in %s", folder);
    end
    code = $fscanf(fd, "%d %d %d %d", standard, count, words, strobes);
    $fclose(fd);
    if (code != 4 || count == 0 || count > DEPTH || strobes > 1024) begin
      $fatal(1, "bad info file in %s", folder);
    end
    $readmemh({folder, "/stim.hex"}, stim);
    $readmemh({folder, "/clamp.hex"}, clamp_ref);
    $readmemh({folder, "/cvbs.hex"}, cvbs_ref);
    $readmemh({folder, "/agc.hex"}, agc_ref);

    rst_n       = 1'b0;
    rst_keep_n  = 1'b0;
    dsp_quiesce = 1'b0;
    next_valid  = 1'b0;
    next_data   = '0;
    errors      = 0;
    clamp_index = 0;
    cvbs_index  = 0;
    agc_index   = 0;
    comparing   = 1'b1;
    repeat (5) @(posedge clk);
    rst_n      <= 1'b1;
    rst_keep_n <= 1'b1;
    repeat (5) @(posedge clk);

    for (int n = 0; n < count; n++) begin
      send(stim[n][18:0], int'(stim[n][26:19]));
    end
    repeat (30) @(posedge clk);

    if (clamp_index != count || cvbs_index != words || agc_index != strobes) begin
      errors++;
      $display("COUNT: clamp %0d of %0d, cvbs %0d of %0d, agc %0d of %0d", clamp_index, count, cvbs_index, words,
               agc_index, strobes);
    end

    // the gain survives a region reset and holds while quiesced
    comparing <= 1'b0;
    held_gain = agc_gain;
    dsp_quiesce <= 1'b1;
    repeat (2) @(posedge clk);
    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    for (int line = 0; line < 3; line++) begin
      for (int n = 0; n < 40; n++) begin
        send({1'b1, 1'b0, 1'b1, 16'sd100}, 8);
      end
      send({1'b1, 1'b0, 1'b0, 16'sd100}, 8);
    end
    repeat (10) @(posedge clk);
    if (agc_gain !== held_gain || agc_index != strobes) begin
      errors++;
      $display("QUIESCE: gain moved from %0d to %0d", held_gain, agc_gain);
    end
    dsp_quiesce <= 1'b0;
    for (int n = 0; n < 40; n++) begin
      send({1'b1, 1'b0, 1'b1, 16'sd100}, 8);
    end
    repeat (10) @(posedge clk);
    if (agc_gain <= held_gain) begin
      errors++;
      $display("AGC: gain did not rise after quiesce, %0d", agc_gain);
    end

    $display("RESULT %s clamp %0d cvbs %0d agc %0d errors %0d", folder, clamp_index, cvbs_index, agc_index, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
