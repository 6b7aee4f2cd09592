// ============================================================================
// gate_hold_check.sv    Register hold at closed clock-gate edges
// ============================================================================

module gate_hold_check #(
  parameter int    WIDTH    = 1,
  parameter string REGISTER = "q",
  parameter int    INDEX    = -1
) (
  input logic             clk,
  input logic             enable,
  input logic             scan_en,
  input logic             rst_n,
  input logic [WIDTH-1:0] q,
  input var string        gate_path
);

  localparam int REPORT_LIMIT = 4;

  // A register name inside a generate loop carries %0d for its index.
  string register_name;

  initial register_name = INDEX < 0 ? REGISTER : $sformatf(REGISTER, INDEX);

  // Hold check
  //
  // The gate latches enable and scan_en while clk is low, so the values
  // sampled at the rising edge are those that the cell holds. A register
  // behind a closed gate must show the same value at the next edge. An
  // edge pair with its reset asserted in between is not judged.
  logic             closed_before = 1'b0;
  logic [WIDTH-1:0] held;
  bit               reset_seen = 1'b0;
  int               closed_edges = 0;
  int               changes = 0;

  always @(negedge rst_n) reset_seen = 1'b1;

  always @(posedge clk) begin
    if (closed_before && !reset_seen && $sampled(q) !== held) begin
      changes++;
      if (changes <= REPORT_LIMIT) begin
        $display("gate_check: FAIL %s changed behind the closed gate %s at %0.1f ns: %h -> %h",
                 register_name, gate_path, $realtime, held, $sampled(q));
      end
    end
    closed_before = $sampled(rst_n) === 1'b1 && $sampled(enable) === 1'b0 && $sampled(scan_en) === 1'b0;
    held          = $sampled(q);
    reset_seen    = $sampled(rst_n) !== 1'b1;
    if (closed_before) closed_edges++;
  end

  final begin
    $display("gate_check: hold %s %s: %0d closed edges, %0d changes", gate_path, register_name, closed_edges, changes);
    if (changes > 0) $error("gate_check: %s changed behind the closed gate %s", register_name, gate_path);
  end

endmodule
