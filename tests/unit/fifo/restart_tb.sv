// ----------------------------------------------------------------------------
// restart_tb.sv
// Restart handshake under random resets and clock ratios
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module restart_tb;

  // ==========================================================================
  // Clocks, resets and sources
  // ==========================================================================
  real  write_half = 4.3475;
  real  read_half = 18.5185;
  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic rst_n;
  logic read_valid;
  logic quiesce = 1'b0;

  always #(write_half) wr_clk = ~wr_clk;
  always #(read_half) rd_clk = ~rd_clk;

  logic wr_rst_n;
  logic rd_rst_n;
  logic rd_stop_n;

  sync_reset u_write_sync (
    .clk         (wr_clk),
    .rst_async_n (rst_n),
    .test_mode   (1'b0),
    .rst_test_n  (rst_n),
    .rst_sync_n  (wr_rst_n)
  );

  sync_reset u_read_sync (
    .clk         (rd_clk),
    .rst_async_n (rst_n),
    .test_mode   (1'b0),
    .rst_test_n  (rst_n),
    .rst_sync_n  (rd_rst_n)
  );

  sync_reset u_stop_sync (
    .clk         (rd_clk),
    .rst_async_n (rst_n & read_valid),
    .test_mode   (1'b0),
    .rst_test_n  (rst_n),
    .rst_sync_n  (rd_stop_n)
  );

  // ==========================================================================
  // FIFO
  // ==========================================================================
  logic        wr_valid = 1'b0;
  logic [31:0] wr_data = '0;
  logic        wr_discard;
  logic        wr_armed;
  logic        rd_en = 1'b0;
  logic        rd_valid;
  logic [31:0] rd_data;
  logic [8:0]  rd_count;
  logic        rd_armed;

  cdc_fifo #(
    .WORDS (256),
    .WIDTH (32),
    .MODE  (1)
  ) u_fifo (
    .test_mode    (1'b0),
    .wr_clk       (wr_clk),
    .wr_rst_n     (wr_rst_n),
    .wr_quiesce   (quiesce),
    .wr_valid     (wr_valid),
    .wr_data      (wr_data),
    .wr_skippable (1'b0),
    .wr_full      (wr_full),
    .wr_count     (),
    .wr_read_seen (),
    .wr_armed     (wr_armed),
    .wr_discard   (wr_discard),
    .wr_skip      (),
    .rd_clk       (rd_clk),
    .rd_rst_n     (rd_rst_n),
    .rd_stop_n    (rd_stop_n),
    .rd_quiesce   (1'b0),
    .rd_en        (rd_en),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .rd_count     (rd_count),
    .rd_armed     (rd_armed)
  );

  // ==========================================================================
  // Writer and its record
  // ==========================================================================
  int          errors = 0;
  logic [31:0] sequence_number = 1;
  logic [31:0] stored [$];
  logic [31:0] resume_value = '0;
  logic        resume_open = 1'b0;
  logic        armed_last = 1'b0;
  int          discards = 0;
  logic        wr_full;
  int          stored_count = 0;

  // The write decision is taken from the FIFO itself, because a fast read side
  // can read a word before the registered discard pulse would tell.
  always @(posedge wr_clk) begin
    if (wr_armed && !armed_last) begin
      resume_open = 1'b1;
    end
    armed_last = wr_armed;
    if (u_fifo.write_now) begin
      stored.push_back(wr_data);
      stored_count++;
      if (resume_open) begin
        resume_value = wr_data;
        resume_open  = 1'b0;
      end
    end
    if (wr_valid && !quiesce && wr_rst_n && !u_fifo.write_now && !wr_full) begin
      discards++;
    end
    if (stored.size() > 600) begin
      void'(stored.pop_front());
    end
  end

  always @(posedge wr_clk) begin
    if ($urandom_range(0, 2) == 0) begin
      wr_valid <= 1'b1;
      wr_data  <= sequence_number;
      sequence_number <= sequence_number + 1;
    end else begin
      wr_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Reader and its check
  // ==========================================================================
  // Within one armed run, reads return the stored words in order. The first read
  // of a run is the first word stored after the write side last resumed.
  function automatic logic [31:0] next_stored(input logic [31:0] after);
    foreach (stored[k]) begin
      if (stored[k] > after) begin
        return stored[k];
      end
    end
    return '0;
  endfunction

  int          run = 0;
  int          read_run [$];
  logic        first_read = 1'b0;
  logic [31:0] last_value = '0;
  logic        rd_armed_last = 1'b0;
  int          reads = 0;
  int          runs_checked = 0;

  always @(posedge rd_clk) begin
    if (rd_valid) begin
      if (read_run.size() == 0) begin
        $display("ERROR %0t: read data without a read", $time);
        errors++;
      end else begin
        if (read_run[0] == run) begin
          reads++;
          if (first_read) begin
            if (resume_open || rd_data !== resume_value) begin
              $display("ERROR %0t: first read %0d after restart, first stored after resume %0d", $time, rd_data, resume_value);
              errors++;
            end
            runs_checked++;
          end else if (rd_data !== next_stored(last_value)) begin
            $display("ERROR %0t: read %0d after %0d, next stored %0d", $time, rd_data, last_value, next_stored(last_value));
            errors++;
          end
          first_read = 1'b0;
          last_value = rd_data;
        end
        void'(read_run.pop_front());
      end
    end
    if (rd_armed && !rd_armed_last) begin
      run++;
      first_read = 1'b1;
    end
    rd_armed_last = rd_armed;
    if (rd_en && rd_armed && rd_count != 0) begin
      read_run.push_back(run);
    end
    rd_en <= ($urandom_range(0, 3) != 0);
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int seed;
  int random_state;
  int ratio;
  real slow_half;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("ratio=%d", ratio)) begin
      ratio = 0;
    end
    random_state = seed;
    void'($urandom(random_state));
    case (ratio)
      1: begin write_half = 4.3475; read_half = 40.69; end
      2: begin write_half = 25.0;   read_half = 1.5;   end
      3: begin write_half = 4.3475; read_half = 3.1;   end
      default: begin write_half = 4.3475; read_half = 18.5185; end
    endcase

    slow_half = (read_half > write_half) ? read_half : write_half;

    // rst_n goes from unknown to low, as at power-up
    #0.1;
    rst_n = 1'b0;
    read_valid = 1'b0;
    #100;
    rst_n = 1'b1;
    read_valid = 1'b1;

    for (int n = 0; n < 400; n++) begin
      #($urandom_range(0, 400 * int'(slow_half)));
      case ($urandom_range(0, 9))
        0, 1, 2, 3, 4, 5: begin
          read_valid = 1'b0;
          #($urandom_range(1, 8 * int'(read_half)));
          read_valid = 1'b1;
        end
        6, 7: begin
          // again within the handshake
          read_valid = 1'b0;
          #($urandom_range(1, 3 * int'(read_half)));
          read_valid = 1'b1;
          @(posedge rd_stop_n);
          #($urandom_range(0, 12 * int'(read_half)));
          read_valid = 1'b0;
          #($urandom_range(1, 3 * int'(read_half)));
          read_valid = 1'b1;
        end
        8: begin
          @(negedge wr_clk);
          quiesce = 1'b1;
          repeat ($urandom_range(1, 12)) @(negedge wr_clk);
          quiesce = 1'b0;
        end
        default: begin
          rst_n = 1'b0;
          #($urandom_range(1, 50));
          stored.delete();
          read_run.delete();
          resume_open = 1'b0;
          rst_n = 1'b1;
        end
      endcase
    end
    #(2000 * slow_half);

    $display("INFO ratio %0d: %0d reads in %0d checked restarts, %0d words stored, %0d discarded while stopped",
             ratio, reads, runs_checked, stored_count, discards);
    if (runs_checked < 100 || reads < 5000) begin
      $display("ERROR too few checked restarts or reads");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS restart_tb seed %0d ratio %0d", seed, ratio);
    end else begin
      $display("FAIL restart_tb seed %0d ratio %0d errors %0d", seed, ratio, errors);
    end
    $finish;
  end

endmodule
