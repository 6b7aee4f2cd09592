// ============================================================================
// pseq_clock_gate_open.sv    Open clock gate for the formal proof
// ============================================================================

// Stands in for the RTL wrapper of the same name, because the proof runs on
// one clock and has no latch in a clock path. Every register behind a gate
// of the record fetch and the host engine also loads on its own write
// enable, so with scan_en at 0 the open gate gives the register values of
// the real one.
module pseq_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
