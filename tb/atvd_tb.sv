// ----------------------------------------------------------------------------
// atvd_tb.sv
// Self-checking top-level testbench
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module atvd_tb;

  import atvd_tb_pkg::*;

  localparam int DOMAIN_ADC = 0;
  localparam int DOMAIN_VID = 1;
  localparam int DOMAIN_AUD = 2;

  localparam logic [9:0] AGC_RESET_GAIN = 10'd512;

  // ==========================================================================
  // Run selection
  // ==========================================================================
  string       test;
  int          seed;
  real         dsp_period_ns;
  int unsigned random_state;
  int          errors;
  string       case_name;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================
  logic clk_dsp;
  logic clk_adc;
  logic clk_vid;
  logic clk_aud;
  logic run_dsp;
  logic run_adc;
  logic run_vid;
  logic run_aud;
  real  ppm_adc;
  real  ppm_vid;
  real  ppm_aud;

  logic        rst_n;
  logic        valid_clk_adc;
  logic        valid_clk_vid;
  logic        valid_clk_aud;
  logic [11:0] adc_i;
  logic [11:0] adc_q;
  logic        adc_valid;
  logic        adc_ovr;
  logic [9:0]  agc_gain;
  logic        agc_strobe;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic        reg_write;
  logic        reg_req;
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

  atvd_tb_clock u_clock_dsp (.run(run_dsp), .period_ns(dsp_period_ns), .ppm(0.0),     .clk(clk_dsp));
  atvd_tb_clock u_clock_adc (.run(run_adc), .period_ns(ADC_PERIOD_NS), .ppm(ppm_adc), .clk(clk_adc));
  atvd_tb_clock u_clock_vid (.run(run_vid), .period_ns(VID_PERIOD_NS), .ppm(ppm_vid), .clk(clk_vid));
  atvd_tb_clock u_clock_aud (.run(run_aud), .period_ns(AUD_PERIOD_NS), .ppm(ppm_aud), .clk(clk_aud));

  atvd dut (
    .clk_dsp       (clk_dsp),
    .clk_adc       (clk_adc),
    .clk_vid       (clk_vid),
    .clk_aud       (clk_aud),
    .rst_n         (rst_n),
    .valid_clk_adc (valid_clk_adc),
    .valid_clk_vid (valid_clk_vid),
    .valid_clk_aud (valid_clk_aud),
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

  // ==========================================================================
  // Drivers and checkers
  // ==========================================================================
  atvd_tb_registers u_registers (
    .clk_dsp   (clk_dsp),
    .rst_n     (rst_n),
    .seed      (seed),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_write (reg_write),
    .reg_req   (reg_req),
    .reg_rdata (reg_rdata),
    .reg_ack   (reg_ack)
  );

  atvd_tb_adc u_adc (
    .clk_adc       (clk_adc),
    .rst_n         (rst_n),
    .valid_clk_adc (valid_clk_adc),
    .seed          (seed),
    .adc_i         (adc_i),
    .adc_q         (adc_q),
    .adc_valid     (adc_valid),
    .adc_ovr       (adc_ovr)
  );

  atvd_tb_cvbs u_cvbs (
    .clk_vid       (clk_vid),
    .rst_n         (rst_n),
    .valid_clk_vid (valid_clk_vid),
    .cvbs_data     (cvbs_data),
    .cvbs_valid    (cvbs_valid),
    .cvbs_sync     (cvbs_sync)
  );

  atvd_tb_audio u_audio (
    .clk_aud       (clk_aud),
    .rst_n         (rst_n),
    .valid_clk_aud (valid_clk_aud),
    .aud_ch1       (aud_ch1),
    .aud_ch2       (aud_ch2),
    .aud_strobe    (aud_strobe)
  );

  atvd_tb_agc u_agc (
    .clk_dsp    (clk_dsp),
    .rst_n      (rst_n),
    .agc_gain   (agc_gain),
    .agc_strobe (agc_strobe)
  );

  // ==========================================================================
  // Counters
  // ==========================================================================
  longint dsp_cycles;
  longint adc_edges;
  longint vid_edges;
  longint aud_edges;

  initial begin
    dsp_cycles = 0;
    adc_edges  = 0;
    vid_edges  = 0;
    aud_edges  = 0;
  end

  always @(posedge clk_dsp) dsp_cycles++;
  always @(posedge clk_adc) adc_edges++;
  always @(posedge clk_vid) vid_edges++;
  always @(posedge clk_aud) aud_edges++;

  // Edge at which reg_ack last rose.  The access of a transfer is made one
  // edge earlier, so two of these give the cycles between two accesses.
  longint ack_edge;
  always @(posedge reg_ack) ack_edge = dsp_cycles;

  real agc_strobe_time;
  initial agc_strobe_time = 0.0;
  always @(posedge agc_strobe) agc_strobe_time = $realtime;

  // ==========================================================================
  // Common steps
  // ==========================================================================
  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL %s: %s at %0t ps", test, message, $time);
  endfunction

  function automatic void note(input string message);
    $display("note %s: %s", test, message);
  endfunction

  task automatic wait_ns(input real delay);
    #(delay);
  endtask

  task automatic wait_dsp(input int cycles);
    repeat (cycles) @(posedge clk_dsp);
  endtask

  function automatic real domain_period(input int domain);
    case (domain)
      DOMAIN_ADC: return ADC_PERIOD_NS / (1.0 + ppm_adc * 1.0e-6);
      DOMAIN_VID: return VID_PERIOD_NS / (1.0 + ppm_vid * 1.0e-6);
      default:    return AUD_PERIOD_NS / (1.0 + ppm_aud * 1.0e-6);
    endcase
  endfunction

  task automatic wait_edges(input int domain, input int edges);
    repeat (edges) begin
      case (domain)
        DOMAIN_ADC: @(posedge clk_adc);
        DOMAIN_VID: @(posedge clk_vid);
        default:    @(posedge clk_aud);
      endcase
    end
  endtask

  // Waits for an edge of the domain and then a random part of its period, so
  // that an asynchronous change lands at a random phase but never on an edge.
  task automatic random_phase(input int domain);
    wait_edges(domain, 1);
    #(random_real(random_state, 0.1, 0.9) * domain_period(domain));
  endtask

  function automatic void set_valid(input int domain, input logic value);
    case (domain)
      DOMAIN_ADC: valid_clk_adc = value;
      DOMAIN_VID: valid_clk_vid = value;
      default:    valid_clk_aud = value;
    endcase
  endfunction

  function automatic void set_run(input int domain, input logic value);
    case (domain)
      DOMAIN_ADC: run_adc = value;
      DOMAIN_VID: run_vid = value;
      default:    run_aud = value;
    endcase
  endfunction

  // The clock source finishes its current cycle before it stops
  task automatic halt_clock(input int domain);
    set_run(domain, 1'b0);
    #(domain_period(domain) + 0.01);
  endtask

  // Valid falls, the clock stops and restarts, and valid returns at a random
  // phase a few cycles later, as a source does on a retune or relock.
  task automatic stop_domain(input int domain, input real stopped_ns, input int cycles_before_valid);
    random_phase(domain);
    set_valid(domain, 1'b0);
    #(random_real(random_state, 20.0, 200.0));
    halt_clock(domain);
    #(stopped_ns);
    set_run(domain, 1'b1);
    wait_edges(domain, cycles_before_valid);
    #(random_real(random_state, 0.1, 0.9) * domain_period(domain));
    set_valid(domain, 1'b1);
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  logic [15:0] case_registers [64];
  int          case_register_count;
  int          info_samples;
  int          info_cvbs;
  int          info_audio;
  int          info_agc;
  int          info_ovr;
  int          info_weight_re;
  int          info_weight_im;
  int          info_carrier_freq;
  int          info_ideal_re;
  int          info_ideal_im;
  int          info_carrier_error_hz;
  int          info_start_line;
  int          info_dc_step_sample;
  bit          info_loops;
  logic [15:0] control;

  // A patched copy of the sources keeps its cases apart, named by +cases=DIR
  function automatic string case_path(input string file);
    string directory;
    if (!$value$plusargs("cases=%s", directory)) directory = "tests/cases";
    return {directory, "/", case_name, "/", file};
  endfunction

  function automatic int open_case_file(input string file);
    int handle;
    handle = $fopen(case_path(file), "r");
    if (handle == 0) fail($sformatf("cannot read %s", case_path(file)));
    return handle;
  endfunction

  function automatic bit data_line(input string line);
    if (line.len() < 2) return 1'b0;
    if (line.substr(0, 1) == "//") return 1'b0;
    return 1'b1;
  endfunction

  // Word files are read with $readmemh, which skips the header comment and
  // stops the run on a line that is not hex.  Entries past the end of the
  // file keep the fill, whose bit 32 no word of a case sets, so the first
  // filled entry gives the length.  The fill reaches one entry past the
  // length that info.txt gives, so a longer file runs on into older words
  // and cannot match it.
  localparam int          CASE_WORDS = 524288;
  localparam logic [32:0] CASE_FILL  = {1'b1, 32'h0};

  logic [32:0] case_words [CASE_WORDS];

  function automatic int read_words(input string file, input int expected);
    int handle;
    int count;
    handle = open_case_file(file);
    if (handle == 0) return 0;
    $fclose(handle);
    for (int k = 0; k <= expected + 1 && k < CASE_WORDS; k++) case_words[k] = CASE_FILL;
    $readmemh(case_path(file), case_words);
    count = 0;
    while (count < CASE_WORDS && !case_words[count][32]) count++;
    return count;
  endfunction

  task automatic load_case(input string name, input int limit_samples = 0);
    int    handle;
    int    items;
    string line;
    string key;
    string value;
    logic [15:0] address;
    logic [15:0] data;

    case_name = name;

    // info.txt
    info_samples = -1;
    info_cvbs    = -1;
    info_audio   = -1;
    info_agc     = -1;
    info_ovr     = -1;
    info_loops   = 1'b0;
    info_ideal_re         = 0;
    info_ideal_im         = 0;
    info_carrier_error_hz = 0;
    info_start_line       = 0;
    info_dc_step_sample   = -1;
    handle = open_case_file("info.txt");
    if (handle != 0) begin
      while ($fgets(line, handle)) begin
        if (!data_line(line)) continue;
        items = $sscanf(line, "%s %s", key, value);
        if (items != 2) continue;
        case (key)
          "samples":      items = $sscanf(value, "%d", info_samples);
          "cvbs_words":   items = $sscanf(value, "%d", info_cvbs);
          "audio_frames": items = $sscanf(value, "%d", info_audio);
          "agc_updates":  items = $sscanf(value, "%d", info_agc);
          "ovr_samples":  items = $sscanf(value, "%d", info_ovr);
          "loaded_weight_re":  items = $sscanf(value, "%d", info_weight_re);
          "loaded_weight_im":  items = $sscanf(value, "%d", info_weight_im);
          "ideal_weight_re":   items = $sscanf(value, "%d", info_ideal_re);
          "ideal_weight_im":   items = $sscanf(value, "%d", info_ideal_im);
          "carrier_error_hz":  items = $sscanf(value, "%d", info_carrier_error_hz);
          "start_line":        items = $sscanf(value, "%d", info_start_line);
          "dc_step_sample":    items = $sscanf(value, "%d", info_dc_step_sample);
          "last_carrier_freq": begin
            items = $sscanf(value, "%d", info_carrier_freq);
            info_loops = (items == 1);
          end
          default:        ;
        endcase
      end
      $fclose(handle);
    end

    // adc.hex
    u_adc.count = read_words("adc.hex", info_samples);
    u_adc.next  = 0;
    for (int k = 0; k < u_adc.count && k < $size(u_adc.samples); k++) u_adc.samples[k] = case_words[k][24:0];

    // cvbs.hex
    u_cvbs.count = read_words("cvbs.hex", info_cvbs);
    for (int k = 0; k < u_cvbs.count && k < $size(u_cvbs.expected); k++) u_cvbs.expected[k] = case_words[k][10:0];

    // audio.hex
    u_audio.count = read_words("audio.hex", info_audio);
    for (int k = 0; k < u_audio.count && k < $size(u_audio.expected); k++) u_audio.expected[k] = case_words[k][31:0];

    // agc.hex
    u_agc.count = read_words("agc.hex", info_agc);
    for (int k = 0; k < u_agc.count && k < $size(u_agc.expected); k++) u_agc.expected[k] = case_words[k][9:0];

    // regs.hex
    case_register_count = 0;
    handle = open_case_file("regs.hex");
    if (handle != 0) begin
      while ($fgets(line, handle)) begin
        if (!data_line(line)) continue;
        if ($sscanf(line, "%h %h", address, data) != 2 || case_register_count >= 32) begin
          fail($sformatf("unreadable line in %s/regs.hex: %s", name, line));
          break;
        end
        case_registers[2*case_register_count]   = address;
        case_registers[2*case_register_count+1] = data;
        case_register_count++;
      end
      $fclose(handle);
    end

    // Every count must agree with info.txt and fit the arrays
    if (u_adc.count != info_samples)  fail($sformatf("%s: %0d samples, info.txt says %0d", name, u_adc.count, info_samples));
    if (u_cvbs.count != info_cvbs)    fail($sformatf("%s: %0d cvbs words, info.txt says %0d", name, u_cvbs.count, info_cvbs));
    if (u_audio.count != info_audio)  fail($sformatf("%s: %0d audio frames, info.txt says %0d", name, u_audio.count, info_audio));
    if (u_agc.count != info_agc)      fail($sformatf("%s: %0d agc updates, info.txt says %0d", name, u_agc.count, info_agc));
    if (u_adc.count > $size(u_adc.samples) || u_cvbs.count > $size(u_cvbs.expected) ||
        u_audio.count > $size(u_audio.expected) || u_agc.count > $size(u_agc.expected))
      fail($sformatf("%s does not fit the testbench arrays", name));
    if (u_adc.count == 0 || u_cvbs.count == 0)
      fail($sformatf("%s holds no traffic", name));
    if (!info_loops) fail($sformatf("%s: info.txt gives no final carrier frequency", name));

    // A run may take only the first part of a long case
    if (limit_samples > 0 && limit_samples < u_adc.count) u_adc.count = limit_samples;

    control = CONTROL_RESET;
    for (int k = 0; k < case_register_count; k++) begin
      if (case_registers[2*k] == 16'(REG_CONTROL)) control = case_registers[2*k+1];
    end
  endtask

  task automatic apply_case_registers();
    for (int k = 0; k < case_register_count; k++) begin
      u_registers.write(case_registers[2*k][7:0], case_registers[2*k+1]);
    end
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================
  // Clocks run and valid flags are high before the chip reset releases
  task automatic power_up(input bit adc_running = 1'b1);
    rst_n         = 1'b0;
    valid_clk_adc = adc_running;
    valid_clk_vid = 1'b1;
    valid_clk_aud = 1'b1;
    run_adc       = adc_running;
    run_vid       = 1'b1;
    run_aud       = 1'b1;
    #(random_real(random_state, 150.0, 400.0));
    u_registers.monitor_on = 1'b1;
    random_phase(DOMAIN_VID);
    rst_n = 1'b1;
    wait_dsp(4);
  endtask

  // The whole design restarts after rst_n, so the case starts again
  task automatic restart_checkers();
    u_adc.next = 0;
    u_cvbs.restart_sequence();
    u_audio.restart_sequence();
    u_agc.position = 0;
  endtask

  // Output gaps are failed only in runs that keep the samples flowing.  A
  // clk_adc stop or reset may empty the output FIFOs, and the start rules
  // then leave a gap that the specification allows.
  bit tolerate_gaps;

  task automatic start_traffic(input bit strict = 1'b1);
    tolerate_gaps        = !strict;
    u_cvbs.checking      = 1'b1;
    u_cvbs.gaps_allowed  = !strict;
    u_audio.checking     = 1'b1;
    u_audio.gaps_allowed = !strict;
    u_agc.checking       = 1'b1;
    u_adc.enabled        = 1'b1;
  endtask

  task automatic wait_output_started(input real limit_us);
    real start;
    start = $realtime;
    while (!u_cvbs.started && $realtime - start < limit_us * 1000.0) wait_ns(100.0);
    if (!u_cvbs.started) fail($sformatf("no CVBS output within %0.0f us", limit_us));
  endtask

  task automatic wait_audio_started(input real limit_us);
    real start;
    start = $realtime;
    while (u_audio.strobes == 0 && $realtime - start < limit_us * 1000.0) wait_ns(200.0);
    if (u_audio.strobes == 0) fail($sformatf("no audio frame within %0.0f us", limit_us));
  endtask

  task automatic wait_samples_done(input real limit_us);
    real start;
    start = $realtime;
    while (u_adc.next < u_adc.count && $realtime - start < limit_us * 1000.0) wait_ns(500.0);
    if (u_adc.next < u_adc.count) fail($sformatf("only %0d of %0d samples taken", u_adc.next, u_adc.count));
  endtask

  function automatic bit all_delivered();
    return u_cvbs.reached_end() && u_audio.reached_end() && u_agc.position == u_agc.count;
  endfunction

  // The stream ends with the case, so the outputs drain and then stop.  Once
  // every expected word, frame and gain has been seen, the wait ends after
  // one audio frame period and a little more, in which a surplus frame would
  // still show.  A case that is cut short waits the whole drain time.
  localparam real SURPLUS_NS = 25000.0;

  task automatic drain_outputs(input real drain_us);
    real start;
    wait_samples_done(real'(u_adc.count - u_adc.next) * ADC_PERIOD_NS * 1.5e-3 + 200.0);
    u_cvbs.gaps_allowed  = 1'b1;
    u_audio.gaps_allowed = 1'b1;
    start = $realtime;
    while (!all_delivered() && $realtime - start < drain_us * 1000.0 - SURPLUS_NS) wait_ns(500.0);
    wait_ns(SURPLUS_NS);
  endtask

  // Every expected word must have been seen once the stream has drained
  task automatic check_all_delivered(input string what);
    if (!u_cvbs.reached_end())
      fail($sformatf("%s: CVBS reached word %0d of %0d", what, u_cvbs.position[0], u_cvbs.count));
    if (!u_audio.reached_end())
      fail($sformatf("%s: audio reached frame %0d of %0d", what, u_audio.position[0], u_audio.count));
    if (u_agc.position != u_agc.count)
      fail($sformatf("%s: agc reached update %0d of %0d", what, u_agc.position, u_agc.count));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [15:0] data);
    u_registers.read(address, data);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] expected, input string what);
    u_registers.expect_read(address, expected, what);
  endtask

  // Reads the slip counter after the output has been idle and compares it
  // with the slips that the CVBS checker saw
  task automatic check_slip_count(input string what);
    logic [15:0] value;
    read_register(REG_CVBS_SLIP, value);
    if (int'(value) != u_cvbs.repeats + u_cvbs.skips)
      fail($sformatf("%s: CVBS_SLIP reads %0d, output showed %0d repeats and %0d skips",
                     what, value, u_cvbs.repeats, u_cvbs.skips));
  endtask

  // ==========================================================================
  // Audio trim watch
  // ==========================================================================
  // Word-for-word audio holds only while the trim is zero.  Once a poll sees
  // a trim step, audio is checked for spacing and level instead.
  // Every change is kept with the count of strobes seen by then.
  localparam int TRIM_CHANGES = 64;

  bit          trim_watch;
  logic [15:0] trim_value;
  int          trim_changes;
  logic [15:0] trim_history [TRIM_CHANGES];
  int          trim_strobes [TRIM_CHANGES];

  task automatic watch_trim();
    logic [15:0] value;
    while (trim_watch) begin
      wait_ns(2000.0);
      if (!trim_watch) break;
      read_register(REG_AUD_TRIM, value);
      if (value != 16'h0000 && trim_value == 16'h0000 && !u_audio.level_only) begin
        note($sformatf("AUD_TRIM moved to 0x%04h, audio checked for spacing and level from here", value));
        u_audio.level_only = 1'b1;
      end
      if (value != trim_value && trim_changes < TRIM_CHANGES) begin
        trim_history[trim_changes] = value;
        trim_strobes[trim_changes] = u_audio.strobes;
        trim_changes++;
      end
      trim_value = value;
    end
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================
  real adc_msps;
  real cvbs_msps;

  // Samples taken over a whole number of clk_adc cycles
  task automatic measure_adc(input int cycles);
    int  first;
    real start;
    @(posedge clk_adc);
    #0.001;
    first = u_adc.next;
    start = $realtime;
    repeat (cycles) @(posedge clk_adc);
    #0.001;
    adc_msps = real'(u_adc.next - first) / ($realtime - start) * 1000.0;
  endtask

  // CVBS words over a whole number of clk_vid cycles
  task automatic measure_cvbs(input int cycles);
    int  first;
    real start;
    @(posedge clk_vid);
    #0.001;
    first = u_cvbs.valid_cycles;
    start = $realtime;
    repeat (cycles) @(posedge clk_vid);
    #0.001;
    cvbs_msps = real'(u_cvbs.valid_cycles - first) / ($realtime - start) * 1000.0;
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  task automatic run_workload();
    logic [15:0] drops_before;
    logic [15:0] drops_after;
    real         window_ns;

    load_case("workload");
    power_up();
    apply_case_registers();
    start_traffic();
    trim_watch = 1'b1;
    fork
      watch_trim();
    join_none

    wait_output_started(200.0);
    wait_ns(20000.0);

    // Steady part: up to 40 us before the stimulus runs out
    read_register(REG_ADC_DROP, drops_before);
    window_ns = real'(u_adc.count - u_adc.next) * ADC_PERIOD_NS - 40000.0;
    if (window_ns < 100000.0) fail("workload case too short for a 100 us window");
    fork
      measure_adc(int'(window_ns / ADC_PERIOD_NS));
      measure_cvbs(int'(window_ns / VID_PERIOD_NS));
    join
    read_register(REG_ADC_DROP, drops_after);
    if (drops_after != drops_before) fail($sformatf("ADC_DROP moved from %0d to %0d in the window", drops_before, drops_after));

    drain_outputs(60.0);
    trim_watch = 1'b0;
    check_all_delivered("workload");

    // Counters after an undisturbed run
    expect_register(REG_ADC_DROP,  16'h0000, "workload");
    expect_register(REG_CVBS_DROP, 16'h0000, "workload");
    expect_register(REG_AUD_DROP,  16'h0000, "workload");
    expect_register(REG_AUD_TRIM,  16'h0000, "nominal clocks");
    expect_register(REG_ADC_OVR,   16'(info_ovr), "workload");
    check_slip_count("workload");

    $display("FIGURE cycles %0d", dsp_cycles);
    $display("FIGURE adc_msps %0.4f", adc_msps);
    $display("FIGURE cvbs_msps %0.4f", cvbs_msps);
    if (adc_msps < 54.0)  fail($sformatf("adc_msps %0.4f below 54.0", adc_msps));
    if (cvbs_msps < 27.0) fail($sformatf("cvbs_msps %0.4f below 27.0", cvbs_msps));
    check_loop_state("workload");
  endtask

  // ==========================================================================
  // Run: restart
  // ==========================================================================
  int  adc_stops;
  int  vid_stops;
  int  aud_stops;
  real vid_window_end;
  real aud_window_end;
  real adc_stop_longest;

  task automatic restart_audio();
    #(random_real(random_state, 0.0, 1500.0));
    stop_domain(DOMAIN_AUD, random_real(random_state, 800.0, 3000.0), random_range(random_state, 1, 6));
    aud_stops++;
    aud_window_end = $realtime + RESTART_BUDGET * AUD_PERIOD_NS;
  endtask

  task automatic restart_video(input int count);
    real start;
    for (int k = 0; k < count; k++) begin
      #(random_real(random_state, 300.0, 1200.0));
      stop_domain(DOMAIN_VID, random_real(random_state, 300.0, 2000.0), random_range(random_state, 1, 6));
      vid_stops++;
      vid_window_end = $realtime + RESTART_BUDGET * VID_PERIOD_NS;
      start = $realtime;
      while (!u_cvbs.started && $realtime - start < RESTART_BUDGET * VID_PERIOD_NS + 1000.0) wait_ns(100.0);
      #(random_real(random_state, 500.0, 2000.0));
    end
  endtask

  // A clk_adc stop lasts at most 2 us from valid falling to valid returning
  task automatic restart_adc(input int count);
    real start;
    real length;
    for (int k = 0; k < count; k++) begin
      #(random_real(random_state, 200.0, 1200.0));
      start = $realtime;
      stop_domain(DOMAIN_ADC, random_real(random_state, 100.0, 1300.0), random_range(random_state, 1, 8));
      length = $realtime - start;
      if (length > adc_stop_longest) adc_stop_longest = length;
      adc_stops++;
    end
  endtask

  task automatic run_restart();
    logic [15:0] adc_drop;
    logic [15:0] cvbs_drop;
    logic [15:0] aud_drop;
    int          lost;
    int          repeated;
    real         adc_free;

    load_case("restart");
    power_up();
    apply_case_registers();

    // Underflow after a clk_adc stop is allowed output behaviour, so gaps are
    // counted but not failed here; word values are still compared.
    start_traffic(1'b0);
    trim_watch = 1'b1;
    fork
      watch_trim();
    join_none
    wait_output_started(200.0);
    wait_audio_started(300.0);

    // clk_adc stops are short and outside the audio windows, so once audio
    // has started every strobe comes 256 clk_aud cycles after the last
    // until its own domain stops
    u_audio.gaps_allowed = 1'b0;
    u_adc.clear_latency();
    u_cvbs.clear_latency();
    u_audio.clear_latency();
    adc_stops        = 0;
    vid_stops        = 0;
    aud_stops        = 0;
    adc_stop_longest = 0.0;
    vid_window_end   = 0.0;
    aud_window_end   = 0.0;

    // Five rounds: one audio stop with four video stops inside its window,
    // then four clk_adc stops once every window has closed.
    for (int round = 0; round < 5; round++) begin
      fork
        restart_audio();
        restart_video(4);
      join
      adc_free = (vid_window_end > aud_window_end) ? vid_window_end : aud_window_end;
      if ($realtime < adc_free) wait_ns(adc_free - $realtime + 100.0);
      restart_adc(4);
    end

    wait_ns(8000.0);
    trim_watch = 1'b0;
    u_adc.enabled = 1'b0;
    wait_ns(2000.0);

    read_register(REG_ADC_DROP, adc_drop);
    read_register(REG_CVBS_DROP, cvbs_drop);
    read_register(REG_AUD_DROP, aud_drop);
    if (adc_stop_longest > 2000.0) fail($sformatf("a clk_adc stop lasted %0.0f ns", adc_stop_longest));
    // Words skipped at a restart are the discarded ones and the stale ones
    if (cvbs_drop == 0) fail("CVBS_DROP did not count the words discarded during clk_vid stops");
    if (int'(cvbs_drop) > u_cvbs.dropped) fail($sformatf("CVBS_DROP %0d, but only %0d words skipped at restarts", cvbs_drop, u_cvbs.dropped));
    if (int'(aud_drop) > u_audio.dropped) fail($sformatf("AUD_DROP %0d, but only %0d frames skipped at restarts", aud_drop, u_audio.dropped));
    // The comparison must have kept up with the samples taken
    if (u_cvbs.position[0] < u_adc.next / 2 - 1200)
      fail($sformatf("CVBS comparison at word %0d after %0d samples", u_cvbs.position[0], u_adc.next));
    note($sformatf("%0d CVBS words compared, %0d skipped at restarts, %0d slips, %0d underflows",
                   u_cvbs.words, u_cvbs.dropped, u_cvbs.repeats + u_cvbs.skips, u_cvbs.underflows));
    note($sformatf("%0d audio frames compared, %0d skipped at restarts, %0d underflows, %0d agc updates",
                   u_audio.frames, u_audio.dropped, u_audio.underflows, u_agc.position));
    note($sformatf("CVBS_DROP %0d, AUD_DROP %0d, ADC_DROP %0d, longest clk_adc stop %0.0f ns",
                   cvbs_drop, aud_drop, adc_drop, adc_stop_longest));

    lost     = u_cvbs.lost + u_audio.lost + u_agc.lost + int'(adc_drop);
    repeated = u_cvbs.repeated + u_audio.repeated;

    $display("FIGURE restart_cycles %0d", dsp_cycles);
    $display("FIGURE restart_adc_stops %0d", (u_adc.restarts < adc_stops) ? u_adc.restarts : adc_stops);
    $display("FIGURE restart_vid_stops %0d", (u_cvbs.restarts < vid_stops) ? u_cvbs.restarts : vid_stops);
    $display("FIGURE restart_aud_stops %0d", (u_audio.restarts < aud_stops) ? u_audio.restarts : aud_stops);
    $display("FIGURE restart_adc_latency %0d", u_adc.latency_worst);
    $display("FIGURE restart_vid_latency %0d", u_cvbs.latency_worst);
    $display("FIGURE restart_aud_latency %0d", u_audio.latency_worst);
    $display("FIGURE restart_lost_samples %0d", lost);
    $display("FIGURE restart_repeated_samples %0d", repeated);

    if (dsp_cycles >= 50000) fail($sformatf("restart run took %0d clk_dsp cycles", dsp_cycles));
    if (u_adc.restarts < 20 || adc_stops < 20) fail($sformatf("%0d clk_adc restarts of %0d stops", u_adc.restarts, adc_stops));
    if (u_cvbs.restarts < 20 || vid_stops < 20) fail($sformatf("%0d clk_vid restarts of %0d stops", u_cvbs.restarts, vid_stops));
    if (u_audio.restarts < 5 || aud_stops < 5) fail($sformatf("%0d clk_aud restarts of %0d stops", u_audio.restarts, aud_stops));
    if (u_adc.latency_worst > RESTART_BUDGET) fail("clk_adc restart latency over 512 cycles");
    if (u_cvbs.latency_worst > RESTART_BUDGET) fail("clk_vid restart latency over 512 cycles");
    if (u_audio.latency_worst > RESTART_BUDGET) fail("clk_aud restart latency over 512 cycles");
    if (lost != 0) fail($sformatf("%0d samples lost", lost));
    if (repeated != 0) fail($sformatf("%0d samples repeated", repeated));
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================
  // Raises reg_req in the first clk_dsp cycle after a domain's release and
  // reads STATUS, which may show the run bit either way.
  task automatic access_after_release(input int domain);
    logic [15:0] value;
    wait_edges(domain, RELEASE_EDGES);
    @(posedge clk_dsp);
    read_register(REG_STATUS, value);
  endtask

  task automatic valid_reset(input int domain, input real held_ns);
    logic [15:0] value;
    real         start;
    random_phase(domain);
    set_valid(domain, 1'b0);
    start = $realtime;
    wait_ns(100.0);
    read_register(REG_STATUS, value);
    if (value[ADC_RUN + domain]) fail($sformatf("STATUS 0x%04h shows domain %0d running with its valid flag low", value, domain));
    if ($realtime < start + held_ns) #(start + held_ns - $realtime);
    random_phase(domain);
    set_valid(domain, 1'b1);
    access_after_release(domain);
  endtask

  // The shadow copy never holds the self-clearing bit
  task automatic write_control(input logic [15:0] value);
    control = value & ~(16'h1 << SOFT_RESET_DSP);
    u_registers.write(REG_CONTROL, value);
  endtask

  // Sets a domain's soft reset bit with its clock running.  The moment at
  // which the domain enters reset lies inside the transfer, so the model
  // takes over only when the write has been acknowledged.
  task automatic soft_reset_assert(input int domain);
    if (domain == DOMAIN_ADC) u_adc.quiet = 1'b1;
    if (domain == DOMAIN_VID) u_cvbs.gaps_allowed = 1'b1;
    if (domain == DOMAIN_VID) u_cvbs.unsure = 1'b1;
    if (domain == DOMAIN_AUD) u_audio.gaps_allowed = 1'b1;
    if (domain == DOMAIN_AUD) u_audio.unsure = 1'b1;
    random_phase(domain);
    write_control(control | (16'h1 << (SOFT_RESET_ADC + domain)));
    wait_dsp(2);
    case (domain)
      DOMAIN_ADC: u_adc.soft_reset   = 1'b1;
      DOMAIN_VID: u_cvbs.soft_reset  = 1'b1;
      default:    u_audio.soft_reset = 1'b1;
    endcase
    u_adc.quiet    = 1'b0;
    u_cvbs.unsure  = 1'b0;
    u_audio.unsure = 1'b0;
  endtask

  // Clears the bit with the domain's clock held, so that the release edges
  // are known and the first cycle after the release can be used.
  task automatic soft_reset_release(input int domain);
    halt_clock(domain);
    write_control(control & ~(16'h1 << (SOFT_RESET_ADC + domain)));
    wait_dsp(4);
    case (domain)
      DOMAIN_ADC: u_adc.soft_reset   = 1'b0;
      DOMAIN_VID: u_cvbs.soft_reset  = 1'b0;
      default:    u_audio.soft_reset = 1'b0;
    endcase
    #(random_real(random_state, 5.0, 100.0));
    set_run(domain, 1'b1);
    access_after_release(domain);
  endtask

  task automatic settle_outputs();
    real start;
    start = $realtime;
    while ((!u_cvbs.started || u_cvbs.resync) && $realtime - start < 40000.0) wait_ns(200.0);
    if (!u_cvbs.started) fail("CVBS output did not resume");
    u_cvbs.gaps_allowed = tolerate_gaps;
    start = $realtime;
    while ((!u_audio.started || u_audio.resync) && $realtime - start < 80000.0) wait_ns(500.0);
    if (!u_audio.started) fail("audio output did not resume");
    u_audio.gaps_allowed = tolerate_gaps;
  endtask

  // rst_n in the middle of a register transfer: the transfer is abandoned
  // with reg_ack low, and a request raised in the first clk_dsp cycle after
  // the port's release is served.  With stop_samples no sample follows the
  // reset, so every register must keep its reset value.
  task automatic chip_reset_during_transfer(input bit stop_samples = 1'b0);
    logic [15:0] value;
    u_registers.request(1'b0, REG_ID, 16'h0000);
    wait_dsp(random_range(random_state, 1, 4));
    #(random_real(random_state, 0.5, 8.0));
    rst_n = 1'b0;
    if (stop_samples) u_adc.enabled = 1'b0;
    #(random_real(random_state, 50.0, 200.0));
    u_registers.abandon();
    #(random_real(random_state, 20.0, 100.0));
    random_phase(DOMAIN_VID);
    rst_n = 1'b1;
    restart_checkers();
    wait_dsp(RELEASE_EDGES);
    #(random_real(random_state, 0.5, 5.0));
    u_registers.read(REG_ID, value);
    if (value != ID_VALUE) fail($sformatf("first access after rst_n read 0x%04h", value));
  endtask

  // A request still high after rst_n is served as a new transfer: a read
  // raised during rst_n returns its register, and a write cut by rst_n
  // lands once more after the release.
  task automatic chip_reset_held_request();
    logic [15:0] value;
    logic [15:0] written;

    rst_n = 1'b0;
    #(random_real(random_state, 20.0, 100.0));
    u_registers.request(1'b0, REG_ID, 16'h0000);
    #(random_real(random_state, 20.0, 100.0));
    random_phase(DOMAIN_VID);
    rst_n = 1'b1;
    restart_checkers();
    u_registers.complete(value);
    if (value !== ID_VALUE) fail($sformatf("read held through rst_n returned 0x%04h", value));

    written = CONTROL_RESET | (16'h3 << STANDARD_LSB);
    u_registers.request(1'b1, REG_CONTROL, written);
    wait_dsp(random_range(random_state, 1, 3));
    #(random_real(random_state, 0.5, 8.0));
    rst_n = 1'b0;
    #(random_real(random_state, 20.0, 100.0));
    random_phase(DOMAIN_VID);
    rst_n = 1'b1;
    restart_checkers();
    u_registers.complete(value);
    expect_register(REG_CONTROL, written, "write cut by rst_n and held");
    write_control(CONTROL_RESET);
  endtask

  task automatic run_resets();
    logic [15:0] value;
    logic [15:0] saved [7];
    logic [7:0]  kept_registers [7];
    int          words;

    kept_registers = '{REG_CARRIER_FREQ, REG_IQ_WEIGHT_RE, REG_IQ_WEIGHT_IM, REG_AGC_LEVEL,
                       REG_DC_I, REG_DC_Q, REG_LINE_COUNT};

    load_case("workload");
    power_up();
    apply_case_registers();
    start_traffic(1'b0);
    wait_output_started(200.0);
    wait_audio_started(300.0);

    // Valid flags alone, with the clocks running
    valid_reset(DOMAIN_VID, random_real(random_state, 1000.0, 3000.0));
    settle_outputs();
    valid_reset(DOMAIN_AUD, random_real(random_state, 1000.0, 4000.0));
    settle_outputs();
    valid_reset(DOMAIN_ADC, random_real(random_state, 300.0, 1500.0));
    wait_ns(3000.0);

    // Soft reset bits
    soft_reset_assert(DOMAIN_VID);
    wait_ns(random_real(random_state, 1000.0, 3000.0));
    soft_reset_release(DOMAIN_VID);
    settle_outputs();
    soft_reset_assert(DOMAIN_AUD);
    wait_ns(random_real(random_state, 1000.0, 3000.0));
    soft_reset_release(DOMAIN_AUD);
    settle_outputs();
    soft_reset_assert(DOMAIN_ADC);
    wait_ns(random_real(random_state, 500.0, 1500.0));
    soft_reset_release(DOMAIN_ADC);
    wait_ns(5000.0);
    check_slip_count("resets before the dsp soft reset");

    // Drop counters of the output domains, cleared by a write
    read_register(REG_CVBS_DROP, value);
    if (value == 0) fail("CVBS_DROP did not count the words discarded while clk_vid was in reset");
    u_registers.write(REG_CVBS_DROP, 16'h1234);
    expect_register(REG_CVBS_DROP, 16'h0000, "CVBS_DROP after a write");
    u_registers.write(REG_AUD_DROP, 16'hFFFF);
    expect_register(REG_AUD_DROP, 16'h0000, "AUD_DROP after a write");

    // dsp soft reset with the samples stopped: the surviving state and
    // LINE_COUNT keep their values, the register port keeps working,
    // agc_gain holds and no agc_strobe comes while the datapath is
    // quiesced.  The datapath restarts from a point set by the clock
    // phases, so from here the outputs are checked for protocol and not
    // word for word.
    u_adc.enabled = 1'b0;
    wait_ns(10000.0);
    for (int k = 0; k < 7; k++) read_register(kept_registers[k], saved[k]);
    if (saved[6] < 2) fail($sformatf("LINE_COUNT %0d before the dsp soft reset", saved[6]));
    u_cvbs.checking      = 1'b0;
    u_audio.checking     = 1'b0;
    u_agc.checking       = 1'b0;
    u_cvbs.gaps_allowed  = 1'b1;
    u_audio.gaps_allowed = 1'b1;
    words = u_cvbs.valid_cycles;
    // dsp_quiesce is high from cycle 1 to cycle 11 of the sequence, and
    // reg_ack rises at cycle 1, so no strobe may leave after edges 2 to 11
    fork
      begin
        @(posedge reg_ack);
        wait_dsp(1);
        #0.1;
        u_agc.held = 1'b1;
        wait_dsp(10);
        #0.1;
        u_agc.held = 1'b0;
      end
    join_none
    write_control(control | (16'h1 << SOFT_RESET_DSP));
    read_register(REG_CONTROL, value);
    for (int k = 0; k < 20 && value[SOFT_RESET_DSP]; k++) read_register(REG_CONTROL, value);
    if (value != control) fail($sformatf("CONTROL reads 0x%04h after the dsp soft reset, expected 0x%04h", value, control));
    read_register(REG_STATUS, value);
    if (value[DSP_RESET]) fail("STATUS.DSP_RESET still set after SOFT_RESET_DSP cleared");
    for (int k = 0; k < 7; k++) expect_register(kept_registers[k], saved[k], "kept through the dsp soft reset");
    u_adc.enabled = 1'b1;
    wait_ns(60000.0);
    if (u_cvbs.valid_cycles - words < 1000) fail("CVBS output did not restart after the dsp soft reset");
    if (!cvbs_valid) fail("CVBS output not running 60 us after the dsp soft reset");
    expect_register(REG_ADC_DROP, 16'h0000, "ADC_DROP after the dsp soft reset");

    // rst_n mid-traffic, in the middle of a register transfer.  No sample
    // follows, so every register keeps its reset value.
    chip_reset_during_transfer(1'b1);
    expect_register(REG_CONTROL, CONTROL_RESET, "CONTROL after rst_n");
    for (int a = REG_ADC_DROP; a <= REG_LINE_COUNT; a++) begin
      if (a == REG_AGC_LEVEL) expect_register(8'(a), 16'(AGC_RESET_GAIN), "after rst_n");
      else                    expect_register(8'(a), 16'h0000, "after rst_n");
    end
    expect_register(REG_STATUS, 16'h0007, "STATUS after rst_n");
    if (agc_gain != AGC_RESET_GAIN) fail($sformatf("agc_gain 0x%03h after rst_n", agc_gain));

    // dsp soft reset before the first sample after rst_n, once for each
    // clk_dsp parity of its release against the paced ADC FIFO reads
    for (int parity = 0; parity < 2; parity++) soft_reset_before_samples(parity);
  endtask

  // With no sample since rst_n the surviving state holds its reset values,
  // so after the dsp soft reset the case must match the model word for
  // word, although the delay lines still hold the samples from before.  The
  // paced reads restart with the release of rst_n, so the write is raised
  // just after the 8th or 9th clk_dsp edge from there, which sets the
  // parity of the soft reset's release against them.
  localparam int SOFT_CASE_SAMPLES = 8000;

  task automatic soft_reset_before_samples(input int parity);
    logic [15:0] value;

    rst_n = 1'b0;
    wait_ns(random_real(random_state, 50.0, 200.0));
    u_cvbs.shown.delete();
    u_audio.shown.delete();
    u_agc.shown.delete();
    load_case("restart", SOFT_CASE_SAMPLES);
    restart_checkers();
    u_cvbs.words   = 0;
    u_audio.frames = 0;
    random_phase(DOMAIN_VID);
    rst_n = 1'b1;
    wait_dsp(8 + parity);
    write_control(CONTROL_RESET | (16'h1 << SOFT_RESET_DSP));
    read_register(REG_CONTROL, value);
    for (int k = 0; k < 20 && value[SOFT_RESET_DSP]; k++) read_register(REG_CONTROL, value);
    if (value[SOFT_RESET_DSP]) fail("SOFT_RESET_DSP did not clear itself");
    apply_case_registers();
    start_traffic();
    drain_outputs(40.0);
    if (u_cvbs.words < SOFT_CASE_SAMPLES / 2 - 2000)
      fail($sformatf("dsp soft reset at parity %0d: only %0d CVBS words compared", parity, u_cvbs.words));
    note($sformatf("dsp soft reset before the samples, parity %0d: %0d CVBS words and %0d audio frames compared",
                   parity, u_cvbs.words, u_audio.frames));
    u_adc.enabled = 1'b0;
  endtask

  // ==========================================================================
  // Run: chip_reset_adc_stopped
  // ==========================================================================
  task automatic run_chip_reset_adc_stopped();
    load_case("restart");

    // Power-up with clk_adc held still through the chip reset
    power_up(1'b0);
    wait_ns(500.0);
    set_run(DOMAIN_ADC, 1'b1);
    random_phase(DOMAIN_ADC);
    set_valid(DOMAIN_ADC, 1'b1);
    apply_case_registers();
    start_traffic(1'b0);
    wait_output_started(200.0);
    wait_ns(random_real(random_state, 20000.0, 40000.0));

    // rst_n pulses while clk_adc is stopped with samples in flight
    random_phase(DOMAIN_ADC);
    set_valid(DOMAIN_ADC, 1'b0);
    halt_clock(DOMAIN_ADC);
    wait_ns(random_real(random_state, 100.0, 500.0));
    random_phase(DOMAIN_VID);
    rst_n = 1'b0;
    wait_ns(random_real(random_state, 40.0, 300.0));
    rst_n = 1'b1;
    restart_checkers();
    wait_dsp(8);
    apply_case_registers();
    wait_ns(random_real(random_state, 200.0, 2000.0));
    set_run(DOMAIN_ADC, 1'b1);
    wait_edges(DOMAIN_ADC, random_range(random_state, 1, 5));
    #(random_real(random_state, 0.1, 0.9) * ADC_PERIOD_NS);
    set_valid(DOMAIN_ADC, 1'b1);

    // The case runs again from its first sample and no old word appears
    drain_outputs(60.0);
    check_all_delivered("after rst_n with clk_adc stopped");
    expect_register(REG_ADC_DROP, 16'h0000, "ADC_DROP");
  endtask

  // ==========================================================================
  // Run: valid_glitch
  // ==========================================================================
  task automatic glitch(input int domain, input real offset_ns);
    wait_edges(domain, 1);
    #(offset_ns);
    set_valid(domain, 1'b0);
    #2.0;
    set_valid(domain, 1'b1);
  endtask

  task automatic run_valid_glitch();
    load_case("restart");
    power_up();
    apply_case_registers();
    start_traffic(1'b0);
    wait_output_started(200.0);

    // Clock restarts well before valid returns; junk is offered meanwhile
    for (int k = 0; k < 3; k++) begin
      random_phase(DOMAIN_ADC);
      set_valid(DOMAIN_ADC, 1'b0);
      halt_clock(DOMAIN_ADC);
      wait_ns(random_real(random_state, 200.0, 800.0));
      set_run(DOMAIN_ADC, 1'b1);
      wait_edges(DOMAIN_ADC, random_range(random_state, 10, 40));
      #(random_real(random_state, 0.1, 0.9) * ADC_PERIOD_NS);
      set_valid(DOMAIN_ADC, 1'b1);
      wait_ns(random_real(random_state, 3000.0, 6000.0));
    end

    // 2 ns glitches at phases across the clk_adc cycle, just after an edge
    // and just before the next one included
    for (int k = 0; k < 12; k++) begin
      glitch(DOMAIN_ADC, 0.2 + real'(k) * (ADC_PERIOD_NS - 2.6) / 11.0);
      wait_ns(random_real(random_state, 1000.0, 4000.0));
    end

    // The same on the output domains, which restart their output
    u_cvbs.gaps_allowed = 1'b1;
    glitch(DOMAIN_VID, random_real(random_state, 0.2, VID_PERIOD_NS - 2.2));
    settle_outputs();
    u_audio.gaps_allowed = 1'b1;
    glitch(DOMAIN_AUD, random_real(random_state, 0.2, AUD_PERIOD_NS - 2.2));
    settle_outputs();

    drain_outputs(60.0);
    check_all_delivered("valid glitches");
    expect_register(REG_ADC_DROP, 16'h0000, "ADC_DROP");
    if (u_adc.junk_offered == 0) fail("no junk sample was offered during a reset");
    note($sformatf("%0d junk samples offered while in reset", u_adc.junk_offered));
  endtask

  // ==========================================================================
  // Run: regs
  // ==========================================================================
  // One overrange sample is taken at a clk_adc edge set against the rise of
  // reg_req for a clear of ADC_OVR.  Returns the count read afterwards.
  task automatic clear_against_increment(input real offset_ns, output logic [15:0] value);
    real edge_time;
    real request_time;
    real mark_time;

    wait (!u_adc.ovr_once);
    wait_dsp(40);
    @(posedge clk_adc);
    edge_time    = $realtime + ADC_PERIOD_NS;
    request_time = edge_time + offset_ns;
    mark_time    = $realtime + 1.0;
    fork
      begin
        if (request_time > $realtime) #(request_time - $realtime);
        u_registers.request(1'b1, REG_ADC_OVR, 16'h0000);
        u_registers.complete(value);
      end
      begin
        #(mark_time - $realtime);
        u_adc.ovr_once = 1'b1;
      end
    join
    wait (!u_adc.ovr_once);
    wait_dsp(40);
    read_register(REG_ADC_OVR, value);
  endtask

  // STATUS.DSP_RESET reads 1 from the write of SOFT_RESET_DSP (cycle 0)
  // through cycle 10 and 0 once dsp_quiesce has fallen at cycle 11.  A
  // STATUS read follows each write after a growing wait, and its access
  // cycle is counted from the two reg_ack edges.  Cycles 11 and 12 are left
  // open for the register stage between dsp_quiesce and the read data.
  task automatic dsp_reset_status();
    logic [15:0] value;
    longint      write_edge;
    longint      cycle;
    int          during;
    int          after;

    during = 0;
    after  = 0;
    for (int delay = 0; delay < 8; delay++) begin
      wait_dsp(40);
      write_control(control | (16'h1 << SOFT_RESET_DSP));
      write_edge = ack_edge;
      wait_dsp(delay);
      read_register(REG_STATUS, value);
      cycle = ack_edge - write_edge;
      if (cycle <= 10) begin
        during++;
        if (!value[DSP_RESET]) fail($sformatf("STATUS.DSP_RESET 0 at cycle %0d of the dsp soft reset", cycle));
      end else if (cycle >= 13) begin
        after++;
        if (value[DSP_RESET]) fail($sformatf("STATUS.DSP_RESET 1 at cycle %0d of the dsp soft reset", cycle));
      end
    end
    if (during == 0 || after == 0) fail($sformatf("STATUS read %0d times during and %0d times after the dsp soft reset", during, after));
  endtask

  task automatic run_regs();
    logic [15:0] value;
    logic [15:0] pattern;
    int          results [160];
    int          transitions;
    int          trials;
    int          first_zero;
    int          last_one;

    load_case("overrange");
    power_up();

    // Reset values, before any traffic
    expect_register(REG_ID,      ID_VALUE,      "reset value");
    expect_register(REG_CONTROL, CONTROL_RESET, "reset value");
    for (int a = REG_ADC_DROP; a <= REG_LINE_COUNT; a++) begin
      if (a == REG_AGC_LEVEL) expect_register(8'(a), 16'(AGC_RESET_GAIN), "reset value");
      else                    expect_register(8'(a), 16'h0000, "reset value");
    end
    read_register(REG_STATUS, value);
    if (value != 16'h0007) fail($sformatf("STATUS reads 0x%04h after reset with every clock running", value));
    if (agc_gain != AGC_RESET_GAIN) fail($sformatf("agc_gain 0x%03h after reset", agc_gain));

    // Read-only and unused addresses ignore writes
    pattern = 16'hFFFF;
    for (int a = 0; a < 256; a++) begin
      if (a == REG_CONTROL || (a >= REG_ADC_DROP && a <= REG_ADC_OVR)) continue;
      u_registers.write(8'(a), pattern);
      pattern = {pattern[14:0], pattern[15] ^ pattern[13]};
    end
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    read_register(REG_STATUS, value);
    if (value != 16'h0007) fail($sformatf("STATUS reads 0x%04h after a write", value));
    for (int a = REG_ADC_DROP; a <= REG_LINE_COUNT; a++) begin
      if (a == REG_AGC_LEVEL) expect_register(8'(a), 16'(AGC_RESET_GAIN), "RO after a write");
      else                    expect_register(8'(a), 16'h0000, "after a write");
    end
    for (int a = 16; a < 256; a += 1 + random_range(random_state, 0, 4)) expect_register(8'(a), 16'h0000, "unused address");

    // CONTROL: every writable bit both ways, reserved bits read 0
    for (int k = 0; k < 10; k++) begin
      pattern = 16'(random_step(random_state)) & ~16'h0001;
      if (k == 0) pattern = 16'hFFFE;
      if (k == 1) pattern = 16'h0000;
      if (k == 2) pattern = 16'h0AAA;
      if (k == 3) pattern = 16'h0554;
      u_registers.write(REG_CONTROL, pattern);
      expect_register(REG_CONTROL, pattern & 16'h0F7E, "CONTROL read back");
    end

    // Soft-reset bits show in STATUS, each domain on its own
    for (int d = 0; d < 3; d++) begin
      write_control(CONTROL_RESET | (16'h1 << (SOFT_RESET_ADC + d)));
      wait_dsp(40);
      read_register(REG_STATUS, value);
      if (value[2:0] != (3'b111 & ~(3'b001 << d))) fail($sformatf("STATUS run bits 0x%0h with soft reset bit %0d set", value[2:0], d + 1));
    end
    write_control(CONTROL_RESET);
    wait_dsp(40);
    read_register(REG_STATUS, value);
    if (value[2:0] != 3'b111) fail($sformatf("STATUS run bits 0x%0h after the soft resets cleared", value[2:0]));

    // Counters after traffic, and the clear by a write of any value.  No
    // sample has arrived since rst_n, so the outputs of the overrange case
    // are compared with the model as well.
    apply_case_registers();
    start_traffic();
    drain_outputs(60.0);
    check_all_delivered("overrange");
    check_loop_state("overrange");
    u_cvbs.checking  = 1'b0;
    u_audio.checking = 1'b0;
    u_agc.checking   = 1'b0;
    wait_dsp(40);
    expect_register(REG_ADC_OVR, 16'(info_ovr), "ADC_OVR after the overrange case");
    expect_register(REG_ADC_OVR, 16'(info_ovr), "ADC_OVR read twice");
    u_registers.write(REG_ADC_OVR, 16'h5A5A);
    expect_register(REG_ADC_OVR, 16'h0000, "ADC_OVR after a write");
    read_register(REG_LINE_COUNT, value);
    if (value == 0) fail("LINE_COUNT still 0 after traffic");

    // Clear against increment: the clear moves in 2.5 ns steps from 300 ns
    // before the overrange sample's edge to 100 ns after it.  An increment
    // in the clear's own cycle or later is kept (1), an earlier one is
    // cleared (0).
    load_case("overrange");
    u_adc.ovr_mode = 1;
    u_adc.enabled  = 1'b1;
    // The pointer and reg_req synchronizers may each resolve a cycle late,
    // so the two outcomes may alternate, but only within two clk_dsp
    // periods plus a step.
    trials      = 160;
    transitions = 0;
    first_zero  = -1;
    last_one    = -1;
    for (int k = 0; k < trials; k++) begin
      clear_against_increment(-300.0 + 2.5 * real'(k), value);
      results[k] = int'(value);
      if (value > 1) fail($sformatf("ADC_OVR reads %0d after a clear and one increment", value));
      if (k > 0 && results[k] != results[k-1]) transitions++;
      if (value == 0 && first_zero < 0) first_zero = k;
      if (value == 1) last_one = k;
    end
    if (results[0] != 1 || results[trials-1] != 0 || first_zero < 0 ||
        2.5 * real'(last_one - first_zero) > 2.0 * dsp_period_ns + 2.5)
      fail($sformatf("ADC_OVR clear sweep: first %0d, last %0d, first 0 at step %0d, last 1 at step %0d",
                     results[0], results[trials-1], first_zero, last_one));
    note($sformatf("ADC_OVR clear sweep: %0d transitions between steps %0d and %0d", transitions, first_zero, last_one));
    u_adc.ovr_mode = 0;

    // Soft-reset write during traffic: the transfer completes and the next
    // one is served at once
    write_control(control | (16'h1 << SOFT_RESET_DSP));
    expect_register(REG_ID, ID_VALUE, "access right after SOFT_RESET_DSP");
    read_register(REG_CONTROL, value);
    for (int k = 0; k < 20 && value[SOFT_RESET_DSP]; k++) read_register(REG_CONTROL, value);
    if (value != control) fail($sformatf("CONTROL 0x%04h after SOFT_RESET_DSP, expected 0x%04h", value, control));
    u_adc.enabled = 1'b0;

    dsp_reset_status();

    // rst_n against a register transfer
    chip_reset_held_request();
    chip_reset_during_transfer();
    note($sformatf("%0d register transfers, reg_ack rose after at most %0d and fell after at most %0d edges",
                   u_registers.transfers, u_registers.rise_worst, u_registers.fall_worst));
  endtask

  // ==========================================================================
  // Run: standards
  // ==========================================================================
  function automatic int checker_errors();
    return u_registers.errors + u_adc.errors + u_cvbs.errors + u_audio.errors + u_agc.errors;
  endfunction

  // The loop registers hold once the stream has ended, so after a whole case
  // they show the model's last loaded weight and integrator word
  task automatic check_loop_state(input string name);
    expect_register(REG_IQ_WEIGHT_RE, 16'(info_weight_re),    {name, " IQ_WEIGHT_RE"});
    expect_register(REG_IQ_WEIGHT_IM, 16'(info_weight_im),    {name, " IQ_WEIGHT_IM"});
    expect_register(REG_CARRIER_FREQ, 16'(info_carrier_freq), {name, " CARRIER_FREQ"});
  endtask

  // Chip reset, then the case from its first sample
  task automatic start_case(input string name);
    u_cvbs.shown.delete();
    u_audio.shown.delete();
    u_agc.shown.delete();
    load_case(name);
    rst_n = 1'b0;
    wait_ns(random_real(random_state, 50.0, 200.0));
    restart_checkers();
    random_phase(DOMAIN_VID);
    rst_n = 1'b1;
    wait_dsp(4);
    apply_case_registers();
    start_traffic();
  endtask

  task automatic finish_case(input string name, input int errors_before);
    drain_outputs(60.0);
    check_all_delivered(name);
    check_loop_state(name);
    note($sformatf("%s: %0d samples, %0d CVBS words, %0d audio frames, %0d agc updates, %0d errors",
                   name, u_adc.next, u_cvbs.words, u_audio.frames, u_agc.position, checker_errors() - errors_before));
    u_cvbs.words   = 0;
    u_audio.frames = 0;
    u_adc.enabled  = 1'b0;
  endtask

  task automatic run_case(input string name);
    int errors_before;
    errors_before = checker_errors();
    start_case(name);
    finish_case(name, errors_before);
  endtask

  // The D/K, I and M/N cases end in carrier acquisition after 14 lines.  The
  // L case runs for 26 lines, long enough for its sync to lock within 12
  // lines and its carrier loop to take the level window and four acquisition
  // windows after that.  Three L cases with the sound carrier at 80 %
  // depth follow, checked at the registers: the sync lock with a 3 kHz tone,
  // the sync lock across the second field's vertical interval on colour
  // bars, and the carrier acquisition from one line frequency off with a
  // 1 kHz tone.  B/G runs in the standard change below, on a strong signal
  // with both FM carriers at full deviation.  The other signal cases take a
  // second run: the mirror cases for their estimator updates, one of them
  // checked at the weight registers, the vertical case for its field sync,
  // which starts at its line 22, with the carrier loop started one line
  // frequency off and a level step during acquisition, and the B/G and L
  // acquisitions with the I/Q image left in.
  localparam int LINE_SAMPLES = 3456;

  task automatic run_standards();
    power_up();
    run_case("standard_dk");
    run_case("standard_i");
    run_case("standard_l");
    l_sync_lock("l_sound_3k");
    l_sync_lock("l_vertical");
    l_acquisition("l_line_offset");
    run_case("standard_mn");
    run_case("standard_reserved");
    run_case("loops_off");
    carrier_acquisition("image_bg_low");
    carrier_acquisition("image_bg_high");
    carrier_acquisition("pull_in_bg");
    standard_change();
  endtask

  // STANDARD goes from B/G to L about 70 samples into a locked line, without
  // a dsp soft reset.  The sync detector keeps the B/G porch bound until the
  // next line start, and the B/G back porch lies above it, so the L training
  // window of that same line is marked and the AGC steps toward the L target
  // before the line ends.  The case is strong enough that this step moves
  // agc_gain down by several codes.  The B/G step of the line comes before
  // the change, so any step after it and inside the line is the L one.  From
  // the change on the outputs are not compared.
  localparam real LINE_NS       = 64000.0;
  localparam real CHANGE_NS     = 5200.0;
  localparam real STEP_LIMIT_NS = 20000.0;

  task automatic standard_change();
    logic [15:0] lines;
    logic [15:0] value;
    logic [9:0]  gain;
    int          strobes;
    real         line_start;
    real         step_before;
    real         start;

    u_cvbs.shown.delete();
    u_audio.shown.delete();
    u_agc.shown.delete();
    load_case("standard_bg");
    rst_n = 1'b0;
    wait_ns(random_real(random_state, 50.0, 200.0));
    restart_checkers();
    random_phase(DOMAIN_VID);
    rst_n = 1'b1;
    wait_dsp(4);
    apply_case_registers();
    start_traffic();

    // Two lines after carrier lock, a line start is found by reading
    // LINE_COUNT back to back
    value = 16'h0000;
    start = $realtime;
    while (!(value[SYNC_LOCK] && value[CARRIER_LOCK]) && $realtime - start < 22.0 * LINE_NS) begin
      wait_ns(5000.0);
      read_register(REG_STATUS, value);
    end
    if (!(value[SYNC_LOCK] && value[CARRIER_LOCK])) fail("standard change: sync and carrier not locked after 22 lines");
    wait_ns(2.0 * LINE_NS);
    read_register(REG_LINE_COUNT, lines);
    value = lines;
    start = $realtime;
    while (value == lines && $realtime - start < 2.0 * LINE_NS) read_register(REG_LINE_COUNT, value);
    line_start = $realtime;

    u_cvbs.checking      = 1'b0;
    u_audio.checking     = 1'b0;
    u_agc.checking       = 1'b0;
    u_cvbs.gaps_allowed  = 1'b1;
    u_audio.gaps_allowed = 1'b1;
    u_agc.second_step    = 1'b1;
    if (u_cvbs.words == 0 || u_audio.frames == 0 || u_agc.position == 0)
      fail("standard change: the B/G outputs were not compared before the change");
    note($sformatf("standard_bg: %0d CVBS words, %0d audio frames and %0d agc updates compared before the change",
                   u_cvbs.words, u_audio.frames, u_agc.position));
    wait_ns(line_start + CHANGE_NS - $realtime);
    gain    = agc_gain;
    strobes = u_agc.strobes;
    step_before = agc_strobe_time;
    if (step_before < line_start) fail("standard change: no B/G step between the line start and the change");
    write_control((control & ~(16'h7 << STANDARD_LSB)) | (16'h3 << STANDARD_LSB));
    while (u_agc.strobes == strobes && $realtime - line_start < 2.0 * LINE_NS) wait_ns(20.0);
    if (u_agc.strobes == strobes)
      fail("standard change: no AGC step within two lines of the change to L");
    else if ($realtime - line_start > STEP_LIMIT_NS)
      fail($sformatf("standard change: first AGC step %0.1f us after the line start, expected within %0.1f us",
                     ($realtime - line_start) / 1000.0, STEP_LIMIT_NS / 1000.0));
    else if (agc_gain >= gain)
      fail($sformatf("standard change: agc_gain went from %0d to %0d, expected a step down", gain, agc_gain));
    note($sformatf("standard change: L written %0.1f us after a line start, AGC step from %0d to %0d %0.1f us after it, B/G step %0.1f us after it",
                   CHANGE_NS / 1000.0, gain, agc_gain, ($realtime - line_start) / 1000.0,
                   (step_before - line_start) / 1000.0));
    u_adc.enabled = 1'b0;
    wait_ns(20000.0);
    u_agc.second_step = 1'b0;
  endtask

  // ==========================================================================
  // L sync lock and carrier acquisition
  // ==========================================================================
  // Every L line carries its sync, so the detector must lock after the first
  // line's thresholds and eight hits, whatever the sound or the picture does,
  // and then hold through every line, the vertical interval included.  The
  // limit leaves two lines over that.  Lines are counted in samples taken
  // from the first, which lies on the leading edge of a line sync.  Each fall
  // fails on its own, so a case shows every drop.
  localparam real POLL_NS         = 2000.0;
  localparam int  SYNC_LOCK_LINES = 12;
  localparam int  FRAME_LINES     = 625;

  // The stimulus numbers frame lines from 0 at the first broad pulse, and
  // the standard from 1
  function automatic int frame_line(input real lines);
    return (info_start_line + int'($floor(lines))) % FRAME_LINES + 1;
  endfunction

  task automatic l_sync_lock(input string name);
    logic [15:0] status;
    int          errors_before;
    int          falls;
    real         lines;
    real         locked_at;
    bit          locked;
    bit          ever;
    bit          late;

    errors_before = checker_errors();
    start_case(name);
    locked    = 1'b0;
    ever      = 1'b0;
    late      = 1'b0;
    falls     = 0;
    lines     = 0.0;
    locked_at = 0.0;
    while (u_adc.next < u_adc.count) begin
      wait_ns(POLL_NS);
      read_register(REG_STATUS, status);
      lines = real'(u_adc.next) / real'(LINE_SAMPLES);
      if (status[SYNC_LOCK] && !locked) begin
        locked = 1'b1;
        if (ever) begin
          note($sformatf("%s: SYNC_LOCK set again %0.1f lines in (frame line %0d)", name, lines, frame_line(lines)));
        end else begin
          ever      = 1'b1;
          locked_at = lines;
          if (lines > real'(SYNC_LOCK_LINES))
            fail($sformatf("%s: SYNC_LOCK set %0.1f lines in, limit %0d", name, lines, SYNC_LOCK_LINES));
        end
      end
      if (!ever && !late && lines > real'(SYNC_LOCK_LINES)) begin
        late = 1'b1;
        fail($sformatf("%s: SYNC_LOCK not set after %0d lines", name, SYNC_LOCK_LINES));
      end
      if (locked && !status[SYNC_LOCK]) begin
        locked = 1'b0;
        falls++;
        fail($sformatf("%s: SYNC_LOCK fell %0.1f lines in (frame line %0d), after it was set at %0.1f lines",
                       name, lines, frame_line(lines), locked_at));
      end
    end
    if (ever) note($sformatf("%s: SYNC_LOCK set %0.1f lines in (frame line %0d), %0d falls in %0.1f lines",
                             name, locked_at, frame_line(locked_at), falls, lines));
    else      note($sformatf("%s: SYNC_LOCK never set in %0.1f lines", name, lines));
    finish_case(name, errors_before);
  endtask

  // Acquisition starts at the sync lock, whose first window measures only
  // the level.  Four more windows with abs(fd) < 8192 end it, so lock comes
  // at the fourth line start or later, less than 2,690 Hz off the carrier at
  // the lowest level, and within 40 lines.  A lock more than half a line
  // frequency off is false and must drop after 8 windows in tracking.  The
  // 16 lines allowed to settle within 100 Hz are the testbench's own bound.
  // The case stops once CARRIER_FREQ has settled and SYNC_LOCK has held for
  // 24 line starts, 8 more than an unlock takes, so its outputs are compared
  // only that far.
  localparam real CARRIER_LSB_HZ     = 13.5e6 / 4194304.0;
  localparam int  ACQUIRE_WINDOWS    = 4;
  localparam int  CARRIER_LOCK_LINES = 40;
  localparam real LOCK_ERROR_HZ      = 2690.0;
  localparam real FALSE_LOCK_HZ      = 7812.5;
  localparam int  FALSE_LOCK_LINES   = 9;
  localparam real SETTLED_HZ         = 100.0;
  localparam int  SETTLE_LINES       = 16;
  localparam int  SYNC_HOLD_LINES    = 24;

  function automatic real carrier_error(input logic [15:0] word);
    return real'($signed(word)) * CARRIER_LSB_HZ - real'(info_carrier_error_hz);
  endfunction

  task automatic l_acquisition(input string name);
    logic [15:0] status;
    logic [15:0] count;
    logic [15:0] word;
    int          errors_before;
    int          lines;
    int          sync_line;
    int          acquire_line;
    int          lock_line;
    int          false_line;
    real         error;
    real         lock_error;
    bit          synced;
    bit          sync_lost;
    bit          early;
    bit          locked;
    bit          false_lock;
    bit          held;
    bit          true_lock;
    bit          settled;
    bit          stopped;

    errors_before = checker_errors();
    start_case(name);
    {synced, sync_lost, early, locked, false_lock, held, true_lock, settled, stopped} = '0;
    sync_line    = 0;
    acquire_line = 0;
    lock_line    = 0;
    false_line   = 0;
    lines        = 0;
    error        = 0.0;
    lock_error   = 0.0;
    while (!(settled && lines - sync_line >= SYNC_HOLD_LINES) && !stopped && u_adc.next < u_adc.count) begin
      wait_ns(POLL_NS);
      read_register(REG_STATUS, status);
      read_register(REG_LINE_COUNT, count);
      lines = int'(count);

      // Sync lock, held once set
      if (status[SYNC_LOCK] && !synced) begin
        synced       = 1'b1;
        sync_line    = lines;
        acquire_line = lines;
      end
      if (synced && !status[SYNC_LOCK] && !sync_lost) begin
        sync_lost = 1'b1;
        fail($sformatf("%s: SYNC_LOCK fell %0d line starts after it was set", name, lines - sync_line));
      end
      if (!synced) begin
        if (status[CARRIER_LOCK] && !early) begin
          early = 1'b1;
          fail($sformatf("%s: CARRIER_LOCK set before SYNC_LOCK", name));
        end
        continue;
      end

      // Carrier lock and its frequency
      if (status[CARRIER_LOCK]) begin
        read_register(REG_CARRIER_FREQ, word);
        error = carrier_error(word);
        if (!locked) begin
          locked     = 1'b1;
          lock_line  = lines;
          lock_error = error;
          if (lines - acquire_line < ACQUIRE_WINDOWS)
            fail($sformatf("%s: CARRIER_LOCK set %0d line starts after acquisition began, expected %0d windows at least",
                           name, lines - acquire_line, ACQUIRE_WINDOWS));
          if (error > LOCK_ERROR_HZ || error < -LOCK_ERROR_HZ)
            fail($sformatf("%s: CARRIER_FREQ %0.0f Hz off the carrier when CARRIER_LOCK was set, limit %0.0f Hz",
                           name, error, LOCK_ERROR_HZ));
        end
        if (error > FALSE_LOCK_HZ || error < -FALSE_LOCK_HZ) begin
          if (!false_lock) false_line = lines;
          false_lock = 1'b1;
          if (lines - false_line > FALSE_LOCK_LINES && !held) begin
            held = 1'b1;
            fail($sformatf("%s: CARRIER_LOCK held for %0d line starts %0.0f Hz off the carrier, a false lock must drop after 8 windows",
                           name, lines - false_line, error));
          end
        end else begin
          false_lock = 1'b0;
          true_lock  = 1'b1;
        end
        if (error <= SETTLED_HZ && error >= -SETTLED_HZ) begin
          settled = 1'b1;
        end else if (!settled && lines - lock_line > SETTLE_LINES) begin
          stopped = 1'b1;
          fail($sformatf("%s: CARRIER_FREQ %0.0f Hz off the carrier %0d line starts after CARRIER_LOCK was set, limit %0.0f Hz",
                         name, error, lines - lock_line, SETTLED_HZ));
        end
      end else if (locked) begin
        if (!false_lock)
          fail($sformatf("%s: CARRIER_LOCK fell %0.0f Hz off the carrier", name, error));
        locked       = 1'b0;
        false_lock   = 1'b0;
        acquire_line = lines;
      end
      if (!true_lock && !stopped && lines - sync_line > CARRIER_LOCK_LINES) begin
        stopped = 1'b1;
        fail($sformatf("%s: no CARRIER_LOCK within %0.0f Hz of the carrier %0d lines after SYNC_LOCK",
                       name, FALSE_LOCK_HZ, CARRIER_LOCK_LINES));
      end
    end
    if (!synced)
      fail($sformatf("%s: SYNC_LOCK never set", name));
    else if (!settled && !stopped)
      fail($sformatf("%s: the case ended %0d line starts after SYNC_LOCK with CARRIER_FREQ %0.0f Hz off the carrier",
                     name, lines - sync_line, error));
    else if (settled && lines - sync_line < SYNC_HOLD_LINES)
      fail($sformatf("%s: the case ended %0d line starts after SYNC_LOCK, short of %0d", name, lines - sync_line, SYNC_HOLD_LINES));
    note($sformatf("%s: SYNC_LOCK at line start %0d, CARRIER_LOCK %0d later %0.0f Hz off, %0.0f Hz off at line start %0d",
                   name, sync_line, lock_line - sync_line, lock_error, error, lines));

    u_cvbs.checking      = 1'b0;
    u_audio.checking     = 1'b0;
    u_agc.checking       = 1'b0;
    u_cvbs.gaps_allowed  = 1'b1;
    u_audio.gaps_allowed = 1'b1;
    u_adc.enabled        = 1'b0;
    note($sformatf("%s: stopped after %0d samples, %0d CVBS words, %0d audio frames, %0d agc updates compared, %0d errors",
                   name, u_adc.next, u_cvbs.words, u_audio.frames, u_agc.position, checker_errors() - errors_before));
    u_cvbs.words   = 0;
    u_audio.frames = 0;
  endtask

  // ==========================================================================
  // Carrier acquisition
  // ==========================================================================
  // The loop acquires only on the training windows of a locked sync detector,
  // so the 40 lines to CARRIER_LOCK count from the line start at which
  // SYNC_LOCK is first read, by LINE_COUNT.  Acquisition ends only below the
  // lock threshold, which lies under half the line frequency, so a lock is
  // never false at any carrier offset and CARRIER_LOCK must not fall once
  // set.  The case stops 16 line starts after CARRIER_LOCK, twice the 8
  // windows that a drop takes, and CARRIER_FREQ must then lie within 100 Hz
  // of the carrier.  A case with an ADC offset that appears after lock plays
  // to its end instead, and CARRIER_LOCK must be set when the offset arrives.
  // The outputs are compared with the model up to there.
  localparam int ACQUIRE_HOLD_LINES = 16;

  task automatic carrier_acquisition(input string name);
    logic [15:0] status;
    logic [15:0] count;
    logic [15:0] word;
    int          errors_before;
    int          lines;
    int          sync_line;
    int          lock_line;
    int          step_line;
    real         error;
    real         lock_error;
    string       since_step;
    bit          synced;
    bit          sync_lost;
    bit          locked;
    bit          stepped;
    bit          ended;
    bit          done;

    errors_before = checker_errors();
    start_case(name);
    {synced, sync_lost, locked, stepped, ended, done} = '0;
    sync_line  = 0;
    lock_line  = 0;
    step_line  = 0;
    lines      = 0;
    error      = 0.0;
    lock_error = 0.0;
    since_step = "";
    while (!done && !ended) begin
      wait_ns(POLL_NS);
      ended = u_adc.next >= u_adc.count;
      read_register(REG_STATUS, status);
      read_register(REG_LINE_COUNT, count);
      lines = int'(count);

      // Offset arrival, after lock
      if (info_dc_step_sample >= 0 && !stepped && u_adc.next >= info_dc_step_sample) begin
        stepped   = 1'b1;
        step_line = lines;
        if (!locked && !status[CARRIER_LOCK])
          fail($sformatf("%s: the ADC offset arrived at line start %0d, before CARRIER_LOCK", name, lines));
      end
      if (stepped) since_step = $sformatf(", %0d after the ADC offset", lines - step_line);
      if (!synced && !status[SYNC_LOCK]) continue;

      // Sync lock, held once set
      if (!synced) begin
        synced    = 1'b1;
        sync_line = lines;
      end
      if (!status[SYNC_LOCK] && !sync_lost) begin
        sync_lost = 1'b1;
        fail($sformatf("%s: SYNC_LOCK fell %0d line starts after it was set", name, lines - sync_line));
      end

      // Carrier lock within 40 lines, held
      if (status[CARRIER_LOCK] && !locked) begin
        locked    = 1'b1;
        lock_line = lines;
        read_register(REG_CARRIER_FREQ, word);
        lock_error = carrier_error(word);
      end
      if (!locked && lines - sync_line > CARRIER_LOCK_LINES) begin
        done = 1'b1;
        read_register(REG_CARRIER_FREQ, word);
        fail($sformatf("%s: no CARRIER_LOCK %0d line starts after SYNC_LOCK, limit %0d, CARRIER_FREQ %0.0f Hz off the carrier",
                       name, lines - sync_line, CARRIER_LOCK_LINES, carrier_error(word)));
      end
      if (locked && !status[CARRIER_LOCK]) begin
        done = 1'b1;
        read_register(REG_CARRIER_FREQ, word);
        fail($sformatf("%s: CARRIER_LOCK fell %0d line starts after it was set%s, CARRIER_FREQ %0.0f Hz off the carrier",
                       name, lines - lock_line, since_step, carrier_error(word)));
      end

      // Frequency at the end
      if (locked && !done && (info_dc_step_sample >= 0 ? ended : lines - lock_line >= ACQUIRE_HOLD_LINES)) begin
        done = 1'b1;
        read_register(REG_CARRIER_FREQ, word);
        error = carrier_error(word);
        if (error > SETTLED_HZ || error < -SETTLED_HZ)
          fail($sformatf("%s: CARRIER_FREQ %0.0f Hz off the carrier %0d line starts after CARRIER_LOCK%s, limit %0.0f Hz",
                         name, error, lines - lock_line, since_step, SETTLED_HZ));
      end
    end
    if (!synced)
      fail($sformatf("%s: SYNC_LOCK never set", name));
    else if (!done)
      fail($sformatf("%s: the case ended %0d line starts after SYNC_LOCK, before its checks were decided",
                     name, lines - sync_line));
    else if (info_dc_step_sample >= 0 && !stepped)
      fail($sformatf("%s: the case stopped before its ADC offset arrived", name));
    if (locked)
      note($sformatf("%s: SYNC_LOCK at line start %0d, CARRIER_LOCK %0d later %0.0f Hz off, %0.0f Hz off at line start %0d%s",
                     name, sync_line, lock_line - sync_line, lock_error, error, lines,
                     stepped ? $sformatf(", ADC offset at line start %0d", step_line) : ""));

    u_cvbs.checking      = 1'b0;
    u_audio.checking     = 1'b0;
    u_agc.checking       = 1'b0;
    u_cvbs.gaps_allowed  = 1'b1;
    u_audio.gaps_allowed = 1'b1;
    u_adc.enabled        = 1'b0;
    note($sformatf("%s: stopped after %0d samples, %0d CVBS words, %0d audio frames, %0d agc updates compared, %0d errors",
                   name, u_adc.next, u_cvbs.words, u_audio.frames, u_agc.position, checker_errors() - errors_before));
    u_cvbs.words   = 0;
    u_audio.frames = 0;
  endtask

  // ==========================================================================
  // I/Q estimator on a picture
  // ==========================================================================
  // The capture ranges lie on the sync tip and the back porch, so the picture
  // cannot move the weight.  Each load must come closer to the correcting
  // weight of the stimulus's imbalance than the one before, starting from 0,
  // until it lies within 328 LSBs (-40 dB), and it must stay there.
  localparam real WEIGHT_POLL_NS = 8000.0;
  localparam real WEIGHT_LIMIT   = 328.0;
  localparam int  WEIGHT_LOADS   = 3;

  task automatic read_weight(output logic [15:0] real_part, output logic [15:0] imaginary);
    logic [15:0] again;
    read_register(REG_IQ_WEIGHT_RE, real_part);
    read_register(REG_IQ_WEIGHT_IM, imaginary);
    read_register(REG_IQ_WEIGHT_RE, again);
    if (again != real_part) begin
      real_part = again;
      read_register(REG_IQ_WEIGHT_IM, imaginary);
    end
  endtask

  function automatic real weight_error(input logic [15:0] real_part, input logic [15:0] imaginary);
    real dx;
    real dy;
    dx = real'($signed(real_part)) - real'(info_ideal_re);
    dy = real'($signed(imaginary)) - real'(info_ideal_im);
    return $sqrt(dx * dx + dy * dy);
  endfunction

  function automatic string complex_text(input int real_part, input int imaginary);
    return $sformatf("%0d %s %0dj", real_part, (imaginary < 0) ? "-" : "+", (imaginary < 0) ? -imaginary : imaginary);
  endfunction

  task automatic weight_approach(input string name);
    logic [15:0] real_part;
    logic [15:0] imaginary;
    logic [15:0] last_real;
    logic [15:0] last_imaginary;
    int          errors_before;
    int          loads;
    real         error;
    real         last_error;

    errors_before  = checker_errors();
    start_case(name);
    loads          = 0;
    last_real      = 16'h0000;
    last_imaginary = 16'h0000;
    last_error     = weight_error(last_real, last_imaginary);
    while (u_adc.next < u_adc.count) begin
      wait_ns(WEIGHT_POLL_NS);
      read_weight(real_part, imaginary);
      if (real_part == last_real && imaginary == last_imaginary) continue;
      loads++;
      error = weight_error(real_part, imaginary);
      note($sformatf("%s: IQ_WEIGHT %s at line %0.1f, %0.0f LSBs from %s", name,
                     complex_text($signed(real_part), $signed(imaginary)), real'(u_adc.next) / real'(LINE_SAMPLES),
                     error, complex_text(info_ideal_re, info_ideal_im)));
      if (last_error > WEIGHT_LIMIT && error >= last_error)
        fail($sformatf("%s: IQ_WEIGHT load %0d moved from %0.0f to %0.0f LSBs off the correcting weight",
                       name, loads, last_error, error));
      else if (last_error <= WEIGHT_LIMIT && error > WEIGHT_LIMIT)
        fail($sformatf("%s: IQ_WEIGHT load %0d left the %0.0f LSB limit at %0.0f LSBs off the correcting weight",
                       name, loads, WEIGHT_LIMIT, error));
      last_real      = real_part;
      last_imaginary = imaginary;
      last_error     = error;
    end
    if (loads < WEIGHT_LOADS)
      fail($sformatf("%s: %0d IQ_WEIGHT loads, expected %0d at least", name, loads, WEIGHT_LOADS));
    finish_case(name, errors_before);
  endtask

  task automatic run_signals();
    power_up();
    run_case("mirror_bg");
    weight_approach("mirror_grey");
    run_case("vertical");
    carrier_acquisition("image_bg");
    carrier_acquisition("image_l");
    carrier_acquisition("offset_dk");
    carrier_acquisition("offset_bg");
    carrier_acquisition("offset_step_bg");
    carrier_acquisition("offset_step_dk");
  endtask

  // ==========================================================================
  // Run: ppm
  // ==========================================================================
  // At 200 ppm the CVBS fill drifts by only a few words in a run this
  // short, so each direction starts with a quarter of the run far off
  // nominal (+3000 ppm, about 40 words, then -6000 ppm, about 80 words),
  // which moves the fill out of the slip band without reaching empty or
  // full, so that vid_out must slip in every line.
  task automatic run_ppm();
    real quarter_ns;

    load_case("workload");
    ppm_vid = 3000.0;
    ppm_aud = 200.0;
    power_up();
    apply_case_registers();
    start_traffic();
    trim_watch = 1'b1;
    fork
      watch_trim();
    join_none
    quarter_ns = real'(u_adc.count) * ADC_PERIOD_NS / 4.0;
    wait_output_started(200.0);
    wait_ns(quarter_ns - 20000.0);
    ppm_vid = 200.0;
    wait_ns(quarter_ns);
    ppm_vid = -6000.0;
    ppm_aud = -200.0;
    wait_ns(quarter_ns);
    ppm_vid = -200.0;
    drain_outputs(60.0);
    trim_watch = 1'b0;
    check_all_delivered("ppm");
    check_slip_count("ppm");
    u_registers.write(REG_CVBS_SLIP, 16'h0001);
    expect_register(REG_CVBS_SLIP, 16'h0000, "CVBS_SLIP after a write");
    if (u_cvbs.repeats == 0 || u_cvbs.skips == 0)
      fail($sformatf("rate slip not exercised: %0d repeats, %0d skips", u_cvbs.repeats, u_cvbs.skips));
    note($sformatf("%0d repeats and %0d skips of CVBS words, %0d audio frames, AUD_TRIM 0x%04h",
                   u_cvbs.repeats, u_cvbs.skips, u_audio.frames, trim_value));
  endtask

  // ==========================================================================
  // Run: trim
  // ==========================================================================
  // With clk_aud 8000 ppm slow each frame waits about 19 clk_dsp cycles
  // longer than the one before, so the block mean rises by about 155 cycles
  // per block and leaves the dead band after a few blocks.  The first trim
  // is then at most half of one block's rise, and the trim must follow the
  // mean upwards once per block of eight reads until it reaches its limit.
  // The audio frames depend on the trim steps from the first one on, so
  // from there they are checked for level.  The run takes the first 22
  // lines of the workload case, about 65 frames.
  localparam int TRIM_LIMIT     = 368;
  localparam int TRIM_BLOCK     = 8;
  localparam int TRIM_FIRST_MAX = 80;

  task automatic run_trim();
    int spacing;
    int rises;

    load_case("workload", 22 * LINE_SAMPLES);
    ppm_aud = -8000.0;
    power_up();
    apply_case_registers();
    start_traffic();
    trim_watch = 1'b1;
    fork
      watch_trim();
    join_none
    wait_output_started(200.0);
    drain_outputs(60.0);
    trim_watch = 1'b0;

    if (u_cvbs.words < u_adc.count / 2 - 2000)
      fail($sformatf("trim: only %0d CVBS words compared", u_cvbs.words));

    rises = 0;
    for (int k = 0; k < trim_changes; k++) begin
      note($sformatf("AUD_TRIM %0d after %0d frames", $signed(trim_history[k]), trim_strobes[k]));
      if ($signed(trim_history[k]) < 1 || $signed(trim_history[k]) > TRIM_LIMIT)
        fail($sformatf("AUD_TRIM %0d with clk_aud slow, expected 1 to %0d", $signed(trim_history[k]), TRIM_LIMIT));
      if (k == 0 && $signed(trim_history[k]) > TRIM_FIRST_MAX)
        fail($sformatf("first AUD_TRIM %0d, expected at most %0d", $signed(trim_history[k]), TRIM_FIRST_MAX));
      if (k == 0) continue;
      rises++;
      if ($signed(trim_history[k]) <= $signed(trim_history[k-1]))
        fail($sformatf("AUD_TRIM fell from %0d to %0d while the latency grew", $signed(trim_history[k-1]), $signed(trim_history[k])));
      // A poll may see a strobe either side of the block's last read
      spacing = trim_strobes[k] - trim_strobes[k-1];
      if (spacing < TRIM_BLOCK - 1 || spacing > TRIM_BLOCK + 1)
        fail($sformatf("AUD_TRIM changed %0d frames after its previous change, expected once per block of %0d", spacing, TRIM_BLOCK));
    end
    if (trim_changes == 0) fail("AUD_TRIM stayed 0 with clk_aud 8000 ppm slow");
    else if (trim_value != 16'(TRIM_LIMIT) && rises < 3)
      fail($sformatf("AUD_TRIM rose %0d times to %0d, short of its limit", rises, $signed(trim_value)));
  endtask

  // ==========================================================================
  // Run: fifo_limits
  // ==========================================================================
  task automatic run_fifo_limits();
    logic [15:0] value;
    int          dropped;
    int          gaps;
    int          missing;
    int          offered;
    longint      cycles;
    int          least;

    load_case("workload");
    power_up();
    apply_case_registers();
    start_traffic();
    wait_output_started(200.0);
    wait_audio_started(300.0);
    wait_ns(5000.0);

    // CVBS overflow: clk_vid is held with its valid flag high until the FIFO
    // is full and words are discarded.  The samples are then stopped and the
    // clock released, so the FIFO drains in order, shows one block of
    // discarded words and runs empty.
    u_cvbs.gaps_allowed  = 1'b1;
    u_audio.gaps_allowed = 1'b1;
    dropped = u_cvbs.dropped;
    gaps    = u_cvbs.underflows;
    missing = u_audio.underflows;
    halt_clock(DOMAIN_VID);
    u_cvbs.jump_expected = 1'b1;
    wait_ns(30000.0);
    random_phase(DOMAIN_ADC);
    set_valid(DOMAIN_ADC, 1'b0);
    wait_ns(3000.0);
    set_run(DOMAIN_VID, 1'b1);
    wait_ns(30000.0);
    if (cvbs_valid) fail("cvbs_valid high with the CVBS FIFO empty");

    // Underflow: the same stop of the samples has emptied both output
    // FIFOs.  The outputs restart by their start rules, and the first new
    // CVBS word shows the discarded block.
    if (u_cvbs.underflows == gaps) fail("the CVBS FIFO never ran empty");
    if (u_audio.underflows == missing) fail("the audio FIFO never ran empty");
    random_phase(DOMAIN_ADC);
    set_valid(DOMAIN_ADC, 1'b1);
    wait_ns(60000.0);
    if (!cvbs_valid) fail("CVBS output did not restart after the underflow");
    if (u_audio.spacing > AUDIO_FRAME_CYCLES) fail("audio output did not restart after the underflow");
    read_register(REG_CVBS_DROP, value);
    if (value == 0) fail("CVBS_DROP did not count the overflow");
    if (u_cvbs.jump_expected) fail("the output showed no discarded words after the overflow");
    if (int'(value) != u_cvbs.dropped - dropped)
      fail($sformatf("CVBS_DROP reads %0d, the output misses %0d words", value, u_cvbs.dropped - dropped));
    note($sformatf("CVBS overflow: CVBS_DROP %0d, %0d words missing from the output", value, u_cvbs.dropped - dropped));
    u_cvbs.jump_expected = 1'b0;
    u_registers.write(REG_CVBS_DROP, 16'h0000);
    expect_register(REG_CVBS_DROP, 16'h0000, "CVBS_DROP after a write");
    expect_register(REG_AUD_DROP, 16'h0000, "AUD_DROP after an underflow");
    expect_register(REG_ADC_DROP, 16'h0000, "ADC_DROP before the overflow");

    // ADC overflow: only a clk_adc faster than clk_dsp can fill the FIFO,
    // because the dsp side reads one sample per cycle.  150 MHz for 20 us.
    u_cvbs.checking  = 1'b0;
    u_audio.checking = 1'b0;
    u_agc.checking   = 1'b0;
    offered = u_adc.next;
    cycles  = dsp_cycles;
    ppm_adc        = (150.0 / 54.0 - 1.0) * 1.0e6;
    u_adc.drive_ns = 0.3 * domain_period(DOMAIN_ADC);
    wait_ns(20000.0);
    ppm_adc        = 0.0;
    wait_ns(100.0);
    u_adc.drive_ns = 0.3 * ADC_PERIOD_NS;
    offered = u_adc.next - offered;
    cycles  = dsp_cycles - cycles;
    wait_ns(2000.0);
    read_register(REG_ADC_DROP, value);
    if (value == 0) fail("ADC_DROP did not count the refused samples");
    if (int'(value) >= offered) fail($sformatf("ADC_DROP %0d of %0d samples offered", value, offered));
    // The read side takes one sample in every second cycle and the FIFO
    // holds 256, so the refused count follows from the offered samples and
    // the cycles.  A few words of slack cover the pointer synchronizers.
    least = offered - int'(cycles / 2) - 256;
    if (int'(value) < least - 4 || int'(value) > least + 16)
      fail($sformatf("ADC_DROP %0d, expected %0d to %0d for %0d samples in %0d cycles",
                     value, least - 4, least + 16, offered, cycles));
    note($sformatf("ADC overflow: ADC_DROP %0d of %0d samples offered at 150 MHz", value, offered));
    u_registers.write(REG_ADC_DROP, 16'h0000);
    expect_register(REG_ADC_DROP, 16'h0000, "ADC_DROP after a write");
    u_adc.enabled = 1'b0;
  endtask

  // ==========================================================================
  // Run: fifo_rates
  // ==========================================================================
  // clk_vid and clk_aud run so far off nominal that the slips and the trim
  // cannot follow, so the CVBS and audio FIFOs overflow and run empty.  The
  // two output domains are driven side by side, the video while clk_aud is
  // held.
  localparam real VID_FAST_PPM   = 30000.0;
  localparam real VID_SLOW_PPM   = -10000.0;
  localparam real AUD_FAST_PPM   = 7.0e6;
  localparam real AUD_HOLD_NS    = 5.5e6;
  localparam real AUD_NOMINAL_NS = 250000.0;
  localparam real RECOVERY_NS    = 300000.0;

  task automatic wait_cvbs_valid(input string what);
    real start;
    start = $realtime;
    while (!cvbs_valid && $realtime - start < 20000.0) wait_ns(50.0);
    if (!cvbs_valid) fail($sformatf("CVBS output did not start again %s", what));
  endtask

  task automatic cvbs_rates();
    logic [15:0] drops;
    logic [15:0] slips;
    int          underflows;
    int          events;
    real         start;

    // Underflow: 3% fast, one repeat per line cannot hold the fill, so the
    // FIFO runs empty again and again.  No word may be lost.  After the
    // third underflow clk_vid returns to nominal, and the output must start
    // again at 64 words and then run without a gap.
    underflows = u_cvbs.underflows;
    ppm_vid    = VID_FAST_PPM;
    start      = $realtime;
    while (u_cvbs.underflows < underflows + 3 && $realtime - start < 1.0e6) wait_ns(50.0);
    ppm_vid = 0.0;
    if (u_cvbs.underflows < underflows + 3)
      fail($sformatf("%0d CVBS underflows in 1 ms with clk_vid %0.0f ppm fast", u_cvbs.underflows - underflows, VID_FAST_PPM));
    wait_cvbs_valid("at nominal clk_vid after the underflows");
    u_cvbs.gaps_allowed = 1'b0;
    wait_ns(RECOVERY_NS);
    expect_register(REG_CVBS_DROP, 16'h0000, "CVBS_DROP after the underflows");
    note($sformatf("CVBS underflow: %0d underflows with clk_vid %0.0f ppm fast, no word lost",
                   u_cvbs.underflows - underflows, VID_FAST_PPM));

    // Overflow: 1% slow fills the FIFO, and from then on a word that meets
    // the full FIFO is discarded while the output runs on without a gap.
    // The fill is inside the band here, so no slip is in flight when the
    // counters are cleared.
    u_registers.write(REG_CVBS_SLIP, 16'h0000);
    events = u_cvbs.dropped + u_cvbs.skips + u_cvbs.repeats;
    u_cvbs.drops_allowed = 1'b1;
    ppm_vid = VID_SLOW_PPM;
    drops   = 16'h0000;
    start   = $realtime;
    while (drops == 16'h0000 && $realtime - start < 3.0e6) begin
      wait_ns(20000.0);
      read_register(REG_CVBS_DROP, drops);
    end
    if (drops == 16'h0000) fail($sformatf("CVBS FIFO not full after 3 ms with clk_vid %0.0f ppm slow", VID_SLOW_PPM));
    wait_ns(400000.0);
    ppm_vid = 0.0;
    wait_ns(400000.0);

    // The samples pause, so the FIFO drains and every discarded, skipped or
    // repeated word has reached the output.  Each must be counted in
    // CVBS_DROP or CVBS_SLIP, which cannot tell a discarded sync-tip word
    // from a skipped one, so the sums are compared.
    u_cvbs.gaps_allowed = 1'b1;
    u_adc.enabled       = 1'b0;
    wait_ns(40000.0);
    if (cvbs_valid) fail("CVBS output still running 40 us after the samples paused");
    read_register(REG_CVBS_DROP, drops);
    read_register(REG_CVBS_SLIP, slips);
    events = u_cvbs.dropped + u_cvbs.skips + u_cvbs.repeats - events;
    if (int'(drops) + int'(slips) != events)
      fail($sformatf("CVBS_DROP %0d and CVBS_SLIP %0d, but the output shows %0d words missing or repeated",
                     drops, slips, events));
    note($sformatf("CVBS overflow: CVBS_DROP %0d, CVBS_SLIP %0d, %0d words missing or repeated at the output",
                   drops, slips, events));
    u_cvbs.drops_allowed = 1'b0;
    u_adc.enabled        = 1'b1;

    // Recovery: the output starts again at 64 words and runs without a gap
    wait_cvbs_valid("after the overflow");
    u_cvbs.gaps_allowed = 1'b0;
    wait_ns(RECOVERY_NS);
  endtask

  task automatic audio_rates();
    logic [15:0] drops;
    int          position;
    int          underflows;
    int          strobes;
    real         start;

    // Overflow: clk_aud stops with valid_clk_aud high just after a strobe,
    // so that no read is in flight, and the frames fill the FIFO in 5.3 ms.
    // The trim takes no step without a read.
    @(posedge aud_strobe);
    wait_edges(DOMAIN_AUD, 2);
    halt_clock(DOMAIN_AUD);
    position = u_audio.position[0];
    wait_ns(AUD_HOLD_NS);
    read_register(REG_AUD_DROP, drops);
    if (drops == 16'h0000) fail("AUD_DROP did not count the frames that met the full audio FIFO");
    expect_register(REG_AUD_TRIM, 16'h0000, "AUD_TRIM with no frame read");

    // clk_aud restarts at nominal.  The strobe keeps its spacing, the frames
    // held in the FIFO leave first, in order and each once, and after a
    // block of eight reads the trim stands at its limit.
    u_audio.jump_expected = 1'b1;
    u_audio.gaps_allowed  = 1'b0;
    set_run(DOMAIN_AUD, 1'b1);
    wait_ns(AUD_NOMINAL_NS);
    expect_register(REG_AUD_TRIM, 16'(TRIM_LIMIT), "AUD_TRIM with the audio FIFO full");

    // Drain: eight times nominal empties the FIFO, the frames written once
    // space was free following the held ones, and then it runs empty at
    // every frame
    u_audio.gaps_allowed = 1'b1;
    underflows = u_audio.underflows;
    ppm_aud    = AUD_FAST_PPM;
    start = $realtime;
    while (u_audio.underflows < underflows + 3 && $realtime - start < 2.0e6) wait_ns(200.0);
    ppm_aud = 0.0;
    if (u_audio.underflows < underflows + 3)
      fail($sformatf("%0d audio underflows in 2 ms with clk_aud eight times nominal", u_audio.underflows - underflows));
    if (u_audio.jump_expected)
      fail("the audio output showed no discarded frames after the overflow");
    else if (u_audio.jump_position - position != AUDIO_FIFO_FRAMES)
      fail($sformatf("%0d frames in order after the overflow, expected the %0d of a full FIFO",
                     u_audio.jump_position - position, AUDIO_FIFO_FRAMES));
    note($sformatf("audio overflow: AUD_DROP %0d after the hold, %0d frames in order after it, %0d underflows at eight times nominal",
                   drops, u_audio.jump_position - position, u_audio.underflows - underflows));

    // Recovery: at nominal clk_aud the output starts again by its start
    // rule and then strobes every 256 cycles
    strobes = u_audio.strobes;
    start   = $realtime;
    while (u_audio.strobes == strobes && $realtime - start < 100000.0) wait_ns(500.0);
    if (u_audio.strobes == strobes) fail("audio output did not start again at nominal clk_aud");
    u_audio.gaps_allowed = 1'b0;
    wait_ns(RECOVERY_NS);
  endtask

  task automatic run_fifo_rates();
    logic [15:0] drops;
    int          frames;

    load_case("fifo_rates");
    power_up();
    apply_case_registers();
    start_traffic(1'b0);
    wait_output_started(200.0);
    wait_audio_started(300.0);
    wait_ns(50000.0);

    fork
      cvbs_rates();
      audio_rates();
    join

    // Every frame of the case is either delivered or counted in AUD_DROP.
    // The trim moves the resampler phase by less than a frame over the run,
    // so the model's count may be one higher.
    drain_outputs(60.0);
    if (!u_cvbs.reached_end())
      fail($sformatf("fifo_rates: CVBS reached word %0d of %0d", u_cvbs.position[0], u_cvbs.count));
    if (u_agc.position != u_agc.count)
      fail($sformatf("fifo_rates: agc reached update %0d of %0d", u_agc.position, u_agc.count));
    read_register(REG_AUD_DROP, drops);
    frames = u_audio.strobes + int'(drops);
    if (frames < u_audio.count - 1 || frames > u_audio.count)
      fail($sformatf("%0d audio frames delivered and AUD_DROP %0d, the model gives %0d",
                     u_audio.strobes, drops, u_audio.count));
    note($sformatf("%0d audio frames delivered, AUD_DROP %0d, %0d in the model", u_audio.strobes, drops, u_audio.count));
    check_loop_state("fifo_rates");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  real watchdog_us;

  initial begin
    errors        = 0;
    run_dsp       = 1'b0;
    run_adc       = 1'b0;
    run_vid       = 1'b0;
    run_aud       = 1'b0;
    ppm_adc       = 0.0;
    ppm_vid       = 0.0;
    ppm_aud       = 0.0;
    rst_n         = 1'b0;
    valid_clk_adc = 1'b0;
    valid_clk_vid = 1'b0;
    valid_clk_aud = 1'b0;
    trim_watch    = 1'b0;
    trim_value    = 16'h0000;
    trim_changes  = 0;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", dsp_period_ns)) dsp_period_ns = DSP_PERIOD_NS;
    random_state = random_seed(seed, 1);
    run_dsp = 1'b1;
    $display("atvd_tb: test %s, seed %0d, clk_dsp %0.3f ns", test, seed, dsp_period_ns);

    case (test)
      "workload":               run_workload();
      "restart":                run_restart();
      "resets":                 run_resets();
      "chip_reset_adc_stopped": run_chip_reset_adc_stopped();
      "valid_glitch":           run_valid_glitch();
      "regs":                   run_regs();
      "standards":              run_standards();
      "signals":                run_signals();
      "trim":                   run_trim();
      "ppm":                    run_ppm();
      "fifo_limits":            run_fifo_limits();
      "fifo_rates":             run_fifo_rates();
      default:                  fail($sformatf("unknown test %s", test));
    endcase

    finish_run();
  end

  task automatic finish_run();
    int total;
    trim_watch = 1'b0;
    u_audio.check_level();
    total = errors + u_registers.errors + u_adc.errors + u_cvbs.errors + u_audio.errors + u_agc.errors;
    $display("atvd_tb: %0d clk_dsp cycles, %0d register transfers, %0d samples, %0d CVBS words, %0d audio frames, %0d agc updates",
             dsp_cycles, u_registers.transfers, u_adc.next, u_cvbs.words, u_audio.frames, u_agc.position);
    $display("atvd_tb: errors bench %0d registers %0d adc %0d cvbs %0d audio %0d agc %0d",
             errors, u_registers.errors, u_adc.errors, u_cvbs.errors, u_audio.errors, u_agc.errors);
    if (total == 0) $display("BENCH PASS");
    else            $display("BENCH FAIL %0d errors", total);
    $finish;
  endtask

  // Watchdog: each run has a bound in simulated time
  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    case (name)
      "workload":    watchdog_us = 3000.0;
      "restart":     watchdog_us = 600.0;
      "standards":   watchdog_us = 36000.0;
      "signals":     watchdog_us = 40000.0;
      "ppm":         watchdog_us = 3000.0;
      "trim":        watchdog_us = 3000.0;
      "fifo_rates":  watchdog_us = 12000.0;
      default:       watchdog_us = 2000.0;
    endcase
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL watchdog: run not finished after %0.0f us", watchdog_us);
    $finish;
  end

endmodule
