// ----------------------------------------------------------------------------
// vid_out.sv
// CVBS FIFO read side, start level, repeat slip, port
// ----------------------------------------------------------------------------
module vid_out #(
  parameter int START_LEVEL  = 64,
  parameter int REPEAT_BELOW = 48
) (
  input  logic        clk_vid,
  input  logic        rst_fifo_vid_n,
  input  logic        rst_vid_n,

  // CVBS FIFO read side
  input  logic        rd_armed,
  input  logic [9:0]  rd_count,
  input  logic        rd_valid,
  input  logic [10:0] rd_data,
  output logic        rd_en,

  // port
  output logic [9:0]  cvbs_data,
  output logic        cvbs_valid,
  output logic        cvbs_sync,

  // slip events to clk_dsp
  input  logic        clk_dsp,
  input  logic        rst_reg_n,
  input  logic        slip_skip,
  output logic        slip_event
);

  localparam int QUEUE = 3;

  logic [10:0]        queue [QUEUE];
  logic [1:0]         queued;
  logic [2:0]         committed;
  logic               in_flight [2];
  logic               fetching;
  logic               collecting;
  logic               output_on;
  logic               output_sync;
  logic               repeat_armed;
  logic               arrive;
  logic               pop;
  logic               repeat_now;
  logic               underflow;
  logic               fetch_now;
  logic [10:0]        head;

  // --------------------------------------------------------------------------
  // Fetch control
  // --------------------------------------------------------------------------
  // All of this takes the chip reset only and is cleared synchronously when the
  // FIFO disarms, because rd_en drives the macro enable and the read pointer.
  // An underflow stops fetching but keeps the queue and the reads in flight,
  // because those words have already left the FIFO. A start pops only once
  // the whole queue depth is committed, so kept words leave no bubble.
  assign committed  = {1'b0, queued} + {2'b0, in_flight[0]} + {2'b0, in_flight[1]};
  assign arrive     = rd_valid & collecting;
  assign head       = queue[0];
  assign repeat_now = output_on & output_sync & repeat_armed & (queued != 2'd0) & (rd_count < 10'(REPEAT_BELOW));
  assign pop        = fetching & (queued != 2'd0) & ~repeat_now & (output_on | (committed == 3'(QUEUE)));
  assign underflow  = output_on & (queued == 2'd0);
  assign fetch_now  = fetching & rd_armed & (rd_count != 10'd0) & (committed + 3'd1 - {2'd0, pop} <= 3'(QUEUE));
  assign rd_en      = fetch_now;

  always_ff @(posedge clk_vid or negedge rst_fifo_vid_n) begin
    if (!rst_fifo_vid_n) begin
      in_flight[0] <= 1'b0;
      in_flight[1] <= 1'b0;
    end else begin
      in_flight[0] <= fetch_now;
      in_flight[1] <= in_flight[0];
    end
  end

  always_ff @(posedge clk_vid or negedge rst_fifo_vid_n) begin
    if (!rst_fifo_vid_n) begin
      fetching     <= 1'b0;
      collecting   <= 1'b0;
      output_on    <= 1'b0;
      output_sync  <= 1'b0;
      repeat_armed <= 1'b0;
      queued       <= 2'd0;
    end else if (!rd_armed) begin
      fetching     <= 1'b0;
      collecting   <= 1'b0;
      output_on    <= 1'b0;
      output_sync  <= 1'b0;
      repeat_armed <= 1'b0;
      queued       <= 2'd0;
    end else if (underflow) begin
      fetching     <= 1'b0;
      output_on    <= 1'b0;
      output_sync  <= 1'b0;
      repeat_armed <= 1'b0;
      queued       <= queued + {1'b0, arrive};
    end else begin
      // A start waits until nothing is in flight, so no read from before a
      // disarm can land in the queue.
      if (!fetching && !in_flight[0] && !in_flight[1] && rd_count >= 10'(START_LEVEL)) begin
        fetching   <= 1'b1;
        collecting <= 1'b1;
      end

      queued <= queued + {1'b0, arrive} - {1'b0, pop};

      if (pop) begin
        output_on   <= 1'b1;
        output_sync <= head[10];
      end

      if (repeat_now) begin
        repeat_armed <= 1'b0;
      end else if (pop && !head[10]) begin
        repeat_armed <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word queue
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_vid) begin
    for (int i = 0; i < QUEUE; i++) begin
      if (pop) begin
        if (arrive && 2'(i) == queued - 2'd1) begin
          queue[i] <= rd_data[10:0];
        end else if (i < QUEUE - 1) begin
          queue[i] <= queue[i+1];
        end
      end else if (arrive && 2'(i) == queued) begin
        queue[i] <= rd_data[10:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_vid or negedge rst_vid_n) begin
    if (!rst_vid_n) begin
      cvbs_valid <= 1'b0;
      cvbs_data  <= 10'd0;
      cvbs_sync  <= 1'b0;
    end else begin
      cvbs_valid <= rd_armed & ~underflow & (pop | repeat_now);
      if (pop) begin
        cvbs_data <= head[9:0];
        cvbs_sync <= head[10];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slip events
  // --------------------------------------------------------------------------
  logic repeat_event;

  // The write side's skip pulse has priority, the repeat pulse waits a cycle
  sync_event u_repeat_sync (
    .src_clk   (clk_vid),
    .src_rst_n (rst_fifo_vid_n),
    .src_event (repeat_now & rd_armed & ~underflow),
    .dst_clk   (clk_dsp),
    .dst_rst_n (rst_reg_n),
    .dst_hold  (slip_skip),
    .dst_event (repeat_event)
  );

  assign slip_event = slip_skip | repeat_event;

endmodule
