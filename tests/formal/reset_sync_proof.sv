// ============================================================================
// reset_sync_proof.sv    Pattern reset synchronizer, release properties
// ============================================================================

module reset_sync_proof (
  input  logic clk,
  input  logic rst_in_n
);

  // --------------------------------------------------------------------------
  // Synchronizer in each mode
  // --------------------------------------------------------------------------

  logic functional_rst_n;
  logic scan_rst_n;

  pseq_reset_sync u_functional (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .test_mode (1'b0),
    .rst_out_n (functional_rst_n)
  );

  pseq_reset_sync u_scan (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .test_mode (1'b1),
    .rst_out_n (scan_rst_n)
  );

  // --------------------------------------------------------------------------
  // Edge counts and power-up
  // --------------------------------------------------------------------------

  logic [1:0] held_edges;
  logic [1:0] released_edges;
  logic       first_step;

  reset_release_check u_reset_rules (
    .clk        (clk),
    .rst_n      (functional_rst_n),
    .held_edges (held_edges),
    .asserted   ()
  );

  reset_release_count u_release_count (
    .clk            (clk),
    .rst_n          (rst_in_n),
    .released_edges (released_edges)
  );

  first_step_flag u_first_step (
    .first_step (first_step)
  );

  // The stages power up in any state
  always_comb begin
    power_up_reset: assume (!first_step || !rst_in_n);
  end

  // --------------------------------------------------------------------------
  // Functional mode
  // --------------------------------------------------------------------------

  // Stage k is high exactly when k + 1 edges have found the port reset
  // released, so the output is low at once on an assertion and rises at the
  // second edge after the release, never between edges.
  always_comb begin
    count_bound:  assert ((held_edges <= 2'd2) && (released_edges <= 2'd2));
    stage_first:  assert (u_functional.stage[0] == (released_edges != 2'd0));
    stage_second: assert (u_functional.stage[1] == (released_edges == 2'd2));
    output_low:   assert (rst_in_n || !functional_rst_n);
  end

  // Every edge since the release found the output still low
  always_comb begin
    if (!functional_rst_n) begin
      held_before_release: assert (held_edges >= released_edges);
    end
  end

  // --------------------------------------------------------------------------
  // Scan mode
  // --------------------------------------------------------------------------

  always_comb begin
    scan_bypass: assert (scan_rst_n == rst_in_n);
  end

endmodule
