// ----------------------------------------------------------------------------
// rate_trim.sv
// Audio rate trim from frame write-to-read latency
// ----------------------------------------------------------------------------
module rate_trim #(
  parameter int CENTRE = 2100,
  parameter int BAND   = 320
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               write_event,
  input  logic               read_event,
  input  logic [8:0]         wr_count,
  output logic signed [15:0] trim
);

  localparam int QUEUE = 4;
  localparam int LIMIT = 368;

  // --------------------------------------------------------------------------
  // Cycle counter and write stamps
  // --------------------------------------------------------------------------
  logic [15:0] now;
  logic [15:0] stamp [QUEUE];
  logic [1:0]  head;
  logic [2:0]  count;
  logic [3:0]  quiet;
  logic        pop;
  logic        overflow;
  logic        resync;
  logic [1:0]  tail;
  logic [15:0] latency;
  logic [8:0]  wr_count_d;

  assign pop      = read_event && count != 3'd0;
  assign overflow = write_event && !pop && count == 3'(QUEUE);
  assign tail     = head + count[1:0];
  assign latency  = now - stamp[head];

  // After 16 cycles without events the queue is trimmed to wr_count, which
  // drops frames that the FIFO discarded or skipped on a restart. wr_count
  // falls with the synchronized read pointer, one cycle ahead of read_event,
  // so it is compared a cycle late to keep the stamp that is being read.
  assign resync = quiet == 4'd15 && !write_event && !read_event && {6'd0, count} > wr_count_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now   <= '0;
      head  <= '0;
      count <= '0;
      quiet <= '0;
      wr_count_d <= '0;
    end else begin
      now <= now + 16'd1;
      wr_count_d <= wr_count;

      if (write_event || read_event) begin
        quiet <= '0;
      end else if (quiet != 4'd15) begin
        quiet <= quiet + 4'd1;
      end

      if (resync) begin
        head  <= head + (count[1:0] - wr_count_d[1:0]);
        count <= wr_count_d[2:0];
      end else begin
        if (pop || overflow) begin
          head <= head + 2'd1;
        end
        if (write_event && !pop && !overflow) begin
          count <= count + 3'd1;
        end else if (pop && !write_event) begin
          count <= count - 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_event) begin
      stamp[tail] <= now;
    end
  end

  // --------------------------------------------------------------------------
  // Block mean over eight reads
  // --------------------------------------------------------------------------
  logic [2:0]  block_count;
  logic [18:0] block_sum;
  logic [18:0] block_total;
  logic        block_done;
  logic [15:0] mean;

  assign block_total = block_sum + {3'd0, latency};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_count <= '0;
      block_sum   <= '0;
      block_done  <= 1'b0;
      mean        <= '0;
    end else begin
      block_done <= pop && block_count == 3'd7;
      if (resync) begin
        block_count <= '0;
        block_sum   <= '0;
      end else if (pop) begin
        block_count <= block_count + 3'd1;
        block_sum   <= (block_count == 3'd7) ? 19'd0 : block_total;
        if (block_count == 3'd7) begin
          mean <= block_total[18:3];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Dead band and proportional trim
  // --------------------------------------------------------------------------
  logic signed [16:0] excess;
  logic signed [16:0] outside;
  logic signed [16:0] half;

  assign excess  = $signed({1'b0, mean}) - 17'(CENTRE);
  assign outside = (excess < -17'(BAND)) ? excess + 17'(BAND) :
                   (excess >  17'(BAND)) ? excess - 17'(BAND) : 17'sd0;
  assign half    = outside >>> 1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trim <= '0;
    end else if (block_done) begin
      if (half > 17'(LIMIT)) begin
        trim <= 16'(LIMIT);
      end else if (half < -17'(LIMIT)) begin
        trim <= -16'(LIMIT);
      end else begin
        trim <= half[15:0];
      end
    end
  end

endmodule
