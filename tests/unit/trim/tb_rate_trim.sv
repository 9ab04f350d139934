// ----------------------------------------------------------------------------
// tb_rate_trim.sv
// Audio rate trim against its block-mean rule
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_rate_trim;

  localparam int CENTRE = 1556;
  localparam int BAND   = 320;
  localparam int LIMIT  = 368;
  localparam int QUEUE  = 4;
  localparam int QUIET  = 16;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               write_event = 1'b0;
  logic               read_event = 1'b0;
  logic [8:0]         wr_count = '0;
  logic signed [15:0] trim;

  rate_trim #(
    .CENTRE (CENTRE),
    .BAND   (BAND)
  ) u_trim (
    .clk         (clk),
    .rst_n       (rst_n),
    .write_event (write_event),
    .read_event  (read_event),
    .wr_count    (wr_count),
    .trim        (trim)
  );

  always #4.3475 clk = ~clk;

  // --------------------------------------------------------------------------
  // Reference
  // --------------------------------------------------------------------------
  // A read takes the oldest stamp, eight reads make a block, and after 16
  // edges without an event the stamps beyond wr_count are dropped together
  // with the partial block.
  int                 errors = 0;
  int                 checks = 0;
  int                 blocks = 0;
  logic [15:0]        now = '0;
  logic [15:0]        stamps [$];
  int                 block_sum = 0;
  int                 block_count = 0;
  int                 idle_edges = 0;
  logic signed [15:0] expected = '0;
  logic signed [15:0] pending_trim = '0;
  logic               pending = 1'b0;
  int                 last_mean = 0;

  function automatic logic signed [15:0] trim_for(input int mean);
    int excess;
    int outside;
    int half;
    excess = mean - CENTRE;
    if (excess < -BAND) begin
      outside = excess + BAND;
    end else if (excess > BAND) begin
      outside = excess - BAND;
    end else begin
      outside = 0;
    end
    half = outside >>> 1;
    if (half > LIMIT) half = LIMIT;
    if (half < -LIMIT) half = -LIMIT;
    return 16'(half);
  endfunction

  task automatic reference_clear();
    now = '0;
    stamps.delete();
    block_sum = 0;
    block_count = 0;
    idle_edges = 0;
    expected = '0;
    pending = 1'b0;
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_clear();
    end else begin
      if (pending) begin
        expected = pending_trim;
        pending = 1'b0;
      end

      if (write_event || read_event) begin
        idle_edges = 0;
      end else begin
        idle_edges++;
      end

      if (idle_edges >= QUIET && stamps.size() > int'(wr_count)) begin
        while (stamps.size() > int'(wr_count)) void'(stamps.pop_front());
        block_sum = 0;
        block_count = 0;
      end else begin
        if (read_event && stamps.size() != 0) begin
          block_sum += int'(16'(now - stamps.pop_front()));
          block_count++;
          if (block_count == 8) begin
            last_mean = block_sum / 8;
            pending_trim = trim_for(last_mean);
            pending = 1'b1;
            blocks++;
            block_sum = 0;
            block_count = 0;
          end
        end
        if (write_event) begin
          stamps.push_back(now);
          if (stamps.size() > QUEUE) void'(stamps.pop_front());
        end
      end

      now++;
    end
  end

  always @(negedge clk) begin
    checks++;
    if (trim !== expected) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR %0t: trim %0d, expected %0d", $time, trim, expected);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  // Events are set after the falling edge for the next rising edge. wr_count
  // follows the FIFO's write side and drops with the read pulse.
  int write_at [$];
  int read_at  [$];

  task automatic run_events();
    int cycle;
    cycle = 0;
    while (write_at.size() != 0 || read_at.size() != 0) begin
      @(negedge clk);
      write_event = 1'b0;
      read_event  = 1'b0;
      if (write_at.size() != 0 && write_at[0] == cycle) begin
        void'(write_at.pop_front());
        write_event = 1'b1;
      end
      if (read_at.size() != 0 && read_at[0] == cycle) begin
        void'(read_at.pop_front());
        read_event = 1'b1;
        if (wr_count != '0) wr_count = wr_count - 9'd1;
      end
      cycle++;
    end
    @(negedge clk);
    write_event = 1'b0;
    read_event  = 1'b0;
  endtask

  // Frames written every spacing cycles and each read latency cycles later
  task automatic frames(input int count, input int spacing, input int latency);
    for (int k = 0; k < count; k++) begin
      write_at.push_back(k * spacing);
      read_at.push_back(k * spacing + latency);
    end
    write_at.sort();
    read_at.sort();
  endtask

  // Frames with one latency each, queued from cycle zero
  task automatic frames_with(input int spacing, input int latencies [$]);
    foreach (latencies[k]) begin
      write_at.push_back(k * spacing);
      read_at.push_back(k * spacing + latencies[k]);
    end
    read_at.sort();
  endtask

  // The FIFO count rises the edge after a write that it keeps
  logic count_writes = 1'b1;

  always @(posedge clk) begin
    if (rst_n && write_event && count_writes) begin
      wr_count <= wr_count + 9'd1;
    end
  end

  task automatic expect_trim(input string what, input int wanted);
    checks++;
    if (trim !== 16'(wanted)) begin
      errors++;
      $display("ERROR %s: trim %0d, expected %0d (mean %0d)", what, trim, wanted, last_mean);
    end else begin
      $display("INFO %s: mean %0d, trim %0d", what, last_mean, trim);
    end
  endtask

  task automatic expect_blocks(input string what, input int wanted);
    checks++;
    if (blocks != wanted) begin
      errors++;
      $display("ERROR %s: %0d blocks, expected %0d", what, blocks, wanted);
    end
  endtask

  task automatic settle();
    repeat (40) @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    int latencies [$];

    repeat (4) @(negedge clk);
    #1;
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Outside the band above, and back inside
    frames(8, 2400, 1978);
    run_events();
    settle();
    expect_trim("mean 1978", 51);
    frames(8, 2400, 1556);
    run_events();
    settle();
    expect_trim("mean at the centre", 0);

    // Edges of the band
    frames(8, 2400, 1878);
    run_events();
    settle();
    expect_trim("mean 1878", 1);
    frames(8, 2400, 1876);
    run_events();
    settle();
    expect_trim("mean 1876, upper edge", 0);
    frames(8, 2400, 1235);
    run_events();
    settle();
    expect_trim("mean 1235", -1);
    frames(8, 2400, 1236);
    run_events();
    settle();
    expect_trim("mean 1236, lower edge", 0);
    frames(8, 2400, 1134);
    run_events();
    settle();
    expect_trim("mean 1134", -51);

    // The mean is truncated: 16013 / 8 gives 2001 and a trim of 62, not 63
    latencies = '{2001, 2001, 2001, 2001, 2001, 2001, 2001, 2006};
    frames_with(2400, latencies);
    run_events();
    settle();
    expect_trim("mean of 16013 / 8", 62);

    // Limits
    frames(8, 1200, 2700);
    run_events();
    settle();
    expect_trim("mean 2700, upper limit", LIMIT);
    frames(8, 1200, 2612);
    run_events();
    settle();
    expect_trim("mean 2612, just inside the limit", LIMIT);
    frames(8, 2400, 400);
    run_events();
    settle();
    expect_trim("mean 400, lower limit", -LIMIT);
    frames(8, 2400, 502);
    run_events();
    settle();
    expect_trim("mean 502", -367);
    expect_blocks("one block per eight reads", 12);

    // A write and a read on the same edge
    frames(8, 2000, 2000);
    run_events();
    settle();
    expect_trim("write and read together", 62);

    // Queue overflow: a fifth write drops the oldest stamp, so four reads
    // give latencies of the later frames in order and a fifth read finds no
    // stamp. The four reads end one block and start the next.
    frames(6, 2400, 2200);
    run_events();
    for (int k = 0; k < 5; k++) write_at.push_back(k * 300);
    for (int k = 0; k < 5; k++) read_at.push_back(3000 + k * 300);
    run_events();
    settle();
    expect_blocks("block ended by overflow reads", 14);
    expect_trim("block ended by overflow reads", 224);
    frames(6, 2400, 2500);
    run_events();
    settle();
    expect_blocks("block after overflow", 15);
    expect_trim("block after overflow", 337);

    // Frames discarded by a stopped FIFO leave stamps that wr_count lacks.
    // The quiet resync drops them with the partial block.
    frames(3, 2400, 1000);
    run_events();
    count_writes = 1'b0;
    for (int k = 0; k < 3; k++) write_at.push_back(k * 100);
    run_events();
    count_writes = 1'b1;
    settle();
    frames(8, 2400, 2200);
    run_events();
    settle();
    expect_blocks("after resync", 16);
    expect_trim("block after resync", 162);

    // Resync keeps the newest stamps: two kept frames of three written
    for (int k = 0; k < 3; k++) write_at.push_back(k * 100);
    run_events();
    @(negedge clk);
    wr_count = 9'd2;
    settle();
    read_at.push_back(1900);
    read_at.push_back(2000);
    run_events();
    frames(6, 2400, 2400);
    run_events();
    settle();
    expect_blocks("kept stamps", 17);

    // Chip reset in the middle of a block clears the trim
    frames(8, 2400, 2400);
    run_events();
    settle();
    expect_trim("before chip reset", 262);
    frames(3, 2400, 2400);
    run_events();
    @(negedge clk);
    #1;
    rst_n = 1'b0;
    wr_count = '0;
    repeat (3) @(negedge clk);
    expect_trim("in chip reset", 0);
    #1;
    rst_n = 1'b1;
    frames(8, 2400, 1400);
    run_events();
    settle();
    expect_trim("after chip reset", 0);
    frames(8, 2400, 1100);
    run_events();
    settle();
    expect_trim("mean 1100 after chip reset", -68);

    $display("tb_rate_trim: %0d blocks, %0d checks, %0d errors", blocks, checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
