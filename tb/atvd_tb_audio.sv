// ----------------------------------------------------------------------------
// atvd_tb_audio.sv
// Audio output checker with frame spacing and restart
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module atvd_tb_audio #(
  parameter int FRAMES = 8192
) (
  input logic        clk_aud,
  input logic        rst_n,
  input logic        valid_clk_aud,
  input logic [15:0] aud_ch1,
  input logic [15:0] aud_ch2,
  input logic        aud_strobe
);

  import atvd_tb_pkg::*;

  localparam int CANDIDATES  = 256;
  localparam int FEW         = 4;
  localparam int BUFFER      = 64;
  localparam int LOOK_BEHIND = 2;
  localparam int LOOK_AHEAD  = 4;

  logic [31:0] expected [FRAMES];
  int          count;

  // Controls, set by the test
  bit          checking;
  bit          gaps_allowed;
  bit          soft_reset;
  bit          level_only;
  bit          jump_expected;
  bit          unsure;
  int          resync_range;

  // Results
  int          errors;
  int          frames;
  int          lost;
  int          repeated;
  int          dropped;
  int          missing_strobes;
  int          underflows;
  int          latency_worst;
  int          restarts;
  int          strobes;
  int          level_frames;
  int          jump_position;
  real         level_output;
  real         level_expected;

  // Comparison state
  int          position [CANDIDATES];
  int          candidates;
  bit          resync;
  int          resync_base;
  logic [31:0] buffer [BUFFER];
  int          buffered;
  bit          started;
  int          spacing;
  logic [31:0] frame_last;
  logic        strobe_last;
  bit          latency_armed;
  int          edges_since_return;

  initial begin
    count         = 0;
    checking      = 1'b0;
    gaps_allowed  = 1'b1;
    soft_reset    = 1'b0;
    level_only    = 1'b0;
    jump_expected = 1'b0;
    jump_position = -1;
    unsure        = 1'b0;
    strobe_last   = 1'b0;
    resync_range  = 64;
    clear_results();
    restart_sequence();
  end

  // Each kind of failure is shown a few times.  The kind is the message up
  // to its first colon, without digits.
  int shown [string];

  function automatic void fail(input string message);
    string kind;
    kind = "";
    for (int k = 0; k < message.len() && message[k] != ":"; k++) if (message[k] < "0" || message[k] > "9") kind = {kind, message.substr(k, k)};
    errors++;
    if (!shown.exists(kind)) shown[kind] = 0;
    shown[kind]++;
    if (shown[kind] <= 4) $display("BENCH FAIL audio: %s at %0t ps", message, $time);
  endfunction

  function automatic void clear_latency();
    latency_worst = 0;
    restarts      = 0;
  endfunction

  function automatic void clear_results();
    errors          = 0;
    frames          = 0;
    lost            = 0;
    repeated        = 0;
    dropped         = 0;
    missing_strobes = 0;
    underflows      = 0;
    latency_worst   = 0;
    restarts        = 0;
    strobes         = 0;
    level_frames    = 0;
    level_output    = 0.0;
    level_expected  = 0.0;
  endfunction

  function automatic void restart_sequence();
    position[0]   = 0;
    candidates    = 1;
    resync        = 1'b0;
    buffered      = 0;
    started       = 1'b0;
    latency_armed = 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Domain reset model
  // --------------------------------------------------------------------------
  // Outputs in reset are judged once the reset has acted, which at
  // power-up takes the first clock edges
  logic cause;
  int   release_edges;
  logic in_reset;
  int   reset_edges;
  bit   judged;

  initial reset_edges = 0;
  always @(posedge clk_aud) reset_edges = cause ? reset_edges + 1 : 0;
  assign judged = !in_reset || reset_edges > 3 || rst_n;

  assign cause    = !rst_n || !valid_clk_aud || soft_reset;
  assign in_reset = cause || (release_edges != RELEASE_EDGES);

  always @(posedge clk_aud or posedge cause) begin
    if (cause) begin
      release_edges <= 0;
    end else if (release_edges < RELEASE_EDGES) begin
      release_edges <= release_edges + 1;
    end
  end

  always @(posedge cause) begin
    #0.001;
    if ($realtime > 1.0 && (aud_strobe || aud_ch1 != 16'd0 || aud_ch2 != 16'd0)) fail("audio outputs did not fall to 0 with the domain reset");
    started = 1'b0;
    if (rst_n && !resync) begin_resync();
    else if (rst_n) buffered = 0;
  end

  always @(negedge cause) begin
    latency_armed      = 1'b1;
    edges_since_return = 0;
  end

  // --------------------------------------------------------------------------
  // Output sampling
  // --------------------------------------------------------------------------
  always @(posedge clk_aud) begin
    if (in_reset && judged && aud_strobe) fail("aud_strobe high while the clk_aud domain is in reset");
    if (in_reset && judged && (aud_ch1 != 16'd0 || aud_ch2 != 16'd0)) fail("aud_ch1 or aud_ch2 not 0 while the clk_aud domain is in reset");
    if (!aud_strobe && started && !in_reset && !unsure && {aud_ch2, aud_ch1} != frame_last) fail("audio frame changed without aud_strobe");
    frame_last = {aud_ch2, aud_ch1};
    if (aud_strobe && strobe_last) fail("aud_strobe longer than one cycle");
    strobe_last = aud_strobe;

    if (aud_strobe) begin
      strobes++;
      if (!started) begin
        started = 1'b1;
        if (latency_armed && rst_n) begin
          restarts++;
          if (edges_since_return > latency_worst) latency_worst = edges_since_return;
        end
        latency_armed = 1'b0;
      end else if (spacing != AUDIO_FRAME_CYCLES && !gaps_allowed) begin
        fail($sformatf("aud_strobe %0d clk_aud cycles after the previous one", spacing));
      end
      spacing = 1;
      if (checking && level_only) level({aud_ch2, aud_ch1});
      else if (checking) accept({aud_ch2, aud_ch1});
    end else if (started) begin
      spacing++;
      if (spacing == AUDIO_FRAME_CYCLES + 1 && !in_reset) begin
        underflows++;
        if (!gaps_allowed) begin
          missing_strobes++;
          fail("audio frame missing (aud_strobe not every 256 clk_aud cycles)");
        end
      end
    end

    if (latency_armed) edges_since_return++;
  end

  // --------------------------------------------------------------------------
  // Comparison
  // --------------------------------------------------------------------------
  function automatic void mismatch(input logic [31:0] frame);
    int p;
    p = position[0];
    if (p >= count) begin
      fail($sformatf("frame 0x%08h beyond the %0d expected frames", frame, count));
      lost++;
      return;
    end
    fail($sformatf("frame %0d: got 0x%08h, expected 0x%08h", p, frame, expected[p]));
    // Inside a run of equal values a wrong value, a missing one and a
    // repeat look alike, so a wrong value is assumed there
    if (p > 0 && p + 1 < count && frame == expected[p-1] && frame == expected[p+1]) begin
      lost++;
      position[0] = p + 1;
      return;
    end
    if (p + 1 < count && frame == expected[p+1]) begin
      lost++;
      position[0] = p + 2;
      return;
    end
    for (int d = 1; d <= LOOK_BEHIND; d++) begin
      if (p - d >= 0 && frame == expected[p-d]) begin
        repeated++;
        return;
      end
    end
    for (int d = 1; d <= LOOK_AHEAD; d++) begin
      if (p + d < count && frame == expected[p+d]) begin
        lost += d;
        position[0] = p + d + 1;
        return;
      end
    end
    lost++;
    position[0] = p + 1;
  endfunction

  // After a restart every position that matches the first frame is kept and
  // the list is narrowed frame by frame, because silent frames repeat
  function automatic void resync_failed();
    bit match;
    bit behind;
    behind = 1'b0;
    for (int j = 0; j < resync_base && !behind; j++) begin
      match = 1'b1;
      for (int k = 0; k < buffered && k < BUFFER && match; k++) if (j + k >= count || expected[j+k] != buffer[k]) match = 1'b0;
      if (match) behind = 1'b1;
    end
    if (behind) begin
      repeated += buffered;
      fail($sformatf("audio after restart repeats frames delivered before frame %0d", resync_base));
    end else begin
      lost += buffered;
      fail($sformatf("audio after restart matches no frame from %0d on (first 0x%08h)", resync_base, buffer[0]));
    end
    candidates  = 1;
    position[0] = resync_base;
    buffered    = 0;
  endfunction

  function automatic void resynchronize(input logic [31:0] frame);
    int last;
    int survivors;
    int lowest;

    if (buffered < BUFFER) buffer[buffered] = frame;
    buffered++;

    if (buffered == 1) begin
      last = resync_base + resync_range;
      if (last > count - 1) last = count - 1;
      candidates = 0;
      for (int j = resync_base; j <= last && candidates < CANDIDATES; j++) begin
        if (expected[j] == frame) begin
          position[candidates] = j + 1;
          candidates++;
        end
      end
    end else begin
      survivors = 0;
      for (int c = 0; c < candidates; c++) begin
        if (position[c] < count && expected[position[c]] == frame) begin
          position[survivors] = position[c] + 1;
          survivors++;
        end
      end
      candidates = survivors;
    end

    if (candidates == 0) begin
      resync_failed();
      return;
    end
    if (candidates <= FEW) begin
      lowest = position[0];
      for (int c = 1; c < candidates; c++) if (position[c] < lowest) lowest = position[c];
      dropped += lowest - buffered - resync_base;
      resync   = 1'b0;
      buffered = 0;
    end
  endfunction

  function automatic void begin_resync();
    resync      = 1'b1;
    resync_base = position[0];
    for (int c = 1; c < candidates; c++) if (position[c] < resync_base) resync_base = position[c];
    buffered    = 0;
  endfunction

  // After a trim step the frames are no longer bit-exact; their RMS level
  // is compared with the expected frames over the same stretch instead.
  function automatic void level(input logic [31:0] frame);
    real output_value;
    real expected_value;
    if (position[0] >= count) return;
    output_value   = real'($signed(frame[15:0]));
    expected_value = real'($signed(expected[position[0]][15:0]));
    level_output   += output_value * output_value;
    level_expected += expected_value * expected_value;
    level_frames++;
    position[0]++;
    frames++;
  endfunction

  function automatic void check_level();
    real ratio;
    if (level_frames == 0) return;
    if (level_expected < 1.0 * level_frames) begin
      if (level_output > 100.0 * level_frames) fail("audio not silent where the model is silent");
      return;
    end
    ratio = level_output / level_expected;
    if (ratio < 0.5 || ratio > 2.0) fail($sformatf("audio level %0.2f of the model's over %0d frames after the trim step", ratio, level_frames));
  endfunction

  function automatic void accept(input logic [31:0] frame);
    int survivors;
    frames++;
    if (resync) begin
      resynchronize(frame);
      return;
    end
    survivors = 0;
    for (int c = 0; c < candidates; c++) begin
      if (position[c] < count && frame == expected[position[c]]) begin
        position[survivors] = position[c] + 1;
        survivors++;
      end
    end
    // After an overflow the frames written once space is free follow the
    // discarded ones, and by then the trim has moved, so from the first
    // frame that breaks the sequence they are checked for level
    if (survivors == 0 && jump_expected) begin
      jump_expected = 1'b0;
      jump_position = position[0];
      level_only    = 1'b1;
      frames--;
      level(frame);
      return;
    end
    if (survivors == 0) begin
      mismatch(frame);
      survivors = 1;
    end
    candidates = survivors;
  endfunction

  function automatic bit reached_end();
    for (int c = 0; c < candidates; c++) if (position[c] == count) return 1'b1;
    return 1'b0;
  endfunction

endmodule
