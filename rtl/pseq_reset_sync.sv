// ============================================================================
// pseq_reset_sync.sv    Reset synchronizer with scan bypass
// ============================================================================

module pseq_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stage;

  // Assert at once, release after two clk edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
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
