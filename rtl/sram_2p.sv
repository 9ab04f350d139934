// ----------------------------------------------------------------------------
// sram_2p.sv
// Two-port SRAM wrapper, port A writes, port B reads
// ----------------------------------------------------------------------------
module sram_2p #(
  parameter int WORDS = 256,
  parameter int WIDTH = 32
) (
  input  logic                     wr_clk,
  input  logic                     wr_en,
  input  logic [$clog2(WORDS)-1:0] wr_addr,
  input  logic [WIDTH-1:0]         wr_data,
  input  logic                     rd_clk,
  input  logic                     rd_en,
  input  logic [$clog2(WORDS)-1:0] rd_addr,
  output logic [WIDTH-1:0]         rd_data,
  input  logic                     test_mode
);

  localparam int ADDR_BITS = $clog2(WORDS);

  logic write_enable;
  logic read_enable;

  // Enables are forced low in scan mode so shifting never touches the array.
  assign write_enable = wr_en & ~test_mode;
  assign read_enable  = rd_en & ~test_mode;

  // --------------------------------------------------------------------------
  // Macro selection
  // --------------------------------------------------------------------------
  if (WORDS == 256 && WIDTH == 32) begin : g_256x32
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
      .A_CLK       (wr_clk),
      .A_MEN       (write_enable),
      .A_WEN       (write_enable),
      .A_REN       (1'b0),
      .A_ADDR      (wr_addr),
      .A_DIN       (wr_data),
      .A_DLY       (1'b1),
      .A_DOUT      (),
      .A_BM        ({WIDTH{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ({ADDR_BITS{1'b0}}),
      .A_BIST_DIN  ({WIDTH{1'b0}}),
      .A_BIST_BM   ({WIDTH{1'b0}}),
      .B_CLK       (rd_clk),
      .B_MEN       (read_enable),
      .B_WEN       (1'b0),
      .B_REN       (read_enable),
      .B_ADDR      (rd_addr),
      .B_DIN       ({WIDTH{1'b0}}),
      .B_DLY       (1'b1),
      .B_DOUT      (rd_data),
      .B_BM        ({WIDTH{1'b1}}),
      .B_BIST_CLK  (1'b0),
      .B_BIST_EN   (1'b0),
      .B_BIST_MEN  (1'b0),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (1'b0),
      .B_BIST_ADDR ({ADDR_BITS{1'b0}}),
      .B_BIST_DIN  ({WIDTH{1'b0}}),
      .B_BIST_BM   ({WIDTH{1'b0}})
    );
  end else if (WORDS == 512 && WIDTH == 16) begin : g_512x16
    RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
      .A_CLK       (wr_clk),
      .A_MEN       (write_enable),
      .A_WEN       (write_enable),
      .A_REN       (1'b0),
      .A_ADDR      (wr_addr),
      .A_DIN       (wr_data),
      .A_DLY       (1'b1),
      .A_DOUT      (),
      .A_BM        ({WIDTH{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ({ADDR_BITS{1'b0}}),
      .A_BIST_DIN  ({WIDTH{1'b0}}),
      .A_BIST_BM   ({WIDTH{1'b0}}),
      .B_CLK       (rd_clk),
      .B_MEN       (read_enable),
      .B_WEN       (1'b0),
      .B_REN       (read_enable),
      .B_ADDR      (rd_addr),
      .B_DIN       ({WIDTH{1'b0}}),
      .B_DLY       (1'b1),
      .B_DOUT      (rd_data),
      .B_BM        ({WIDTH{1'b1}}),
      .B_BIST_CLK  (1'b0),
      .B_BIST_EN   (1'b0),
      .B_BIST_MEN  (1'b0),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (1'b0),
      .B_BIST_ADDR ({ADDR_BITS{1'b0}}),
      .B_BIST_DIN  ({WIDTH{1'b0}}),
      .B_BIST_BM   ({WIDTH{1'b0}})
    );
  end else begin : g_unsupported
    $error("sram_2p: no macro for %0d x %0d", WORDS, WIDTH);
  end

endmodule
