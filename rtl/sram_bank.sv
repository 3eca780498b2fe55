// ============================================================================
// sram_bank.sv : one frame buffer bank macro
// ============================================================================

module sram_bank (
  input  logic        clk,
  input  logic        menable,
  input  logic        wenable,
  input  logic        renable,
  input  logic [9:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Whole-word writes and no BIST: the mask is tied high and every BIST
  // input, its clock included, is tied low.
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (menable),
    .A_WEN       (wenable),
    .A_REN       (renable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
