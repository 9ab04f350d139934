// ----------------------------------------------------------------------------
// tb_top.sv
// Smoke test of the assembled block against a case
// ----------------------------------------------------------------------------
module tb_top #(
  parameter int NYQ_TAPS = 24
);

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam int MAX_SAMPLES = 1 << 20;
  localparam int MAX_WORDS   = 1 << 21;
  localparam int MAX_FRAMES  = 1 << 14;
  localparam int MAX_AGC     = 1 << 14;
  localparam int MAX_WRITES  = 64;
  localparam int DRAIN       = 20000;
  localparam int SHOW        = 8;

  string case_dir;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  logic clk_dsp = 1'b0;
  logic clk_adc = 1'b0;
  logic clk_vid = 1'b0;
  logic clk_aud = 1'b0;

  always #4348ps  clk_dsp = ~clk_dsp;
  always #9259ps  clk_adc = ~clk_adc;
  always #18519ps clk_vid = ~clk_vid;
  always #40690ps clk_aud = ~clk_aud;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic        rst_n = 1'b0;
  logic [11:0] adc_i = '0;
  logic [11:0] adc_q = '0;
  logic        adc_valid = 1'b0;
  logic        adc_ovr = 1'b0;
  logic [9:0]  agc_gain;
  logic        agc_strobe;
  logic [7:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic        reg_write = 1'b0;
  logic        reg_req = 1'b0;
  logic [15:0] reg_rdata;
  logic        reg_ack;
  logic [9:0]  cvbs_data;
  logic        cvbs_valid;
  logic        cvbs_sync;
  logic [15:0] aud_ch1;
  logic [15:0] aud_ch2;
  logic        aud_strobe;
  logic [7:0]  scan_out_dsp;
  logic        scan_out_adc;
  logic        scan_out_vid;
  logic        scan_out_aud;

  atvd #(
    .NYQ_TAPS (NYQ_TAPS)
  ) u_dut (
    .clk_dsp       (clk_dsp),
    .clk_adc       (clk_adc),
    .clk_vid       (clk_vid),
    .clk_aud       (clk_aud),
    .rst_n         (rst_n),
    .valid_clk_adc (1'b1),
    .valid_clk_vid (1'b1),
    .valid_clk_aud (1'b1),
    .adc_i         (adc_i),
    .adc_q         (adc_q),
    .adc_valid     (adc_valid),
    .adc_ovr       (adc_ovr),
    .agc_gain      (agc_gain),
    .agc_strobe    (agc_strobe),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_write     (reg_write),
    .reg_req       (reg_req),
    .reg_rdata     (reg_rdata),
    .reg_ack       (reg_ack),
    .cvbs_data     (cvbs_data),
    .cvbs_valid    (cvbs_valid),
    .cvbs_sync     (cvbs_sync),
    .aud_ch1       (aud_ch1),
    .aud_ch2       (aud_ch2),
    .aud_strobe    (aud_strobe),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in_dsp   (8'h00),
    .scan_out_dsp  (scan_out_dsp),
    .scan_in_adc   (1'b0),
    .scan_out_adc  (scan_out_adc),
    .scan_in_vid   (1'b0),
    .scan_out_vid  (scan_out_vid),
    .scan_in_aud   (1'b0),
    .scan_out_aud  (scan_out_aud)
  );

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------
  logic [24:0] adc_words   [MAX_SAMPLES];
  logic [10:0] cvbs_words  [MAX_WORDS];
  logic [31:0] audio_words [MAX_FRAMES];
  logic [9:0]  agc_words   [MAX_AGC];
  logic [31:0] reg_writes  [MAX_WRITES];
  int adc_count;
  int cvbs_count;
  int audio_count;
  int agc_count;
  int write_count;

  function automatic int count_lines(string path);
    int handle;
    int lines;
    string text;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "tb_top: cannot open %s", path);
    end
    lines = 0;
    while ($fgets(text, handle) > 0) begin
      if (text.len() > 1 && text.substr(0, 1) != "//") begin
        lines++;
      end
    end
    $fclose(handle);
    return lines;
  endfunction

  // regs.hex holds "AAAA DDDD" pairs, read as text
  function automatic int read_writes(string path);
    int handle;
    int count;
    int address;
    int data;
    string text;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "tb_top: cannot open %s", path);
    end
    count = 0;
    while ($fgets(text, handle) > 0) begin
      if (text.len() > 1 && text.substr(0, 1) != "//") begin
        if ($sscanf(text, "%h %h", address, data) != 2) begin
          $fatal(1, "tb_top: unparsed line in %s: %s", path, text);
        end
        reg_writes[count] = {address[15:0], data[15:0]};
        count++;
      end
    end
    $fclose(handle);
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Register port master
  // --------------------------------------------------------------------------
  task automatic register_access(input logic write, input logic [7:0] address,
                                 input logic [15:0] data, output logic [15:0] rdata);
    reg_addr  = address;
    reg_wdata = data;
    reg_write = write;
    #1ns;
    reg_req = 1'b1;
    wait (reg_ack == 1'b1);
    rdata = reg_rdata;
    #3ns;
    reg_req = 1'b0;
    wait (reg_ack == 1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Checkers on the FIFO write sides and the AGC port
  // --------------------------------------------------------------------------
  int cvbs_seen = 0;
  int cvbs_bad = 0;
  int audio_seen = 0;
  int audio_bad = 0;
  int agc_seen = 0;
  int agc_bad = 0;

  always @(posedge clk_dsp) begin
    if (rst_n && u_dut.u_cvbs_fifo.wr_valid) begin
      if (cvbs_seen < cvbs_count) begin
        if (u_dut.u_cvbs_fifo.wr_data[10:0] !== cvbs_words[cvbs_seen]) begin
          if (cvbs_bad < SHOW) begin
            $display("cvbs word %0d: %03h, expected %03h", cvbs_seen,
                     u_dut.u_cvbs_fifo.wr_data[10:0], cvbs_words[cvbs_seen]);
          end
          cvbs_bad++;
        end
      end else begin
        cvbs_bad++;
      end
      cvbs_seen++;
    end
  end

  always @(posedge clk_dsp) begin
    if (rst_n && u_dut.u_aud_fifo.wr_valid) begin
      if (audio_seen < audio_count) begin
        if (u_dut.u_aud_fifo.wr_data !== audio_words[audio_seen]) begin
          if (audio_bad < SHOW) begin
            $display("audio frame %0d: %08h, expected %08h", audio_seen,
                     u_dut.u_aud_fifo.wr_data, audio_words[audio_seen]);
          end
          audio_bad++;
        end
      end else begin
        audio_bad++;
      end
      audio_seen++;
    end
  end

  always @(posedge clk_dsp) begin
    if (rst_n && agc_strobe) begin
      if (agc_seen < agc_count) begin
        if (agc_gain !== agc_words[agc_seen]) begin
          if (agc_bad < SHOW) begin
            $display("agc update %0d: %03h, expected %03h", agc_seen, agc_gain,
                     agc_words[agc_seen]);
          end
          agc_bad++;
        end
      end else begin
        agc_bad++;
      end
      agc_seen++;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  int fed = 0;

  initial begin
    int failed;
    int register_bad;
    logic [15:0] rdata;
    logic [15:0] control;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "tb_top: give +case=<directory>");
    end
    adc_count   = count_lines({case_dir, "/adc.hex"});
    cvbs_count  = count_lines({case_dir, "/cvbs.hex"});
    audio_count = count_lines({case_dir, "/audio.hex"});
    agc_count   = count_lines({case_dir, "/agc.hex"});
    write_count = read_writes({case_dir, "/regs.hex"});
    $readmemh({case_dir, "/adc.hex"}, adc_words, 0, adc_count - 1);
    if (cvbs_count > 0) $readmemh({case_dir, "/cvbs.hex"}, cvbs_words, 0, cvbs_count - 1);
    if (audio_count > 0) $readmemh({case_dir, "/audio.hex"}, audio_words, 0, audio_count - 1);
    if (agc_count > 0) $readmemh({case_dir, "/agc.hex"}, agc_words, 0, agc_count - 1);
    $display("tb_top: %s, %0d samples, %0d cvbs words, %0d audio frames, %0d agc updates",
             case_dir, adc_count, cvbs_count, audio_count, agc_count);

    // Reset and registers
    repeat (20) @(posedge clk_dsp);
    rst_n = 1'b1;
    repeat (20) @(posedge clk_dsp);
    control = 16'h0F00;
    for (int k = 0; k < write_count; k++) begin
      register_access(1'b1, reg_writes[k][23:16], reg_writes[k][15:0], rdata);
      if (reg_writes[k][23:16] == 8'h01) control = reg_writes[k][15:0];
    end
    register_bad = 0;
    register_access(1'b0, 8'h00, 16'h0000, rdata);
    if (rdata !== 16'hA7D1) register_bad++;
    register_access(1'b0, 8'h01, 16'h0000, rdata);
    if (rdata !== (control & 16'h0F7E)) register_bad++;
    $display("tb_top: ID and CONTROL read back, %0d wrong", register_bad);
    repeat (20) @(posedge clk_dsp);

    // Samples at full rate
    while (fed < adc_count) begin
      @(posedge clk_adc);
      #2ns;
      adc_i     = adc_words[fed][11:0];
      adc_q     = adc_words[fed][23:12];
      adc_ovr   = adc_words[fed][24];
      adc_valid = 1'b1;
      fed++;
    end
    @(posedge clk_adc);
    #2ns;
    adc_valid = 1'b0;
    repeat (DRAIN) @(posedge clk_dsp);

    $display("tb_top: cvbs %0d of %0d written, %0d wrong", cvbs_seen, cvbs_count, cvbs_bad);
    $display("tb_top: audio %0d of %0d written, %0d wrong", audio_seen, audio_count, audio_bad);
    $display("tb_top: agc %0d of %0d strobes, %0d wrong", agc_seen, agc_count, agc_bad);
    failed = 0;
    if (register_bad != 0) failed++;
    if (cvbs_bad != 0 || cvbs_seen != cvbs_count) failed++;
    if (audio_bad != 0 || audio_seen != audio_count) failed++;
    if (agc_bad != 0 || agc_seen != agc_count) failed++;
    $display("%0d passed, %0d failed", 4 - failed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_top: mismatch");
    end
    $finish;
  end

  // Watchdog, past the longest case
  initial begin
    #20ms;
    $display("0 passed, 1 failed");
    $fatal(1, "tb_top: watchdog");
  end

endmodule
