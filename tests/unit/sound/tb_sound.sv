// ----------------------------------------------------------------------------
// tb_sound.sv
// Sound path against the reference model
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_sound;

  localparam int    MAX_SAMPLES   = 400000;
  localparam int    MAX_FRAMES    = 4000;
  localparam real   DSP_PER_AUD   = 115.0 / 12.288;
  localparam int    VISIBLE_DELAY = 28;
  localparam int    SEEN_DELAY    = 3;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  string     directory;
  string     trim_log;
  int        standard_code;
  int        samples;
  int        frames_expected;
  int        cycles_limit;
  int        ppm;
  int        start_delay;
  int        quiesce_start;
  int        quiesce_cycles;
  longint    aud_stop_at;
  int        aud_stop_cycles;
  int        reset_sample;
  int        reset_lead;
  int        frames_first;
  bit        zero_input;
  bit        no_underflow;
  bit        no_reads;

  initial begin
    if (!$value$plusargs("dir=%s", directory)) directory = "";
    if (!$value$plusargs("trim_log=%s", trim_log)) trim_log = "";
    if (!$value$plusargs("standard=%d", standard_code)) standard_code = 0;
    if (!$value$plusargs("samples=%d", samples)) samples = 0;
    if (!$value$plusargs("frames=%d", frames_expected)) frames_expected = 0;
    if (!$value$plusargs("cycles=%d", cycles_limit)) cycles_limit = 0;
    if (!$value$plusargs("ppm=%d", ppm)) ppm = 0;
    if (!$value$plusargs("start_delay=%d", start_delay)) start_delay = 200;
    if (!$value$plusargs("quiesce_start=%d", quiesce_start)) quiesce_start = -1;
    if (!$value$plusargs("quiesce_cycles=%d", quiesce_cycles)) quiesce_cycles = 0;
    if (!$value$plusargs("aud_stop_at=%d", aud_stop_at)) aud_stop_at = 0;
    if (!$value$plusargs("aud_stop_cycles=%d", aud_stop_cycles)) aud_stop_cycles = 0;
    if (!$value$plusargs("reset_sample=%d", reset_sample)) reset_sample = -1;
    if (!$value$plusargs("reset_lead=%d", reset_lead)) reset_lead = 0;
    if (!$value$plusargs("frames_first=%d", frames_first)) frames_first = 0;
    zero_input = $test$plusargs("zero_input");
    no_underflow = $test$plusargs("no_underflow");
    no_reads = $test$plusargs("no_reads");
  end

  // --------------------------------------------------------------------------
  // Clock, reset and DUT
  // --------------------------------------------------------------------------
  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               dsp_quiesce = 1'b0;
  logic               bb_valid = 1'b0;
  logic signed [15:0] bb_i = '0;
  logic signed [15:0] bb_q = '0;
  logic               aud_wr_valid;
  logic [31:0]        aud_wr_data;
  logic [8:0]         aud_wr_count = '0;
  logic               aud_wr_read_seen = 1'b0;
  logic signed [15:0] aud_trim;
  logic [2:0]         standard;

  always #4.3475 clk = ~clk;

  assign standard = 3'(standard_code);

  sound_path #(
    .TRIM_CENTRE (1900),
    .TRIM_BAND   (320)
  ) u_dut (
    .clk              (clk),
    .rst_sound_n      (rst_n),
    .rst_audio_n      (rst_n),
    .test_mode        (1'b0),
    .dsp_quiesce      (dsp_quiesce),
    .sound_enable     (1'b1),
    .standard         (standard),
    .bb_valid         (bb_valid),
    .bb_i             (bb_i),
    .bb_q             (bb_q),
    .aud_wr_valid     (aud_wr_valid),
    .aud_wr_data      (aud_wr_data),
    .aud_wr_count     (aud_wr_count),
    .aud_wr_read_seen (aud_wr_read_seen),
    .aud_trim         (aud_trim)
  );

  // --------------------------------------------------------------------------
  // Delay-line SRAM contents at power-up
  // --------------------------------------------------------------------------
  // The kit's memory model declares its array without a start value. A
  // random start in Verilator then gives every word the same value, and
  // Icarus leaves the words unknown. +sram_fill=random or +sram_fill=ones
  // writes each word and the output register of both macros before the
  // first clock edge.
  logic [31:0] fill_state;

  task automatic next_fill(input bit ones, output logic [31:0] value);
    fill_state = fill_state ^ (fill_state << 13);
    fill_state = fill_state ^ (fill_state >> 17);
    fill_state = fill_state ^ (fill_state << 5);
    value = ones ? '1 : fill_state;
  endtask

  initial begin
    string       fill;
    int          seed;
    bit          ones;
    logic [31:0] value;
    if (!$value$plusargs("sram_fill=%s", fill)) fill = "";
    if (!$value$plusargs("fill_seed=%d", seed)) seed = 1;
    fill_state = 32'h9E3779B9 ^ 32'(seed);
    ones = fill == "ones";
    if (fill == "random" || ones) begin
      for (int index = 0; index < 256; index++) begin
        next_fill(ones, value);
        u_dut.u_delay0.g_256x32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[index] = value;
        next_fill(ones, value);
        u_dut.u_delay1.g_256x32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[index] = value;
      end
      next_fill(ones, value);
      u_dut.u_delay0.g_256x32.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r = value;
      next_fill(ones, value);
      u_dut.u_delay1.g_256x32.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r = value;
    end else if (fill != "") begin
      $display("ERROR: unknown +sram_fill=%s", fill);
      $fatal(1);
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  logic [31:0] bb_word [MAX_SAMPLES];
  logic [7:0]  gap     [MAX_SAMPLES];
  logic [31:0] expected [MAX_FRAMES];
  longint      cycle = 0;
  int          errors = 0;
  int          sent = 0;
  int          wait_cycles = 0;
  bit          done_input = 1'b0;
  bit          reset_pending = 1'b0;
  longint      release_cycle = -1;
  longint      first_sample_cycle = -1;

  initial begin
    if (!zero_input) begin
      $readmemh({directory, "/bb.hex"}, bb_word);
      $readmemh({directory, "/gap.hex"}, gap);
      $readmemh({directory, "/expected.hex"}, expected);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Nominal 115/13.5 cycle slot spacing with jitter, never below 8
  real    slot_time = 0.0;
  longint slot_cycle = 0;

  function automatic int zero_gap(int index);
    longint next;
    slot_time = slot_time + 115.0 / 13.5;
    next = longint'($floor(slot_time + real'($urandom_range(0, 250)) / 100.0));
    if (next < slot_cycle + 8) begin
      next = slot_cycle + 8;
    end
    zero_gap = int'(next - slot_cycle);
    slot_cycle = next;
  endfunction

  // A mid-run reset is asserted with sample reset_sample - reset_lead and
  // released with reset_sample, which then arrives in the first cycle after
  // the release. The samples in between are presented and must be ignored.
  initial begin
    repeat (5) @(posedge clk);
    if (reset_sample >= 0 && (reset_lead < 1 || reset_lead > reset_sample)) begin
      $display("ERROR: +reset_lead=%0d does not fit +reset_sample=%0d", reset_lead, reset_sample);
      $fatal(1);
    end
    #1 rst_n = 1'b1;
    release_cycle = cycle;
    repeat (3) @(posedge clk);
    forever begin
      @(posedge clk);
      #1;
      if (wait_cycles <= 1 && !zero_input && reset_sample >= 0) begin
        if (rst_n && !reset_pending && sent == reset_sample - reset_lead) begin
          rst_n = 1'b0;
          reset_pending = 1'b1;
        end else if (!rst_n && sent == reset_sample) begin
          rst_n = 1'b1;
          release_cycle = cycle;
          first_sample_cycle = -1;
        end
      end
      if (wait_cycles > 1) begin
        wait_cycles = wait_cycles - 1;
        bb_valid = 1'b0;
      end else if (zero_input ? (cycles_limit == 0 || cycle < cycles_limit) : sent < samples) begin
        bb_valid = 1'b1;
        bb_i = zero_input ? 16'sd0 : bb_word[sent][15:0];
        bb_q = zero_input ? 16'sd0 : bb_word[sent][31:16];
        wait_cycles = zero_input ? zero_gap(sent) : int'(gap[sent]);
        sent = sent + 1;
        if (rst_n && first_sample_cycle < 0) begin
          first_sample_cycle = cycle;
        end
      end else begin
        bb_valid = 1'b0;
        done_input = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Quiesce window
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    #1;
    dsp_quiesce = quiesce_start >= 0 && cycle >= quiesce_start && cycle < quiesce_start + quiesce_cycles;
  end

  // --------------------------------------------------------------------------
  // Audio FIFO read side, behavioural
  // --------------------------------------------------------------------------
  // A clk_aud stop holds the reader in reset, and the write side discards.
  // On restart the reader takes the write pointer, which drops every unread
  // frame in one pointer step, and waits for the next frame.
  longint write_cycle [MAX_FRAMES * 64];
  int     writes = 0;
  int     reads = 0;
  int     underflows = 0;
  int     discarded = 0;
  int     seen_step = 0;
  real    next_read = -1.0;
  real    read_period;
  longint seen_at = -1;
  bit     reader_running = 1'b1;
  bit     reader_waiting = 1'b1;

  initial begin
    read_period = 256.0 * DSP_PER_AUD / (1.0 + real'(ppm) * 1.0e-6);
  end

  function automatic int visible(longint now);
    int count = 0;
    for (int index = writes - 1; index >= 0; index--) begin
      if (write_cycle[index] + VISIBLE_DELAY <= now) begin
        count = index + 1;
        break;
      end
    end
    return count;
  endfunction

  always @(posedge clk) begin
    #2;
    aud_wr_read_seen = (cycle == seen_at);
    if (aud_wr_read_seen) begin
      aud_wr_count = aud_wr_count - 9'(seen_step);
    end
    if (aud_stop_cycles > 0 && cycle == aud_stop_at) begin
      reader_running = 1'b0;
      next_read = -1.0;
    end
    if (aud_stop_cycles > 0 && cycle == aud_stop_at + aud_stop_cycles) begin
      reader_running = 1'b1;
      reader_waiting = 1'b1;
      if (writes > reads) begin
        seen_step = writes - reads;
        seen_at = cycle + SEEN_DELAY;
        reads = writes;
      end
    end
    if (aud_wr_valid) begin
      if (reader_running) begin
        write_cycle[writes] = cycle;
        writes = writes + 1;
        aud_wr_count = aud_wr_count + 9'd1;
        if (reader_waiting && !no_reads) begin
          next_read = real'(cycle + VISIBLE_DELAY) + real'(start_delay) * DSP_PER_AUD;
          reader_waiting = 1'b0;
        end
      end else begin
        discarded = discarded + 1;
      end
    end
    if (next_read >= 0.0 && real'(cycle) >= next_read) begin
      if (visible(cycle) > reads) begin
        reads = reads + 1;
        seen_step = 1;
        seen_at = cycle + SEEN_DELAY;
      end else if (!done_input) begin
        underflows = underflows + 1;
      end
      next_read = next_read + read_period;
    end
  end

  // --------------------------------------------------------------------------
  // Frame comparison
  // --------------------------------------------------------------------------
  // Output is judged only while rst_n is high. Frames before a mid-run reset
  // must be a prefix of the first segment's frames, and every frame after
  // it must follow from the samples taken after the release.
  int     frame_index = 0;
  int     compared = 0;
  int     dropped = 0;
  longint last_write = -1;
  longint longest_gap = 0;
  longint even_write = -1;
  longint frame_latency = -1;
  longint start_release = -1;
  longint start_sample = -1;
  bit     reset_taken = 1'b0;
  int     segment_end;

  assign segment_end = (reset_sample >= 0 && !reset_taken) ? frames_first : frames_expected;

  always @(posedge clk) begin
    if (reset_pending && !reset_taken && !rst_n) begin
      reset_taken = 1'b1;
      frame_index = frames_first;
      last_write = -1;
      start_release = -1;
      start_sample = -1;
    end
    if (rst_n && u_dut.u_resampler.frame_valid) begin
      if (dsp_quiesce) begin
        dropped = dropped + 1;
        frame_index = frame_index + 1;
      end
    end
    if (rst_n && u_dut.u_channel.resampler_start) begin
      even_write = cycle;
    end
    if (rst_n && aud_wr_valid) begin
      if (dsp_quiesce) begin
        $display("ERROR: frame written while dsp_quiesce is high at cycle %0d", cycle);
        errors = errors + 1;
      end
      if (start_release < 0) begin
        start_release = cycle - release_cycle;
        start_sample = cycle - first_sample_cycle;
      end
      if (frame_latency < 0) begin
        frame_latency = cycle - even_write;
      end else if (cycle - even_write != frame_latency) begin
        $display("ERROR: frame latency %0d, first was %0d", cycle - even_write, frame_latency);
        errors = errors + 1;
      end
      if (last_write >= 0 && cycle - last_write > longest_gap) begin
        longest_gap = cycle - last_write;
      end
      last_write = cycle;
      if (!zero_input) begin
        if (frame_index >= segment_end) begin
          $display("ERROR: frame %0d beyond the %0d expected", frame_index, segment_end);
          errors = errors + 1;
        end else if (aud_wr_data !== expected[frame_index]) begin
          if (errors < 10) begin
            $display("ERROR: frame %0d is %08x, expected %08x", frame_index, aud_wr_data,
                     expected[frame_index]);
          end
          errors = errors + 1;
        end
        compared = compared + 1;
      end
      frame_index = frame_index + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Schedule assertions
  // --------------------------------------------------------------------------
  int accepted = 0;
  int produced = 0;

  // A sample produced but not taken before a reset is lost with it
  always @(posedge clk) begin
    if (!rst_n) begin
      accepted = 0;
      produced = 0;
    end else begin
      if ($isunknown(aud_wr_valid) || $isunknown(aud_trim) || $isunknown(u_dut.ram_enable)
          || $isunknown(u_dut.ram_write)) begin
        $display("ERROR: unknown control output at cycle %0d", cycle);
        errors = errors + 1;
      end
      if (u_dut.filter_enable != 2'b00 && u_dut.audio_enable != 2'b00) begin
        $display("ERROR: channel filter and resampler on the SRAM port at cycle %0d", cycle);
        errors = errors + 1;
      end
      if (u_dut.filter_request && u_dut.audio_request) begin
        $display("ERROR: channel filter and resampler on the multiplier at cycle %0d", cycle);
        errors = errors + 1;
      end
      if (u_dut.u_resampler.running && u_dut.u_channel.running) begin
        $display("ERROR: channel filter and resampler jobs overlap at cycle %0d", cycle);
        errors = errors + 1;
      end
      if (u_dut.u_resampler.accept) begin
        accepted = accepted + 1;
      end
      if (u_dut.audio_valid && u_dut.audio_carrier) begin
        produced = produced + 1;
        if (u_dut.u_resampler.ready) begin
          $display("ERROR: audio sample overwritten before the resampler took it at cycle %0d",
                   cycle);
          errors = errors + 1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Trim event log
  // --------------------------------------------------------------------------
  int          log_file = 0;
  logic [8:0]  logged_count = '0;
  logic signed [15:0] logged_trim = '0;
  int          trim_changes = 0;
  int          trim_peak = 0;

  initial begin
    if (trim_log != "") begin
      log_file = $fopen(trim_log, "w");
    end
  end

  always @(posedge clk) begin
    if (log_file != 0 && rst_n) begin
      if (aud_wr_valid || aud_wr_read_seen || aud_wr_count != logged_count) begin
        $fdisplay(log_file, "E %0d %0d %0d %0d", cycle, aud_wr_valid, aud_wr_read_seen, aud_wr_count);
        logged_count = aud_wr_count;
      end
    end
    if (rst_n && aud_trim != logged_trim) begin
      if (log_file != 0) begin
        $fdisplay(log_file, "T %0d %0d", cycle, aud_trim);
      end
      logged_trim = aud_trim;
      trim_changes = trim_changes + 1;
      if ((aud_trim < 0 ? -aud_trim : aud_trim) > trim_peak) begin
        trim_peak = aud_trim < 0 ? -aud_trim : aud_trim;
      end
    end
  end

  // --------------------------------------------------------------------------
  // End of run
  // --------------------------------------------------------------------------
  initial begin
    wait (done_input);
    repeat (3000) @(posedge clk);
    if (!zero_input && frame_index != frames_expected) begin
      $display("ERROR: frames up to %0d compared or dropped, %0d expected", frame_index,
               frames_expected);
      errors = errors + 1;
    end
    if (reset_sample >= 0 && !reset_taken) begin
      $display("ERROR: the mid-run reset was never applied");
      errors = errors + 1;
    end
    if (produced - accepted > 1 || accepted > produced) begin
      $display("ERROR: %0d audio samples produced, %0d taken", produced, accepted);
      errors = errors + 1;
    end
    if (no_underflow && underflows != 0) begin
      $display("ERROR: %0d audio FIFO underflows", underflows);
      errors = errors + 1;
    end
    if (log_file != 0) begin
      $fclose(log_file);
    end
    $display("RESULT frames=%0d compared=%0d dropped=%0d discarded=%0d latency=%0d longest_gap=%0d start_release=%0d start_sample=%0d underflows=%0d trim_changes=%0d trim_peak=%0d final_trim=%0d errors=%0d",
             frame_index, compared, dropped, discarded, frame_latency, longest_gap, start_release,
             start_sample, underflows, trim_changes, trim_peak, aud_trim, errors);
    if (errors != 0) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
