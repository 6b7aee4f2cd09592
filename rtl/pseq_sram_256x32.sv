// ============================================================================
// pseq_sram_256x32.sv    Wrapper of the 256x32 single-port SRAM
// ============================================================================

module pseq_sram_256x32 (
  input  logic        clk,
  input  logic        sram_hold,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din
);

  // Scan shift holds every port idle
  logic port_on;

  assign port_on = !sram_hold;

  // Every write is a full word, and the delay select must stay at 1.
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men && port_on),
    .A_WEN       (wen && port_on),
    .A_REN       (ren && port_on),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en && port_on),
    .A_BIST_MEN  (bist_men && port_on),
    .A_BIST_WEN  (bist_wen && port_on),
    .A_BIST_REN  (bist_ren && port_on),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}})
  );

endmodule
