// ==============================================================================
// sram_dp_512x32.sv : two-port 512x32 SRAM with output capture
// ==============================================================================

module sram_dp_512x32 (
  input  logic        clk,

  // Functional port A
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [8:0]  a_address,
  input  logic [31:0] a_data,
  output logic [31:0] a_q,

  // Functional port B
  input  logic        b_enable,
  input  logic        b_write,
  input  logic [8:0]  b_address,
  input  logic [31:0] b_data,
  output logic [31:0] b_q,

  // BIST ports
  input  logic        bist_enable,
  input  logic        bist_a_enable,
  input  logic        bist_a_write,
  input  logic [8:0]  bist_a_address,
  input  logic [31:0] bist_a_data,
  input  logic        bist_b_enable,
  input  logic        bist_b_write,
  input  logic [8:0]  bist_b_address,
  input  logic [31:0] bist_b_data
);

  logic [31:0] macro_a_q;
  logic [31:0] macro_b_q;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_enable),
    .A_WEN       (a_write),
    .A_REN       (a_enable & ~a_write),
    .A_ADDR      (a_address),
    .A_DIN       (a_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_a_q),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_a_enable),
    .A_BIST_WEN  (bist_a_write),
    .A_BIST_REN  (bist_a_enable & ~bist_a_write),
    .A_BIST_ADDR (bist_a_address),
    .A_BIST_DIN  (bist_a_data),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_enable),
    .B_WEN       (b_write),
    .B_REN       (b_enable & ~b_write),
    .B_ADDR      (b_address),
    .B_DIN       (b_data),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_b_q),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (bist_b_enable),
    .B_BIST_WEN  (bist_b_write),
    .B_BIST_REN  (bist_b_enable & ~bist_b_write),
    .B_BIST_ADDR (bist_b_address),
    .B_BIST_DIN  (bist_b_data),
    .B_BIST_BM   ({32{1'b1}})
  );

  // Read data capture
  // The macro outputs hold their last read word, so the capture flops need no
  // enable and stay free of logic ahead of the late data pins.
  always_ff @(posedge clk) begin
    a_q <= macro_a_q;
    b_q <= macro_b_q;
  end

endmodule
