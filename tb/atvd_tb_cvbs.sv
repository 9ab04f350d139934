// ----------------------------------------------------------------------------
// atvd_tb_cvbs.sv
// CVBS output checker with rate slip and restart
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module atvd_tb_cvbs #(
  parameter int WORDS = 262144
) (
  input logic       clk_vid,
  input logic       rst_n,
  input logic       valid_clk_vid,
  input logic [9:0] cvbs_data,
  input logic       cvbs_valid,
  input logic       cvbs_sync
);

  import atvd_tb_pkg::*;

  localparam int CANDIDATES  = 8192;
  localparam int FEW         = 16;
  localparam int BUFFER      = 64;
  localparam int LOOK_BEHIND = 4;
  localparam int LOOK_AHEAD  = 8;

  logic [10:0] expected [WORDS];
  int          count;

  // Controls, set by the test
  bit          checking;
  bit          gaps_allowed;
  bit          soft_reset;
  bit          jump_expected;
  bit          drops_allowed;
  bit          unsure;
  int          resync_range;

  // Results
  int          errors;
  int          words;
  int          repeats;
  int          skips;
  int          lost;
  int          repeated;
  int          dropped;
  int          gaps;
  int          underflows;
  int          latency_worst;
  int          restarts;
  int          valid_cycles;

  // Comparison state
  int          position [CANDIDATES];
  bit          repeat_last [CANDIDATES];
  int          resync_skips [CANDIDATES];
  int          candidates;
  bit          resync;
  int          resync_base;
  logic [10:0] buffer [BUFFER];
  int          buffered;
  bit          started;
  logic        valid_last;
  bit          idle_dirty;
  logic [10:0] word_last;
  bit          latency_armed;
  int          edges_since_return;

  initial begin
    count         = 0;
    checking      = 1'b0;
    gaps_allowed  = 1'b1;
    soft_reset    = 1'b0;
    jump_expected = 1'b0;
    drops_allowed = 1'b0;
    unsure        = 1'b0;
    word_last     = '0;
    resync_range  = 4096;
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
    if (shown[kind] <= 4) $display("BENCH FAIL cvbs: %s at %0t ps", message, $time);
  endfunction

  function automatic void clear_latency();
    latency_worst = 0;
    restarts      = 0;
  endfunction

  function automatic void clear_results();
    errors        = 0;
    words         = 0;
    repeats       = 0;
    skips         = 0;
    lost          = 0;
    repeated      = 0;
    dropped       = 0;
    gaps          = 0;
    underflows    = 0;
    latency_worst = 0;
    restarts      = 0;
    valid_cycles  = 0;
  endfunction

  // Expect the sequence from its first word, as after a chip reset
  function automatic void restart_sequence();
    position[0]    = 0;
    repeat_last[0] = 1'b0;
    candidates     = 1;
    resync         = 1'b0;
    buffered       = 0;
    started        = 1'b0;
    latency_armed  = 1'b0;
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
  always @(posedge clk_vid) reset_edges = cause ? reset_edges + 1 : 0;
  assign judged = !in_reset || reset_edges > 3 || rst_n;

  assign cause    = !rst_n || !valid_clk_vid || soft_reset;
  assign in_reset = cause || (release_edges != RELEASE_EDGES);

  always @(posedge clk_vid or posedge cause) begin
    if (cause) begin
      release_edges <= 0;
    end else if (release_edges < RELEASE_EDGES) begin
      release_edges <= release_edges + 1;
    end
  end

  // The outputs take the domain reset asynchronously, and an idle output
  // holds 0 until the first word after it
  always @(posedge cause) begin
    #0.001;
    if ($realtime > 1.0 && (cvbs_valid || cvbs_sync || cvbs_data != 10'd0)) fail("CVBS outputs did not fall to 0 with the domain reset");
    word_last = '0;
    started   = 1'b0;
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
  always @(posedge clk_vid) begin
    if (in_reset && judged && cvbs_valid) fail("cvbs_valid high while the clk_vid domain is in reset");
    if (in_reset && judged && (cvbs_data != 10'd0 || cvbs_sync)) fail("cvbs_data or cvbs_sync not 0 while the clk_vid domain is in reset");

    // An idle output holds the last word sent, counted once per stretch
    if (!in_reset && !unsure && !cvbs_valid && {cvbs_sync, cvbs_data} != word_last && !idle_dirty)
      fail($sformatf("idle output shows sync %0d data 0x%03h, last word sent was sync %0d data 0x%03h",
                     cvbs_sync, cvbs_data, word_last[10], word_last[9:0]));
    idle_dirty = !in_reset && !unsure && !cvbs_valid && {cvbs_sync, cvbs_data} != word_last;
    if (cvbs_valid) word_last = {cvbs_sync, cvbs_data};

    if (cvbs_valid) begin
      valid_cycles++;
      if (!started) begin
        started = 1'b1;
        if (latency_armed && rst_n) begin
          restarts++;
          if (edges_since_return > latency_worst) latency_worst = edges_since_return;
        end
        latency_armed = 1'b0;
      end
      if (checking) accept({cvbs_sync, cvbs_data});
    end else if (started && !in_reset) begin
      if (valid_last) underflows++;
      if (!gaps_allowed) begin
        gaps++;
        fail("cvbs_valid gap after output started");
      end
    end
    valid_last = cvbs_valid;

    if (latency_armed) edges_since_return++;
  end

  // --------------------------------------------------------------------------
  // Comparison
  // --------------------------------------------------------------------------
  // Normally one candidate position.  After a restart the output resumes at
  // a later word, and sync tips, blanking and repeated lines match at many
  // positions, so every position that matches the first word is kept and
  // the list is narrowed word by word until few are left.
  function automatic bit step(input int c, input logic [10:0] word);
    int p;
    p = position[c];
    if (p < count && word == expected[p]) begin
      position[c]    = p + 1;
      repeat_last[c] = 1'b0;
      return 1'b1;
    end
    if (p > 0 && expected[p-1][10] && word == expected[p-1] && !repeat_last[c]) begin
      repeat_last[c] = 1'b1;
      if (candidates == 1) repeats++;
      return 1'b1;
    end
    if (p + 1 < count && expected[p][10] && word == expected[p+1]) begin
      position[c]    = p + 2;
      repeat_last[c] = 1'b0;
      if (candidates == 1) skips++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void mismatch(input logic [10:0] word);
    int p;
    p = position[0];
    if (p >= count) begin
      fail($sformatf("word sync %0d data 0x%03h beyond the %0d expected words", word[10], word[9:0], count));
      lost++;
      return;
    end
    fail($sformatf("word %0d: got sync %0d data 0x%03h, expected sync %0d data 0x%03h",
                   p, word[10], word[9:0], expected[p][10], expected[p][9:0]));
    // Inside a run of equal values a wrong value, a missing one and a
    // repeat look alike, so a wrong value is assumed there
    if (p > 0 && p + 1 < count && word == expected[p-1] && word == expected[p+1]) begin
      lost++;
      position[0] = p + 1;
      return;
    end
    if (p + 1 < count && word == expected[p+1]) begin
      lost++;
      position[0] = p + 2;
      return;
    end
    for (int d = 1; d <= LOOK_BEHIND; d++) begin
      if (p - d >= 0 && word == expected[p-d]) begin
        repeated++;
        return;
      end
    end
    for (int d = 1; d <= LOOK_AHEAD; d++) begin
      if (p + d < count && word == expected[p+d]) begin
        lost += d;
        position[0] = p + d + 1;
        return;
      end
    end
    lost++;
    position[0] = p + 1;
  endfunction

  // The words since the restart match nothing ahead: either they were
  // delivered before (repeated) or they are wrong (lost)
  function automatic void resync_failed();
    int  first;
    bit  match;
    bit  behind;
    first  = resync_base - 4096;
    if (first < 0) first = 0;
    behind = 1'b0;
    for (int j = first; j < resync_base && !behind; j++) begin
      match = 1'b1;
      for (int k = 0; k < buffered && k < BUFFER && match; k++) if (j + k >= count || expected[j+k] != buffer[k]) match = 1'b0;
      if (match) behind = 1'b1;
    end
    if (behind) begin
      repeated += buffered;
      fail($sformatf("output after restart repeats words delivered before word %0d", resync_base));
    end else begin
      lost += buffered;
      fail($sformatf("output after restart matches no word from %0d on (first 0x%03h)", resync_base, buffer[0]));
    end
    candidates  = 1;
    position[0] = resync_base;
    buffered    = 0;
  endfunction

  // Every position within reach that matches the first word after a jump
  function automatic void find_candidates(input logic [10:0] word);
    int last;
    last = resync_base + resync_range;
    if (last > count - 1) last = count - 1;
    candidates = 0;
    for (int j = resync_base; j <= last && candidates < CANDIDATES; j++) begin
      if (expected[j] == word) begin
        position[candidates]     = j + 1;
        repeat_last[candidates]  = 1'b0;
        resync_skips[candidates] = 0;
        candidates++;
      end
    end
  endfunction

  // The jump is placed at the lowest candidate, less the sync-tip words
  // that the write side skipped meanwhile
  function automatic int lowest_candidate();
    int lowest;
    lowest = 0;
    for (int c = 1; c < candidates; c++) if (position[c] < position[lowest]) lowest = c;
    return lowest;
  endfunction

  function automatic void resynchronize(input logic [10:0] word);
    int survivors;
    int lowest;
    int p;

    if (buffered < BUFFER) buffer[buffered] = word;
    buffered++;

    if (buffered == 1) begin
      find_candidates(word);
    end else begin
      survivors = 0;
      for (int c = 0; c < candidates; c++) begin
        p = position[c];
        if (p < count && expected[p] == word) begin
          position[survivors]     = p + 1;
          repeat_last[survivors]  = 1'b0;
          resync_skips[survivors] = resync_skips[c];
          survivors++;
        end else if (p + 1 < count && expected[p][10] && expected[p+1] == word) begin
          position[survivors]     = p + 2;
          repeat_last[survivors]  = 1'b0;
          resync_skips[survivors] = resync_skips[c] + 1;
          survivors++;
        end
      end

      // A second word discarded before the first jump was placed: the first
      // is placed at the lowest candidate so far, and this word starts the
      // search again from there
      if (survivors == 0 && drops_allowed) begin
        lowest       = lowest_candidate();
        dropped     += position[lowest] - (buffered - 1) - resync_base - resync_skips[lowest];
        skips       += resync_skips[lowest];
        resync_base  = position[lowest];
        buffered     = 1;
        buffer[0]    = word;
        find_candidates(word);
      end else begin
        candidates = survivors;
      end
    end

    if (candidates == 0) begin
      resync_failed();
      return;
    end
    if (candidates <= FEW && buffered >= 8) begin
      lowest   = lowest_candidate();
      dropped += position[lowest] - buffered - resync_base - resync_skips[lowest];
      skips   += resync_skips[lowest];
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

  function automatic void accept(input logic [10:0] word);
    int survivors;
    words++;
    if (resync) begin
      resynchronize(word);
      return;
    end
    survivors = 0;
    for (int c = 0; c < candidates; c++) begin
      if (step(c, word)) begin
        position[survivors]    = position[c];
        repeat_last[survivors] = repeat_last[c];
        survivors++;
      end
    end
    // An overflow test expects one block of discarded words, or a word
    // discarded here and there while a slow clk_vid keeps the FIFO full
    if (survivors == 0 && (jump_expected || drops_allowed)) begin
      jump_expected = 1'b0;
      begin_resync();
      resynchronize(word);
      return;
    end
    if (survivors == 0) begin
      mismatch(word);
      survivors = 1;
    end
    candidates = survivors;
  endfunction

  // True when some candidate has reached the end of the expected words
  function automatic bit reached_end();
    for (int c = 0; c < candidates; c++) if (position[c] == count) return 1'b1;
    return 1'b0;
  endfunction

endmodule
