// ----------------------------------------------------------------------------
// sync_event.sv
// Event pulses carried across clocks by Gray count
// ----------------------------------------------------------------------------
module sync_event (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_event,
  input  logic dst_clk,
  input  logic dst_rst_n,
  input  logic dst_hold,
  output logic dst_event
);

  logic [2:0] src_count;
  logic [2:0] src_gray;
  logic [2:0] dst_gray;
  logic [2:0] dst_seen;
  logic [2:0] dst_count;
  logic       dst_step;

  // --------------------------------------------------------------------------
  // Source count
  // --------------------------------------------------------------------------
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      src_count <= '0;
      src_gray  <= '0;
    end else if (src_event) begin
      src_count <= src_count + 3'd1;
      src_gray  <= (src_count + 3'd1) ^ ((src_count + 3'd1) >> 1);
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_sync
    sync_bit #(.STAGES(2)) u_sync (
      .clk   (dst_clk),
      .rst_n (dst_rst_n),
      .d     (src_gray[i]),
      .q     (dst_gray[i])
    );
  end

  // --------------------------------------------------------------------------
  // Destination pulses
  // --------------------------------------------------------------------------
  // One pulse per source event, at most one per destination cycle. A held
  // cycle defers the pulse, so an event merged with a local one is never lost.
  assign dst_seen[2] = dst_gray[2];
  assign dst_seen[1] = dst_gray[2] ^ dst_gray[1];
  assign dst_seen[0] = dst_gray[2] ^ dst_gray[1] ^ dst_gray[0];
  assign dst_step    = (dst_seen != dst_count) & ~dst_hold;

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_count <= '0;
    end else if (dst_step) begin
      dst_count <= dst_count + 3'd1;
    end
  end

  assign dst_event = dst_step;

endmodule
