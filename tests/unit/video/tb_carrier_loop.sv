// ----------------------------------------------------------------------------
// tb_carrier_loop.sv
// Carrier loop against the model, with round-trip check
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_carrier_loop;

  localparam int DEPTH   = 1 << 17;
  localparam int WINDOWS = 1 << 12;

  logic clk = 1'b0;
  always #4.3475 clk = ~clk;

  logic               rst_n;
  logic               rst_keep_n;
  logic               dsp_quiesce;
  logic [2:0]         standard;
  logic               carrier_enable;
  logic               slot_valid;
  logic signed [15:0] slot_i;
  logic signed [15:0] slot_q;
  logic               flags_valid;
  logic               flag_window;
  logic               flag_line_start;
  logic               bb_valid;
  logic signed [15:0] bb_i;
  logic signed [15:0] bb_q;
  logic               bb_window;
  logic               bb_line_start;
  logic               carrier_lock;
  logic signed [23:0] carrier_freq;

  carrier_loop u_dut (.*);

  // ------------------------------------------------------------------------
  // Stimulus and expected data
  // ------------------------------------------------------------------------
  logic [43:0]  stim   [DEPTH];
  logic [56:0]  expected [DEPTH];
  logic [100:0] window_expected [WINDOWS];
  logic [10:0]  sine   [256];
  string        folder;
  int           window_count;
  bit           drop_wanted;
  int           round_trip_limit;
  int           errors;
  int           checked;

  // registered producer of the slot stream
  logic        next_valid;
  logic [34:0] next_data;
  logic        stim_window;
  logic        stim_line_start;
  int          cycle;

  always_ff @(posedge clk) begin
    slot_valid      <= next_valid;
    slot_i          <= next_valid ? next_data[15:0] : 16'(cycle * 2654435761);
    slot_q          <= next_valid ? next_data[31:16] : 16'(cycle * 40503);
    stim_window     <= next_data[32];
    stim_line_start <= next_data[33];
    carrier_enable  <= next_valid ? next_data[34] : carrier_enable;
  end

  // flags follow slot_valid by exactly three cycles
  logic [2:0] flag_delay_valid;
  logic [1:0] flag_delay_data [3];

  always_ff @(posedge clk) begin
    flag_delay_valid   <= {flag_delay_valid[1:0], slot_valid};
    flag_delay_data[0] <= {stim_line_start, stim_window};
    flag_delay_data[1] <= flag_delay_data[0];
    flag_delay_data[2] <= flag_delay_data[1];
  end

  assign flags_valid     = flag_delay_valid[2];
  assign flag_window     = flag_delay_valid[2] && flag_delay_data[2][0];
  assign flag_line_start = flag_delay_valid[2] && flag_delay_data[2][1];

  // ------------------------------------------------------------------------
  // Output comparison
  // ------------------------------------------------------------------------
  // Outputs count only while the region is out of reset, so a random start
  // adds none. The pull-back reaches the ports only through a lock-loss
  // decision, so the detector's fd, pull-back and lock-loss reading are also
  // compared with the model at every window end. The pull-back of a short
  // window is left out, because it holds the last product of an earlier
  // window there and acts on nothing.
  int   out_index;
  logic comparing;
  int   window_index;
  int   tracking_windows;
  int   pulled_windows;
  int   drops;
  int   pulled_drops;
  int   streak;
  int   streak_pulled;

  always_ff @(posedge clk) begin
    logic [100:0]       window_want;
    logic signed [23:0] want_fd;
    logic signed [31:0] want_pull;
    logic signed [23:0] want_track;
    // The detector takes its mode decision two cycles after the sample that
    // follows the window end, by which time that sample has been counted.
    if (rst_n && comparing && u_dut.u_freq_detect.decide_mode) begin
      window_want = window_expected[window_index];
      want_fd     = window_want[44:21];
      want_pull   = window_want[76:45];
      want_track  = window_want[100:77];
      if (window_index >= window_count || window_want[19:0] + 20'd2 != 20'(out_index)) begin
        errors++;
        if (errors < 10) begin
          $display("MISMATCH window decision at sample %0d: window %0d expected after sample %0d", out_index,
                   window_index, window_want[19:0]);
        end
      end else begin
        if (u_dut.u_freq_detect.fd !== want_fd || u_dut.u_freq_detect.pending_full !== window_want[20]) begin
          errors++;
          if (errors < 10) begin
            $display("MISMATCH window decision at sample %0d: fd %0d full %0d expected %0d %0d", out_index,
                     u_dut.u_freq_detect.fd, u_dut.u_freq_detect.pending_full, want_fd, window_want[20]);
          end
        end
        if (window_want[20] && (32'(u_dut.u_freq_detect.pull_term) !== want_pull
                                || u_dut.u_freq_detect.fd_track !== want_track)) begin
          errors++;
          if (errors < 10) begin
            $display("MISMATCH window decision at sample %0d: pull-back %0d fd_track %0d expected %0d %0d", out_index,
                     u_dut.u_freq_detect.pull_term, u_dut.u_freq_detect.fd_track, want_pull, want_track);
          end
        end
      end

      // full tracking windows, and the streaks of them that drop the lock
      if (u_dut.u_freq_detect.pending_full && u_dut.u_freq_detect.pending_active && carrier_lock) begin
        tracking_windows++;
        pulled_windows += int'(u_dut.u_freq_detect.pull_term != 0);
        if (u_dut.u_freq_detect.above_drop) begin
          streak++;
          streak_pulled += int'(u_dut.u_freq_detect.pull_term != 0);
          if (streak == 8) begin
            drops++;
            pulled_drops += int'(streak_pulled == 8);
            streak        = 0;
            streak_pulled = 0;
          end
        end else begin
          streak        = 0;
          streak_pulled = 0;
        end
      end
      window_index++;
    end
    if (rst_n && bb_valid && comparing) begin
      if ({bb_q, bb_i} !== expected[out_index][31:0]) begin
        errors++;
        if (errors < 10) begin
          $display("MISMATCH bb sample %0d: got %0d %0d expected %0d %0d", out_index, bb_i, bb_q,
                   $signed(expected[out_index][15:0]), $signed(expected[out_index][31:16]));
        end
      end
      if (out_index > 0) begin
        if ({carrier_lock, carrier_freq} !== expected[out_index-1][56:32]) begin
          errors++;
          if (errors < 10) begin
            $display("MISMATCH loop state after sample %0d: lock %0d freq %0d expected %0d %0d", out_index - 1,
                     carrier_lock, carrier_freq, expected[out_index-1][56], $signed(expected[out_index-1][55:32]));
          end
        end
      end
      checked++;
      out_index++;
    end
  end

  // ------------------------------------------------------------------------
  // Round trip: mixer input register to the cosine and sine of the new phase
  // ------------------------------------------------------------------------
  int          input_cycle;
  int          phase_cycle;
  logic [23:0] new_phase;
  logic        waiting;
  int          worst_round_trip;

  initial begin
    phase_cycle = -1;
    new_phase   = '0;
  end

  function automatic logic signed [11:0] table_sine(input logic [23:0] phase, input bit cosine_wanted);
    logic [1:0]         quadrant;
    logic [7:0]         index;
    logic signed [11:0] direct;
    logic signed [11:0] mirror;
    quadrant = phase[23:22];
    index    = phase[21:14];
    direct   = {1'b0, sine[index]};
    mirror   = {1'b0, sine[~index]};
    case ({cosine_wanted, quadrant})
      3'b000: return direct;
      3'b001: return mirror;
      3'b010: return -direct;
      3'b011: return -mirror;
      3'b100: return mirror;
      3'b101: return -direct;
      3'b110: return -mirror;
      default: return direct;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    logic pending;
    logic changed;
    pending = waiting;
    changed = (phase_cycle >= 0) || (u_dut.u_nco.phase != new_phase);
    cycle <= cycle + 1;
    if (pending && !dsp_quiesce && changed && phase_cycle < 0) begin
      phase_cycle <= cycle;
    end
    if (pending && !dsp_quiesce && changed && u_dut.u_nco.cosine == table_sine(u_dut.u_nco.phase, 1'b1)
        && u_dut.u_nco.sine == table_sine(u_dut.u_nco.phase, 1'b0)) begin
      pending = 1'b0;
      if (cycle - input_cycle > worst_round_trip) begin
        worst_round_trip <= cycle - input_cycle;
      end
      if (cycle - input_cycle > round_trip_limit) begin
        errors++;
        $display("ROUND TRIP: %0d cycles from the mixer input register (cycle %0d), limit %0d",
                 cycle - input_cycle, input_cycle, round_trip_limit);
      end
    end
    if (rst_n && u_dut.u_cmixer.input_valid && !dsp_quiesce) begin
      if (pending) begin
        errors++;
        $display("ROUND TRIP: sample at cycle %0d entered the mixer before the last correction reached the NCO", cycle);
      end
      pending = 1'b1;
      input_cycle <= cycle;
      phase_cycle <= -1;
      new_phase   <= u_dut.u_nco.phase;
    end
    waiting <= pending;
  end

  // flags must line up with the mixer output, as the loop relies on it
  always_ff @(posedge clk) begin
    if (rst_n && flags_valid !== u_dut.mix_valid) begin
      errors++;
      $display("FLAGS: flags_valid and the mixer output disagree at cycle %0d", cycle);
    end
  end

  // surviving state must hold while quiesced
  logic [23:0] held_freq;
  logic [23:0] held_phase;
  logic        held_lock;
  logic        quiesce_seen;

  logic quiesce_checked;
  logic quiesce_fault;

  assign quiesce_checked = dsp_quiesce || quiesce_fault;

  always_ff @(posedge clk) begin
    quiesce_seen <= quiesce_checked;
    if (quiesce_checked && quiesce_seen) begin
      if (carrier_freq !== held_freq || u_dut.u_nco.phase !== held_phase || carrier_lock !== held_lock) begin
        errors++;
        $display("QUIESCE: loop state changed at cycle %0d", cycle);
      end
    end
    held_freq  <= carrier_freq;
    held_phase <= u_dut.u_nco.phase;
    held_lock  <= carrier_lock;
  end

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------
  task automatic soft_reset();
    repeat (12) @(posedge clk);
    dsp_quiesce <= 1'b1;
    repeat (2) @(posedge clk);
    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    dsp_quiesce <= 1'b0;
  endtask

  initial begin
    int count;
    int fd;
    int code;
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case folder");
    end
    if (!$value$plusargs("round_trip_limit=%d", round_trip_limit)) begin
      round_trip_limit = 9;
    end
    $readmemh({folder, "/stim.hex"}, stim);
    $readmemh({folder, "/expect.hex"}, expected);
    $readmemh({folder, "/windows.hex"}, window_expected);
    $readmemh({folder, "/../nco_sine.hex"}, sine);
    fd = $fopen({folder, "/info"}, "r");
    if (fd == 0) begin
      $fatal(1, "no info file in %s", folder);
    end
    code = $fscanf(fd, "%d %d %d %d", standard, count, window_count, drop_wanted);
    $fclose(fd);
    if (code != 4 || count == 0 || count > DEPTH || window_count == 0 || window_count > WINDOWS) begin
      $fatal(1, "empty stimulus in %s", folder);
    end
    drop_wanted |= $test$plusargs("drop_wanted");

    rst_n           = 1'b0;
    rst_keep_n      = 1'b0;
    dsp_quiesce     = 1'b0;
    quiesce_fault   = 1'b0;
    next_valid      = 1'b0;
    next_data       = '0;
    errors          = 0;
    checked         = 0;
    out_index       = 0;
    window_index    = 0;
    tracking_windows = 0;
    pulled_windows  = 0;
    drops           = 0;
    pulled_drops    = 0;
    streak          = 0;
    streak_pulled   = 0;
    comparing       = 1'b1;
    cycle           = 0;
    waiting         = 1'b0;
    worst_round_trip = 0;
    repeat (5) @(posedge clk);
    rst_n      <= 1'b1;
    rst_keep_n <= 1'b1;
    repeat (5) @(posedge clk);

    for (int n = 0; n < count; n++) begin
      if (stim[n][35]) begin
        soft_reset();
      end
      next_valid <= 1'b1;
      next_data  <= stim[n][34:0];
      @(posedge clk);
      next_valid <= 1'b0;
      repeat (int'(stim[n][43:36]) - 1) @(posedge clk);
    end
    repeat (20) @(posedge clk);
    comparing <= 1'b0;
    if ({carrier_lock, carrier_freq} !== expected[count-1][56:32]) begin
      errors++;
      $display("MISMATCH final loop state: lock %0d freq %0d", carrier_lock, carrier_freq);
    end

    // quiesce with samples in flight: nothing that survives may move.
    // +quiesce_fault drops the DUT's quiesce halfway to show the check firing.
    dsp_quiesce <= 1'b1;
    for (int n = 0; n < 20; n++) begin
      if (n == 10 && $test$plusargs("quiesce_fault")) begin
        quiesce_fault <= 1'b1;
        dsp_quiesce   <= 1'b0;
      end
      next_valid <= 1'b1;
      next_data  <= {1'b1, 1'b0, 1'b1, stim[n][31:0]};
      @(posedge clk);
      next_valid <= 1'b0;
      repeat (7) @(posedge clk);
    end
    repeat (12) @(posedge clk);
    dsp_quiesce   <= 1'b0;
    quiesce_fault <= 1'b0;
    repeat (4) @(posedge clk);

    if (checked != count) begin
      errors++;
      $display("COUNT: %0d outputs for %0d inputs", checked, count);
    end
    if (window_index != window_count) begin
      errors++;
      $display("COUNT: %0d window ends for %0d expected", window_index, window_count);
    end

    // a step case must drop its false lock on windows that all carry a pull-back
    $display("PULL-BACK: %0d full tracking windows, %0d with a pull-back, %0d drops, %0d of them pulled back",
             tracking_windows, pulled_windows, drops, pulled_drops);
    if (drop_wanted && pulled_drops == 0) begin
      errors++;
      $display("DROP: no lock dropped on windows that all carry a pull-back");
    end
    $display("RESULT %s samples %0d worst_round_trip %0d errors %0d", folder, count, worst_round_trip, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
