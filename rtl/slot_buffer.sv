// ----------------------------------------------------------------------------
// slot_buffer.sv
// Two-entry skid buffer issuing 13.5 Msps slots
// ----------------------------------------------------------------------------
module slot_buffer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic               slot_valid,
  output logic signed [15:0] slot_i,
  output logic signed [15:0] slot_q,
  output logic               overflow
);

  logic        [31:0] entry [2];
  logic        [1:0]  held;
  logic        [3:0]  since;
  logic               issue;
  logic        [1:0]  held_after;

  // since counts cycles from the last issue and saturates at 8
  assign issue      = (held != 2'd0) & (since == 4'd8);
  assign held_after = held - {1'b0, issue};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held       <= '0;
      since      <= 4'd8;
      slot_valid <= 1'b0;
      overflow   <= 1'b0;
    end else begin
      slot_valid <= issue;
      overflow   <= in_valid & (held_after == 2'd2);
      if (issue) begin
        since <= 4'd1;
      end else if (since != 4'd8) begin
        since <= since + 4'd1;
      end
      if (in_valid & (held_after != 2'd2)) begin
        held <= held_after + 2'd1;
      end else begin
        held <= held_after;
      end
    end
  end

  // entry[0] is the head
  always_ff @(posedge clk) begin
    if (issue) begin
      {slot_q, slot_i} <= entry[0];
      entry[0]         <= entry[1];
    end
    if (in_valid & (held_after != 2'd2)) begin
      entry[held_after[0]] <= {in_q, in_i};
    end
  end

endmodule
