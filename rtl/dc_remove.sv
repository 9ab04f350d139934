// ----------------------------------------------------------------------------
// dc_remove.sv
// DC-offset removal on I and Q
// ----------------------------------------------------------------------------
module dc_remove (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_keep_n,
  input  logic               dsp_quiesce,
  input  logic               in_valid,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  output logic               out_valid,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic signed [15:0] dc_i,
  output logic signed [15:0] dc_q
);

  logic signed [15:0] sample      [2];
  logic signed [23:0] block_sum   [2];
  logic signed [23:0] block_total [2];
  logic signed [16:0] step        [2];
  logic signed [23:0] dc_acc      [2];
  logic signed [15:0] dc          [2];
  logic        [7:0]  count;
  logic               block_end;
  logic               block_done;
  logic               step_ready;

  assign sample[0]  = {in_i[11], in_i, 3'b000};
  assign sample[1]  = {in_q[11], in_q, 3'b000};
  assign block_end  = in_valid & (count == 8'd255);

  // ----------------------------------------------------------------------------
  // Block sums
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count        <= '0;
      block_sum[0] <= '0;
      block_sum[1] <= '0;
      block_done   <= 1'b0;
      step_ready   <= 1'b0;
    end else begin
      block_done <= block_end;
      step_ready <= block_done;
      if (in_valid) begin
        count <= count + 8'd1;
        for (int rail = 0; rail < 2; rail++) begin
          if (block_end) begin
            block_sum[rail] <= '0;
          end else begin
            block_sum[rail] <= block_sum[rail] + 24'(sample[rail]);
          end
        end
      end
    end
  end

  // block total and the integrator step, one adder each per cycle
  always_ff @(posedge clk) begin
    for (int rail = 0; rail < 2; rail++) begin
      if (block_end) begin
        block_total[rail] <= block_sum[rail] + 24'(sample[rail]);
      end
      if (block_done) begin
        step[rail] <= 17'((block_total[rail] + 24'sd128) >>> 8) - 17'($signed(dc_acc[rail][23:8]));
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Estimate, kept through a dsp soft reset
  // ----------------------------------------------------------------------------
  // The estimate of a block is applied at the end of the next block, so the
  // output is a function of the sample sequence whatever the valid spacing.
  always_ff @(posedge clk or negedge rst_keep_n) begin
    if (!rst_keep_n) begin
      dc_acc[0] <= '0;
      dc_acc[1] <= '0;
      dc[0]     <= '0;
      dc[1]     <= '0;
    end else if (!dsp_quiesce) begin
      for (int rail = 0; rail < 2; rail++) begin
        if (block_end) begin
          dc[rail] <= dc_acc[rail][23:8];
        end
        if (step_ready) begin
          dc_acc[rail] <= dc_acc[rail] + 24'(step[rail]);
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Output
  // ----------------------------------------------------------------------------
  // |sample - dc| stays below 2**15 because both lie in the s12 << 3 range.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_i <= sample[0] - dc[0];
      out_q <= sample[1] - dc[1];
    end
  end

  assign dc_i = dc[0];
  assign dc_q = dc[1];

endmodule
