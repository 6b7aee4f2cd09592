// ============================================================================
// pseq_expect_align.sv    Expect delay buffer for the round trip
// ============================================================================

module pseq_expect_align #(
  parameter int DEPTH = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         exp_valid,
  input  logic [127:0] exp_data,
  input  logic [3:0]   round_trip,

  output logic         al_valid,
  output logic [127:0] al_data
);

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------
  //
  // Cycle k is the cycle that follows edge k. A vector launched at edge t is
  // on exp_* in cycle t and is written at edge t + 1 into entry write_ptr(t).
  // Its response is held in the pe_compare register in cycle t + R, and the
  // compare reads the entry in that cycle, when write_ptr has advanced by R:
  //
  //   read_ptr = write_ptr - R (mod DEPTH), in every cycle.
  //
  // The entry is next written at edge t + 1 + DEPTH, so it can be read in
  // cycles t + 1 to t + DEPTH. R = 1 reads it in its first cycle and
  // R = DEPTH in its last one, when read_ptr equals write_ptr.

  logic [3:0] write_ptr;
  logic [3:0] write_ptr_next;
  logic [3:0] read_ptr;
  logic [4:0] read_diff;
  logic [3:0] read_ptr_next;

  assign write_ptr_next = (write_ptr == 4'(DEPTH - 1)) ? 4'd0 : write_ptr + 4'd1;

  // Round trip is 1 to DEPTH, so one wrap brings the difference into range.
  assign read_diff     = {1'b0, write_ptr_next} - {1'b0, round_trip};
  assign read_ptr_next = read_diff[4] ? read_diff[3:0] + 4'(DEPTH) : read_diff[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 4'd0;
      read_ptr  <= 4'd0;
    end else begin
      write_ptr <= write_ptr_next;
      read_ptr  <= read_ptr_next;
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0] entry_valid;
  logic [127:0]     entry_data [DEPTH];

  genvar index;
  generate
    for (index = 0; index < DEPTH; index++) begin : g_entry
      logic         entry_clk;
      logic         valid_reg;
      logic [127:0] data_reg;

      pseq_clock_gate u_gate (
        .clk       (clk),
        .enable    (write_ptr == 4'(index)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      // Only the valid bit is reset, because it qualifies the data.
      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          valid_reg <= 1'b0;
        end else begin
          valid_reg <= exp_valid;
        end
      end

      always_ff @(posedge entry_clk) begin
        data_reg <= exp_data;
      end

      assign entry_valid[index] = valid_reg;
      assign entry_data[index]  = data_reg;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Read select
  // --------------------------------------------------------------------------

  always_comb begin
    al_valid = 1'b0;
    al_data  = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_ptr == 4'(entry)) begin
        al_valid = entry_valid[entry];
        al_data  = entry_data[entry];
      end
    end
  end

endmodule
