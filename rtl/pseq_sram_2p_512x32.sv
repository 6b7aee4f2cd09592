// ============================================================================
// pseq_sram_2p_512x32.sv    Wrapper of the 512x32 two-port SRAM
// ============================================================================

module pseq_sram_2p_512x32 (
  input  logic        clk,
  input  logic        sram_hold,

  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_din,
  output logic [31:0] a_dout,

  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_din,
  output logic [31:0] b_dout,

  input  logic        a_bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [8:0]  a_bist_addr,
  input  logic [31:0] a_bist_din,

  input  logic        b_bist_en,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [8:0]  b_bist_addr,
  input  logic [31:0] b_bist_din
);

  // Scan shift holds every port idle
  logic port_on;

  assign port_on = !sram_hold;

  // Both ports and both BIST clocks run on the pattern clock. Byte masks
  // are tied because every write is a full word, and the delay selects
  // must stay at 1.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men && port_on),
    .A_WEN       (a_wen && port_on),
    .A_REN       (a_ren && port_on),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (a_bist_en && port_on),
    .A_BIST_MEN  (a_bist_men && port_on),
    .A_BIST_WEN  (a_bist_wen && port_on),
    .A_BIST_REN  (a_bist_ren && port_on),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  (a_bist_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men && port_on),
    .B_WEN       (b_wen && port_on),
    .B_REN       (b_ren && port_on),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (b_bist_en && port_on),
    .B_BIST_MEN  (b_bist_men && port_on),
    .B_BIST_WEN  (b_bist_wen && port_on),
    .B_BIST_REN  (b_bist_ren && port_on),
    .B_BIST_ADDR (b_bist_addr),
    .B_BIST_DIN  (b_bist_din),
    .B_BIST_BM   ({32{1'b1}})
  );

endmodule
