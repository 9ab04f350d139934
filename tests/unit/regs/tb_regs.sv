// ----------------------------------------------------------------------------
// tb_regs.sv
// Register port and register file unit test
// ----------------------------------------------------------------------------
module tb_regs;

  import atvd_pkg::*;

  localparam int HALF_PS   = 4348;
  localparam int PERIOD_PS = 2 * HALF_PS;
  localparam int TIMEOUT   = 64;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic        reg_write = 1'b0;
  logic        reg_req = 1'b0;
  logic [15:0] reg_rdata;
  logic        reg_ack;

  logic        access_write;
  logic [7:0]  access_addr;
  logic [15:0] access_wdata;
  logic [15:0] read_data;

  logic        soft_reset_dsp;
  logic        soft_reset_adc;
  logic        soft_reset_vid;
  logic        soft_reset_aud;
  logic [2:0]  standard;
  logic        lms_enable;
  logic        carrier_enable;
  logic        agc_enable;
  logic        sound_enable;

  logic        clear_mode = 1'b0;
  logic        sequencer_clear = 1'b0;
  logic        soft_reset_dsp_clear;
  logic        dsp_reset_busy = 1'b0;
  logic        rst_adc_n = 1'b0;
  logic        rst_vid_n = 1'b0;
  logic        rst_aud_n = 1'b0;
  logic        sync_lock = 1'b0;
  logic        carrier_lock = 1'b0;
  logic        lms_active = 1'b0;

  logic [4:0]  event_burst = '0;
  logic [4:0]  event_on_write = '0;
  logic [4:0]  event_pulse;

  logic [15:0] carrier_freq = 16'h1234;
  logic [15:0] iq_weight_re = 16'hFEDC;
  logic [15:0] iq_weight_im = 16'h0102;
  logic [9:0]  agc_level    = 10'h3A5;
  logic [15:0] dc_i         = 16'h8001;
  logic [15:0] dc_q         = 16'h7FFE;
  logic [15:0] aud_trim     = 16'hFFF0;
  logic        line_event   = 1'b0;

  reg_port u_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_write    (reg_write),
    .reg_req      (reg_req),
    .reg_rdata    (reg_rdata),
    .reg_ack      (reg_ack),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .read_data    (read_data)
  );

  reg_file u_file (
    .clk                  (clk),
    .rst_n                (rst_n),
    .access_write         (access_write),
    .access_addr          (access_addr),
    .access_wdata         (access_wdata),
    .read_data            (read_data),
    .soft_reset_dsp       (soft_reset_dsp),
    .soft_reset_dsp_clear (soft_reset_dsp_clear),
    .dsp_reset_busy       (dsp_reset_busy),
    .soft_reset_adc       (soft_reset_adc),
    .soft_reset_vid       (soft_reset_vid),
    .soft_reset_aud       (soft_reset_aud),
    .standard             (standard),
    .lms_enable           (lms_enable),
    .carrier_enable       (carrier_enable),
    .agc_enable           (agc_enable),
    .sound_enable         (sound_enable),
    .rst_adc_n            (rst_adc_n),
    .rst_vid_n            (rst_vid_n),
    .rst_aud_n            (rst_aud_n),
    .sync_lock            (sync_lock),
    .carrier_lock         (carrier_lock),
    .lms_active           (lms_active),
    .adc_drop_event       (event_pulse[0]),
    .cvbs_drop_event      (event_pulse[1]),
    .aud_drop_event       (event_pulse[2]),
    .cvbs_slip_event      (event_pulse[3]),
    .adc_ovr_event        (event_pulse[4]),
    .carrier_freq         (carrier_freq),
    .iq_weight_re         (iq_weight_re),
    .iq_weight_im         (iq_weight_im),
    .agc_level            (agc_level),
    .dc_i                 (dc_i),
    .dc_q                 (dc_q),
    .aud_trim             (aud_trim),
    .line_start_event     (line_event)
  );

  // Hardware events either come in bursts or exactly in a write's cycle
  assign event_pulse          = event_burst | (event_on_write & {5{access_write}});
  assign soft_reset_dsp_clear = sequencer_clear | (clear_mode & access_write);

  always #(HALF_PS) clk = ~clk;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int errors = 0;
  int checks = 0;

  task automatic check(input string what, input logic [15:0] seen, input logic [15:0] expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      $display("FAIL %s: read %04h, expected %04h", what, seen, expected);
    end
  endtask

  // Handshake monitors
  time rdata_changed = 0;

  always @(reg_rdata) begin
    rdata_changed = $time;
  end

  always @(posedge reg_ack) begin
    checks++;
    if (($time - rdata_changed) < PERIOD_PS) begin
      errors++;
      $display("FAIL reg_rdata changed %0t ps before reg_ack rose", $time - rdata_changed);
    end
    if (!reg_req) begin
      errors++;
      $display("FAIL reg_ack rose with reg_req low");
    end
  end

  always @(negedge reg_ack) begin
    if (rst_n && reg_req) begin
      errors++;
      $display("FAIL reg_ack fell while reg_req was high");
    end
  end

  always @(posedge clk) begin
    if (!rst_n && reg_ack) begin
      errors++;
      $display("FAIL reg_ack high during rst_n");
    end
  end

  always @(reg_rdata) begin
    if (reg_ack && rst_n) begin
      errors++;
      $display("FAIL reg_rdata changed while reg_ack was high");
    end
  end

  // --------------------------------------------------------------------------
  // Four-phase master
  // --------------------------------------------------------------------------
  // Edges are placed at random picoseconds so that req meets every clk phase
  task automatic skew();
    #($urandom_range(1, 3 * PERIOD_PS));
  endtask

  task automatic access(input logic write, input logic [7:0] addr,
                        input logic [15:0] wdata, output logic [15:0] rdata);
    int waited;
    skew();
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_write = write;
    reg_req   = 1'b1;
    waited = 0;
    while (!reg_ack && waited < TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    checks++;
    if (!reg_ack) begin
      errors++;
      $display("FAIL no reg_ack for address %02h", addr);
    end
    rdata = reg_rdata;

    // Bundle is free to change once ack is seen
    reg_addr  = ~addr;
    reg_wdata = ~wdata;
    reg_write = ~write;
    skew();
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack && waited < TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    checks++;
    if (reg_ack) begin
      errors++;
      $display("FAIL reg_ack stuck high for address %02h", addr);
    end

    // Capture flops load only on a request, so the changed bundle stays out
    repeat (3) @(posedge clk);
    checks++;
    if (u_port.addr_capture !== addr || u_port.wdata_capture !== wdata) begin
      errors++;
      $display("FAIL bundle recaptured without a request for address %02h", addr);
    end
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [15:0] wdata);
    logic [15:0] unused;
    access(1'b1, addr, wdata, unused);
  endtask

  task automatic expect_reg(input string what, input logic [7:0] addr, input logic [15:0] expected);
    logic [15:0] rdata;
    access(1'b0, addr, 16'h0000, rdata);
    check(what, rdata, expected);
  endtask

  task automatic pulse_events(input int counter, input int count);
    for (int k = 0; k < count; k++) begin
      @(negedge clk);
      event_burst[counter] = 1'b1;
      @(negedge clk);
      event_burst[counter] = 1'b0;
    end
  endtask

  task automatic hold_events(input int counter, input int cycles);
    @(negedge clk);
    event_burst[counter] = 1'b1;
    repeat (cycles) @(negedge clk);
    event_burst[counter] = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  localparam logic [7:0] COUNTER_ADDR [5] = '{ADDR_ADC_DROP, ADDR_CVBS_DROP, ADDR_AUD_DROP,
                                              ADDR_CVBS_SLIP, ADDR_ADC_OVR};

  initial begin
    logic [15:0] rdata;
    void'($urandom(20261220));

    // Request raised during chip reset is answered only after release
    #(3 * PERIOD_PS + 1234);
    reg_addr = ADDR_ID;
    reg_write = 1'b0;
    reg_req = 1'b1;
    repeat (10) @(posedge clk);
    check("ack during reset", {15'b0, reg_ack}, 16'h0000);
    #(PERIOD_PS / 3);
    rst_n = 1'b1;
    repeat (TIMEOUT) @(posedge clk);
    check("ack after release", {15'b0, reg_ack}, 16'h0001);
    check("ID after release", reg_rdata, ID_VALUE);
    reg_req = 1'b0;
    repeat (TIMEOUT) @(posedge clk);

    // Reset values
    expect_reg("ID", ADDR_ID, 16'hA7D1);
    expect_reg("CONTROL reset", ADDR_CONTROL, 16'h0F00);
    check("standard reset", {13'b0, standard}, {13'b0, STD_BG});
    check("enables reset", {12'b0, sound_enable, agc_enable, carrier_enable, lms_enable}, 16'h000F);
    for (int k = 0; k < 5; k++) begin
      expect_reg("counter reset", COUNTER_ADDR[k], 16'h0000);
    end

    // Unused addresses read 0 and ignore writes
    write_reg(8'h81, 16'h0FFE);
    write_reg(8'h10, 16'hFFFF);
    write_reg(8'hFF, 16'hFFFF);
    expect_reg("CONTROL after aliased writes", ADDR_CONTROL, 16'h0F00);
    expect_reg("unused 10", 8'h10, 16'h0000);
    expect_reg("unused 81", 8'h81, 16'h0000);
    expect_reg("unused FF", 8'hFF, 16'h0000);

    // CONTROL fields
    write_reg(ADDR_CONTROL, 16'hF5BE);
    expect_reg("CONTROL written", ADDR_CONTROL, 16'h053E);
    check("soft resets", {13'b0, soft_reset_aud, soft_reset_vid, soft_reset_adc}, 16'h0007);
    check("standard 3", {13'b0, standard}, {13'b0, STD_L});
    check("enables 5", {12'b0, sound_enable, agc_enable, carrier_enable, lms_enable}, 16'h0005);
    write_reg(ADDR_CONTROL, 16'h0A54);
    expect_reg("CONTROL reserved standard", ADDR_CONTROL, 16'h0A54);
    check("reserved standard runs as B/G", {13'b0, standard}, {13'b0, STD_BG});
    check("soft resets cleared", {13'b0, soft_reset_aud, soft_reset_vid, soft_reset_adc}, 16'h0002);
    for (int code = 0; code < 5; code++) begin
      write_reg(ADDR_CONTROL, 16'h0F00 | (code << 4));
      check("standard code", {13'b0, standard}, code[15:0]);
    end

    // Self-clearing dsp soft reset
    write_reg(ADDR_CONTROL, 16'h0F01);
    check("soft reset dsp set", {15'b0, soft_reset_dsp}, 16'h0001);
    expect_reg("STATUS during soft reset", ADDR_STATUS, 16'h0008);
    write_reg(ADDR_CONTROL, 16'h0F20);
    check("write of 0 keeps soft reset", {15'b0, soft_reset_dsp}, 16'h0001);
    expect_reg("CONTROL during soft reset", ADDR_CONTROL, 16'h0F21);
    @(negedge clk);
    sequencer_clear = 1'b1;
    dsp_reset_busy  = 1'b1;
    @(negedge clk);
    sequencer_clear = 1'b0;
    @(negedge clk);
    check("soft reset dsp cleared", {15'b0, soft_reset_dsp}, 16'h0000);
    expect_reg("STATUS while sequencer busy", ADDR_STATUS, 16'h0008);
    dsp_reset_busy = 1'b0;
    expect_reg("CONTROL after soft reset", ADDR_CONTROL, 16'h0F20);
    expect_reg("STATUS after soft reset", ADDR_STATUS, 16'h0000);

    // A write of 1 in the clearing cycle keeps the request
    clear_mode = 1'b1;
    write_reg(ADDR_CONTROL, 16'h0F01);
    clear_mode = 1'b0;
    check("set wins over clear", {15'b0, soft_reset_dsp}, 16'h0001);
    @(negedge clk);
    sequencer_clear = 1'b1;
    @(negedge clk);
    sequencer_clear = 1'b0;
    @(negedge clk);
    check("second clear", {15'b0, soft_reset_dsp}, 16'h0000);

    // STATUS inputs
    rst_adc_n = 1'b1;
    expect_reg("STATUS adc run", ADDR_STATUS, 16'h0001);
    rst_vid_n = 1'b1;
    rst_aud_n = 1'b1;
    sync_lock = 1'b1;
    expect_reg("STATUS runs and sync", ADDR_STATUS, 16'h0017);
    carrier_lock = 1'b1;
    lms_active = 1'b1;
    rst_vid_n = 1'b0;
    expect_reg("STATUS locks", ADDR_STATUS, 16'h0075);

    // Read-only values, writes ignored
    expect_reg("CARRIER_FREQ", ADDR_CARRIER_FREQ, 16'h1234);
    expect_reg("IQ_WEIGHT_RE", ADDR_IQ_WEIGHT_RE, 16'hFEDC);
    expect_reg("IQ_WEIGHT_IM", ADDR_IQ_WEIGHT_IM, 16'h0102);
    expect_reg("AGC_LEVEL", ADDR_AGC_LEVEL, 16'h03A5);
    expect_reg("DC_I", ADDR_DC_I, 16'h8001);
    expect_reg("DC_Q", ADDR_DC_Q, 16'h7FFE);
    expect_reg("AUD_TRIM", ADDR_AUD_TRIM, 16'hFFF0);
    expect_reg("LINE_COUNT at reset", ADDR_LINE_COUNT, 16'h0000);
    for (int k = 0; k < 625; k++) begin
      @(negedge clk);
      line_event = 1'b1;
      @(negedge clk);
      line_event = 1'b0;
      repeat (k % 3) @(negedge clk);
    end
    expect_reg("LINE_COUNT", ADDR_LINE_COUNT, 16'h0271);
    write_reg(ADDR_ID, 16'h0000);
    write_reg(ADDR_STATUS, 16'hFFFF);
    write_reg(ADDR_LINE_COUNT, 16'h0000);
    @(negedge clk);
    line_event = 1'b1;
    repeat (65536 - 625) @(negedge clk);
    line_event = 1'b0;
    expect_reg("ID after write", ADDR_ID, 16'hA7D1);
    expect_reg("STATUS after write", ADDR_STATUS, 16'h0075);
    expect_reg("LINE_COUNT wraps, writes ignored", ADDR_LINE_COUNT, 16'h0000);

    // Event counters: count, clear with the event of the same cycle, saturate
    for (int k = 0; k < 5; k++) begin
      pulse_events(k, 5 + k);
      expect_reg("counter count", COUNTER_ADDR[k], 16'(5 + k));
      event_on_write[k] = 1'b1;
      write_reg(COUNTER_ADDR[k], 16'h1234);
      event_on_write[k] = 1'b0;
      expect_reg("counter keeps event of clear cycle", COUNTER_ADDR[k], 16'h0001);
      write_reg(COUNTER_ADDR[k], 16'h0000);
      expect_reg("counter cleared", COUNTER_ADDR[k], 16'h0000);
    end
    for (int k = 0; k < 5; k++) begin
      expect_reg("counters independent", COUNTER_ADDR[k], 16'h0000);
    end
    hold_events(1, 65534);
    expect_reg("counter below limit", ADDR_CVBS_DROP, 16'hFFFE);
    hold_events(1, 5);
    expect_reg("counter saturates", ADDR_CVBS_DROP, 16'hFFFF);
    expect_reg("other counter untouched", ADDR_ADC_DROP, 16'h0000);
    write_reg(ADDR_CVBS_DROP, 16'h0000);
    expect_reg("saturated counter cleared", ADDR_CVBS_DROP, 16'h0000);

    // Chip reset in the middle of a transfer
    write_reg(ADDR_CONTROL, 16'h0A36);
    pulse_events(4, 3);
    skew();
    reg_addr = ADDR_CONTROL;
    reg_write = 1'b0;
    reg_req = 1'b1;
    repeat (3) @(posedge clk);
    #(PERIOD_PS / 4);
    rst_n = 1'b0;
    #1;
    check("ack drops with rst_n", {15'b0, reg_ack}, 16'h0000);
    reg_req = 1'b0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    expect_reg("CONTROL after chip reset", ADDR_CONTROL, 16'h0F00);
    expect_reg("ADC_OVR after chip reset", ADDR_ADC_OVR, 16'h0000);

    // Access in the first cycle after reset ends
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    reg_addr = ADDR_ID;
    reg_write = 1'b0;
    reg_req = 1'b1;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (TIMEOUT) @(posedge clk);
    check("access at release", reg_rdata, ID_VALUE);
    reg_req = 1'b0;
    repeat (TIMEOUT) @(posedge clk);

    // Back-to-back accesses at random phases
    for (int k = 0; k < 200; k++) begin
      logic [15:0] value;
      value = 16'($urandom());
      write_reg(ADDR_CONTROL, value & 16'hFFFE);
      expect_reg("random CONTROL", ADDR_CONTROL, value & 16'h0F7E);
    end

    $display("tb_regs: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
      $finish;
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "tb_regs failed");
    end
  end

  // Watchdog
  initial begin
    #(400_000 * PERIOD_PS);
    $display("0 passed, 1 failed");
    $fatal(1, "tb_regs: watchdog");
  end

endmodule
