// ============================================================================
// pseq_drive_out.sv    Output register to pe_vector and expect word
// ============================================================================

module pseq_drive_out (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [255:0] state,
  input  logic         state_valid,

  output logic [255:0] pe_vector,
  output logic         exp_valid,
  output logic [127:0] exp_data
);

  // Loaded every cycle: the state changes only when a vector is written, so
  // pe_vector holds through stall and idle cycles without an enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pe_vector <= 256'd0;
      exp_valid <= 1'b0;
      exp_data  <= 128'd0;
    end else begin
      pe_vector <= state;
      exp_valid <= state_valid;
      for (int p = 0; p < 64; p++) begin
        exp_data[2*p +: 2] <= state[4*p+2 +: 2];
      end
    end
  end

endmodule
