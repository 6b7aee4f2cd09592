// ============================================================================
// pseq_reset_sync.sv    Reset synchronizer with scan bypass
// ============================================================================

module pseq_reset_sync #(
  parameter bit EDGE_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stage;
  logic       clear_n;
  logic       first_in;

  // Release after two clk edges. The plain synchronizer asserts at once.
  // With EDGE_ASSERT the port reset is sampled like the release, so the
  // output also falls only on an edge, for flops whose outputs must never
  // change between edges.
  assign clear_n  = EDGE_ASSERT ? 1'b1 : rst_in_n;
  assign first_in = EDGE_ASSERT ? rst_in_n : 1'b1;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], first_in};
    end
  end

  // The port reset drives every flop directly during scan. The bypass is a
  // kit mux so that synthesis cannot fold it into a form in which the raw
  // reset reaches the flops past the select, which case analysis then misses.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage[1]),
    .A1 (rst_in_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
