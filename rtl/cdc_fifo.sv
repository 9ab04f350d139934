// ----------------------------------------------------------------------------
// cdc_fifo.sv
// Two-clock FIFO with restart handshake
// ----------------------------------------------------------------------------
module cdc_fifo #(
  parameter int WORDS      = 256,
  parameter int WIDTH      = 32,
  parameter int MODE       = 0,
  parameter int SKIP_ABOVE = 0
) (
  input  logic                      test_mode,

  // write side
  input  logic                      wr_clk,
  input  logic                      wr_rst_n,
  input  logic                      wr_quiesce,
  input  logic                      wr_valid,
  input  logic [WIDTH-1:0]          wr_data,
  input  logic                      wr_skippable,
  output logic                      wr_full,
  output logic [$clog2(WORDS):0]    wr_count,
  output logic                      wr_read_seen,
  output logic                      wr_armed,
  output logic                      wr_discard,
  output logic                      wr_skip,

  // read side
  input  logic                      rd_clk,
  input  logic                      rd_rst_n,
  input  logic                      rd_stop_n,
  input  logic                      rd_quiesce,
  input  logic                      rd_en,
  output logic                      rd_valid,
  output logic [WIDTH-1:0]          rd_data,
  output logic [$clog2(WORDS):0]    rd_count,
  output logic                      rd_armed
);

  // MODE 0: the write side stops and the read side drains (ADC FIFO).
  // MODE 1: the read side stops and restarts through the handshake (CVBS, audio).
  localparam int ADDR_BITS = $clog2(WORDS);
  localparam int PTR_BITS  = ADDR_BITS + 1;

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] to_binary(input logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] binary;
    for (int i = 0; i < PTR_BITS; i++) begin
      binary[i] = ^(gray >> i);
    end
    return binary;
  endfunction

  // ==========================================================================
  // Write side
  // ==========================================================================
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] write_gray;
  logic [PTR_BITS-1:0] read_gray_seen;
  logic [PTR_BITS-1:0] read_ptr_seen;
  logic [PTR_BITS-1:0] read_ptr_last;
  logic [PTR_BITS-1:0] write_used;
  logic                write_stopped;
  logic                accept;
  logic                skip_now;
  logic                write_now;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS-1:0] read_gray;

  for (genvar i = 0; i < PTR_BITS; i++) begin : g_read_ptr_sync
    sync_bit #(.STAGES(2)) u_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_seen[i])
    );
  end

  assign read_ptr_seen = to_binary(read_gray_seen);
  assign write_used    = write_ptr - read_ptr_seen;
  assign wr_full       = write_used[ADDR_BITS];
  assign accept        = wr_valid & ~wr_quiesce;

  // Rate slip, one word with the skip flag dropped per run of flagged words
  if (SKIP_ABOVE > 0) begin : g_skip
    logic skip_armed;

    assign skip_now = accept & ~write_stopped & wr_skippable & skip_armed & (write_used > PTR_BITS'(SKIP_ABOVE));

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        skip_armed <= 1'b0;
      end else if (skip_now) begin
        skip_armed <= 1'b0;
      end else if (accept & ~wr_skippable) begin
        skip_armed <= 1'b1;
      end
    end
  end else begin : g_no_skip
    assign skip_now = 1'b0;
  end

  assign write_now = accept & ~write_stopped & ~wr_full & ~skip_now;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_ptr  <= '0;
      write_gray <= '0;
    end else if (write_now) begin
      write_ptr  <= write_ptr + 1'b1;
      write_gray <= to_gray(write_ptr + 1'b1);
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_discard    <= 1'b0;
      wr_skip       <= 1'b0;
      wr_read_seen  <= 1'b0;
      read_ptr_last <= '0;
    end else begin
      wr_discard    <= accept & ~skip_now & (write_stopped | wr_full);
      wr_skip       <= skip_now;
      wr_read_seen  <= ~write_stopped & (read_ptr_seen != read_ptr_last);
      read_ptr_last <= read_ptr_seen;
    end
  end

  assign wr_count = write_stopped ? '0 : write_used;
  assign wr_armed = ~write_stopped;

  // ==========================================================================
  // Read side
  // ==========================================================================
  logic [PTR_BITS-1:0] write_gray_seen;
  logic [PTR_BITS-1:0] write_ptr_seen;
  logic                read_now;
  logic                read_pending;
  logic                load_now;
  logic                may_read;
  logic [WIDTH-1:0]    memory_data;

  for (genvar i = 0; i < PTR_BITS; i++) begin : g_write_ptr_sync
    sync_bit #(.STAGES(2)) u_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_seen[i])
    );
  end

  assign write_ptr_seen = to_binary(write_gray_seen);
  assign rd_count       = write_ptr_seen - read_ptr;
  assign read_now       = rd_en & may_read & (rd_count != '0);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_ptr  <= '0;
      read_gray <= '0;
    end else if (load_now) begin
      read_ptr  <= write_ptr_seen;
      read_gray <= to_gray(write_ptr_seen);
    end else if (read_now) begin
      read_ptr  <= read_ptr + 1'b1;
      read_gray <= to_gray(read_ptr + 1'b1);
    end
  end

  // Read data register sits at the macro pins
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_pending <= 1'b0;
      rd_valid     <= 1'b0;
    end else begin
      read_pending <= read_now;
      rd_valid     <= read_pending;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (read_pending) begin
      rd_data <= memory_data;
    end
  end

  // ==========================================================================
  // Restart handshake
  // ==========================================================================
  typedef enum logic [1:0] {
    READ_IDLE,
    READ_WAIT,
    READ_LOAD,
    READ_ARMED
  } read_state_t;

  if (MODE == 0) begin : g_drain
    assign may_read      = ~rd_quiesce;
    assign load_now      = 1'b0;
    assign rd_armed      = 1'b1;
    assign write_stopped = 1'b0;
  end else begin : g_restart
    read_state_t read_state;
    logic        read_run;
    logic        request;
    logic        grant;
    logic        grant_seen;
    logic        arm;
    logic        arm_seen;
    logic        request_seen;

    // Read-side run flag, one registered stage behind the domain reset. The
    // pointer, the memory enable and this state machine use only this flag and
    // take the chip reset alone, so an asynchronous domain reset can never split
    // a read from its pointer step or catch a load half done.
    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
      if (!rd_rst_n) begin
        read_run <= 1'b0;
      end else begin
        read_run <= rd_stop_n;
      end
    end

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
      if (!rd_rst_n) begin
        read_state <= READ_IDLE;
        request    <= 1'b0;
      end else if (!read_run) begin
        read_state <= READ_IDLE;
      end else begin
        case (read_state)
          READ_IDLE: begin
            read_state <= READ_WAIT;
            if (request == grant_seen) begin
              request <= ~request;
            end
          end
          READ_WAIT: begin
            if (grant_seen == request) begin
              read_state <= READ_LOAD;
            end
          end
          READ_LOAD: begin
            read_state <= READ_ARMED;
          end
          default: begin
            read_state <= READ_ARMED;
          end
        endcase
      end
    end

    // Arm rises one cycle after the load and falls at once with the domain
    // reset, so the write side stops discarding only on a settled pointer.
    always_ff @(posedge rd_clk or negedge rd_stop_n) begin
      if (!rd_stop_n) begin
        arm <= 1'b0;
      end else begin
        arm <= read_run & (read_state == READ_ARMED);
      end
    end

    assign load_now = read_run & (read_state == READ_LOAD);
    assign may_read = read_run & (read_state == READ_ARMED);
    assign rd_armed = may_read;

    sync_bit #(.STAGES(2)) u_grant_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (grant),
      .q     (grant_seen)
    );

    sync_bit #(.STAGES(2)) u_arm_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (arm),
      .q     (arm_seen)
    );

    sync_bit #(.STAGES(2)) u_request_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (request),
      .q     (request_seen)
    );

    // Write side stops when arm falls and grants a request only while stopped,
    // one cycle or more after its last pointer step.
    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        write_stopped <= 1'b1;
        grant         <= 1'b0;
      end else if (write_stopped) begin
        if (arm_seen) begin
          write_stopped <= 1'b0;
        end else if (request_seen != grant) begin
          grant <= request_seen;
        end
      end else if (!arm_seen) begin
        write_stopped <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Memory
  // ==========================================================================
  sram_2p #(
    .WORDS (WORDS),
    .WIDTH (WIDTH)
  ) u_ram (
    .wr_clk    (wr_clk),
    .wr_en     (write_now),
    .wr_addr   (write_ptr[ADDR_BITS-1:0]),
    .wr_data   (wr_data),
    .rd_clk    (rd_clk),
    .rd_en     (read_now),
    .rd_addr   (read_ptr[ADDR_BITS-1:0]),
    .rd_data   (memory_data),
    .test_mode (test_mode)
  );

endmodule
