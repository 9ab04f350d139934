// ----------------------------------------------------------------------------
// aud_out.sv
// Audio FIFO read side, frame strobe, port
// ----------------------------------------------------------------------------
module aud_out #(
  parameter int START_DELAY = 160
) (
  input  logic        clk_aud,
  input  logic        rst_fifo_aud_n,
  input  logic        rst_aud_n,

  // audio FIFO read side
  input  logic        rd_armed,
  input  logic [8:0]  rd_count,
  input  logic        rd_valid,
  input  logic [31:0] rd_data,
  output logic        rd_en,

  // port
  output logic [15:0] aud_ch1,
  output logic [15:0] aud_ch2,
  output logic        aud_strobe
);

  typedef enum logic [1:0] {
    WAIT_FRAME,
    DELAY,
    RUN
  } state_t;

  state_t     state;
  logic [7:0] count;

  // --------------------------------------------------------------------------
  // Frame timing
  // --------------------------------------------------------------------------
  // Chip reset only, cleared synchronously when the FIFO disarms, because rd_en
  // drives the macro enable and the read pointer.
  always_ff @(posedge clk_aud or negedge rst_fifo_aud_n) begin
    if (!rst_fifo_aud_n) begin
      state <= WAIT_FRAME;
      count <= 8'd0;
    end else if (!rd_armed) begin
      state <= WAIT_FRAME;
      count <= 8'd0;
    end else begin
      case (state)
        WAIT_FRAME: begin
          if (rd_count != 9'd0) begin
            state <= DELAY;
            count <= 8'(START_DELAY - 1);
          end
        end
        DELAY: begin
          if (count == 8'd0) begin
            state <= RUN;
          end else begin
            count <= count - 8'd1;
          end
        end
        default: begin
          count <= count + 8'd1;
          if (count == 8'd0 && rd_count == 9'd0) begin
            state <= WAIT_FRAME;
          end
        end
      endcase
    end
  end

  // One frame every 256 cycles, read at count 0
  assign rd_en = rd_armed & (state == RUN) & (count == 8'd0) & (rd_count != 9'd0);

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_aud or negedge rst_aud_n) begin
    if (!rst_aud_n) begin
      aud_strobe <= 1'b0;
      aud_ch1    <= 16'd0;
      aud_ch2    <= 16'd0;
    end else begin
      aud_strobe <= rd_valid & rd_armed;
      if (rd_valid && rd_armed) begin
        aud_ch1 <= rd_data[15:0];
        aud_ch2 <= rd_data[31:16];
      end
    end
  end

endmodule
