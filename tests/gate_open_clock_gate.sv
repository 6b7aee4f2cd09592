// ============================================================================
// gate_open_clock_gate.sv    Always-open clock gate for the gate check
// ============================================================================

// Stands in for the RTL wrapper of the same name. The clock always passes, so
// the registers behind the gate run as if ungated, and the hold checkers
// show that the edges the real gate would block change nothing. A gate whose
// path contains a name given as +gate_real=NAME,NAME stays a real gate,
// because its registers have no load enable of their own.
module pseq_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // Gate state as the cell latches it
  logic open_latch;

  always @*
    if (!clk)
      open_latch = enable | scan_en;

  // Real or open
  string path = $sformatf("%m");
  bit    real_gate = 1'b0;

  function automatic bit listed(string list);
    int start = 0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        string name = list.substr(start, index - 1);
        start = index + 1;
        for (int offset = 0; name.len() > 0 && offset + name.len() <= path.len(); offset++) begin
          if (path.substr(offset, offset + name.len() - 1) == name) return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string list;
    if ($value$plusargs("gate_real=%s", list)) real_gate = listed(list);
  end

  assign gated_clk = real_gate ? clk & open_latch : clk;

  // Edge counts
  int edges        = 0;
  int closed_edges = 0;

  always @(posedge clk) begin
    edges++;
    if (open_latch === 1'b0) closed_edges++;
  end

  final $display("gate_check: gate %s: %0d edges, %0d closed%s", path, edges, closed_edges,
                 real_gate ? ", real gate" : "");

endmodule
