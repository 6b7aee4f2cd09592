// ============================================================================
// pseq_edge_pipe.sv    Two-stage pass-through of the edge-placement bus
// ============================================================================

module pseq_edge_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [159:0] tg_edge_in,
  output logic [159:0] tg_edge_out
);

  logic [159:0] west_stage;

  // Stage 1 is placed at the west edge and stage 2 at the east edge, so the
  // only long path is the full cycle between them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_stage  <= '0;
      tg_edge_out <= '0;
    end else begin
      west_stage  <= tg_edge_in;
      tg_edge_out <= west_stage;
    end
  end

endmodule
