// ============================================================================
// macro_access_count.sv    Access trace of the SRAM macro ports
// ============================================================================

`timescale 1ns/1ps

module macro_access_count #(
  parameter string PORT = "A"
) (
  input logic clk,
  input logic men,
  input logic wen,
  input logic ren,
  input logic bist_men,
  input logic bist_wen,
  input logic bist_ren
);

  function automatic string kind(logic write, logic read);
    case ({write, read})
      2'b10:   return "write";
      2'b01:   return "read";
      2'b11:   return "read_write";
      2'b00:   return "idle";
      default: return "unknown";
    endcase
  endfunction

  // One line for each rising edge with MEN high, named after the macro clock
  // pin whose Liberty energy that edge takes.
  always @(posedge clk) begin
    if (men !== 1'b0 && $realtime > 0)
      $display("ACCESS %0.1f %m %s_CLK %s", $realtime, PORT, men === 1'b1 ? kind(wen, ren) : "unknown");
    if (bist_men !== 1'b0 && $realtime > 0)
      $display("ACCESS %0.1f %m %s_BIST_CLK %s", $realtime, PORT, bist_men === 1'b1 ? kind(bist_wen, bist_ren) : "unknown");
  end

endmodule

// ----------------------------------------------------------------------------
// Ports of each wrapper
// ----------------------------------------------------------------------------

bind pseq_sram_1024x64 macro_access_count #(.PORT("A")) u_access_a (
  .clk      (clk),
  .men      (men),
  .wen      (wen),
  .ren      (ren),
  .bist_men (bist_men),
  .bist_wen (bist_wen),
  .bist_ren (bist_ren)
);

bind pseq_sram_256x32 macro_access_count #(.PORT("A")) u_access_a (
  .clk      (clk),
  .men      (men),
  .wen      (wen),
  .ren      (ren),
  .bist_men (bist_men),
  .bist_wen (bist_wen),
  .bist_ren (bist_ren)
);

bind pseq_sram_2p_512x32 macro_access_count #(.PORT("A")) u_access_a (
  .clk      (clk),
  .men      (a_men),
  .wen      (a_wen),
  .ren      (a_ren),
  .bist_men (a_bist_men),
  .bist_wen (a_bist_wen),
  .bist_ren (a_bist_ren)
);

bind pseq_sram_2p_512x32 macro_access_count #(.PORT("B")) u_access_b (
  .clk      (clk),
  .men      (b_men),
  .wen      (b_wen),
  .ren      (b_ren),
  .bist_men (b_bist_men),
  .bist_wen (b_bist_wen),
  .bist_ren (b_bist_ren)
);
