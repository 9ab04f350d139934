// ----------------------------------------------------------------------------
// sram_1p.sv
// Single-port SRAM wrapper
// ----------------------------------------------------------------------------
module sram_1p #(
  parameter int WORDS = 512,
  parameter int WIDTH = 32
) (
  input  logic                     clk,
  input  logic                     en,
  input  logic                     write,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [WIDTH-1:0]         wdata,
  output logic [WIDTH-1:0]         rdata,
  input  logic                     test_mode
);

  localparam int ADDR_BITS = $clog2(WORDS);

  logic memory_enable;
  logic write_enable;
  logic read_enable;

  // Read enable stays low on a write so rdata holds the last word read.
  assign memory_enable = en & ~test_mode;
  assign write_enable  = memory_enable & write;
  assign read_enable   = memory_enable & ~write;

  // --------------------------------------------------------------------------
  // Macro selection
  // --------------------------------------------------------------------------
  if (WORDS == 512 && WIDTH == 32) begin : g_512x32
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (memory_enable),
      .A_WEN       (write_enable),
      .A_REN       (read_enable),
      .A_ADDR      (addr),
      .A_DIN       (wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (rdata),
      .A_BM        ({WIDTH{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ({ADDR_BITS{1'b0}}),
      .A_BIST_DIN  ({WIDTH{1'b0}}),
      .A_BIST_BM   ({WIDTH{1'b0}})
    );
  end else if (WORDS == 256 && WIDTH == 32) begin : g_256x32
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (memory_enable),
      .A_WEN       (write_enable),
      .A_REN       (read_enable),
      .A_ADDR      (addr),
      .A_DIN       (wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (rdata),
      .A_BM        ({WIDTH{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ({ADDR_BITS{1'b0}}),
      .A_BIST_DIN  ({WIDTH{1'b0}}),
      .A_BIST_BM   ({WIDTH{1'b0}})
    );
  end else begin : g_unsupported
    $error("sram_1p: no macro for %0d x %0d", WORDS, WIDTH);
  end

endmodule
