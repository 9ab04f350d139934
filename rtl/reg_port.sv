// ----------------------------------------------------------------------------
// reg_port.sv
// Four-phase register port into clk_dsp
// ----------------------------------------------------------------------------
module reg_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  input  logic        reg_write,
  input  logic        reg_req,
  output logic [15:0] reg_rdata,
  output logic        reg_ack,

  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [15:0] access_wdata,
  input  logic [15:0] read_data
);

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    ACCESS = 2'd1,
    ANSWER = 2'd2,
    HOLD   = 2'd3
  } state_t;

  state_t      state;
  logic        req_sync;
  logic        capture;
  logic [7:0]  addr_capture;
  logic [15:0] wdata_capture;
  logic        write_capture;

  // --------------------------------------------------------------------------
  // Request synchronizer
  // --------------------------------------------------------------------------
  sync_bit #(.STAGES(2)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_req),
    .q     (req_sync)
  );

  // --------------------------------------------------------------------------
  // Bundle capture
  // --------------------------------------------------------------------------
  // Address, data and write are sampled without a synchronizer. They are
  // stable from before reg_req rises, and the capture edge comes at least two
  // clk_dsp periods later, which the max-delay on these inputs relies on.
  assign capture = (state == IDLE) & req_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_capture  <= '0;
      wdata_capture <= '0;
      write_capture <= 1'b0;
    end else if (capture) begin
      addr_capture  <= reg_addr;
      wdata_capture <= reg_wdata;
      write_capture <= reg_write;
    end
  end

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (req_sync) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          state <= ANSWER;
        end
        ANSWER: begin
          state <= HOLD;
        end
        HOLD: begin
          if (!req_sync) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Read data is loaded one cycle before ack rises
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if ((state == ACCESS) && !write_capture) begin
      reg_rdata <= read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else if (state == ANSWER) begin
      reg_ack <= 1'b1;
    end else if ((state == HOLD) && !req_sync) begin
      reg_ack <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Register file access
  // --------------------------------------------------------------------------
  assign access_write = (state == ACCESS) & write_capture;
  assign access_addr  = addr_capture;
  assign access_wdata = wdata_capture;

endmodule
