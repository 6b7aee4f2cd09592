// ============================================================================
// pseq_compare.sv    Comparator return register and per-pin compare
// ============================================================================

module pseq_compare (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] pe_compare,
  input  logic         al_valid,
  input  logic [127:0] al_data,
  input  logic         start,

  output logic         fail_valid,
  output logic [63:0]  fail_mask,
  output logic [31:0]  fail_vector,
  output logic [63:0]  fail_pins
);

  // --------------------------------------------------------------------------
  // Comparator return register
  // --------------------------------------------------------------------------

  logic [127:0] compare_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_reg <= '0;
    end else begin
      compare_reg <= pe_compare;
    end
  end

  // --------------------------------------------------------------------------
  // Per-pin compare
  // --------------------------------------------------------------------------

  logic [63:0] pin_fail;

  // Enable at 2p, expect level at 2p+1, above high at 2p, below low at 2p+1
  always_comb begin
    for (int pin = 0; pin < 64; pin++) begin
      pin_fail[pin] = al_valid
                   && al_data[2*pin]
                   && (al_data[2*pin+1] ? !compare_reg[2*pin] : !compare_reg[2*pin+1]);
    end
  end

  // --------------------------------------------------------------------------
  // Vector number
  // --------------------------------------------------------------------------

  logic [31:0] vector_number;

  // A start in the same cycle as a valid entry still numbers that entry with
  // the old count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_number <= 32'd0;
    end else if (start) begin
      vector_number <= 32'd0;
    end else if (al_valid) begin
      vector_number <= vector_number + 32'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Fail outputs
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_valid  <= 1'b0;
      fail_mask   <= '0;
      fail_vector <= 32'd0;
    end else begin
      fail_valid <= |pin_fail;
      fail_mask  <= pin_fail;
      if (al_valid) begin
        fail_vector <= vector_number;
      end
    end
  end

  // The counters take the same register, which is zero for passing vectors.
  assign fail_pins = fail_mask;

endmodule
