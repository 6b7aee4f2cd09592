// ============================================================================
// pseq_sram_1024x64_free.v    Vector bank with a free read port
// ============================================================================

// Stands in for the RTL wrapper of the same name. The read data is a free
// value at every solver step, and the proof assumes it equal in the two
// copies that it compares while it asserts their bank pins equal. Plain
// Verilog, because the SystemVerilog frontend has no $anyseq.
module pseq_sram_1024x64 (
  input         clk,
  input         sram_hold,
  input         men,
  input         wen,
  input         ren,
  input  [9:0]  addr,
  input  [63:0] din,
  output [63:0] dout,
  input         bist_en,
  input         bist_men,
  input         bist_wen,
  input         bist_ren,
  input  [9:0]  bist_addr,
  input  [63:0] bist_din
);

  assign dout = $anyseq;

endmodule
