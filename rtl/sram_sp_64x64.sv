// ==============================================================================
// sram_sp_64x64.sv : single-port 64x64 SRAM with output capture
// ==============================================================================

module sram_sp_64x64 (
  input  logic        clk,

  // Functional port
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [63:0] data,
  output logic [63:0] q,

  // BIST port
  input  logic        bist_enable,
  input  logic        bist_memory_enable,
  input  logic        bist_write,
  input  logic [5:0]  bist_address,
  input  logic [63:0] bist_data
);

  logic [63:0] macro_q;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (enable & ~write),
    .A_ADDR      (address),
    .A_DIN       (data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_q),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_memory_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_memory_enable & ~bist_write),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Read data capture
  // The macro output holds its last read word, so the capture flop needs no
  // enable and stays free of logic ahead of the late data pins.
  always_ff @(posedge clk) begin
    q <= macro_q;
  end

endmodule
