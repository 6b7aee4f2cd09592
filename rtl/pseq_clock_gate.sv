// ============================================================================
// pseq_clock_gate.sv    Wrapper of the latch-based clock gate cell
// ============================================================================

module pseq_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // Scan shift opens the gate, so every flop behind it shifts.
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_en),
    .GCLK (gated_clk)
  );

endmodule
