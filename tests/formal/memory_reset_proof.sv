// ============================================================================
// memory_reset_proof.sv    Edge-asserted reset synchronizers, proof
// ============================================================================

module memory_reset_proof (
  input  logic clk,
  input  logic rst_in_n
);

  // --------------------------------------------------------------------------
  // Synchronizers as in the top level
  // --------------------------------------------------------------------------

  logic functional_rst_n;
  logic memory_rst_n;
  logic scan_rst_n;
  logic memory_scan_rst_n;
  logic port_edge_rst_n;

  pseq_reset_sync u_functional (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .test_mode (1'b0),
    .rst_out_n (functional_rst_n)
  );

  pseq_reset_sync #(.EDGE_ASSERT(1'b1)) u_memory (
    .clk       (clk),
    .rst_in_n  (functional_rst_n),
    .test_mode (1'b0),
    .rst_out_n (memory_rst_n)
  );

  pseq_reset_sync u_scan (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .test_mode (1'b1),
    .rst_out_n (scan_rst_n)
  );

  pseq_reset_sync #(.EDGE_ASSERT(1'b1)) u_memory_scan (
    .clk       (clk),
    .rst_in_n  (scan_rst_n),
    .test_mode (1'b1),
    .rst_out_n (memory_scan_rst_n)
  );

  // The host side samples the port reset itself
  pseq_reset_sync #(.EDGE_ASSERT(1'b1)) u_port_edge (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .test_mode (1'b0),
    .rst_out_n (port_edge_rst_n)
  );

  // --------------------------------------------------------------------------
  // Power-up
  // --------------------------------------------------------------------------

  // The stages power up in any state and the port reset is low at first,
  // as in the synchronizer proof
  logic       first_step;
  logic [2:0] power_edges;
  logic       power_edge;

  first_step_flag u_first_step (
    .first_step (first_step)
  );

  edge_count u_power_edges (
    .clk      (clk),
    .count    (power_edges),
    .edge_now (power_edge)
  );

  always_comb begin
    power_up_reset: assume (!first_step || !rst_in_n);
  end

  // The memory reset is low at the second and third edges after power-up,
  // so its first release comes after two edges of its own. Before the
  // second edge the stages still hold their power-up state, which the
  // checks below treat as reset.
  logic checked_rst_n;

  assign checked_rst_n = (power_edges >= 3'd3) ? memory_rst_n : 1'b0;

  always_comb begin
    if (power_edge && (power_edges == 3'd2 || power_edges == 3'd3)) begin
      low_after_power_up: assert (!memory_rst_n);
    end
  end

  // --------------------------------------------------------------------------
  // Rules
  // --------------------------------------------------------------------------

  // Every later release of the memory reset comes on an edge after two
  // edges in reset, as the functional reset's, and the edge-asserted
  // outputs never change between edges
  reset_release_check u_memory_rules (
    .clk        (clk),
    .rst_n      (checked_rst_n),
    .held_edges (),
    .asserted   ()
  );

  edge_change_check u_memory_edges (
    .clk    (clk),
    .signal (memory_rst_n)
  );

  edge_change_check u_port_edges (
    .clk    (clk),
    .signal (port_edge_rst_n)
  );

  // The memory reset is low once the functional reset has been low at two
  // edges, and while the functional reset is high it is high exactly when
  // two edges have found the functional reset released
  logic [1:0] functional_held_edges;
  logic [1:0] functional_released_edges;

  reset_release_check u_functional_rules (
    .clk        (clk),
    .rst_n      (functional_rst_n),
    .held_edges (functional_held_edges),
    .asserted   ()
  );

  reset_release_count u_functional_release (
    .clk            (clk),
    .rst_n          (functional_rst_n),
    .released_edges (functional_released_edges)
  );

  always_comb begin
    if (power_edges >= 3'd3) begin
      if (!functional_rst_n && functional_held_edges == 2'd2) begin
        low_in_reset: assert (!memory_rst_n);
      end
      if (functional_rst_n) begin
        release_after_functional: assert (memory_rst_n == (functional_released_edges == 2'd2));
      end
    end
    scan_bypass: assert (memory_scan_rst_n == rst_in_n);
  end

endmodule
