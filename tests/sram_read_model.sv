// ============================================================================
// sram_read_model.sv    Random read data from the SRAM shells
// ============================================================================

`timescale 1ns/1ps

package sram_read_pkg;

  // Set by the testbench around each capture edge
  bit report_on;

  // Read data generator, seeded by the testbench with an odd number
  int unsigned state = 32'd1;

  function automatic logic [31:0] next_word();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

endpackage

// A port that reads at a clock edge drives a new random word, so that the
// outputs and the logic behind them toggle as they would on a memory that
// holds leftover data. Writes are not stored, and the outputs start at zero.
// While report_on is set, every rising edge of the clock that BIST_EN
// selects prints the enables that the macro samples there, so that its
// energy can be taken from Liberty.
module sram_read_model #(
  parameter string CELL  = "",
  parameter string PORT  = "A",
  parameter int    WIDTH = 32
) (
  input  logic             clk,
  input  logic             men,
  input  logic             wen,
  input  logic             ren,
  input  logic             bist_clk,
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  output logic [WIDTH-1:0] dout
);

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int bit_index = 0; bit_index < WIDTH; bit_index += 32) begin
      word[bit_index +: 32] = sram_read_pkg::next_word();
    end
    return word;
  endfunction

  string name;

  initial begin
    name = $sformatf("%m");
    dout = '0;
  end

  task automatic report(input string path, input logic [2:0] enables);
    if (sram_read_pkg::report_on) begin
      $display("sram access: %0.3f ns %s %s %s_%sCLK %b %b %b", $realtime, name, CELL, PORT, path,
               enables[2], enables[1], enables[0]);
    end
  endtask

  // An unknown BIST_EN reports unknown enables on both clocks
  always @(posedge clk) begin
    if (bist_en === 1'b0) begin
      report("", {men, wen, ren});
    end else if (bist_en !== 1'b1) begin
      report("", 3'bxxx);
    end
    if (bist_en === 1'b0 && men === 1'b1 && ren === 1'b1) begin
      dout <= random_word();
    end
  end

  always @(posedge bist_clk) begin
    if (bist_en === 1'b1) begin
      report("BIST_", {bist_men, bist_wen, bist_ren});
    end else if (bist_en !== 1'b0) begin
      report("BIST_", 3'bxxx);
    end
    if (bist_en === 1'b1 && bist_men === 1'b1 && bist_ren === 1'b1) begin
      dout <= random_word();
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Every read port of the three macro types
// ----------------------------------------------------------------------------

bind RM_IHPSG13_1P_1024x64_c2_bm_bist sram_read_model #(
  .CELL  ("RM_IHPSG13_1P_1024x64_c2_bm_bist"),
  .PORT  ("A"),
  .WIDTH (64)
) u_read_a (
  .clk      (A_CLK),
  .men      (A_MEN),
  .wen      (A_WEN),
  .ren      (A_REN),
  .bist_clk (A_BIST_CLK),
  .bist_en  (A_BIST_EN),
  .bist_men (A_BIST_MEN),
  .bist_wen (A_BIST_WEN),
  .bist_ren (A_BIST_REN),
  .dout     (A_DOUT)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_read_model #(
  .CELL  ("RM_IHPSG13_1P_256x32_c2_bm_bist"),
  .PORT  ("A"),
  .WIDTH (32)
) u_read_a (
  .clk      (A_CLK),
  .men      (A_MEN),
  .wen      (A_WEN),
  .ren      (A_REN),
  .bist_clk (A_BIST_CLK),
  .bist_en  (A_BIST_EN),
  .bist_men (A_BIST_MEN),
  .bist_wen (A_BIST_WEN),
  .bist_ren (A_BIST_REN),
  .dout     (A_DOUT)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist sram_read_model #(
  .CELL  ("RM_IHPSG13_2P_512x32_c2_bm_bist"),
  .PORT  ("A"),
  .WIDTH (32)
) u_read_a (
  .clk      (A_CLK),
  .men      (A_MEN),
  .wen      (A_WEN),
  .ren      (A_REN),
  .bist_clk (A_BIST_CLK),
  .bist_en  (A_BIST_EN),
  .bist_men (A_BIST_MEN),
  .bist_wen (A_BIST_WEN),
  .bist_ren (A_BIST_REN),
  .dout     (A_DOUT)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist sram_read_model #(
  .CELL  ("RM_IHPSG13_2P_512x32_c2_bm_bist"),
  .PORT  ("B"),
  .WIDTH (32)
) u_read_b (
  .clk      (B_CLK),
  .men      (B_MEN),
  .wen      (B_WEN),
  .ren      (B_REN),
  .bist_clk (B_BIST_CLK),
  .bist_en  (B_BIST_EN),
  .bist_men (B_BIST_MEN),
  .bist_wen (B_BIST_WEN),
  .bist_ren (B_BIST_REN),
  .dout     (B_DOUT)
);
