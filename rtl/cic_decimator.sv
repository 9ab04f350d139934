// ----------------------------------------------------------------------------
// cic_decimator.sv
// Third-order CIC, decimation by 25, complex
// ----------------------------------------------------------------------------
module cic_decimator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic               out_valid,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // The integrators take I low, I high, Q low and Q high parts in the four
  // cycles from the input, so one adder per stage serves both rails and no
  // adder exceeds 21 bits.  After the 25th input the six comb steps follow
  // one per cycle from the fourth cycle.
  logic [4:0] count;
  logic       last;
  logic [2:0] part;
  logic [6:0] comb_step;
  logic       comb_start;
  logic [1:0] primed;

  assign last       = in_valid && count == 5'd24;
  assign comb_start = part[2] && count == 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count     <= '0;
      part      <= '0;
      comb_step <= '0;
      primed    <= '0;
    end else begin
      if (in_valid) begin
        count <= last ? 5'd0 : count + 5'd1;
      end
      part      <= {part[1:0], in_valid};
      comb_step <= {comb_step[5:0], comb_start};
      if (comb_step[6] && primed != 2'd3) begin
        primed <= primed + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Integrators (29, 25 and 21 bits)
  // --------------------------------------------------------------------------
  // Each stage reads the previous stage's old value of the same rail.
  logic        rail;
  logic        high;
  logic        active;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] sample;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0] low1 [2];
  logic [14:0] high1 [2];
  logic [11:0] low2 [2];
  logic [12:0] high2 [2];
  logic [20:0] third [2];
  logic        carry1;
  logic        carry2;
  logic [14:0] sum1;
  logic [12:0] sum2;
  logic [20:0] sum3;

  assign active = in_valid || part != 3'd0;
  assign sample = rail ? in_q : in_i;

  // Rail and part selects are registered a cycle ahead of their use
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rail <= 1'b0;
      high <= 1'b0;
    end else begin
      rail <= part[0] || part[1];
      high <= in_valid || part[1];
    end
  end

  assign sum1 = high ? high1[rail] + {15{sample[15]}} + {14'd0, carry1}
                     : {1'b0, low1[rail]} + {1'b0, sample[14:1]};
  assign sum2 = high ? 13'(high2[rail] + high1[rail][14:2] + {12'd0, carry2})
                     : {1'b0, low2[rail]} + {1'b0, high1[rail][1:0], low1[rail][13:4]};
  assign sum3 = third[rail] + {high2[rail], low2[rail][11:4]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low1[0]  <= '0;
      low1[1]  <= '0;
      high1[0] <= '0;
      high1[1] <= '0;
      low2[0]  <= '0;
      low2[1]  <= '0;
      high2[0] <= '0;
      high2[1] <= '0;
      third[0] <= '0;
      third[1] <= '0;
      carry1   <= 1'b0;
      carry2   <= 1'b0;
    end else if (active) begin
      if (high) begin
        high1[rail] <= sum1;
        high2[rail] <= sum2;
      end else begin
        low1[rail]  <= sum1[13:0];
        carry1      <= sum1[14];
        low2[rail]  <= sum2[11:0];
        carry2      <= sum2[12];
        third[rail] <= sum3;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Combs (20, 19 and 18 bits)
  // --------------------------------------------------------------------------
  // Differences are formed in 20 bits, and each stage keeps its own width.
  logic [19:0] delay1 [2];
  logic [19:0] comb1 [2];
  logic [18:0] delay2 [2];
  logic [18:0] comb2 [2];
  logic [17:0] delay3 [2];
  logic [17:0] comb3 [2];
  logic        comb_rail;
  logic [1:0]  comb_stage;
  logic [19:0] minuend;
  logic [19:0] subtrahend;
  logic [19:0] difference;

  // Stage and rail selects are registered a cycle ahead of their use
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_rail  <= 1'b0;
      comb_stage <= 2'd0;
    end else begin
      comb_rail  <= comb_step[0] || comb_step[2] || comb_step[4];
      comb_stage <= (comb_start || comb_step[0]) ? 2'd0 :
                    (comb_step[1] || comb_step[2]) ? 2'd1 : 2'd2;
    end
  end

  assign minuend    = (comb_stage == 2'd0) ? third[comb_rail][20:1] :
                      (comb_stage == 2'd1) ? {1'b0, comb1[comb_rail][19:1]} :
                                             {2'b00, comb2[comb_rail][18:1]};
  assign subtrahend = (comb_stage == 2'd0) ? delay1[comb_rail] :
                      (comb_stage == 2'd1) ? {1'b0, delay2[comb_rail]} :
                                             {2'b00, delay3[comb_rail]};

  /* verilator lint_off UNUSEDSIGNAL */
  assign difference = minuend - subtrahend;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (comb_step[0] || comb_step[1]) begin
      comb1[comb_rail]  <= difference;
      delay1[comb_rail] <= minuend;
    end
    if (comb_step[2] || comb_step[3]) begin
      comb2[comb_rail]  <= difference[18:0];
      delay2[comb_rail] <= minuend[18:0];
    end
    if (comb_step[4] || comb_step[5]) begin
      comb3[comb_rail]  <= difference[17:0];
      delay3[comb_rail] <= minuend[17:0];
    end
  end

  // --------------------------------------------------------------------------
  // Output rounding
  // --------------------------------------------------------------------------
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [17:0] rounded_i;
  logic signed [17:0] rounded_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign rounded_i = comb3[0] + 18'sd2;
  assign rounded_q = comb3[1] + 18'sd2;

  // The first three outputs still hold the unreset comb delays, so they are
  // dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= comb_step[6] && primed == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (comb_step[6]) begin
      out_i <= rounded_i[17:2];
      out_q <= rounded_q[17:2];
    end
  end

endmodule
