// ============================================================================
// fetch_equiv.sv    Record fetch against release 1.3, equivalence miter
// ============================================================================

module fetch_equiv (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [11:0] start_addr,
  input  logic        stop,
  input  logic [3:0]  armed,
  input  logic        rdata_valid,
  input  logic [63:0] rdata
);

  // --------------------------------------------------------------------------
  // Both releases on shared inputs
  // --------------------------------------------------------------------------

  logic [3:0]  old_player_disarm;
  logic        old_rd_valid;
  logic [11:0] old_rd_addr;
  logic [7:0]  old_cmd_valid;
  logic [15:0] old_cmd_mode;
  logic [63:0] old_cmd_payload;
  logic        old_running;
  logic        old_ended;
  logic        old_stopped;
  logic        old_underrun;
  logic        old_format_error;
  logic [31:0] old_vector_count;
  logic [31:0] old_stall_count;

  logic [3:0]  new_player_disarm;
  logic        new_rd_valid;
  logic [11:0] new_rd_addr;
  logic [7:0]  new_cmd_valid;
  logic [15:0] new_cmd_mode;
  logic [63:0] new_cmd_payload;
  logic        new_running;
  logic        new_ended;
  logic        new_stopped;
  logic        new_underrun;
  logic        new_format_error;
  logic [31:0] new_vector_count;
  logic [31:0] new_stall_count;

  pseq_record_fetch_r13 u_old (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .start         (start),
    .start_addr    (start_addr),
    .stop          (stop),
    .armed         (armed),
    .player_disarm (old_player_disarm),
    .rd_valid      (old_rd_valid),
    .rd_addr       (old_rd_addr),
    .rdata_valid   (rdata_valid),
    .rdata         (rdata),
    .cmd_valid     (old_cmd_valid),
    .cmd_mode      (old_cmd_mode),
    .cmd_payload   (old_cmd_payload),
    .running       (old_running),
    .ended         (old_ended),
    .stopped       (old_stopped),
    .underrun      (old_underrun),
    .format_error  (old_format_error),
    .vector_count  (old_vector_count),
    .stall_count   (old_stall_count)
  );

  pseq_record_fetch u_new (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .start         (start),
    .start_addr    (start_addr),
    .stop          (stop),
    .armed         (armed),
    .player_disarm (new_player_disarm),
    .rd_valid      (new_rd_valid),
    .rd_addr       (new_rd_addr),
    .rdata_valid   (rdata_valid),
    .rdata         (rdata),
    .cmd_valid     (new_cmd_valid),
    .cmd_mode      (new_cmd_mode),
    .cmd_payload   (new_cmd_payload),
    .running       (new_running),
    .ended         (new_ended),
    .stopped       (new_stopped),
    .underrun      (new_underrun),
    .format_error  (new_format_error),
    .vector_count  (new_vector_count),
    .stall_count   (new_stall_count)
  );

  // --------------------------------------------------------------------------
  // Start state
  // --------------------------------------------------------------------------

  localparam int ENTRIES     = 8;
  localparam int LANES       = 8;
  localparam int ALIGN_BYTES = 24;

  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      reset_first: assume (!rst_n);
    end
  end

  // The FIFO entries and aligner bytes have no reset, so both copies start
  // with equal contents there. Every power-up state of one release then has
  // its match in the other.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry_start
    always_comb begin
      if (first_cycle) begin
        fifo_entry_start: assume (u_new.fifo_word[entry] == u_old.fifo_word[entry]);
      end
    end
  end

  for (genvar index = 0; index < ALIGN_BYTES; index++) begin : g_align_start
    always_comb begin
      if (first_cycle) begin
        align_byte_start: assume (u_new.align_byte[index] == u_old.align_byte[index]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs equal in every cycle
  // --------------------------------------------------------------------------

  always_comb begin
    port_player_disarm: assert (new_player_disarm == old_player_disarm);
    port_rd_valid:      assert (new_rd_valid == old_rd_valid);
    port_rd_addr:       assert (new_rd_addr == old_rd_addr);
    port_cmd_valid:     assert (new_cmd_valid == old_cmd_valid);
    port_cmd_mode:      assert (new_cmd_mode == old_cmd_mode);
    port_cmd_payload:   assert (new_cmd_payload == old_cmd_payload);
    port_running:       assert (new_running == old_running);
    port_ended:         assert (new_ended == old_ended);
    port_stopped:       assert (new_stopped == old_stopped);
    port_underrun:      assert (new_underrun == old_underrun);
    port_format_error:  assert (new_format_error == old_format_error);
    port_vector_count:  assert (new_vector_count == old_vector_count);
    port_stall_count:   assert (new_stall_count == old_stall_count);
  end

  // --------------------------------------------------------------------------
  // Invariants for the induction
  // --------------------------------------------------------------------------

  logic [2:0] read_ptr;

  assign read_ptr = u_old.fifo_read_ptr;

  // Registers with a reset
  always_comb begin
    state_inflight_issued:   assert (u_new.inflight_issued == u_old.inflight_issued);
    state_inflight_captured: assert (u_new.inflight_captured == u_old.inflight_captured);
    state_fifo_write_ptr:    assert (u_new.fifo_write_ptr == u_old.fifo_write_ptr);
    state_fifo_count:        assert (u_new.fifo_count == u_old.fifo_count);
    state_occupancy:         assert (u_new.occupancy == u_old.occupancy);
    state_prefilled:         assert (u_new.prefilled == u_old.prefilled);
    state_repeat_active:     assert (u_new.repeat_active == u_old.repeat_active);
    state_repeat_left:       assert (u_new.repeat_left == u_old.repeat_left);
    state_saved_mode:        assert (u_new.saved_mode == u_old.saved_mode);
    state_saved_payload:     assert (u_new.saved_payload == u_old.saved_payload);
    state_vector_made:       assert (u_new.vector_made == u_old.vector_made);
  end

  // Entries and aligner bytes
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    always_comb begin
      fifo_entry: assert (u_new.fifo_word[entry] == u_old.fifo_word[entry]);
    end
  end

  for (genvar index = 0; index < ALIGN_BYTES; index++) begin : g_align
    always_comb begin
      align_byte: assert (u_new.align_byte[index] == u_old.align_byte[index]);
    end
  end

  // Head and next words. Stated here, they are known to the induction in
  // the cycle before the aligner bytes are checked. Without them the solver
  // must show the two aligners' shifts equal from the entries, and the step
  // of the aligner bytes alone ran past 5 minutes in yices.
  always_comb begin
    word_head: assert (u_new.head_word == u_old.head_word);
    word_next: assert (u_new.next_word == u_old.next_word);
  end

  // Selects of every lane, decoded from the old read pointer
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_comb begin
      head_select: assert (u_new.head_select[lane] == 8'b0000_0001 << read_ptr);
      next_select: assert (u_new.next_select[lane] == 8'b0000_0001 << 3'(read_ptr + 3'd1));
    end
  end

endmodule
