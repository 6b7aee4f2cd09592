// ============================================================================
// captured_valid_equiv.sv    Vector memory without the captured_valid reset
// ============================================================================

module captured_valid_equiv (
  input  logic        clk,
  input  logic        rst_n,

  // Vector memory
  input  logic        sram_hold,
  input  logic        vm_wr_valid,
  input  logic [11:0] vm_wr_addr,
  input  logic [63:0] vm_wr_data,
  input  logic [3:0]  arm_set,
  input  logic [3:0]  arm_clear,
  input  logic [3:0]  player_disarm,
  input  logic        rd_valid,
  input  logic [11:0] rd_addr,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,

  // Record fetch
  input  logic        start,
  input  logic [11:0] start_addr,
  input  logic        stop,
  input  logic [3:0]  armed,
  input  logic        rdata_valid,
  input  logic        rdata_valid_in_reset,
  input  logic [63:0] rdata
);

  localparam int BANKS       = 4;
  localparam int ENTRIES     = 8;
  localparam int LANES       = 8;
  localparam int ALIGN_BYTES = 24;

  // --------------------------------------------------------------------------
  // Reset rules and power-up
  // --------------------------------------------------------------------------

  // The job turns the assertions of u_reset_rules into assumptions. They are
  // the release rules that the synchronizer proof shows for pat_rst_sync_n.
  logic [1:0] held_edges;
  logic       reset_asserted;
  logic       first_step;

  reset_release_check u_reset_rules (
    .clk        (clk),
    .rst_n      (rst_n),
    .held_edges (held_edges),
    .asserted   (reset_asserted)
  );

  first_step_flag u_first_step (
    .first_step (first_step)
  );

  always_comb begin
    power_up_reset: assume (!first_step || !rst_n);
  end

  // --------------------------------------------------------------------------
  // Vector memory with and without the reset
  // --------------------------------------------------------------------------

  logic [3:0]   reset_armed;
  logic         reset_rdata_valid;
  logic [63:0]  reset_rdata;
  logic [255:0] reset_bist_dout;

  logic [3:0]   mutant_armed;
  logic         mutant_rdata_valid;
  logic [63:0]  mutant_rdata;
  logic [255:0] mutant_bist_dout;

  pseq_vector_memory u_memory (
    .clk           (clk),
    .rst_n         (rst_n),
    .sram_hold     (sram_hold),
    .vm_wr_valid   (vm_wr_valid),
    .vm_wr_addr    (vm_wr_addr),
    .vm_wr_data    (vm_wr_data),
    .arm_set       (arm_set),
    .arm_clear     (arm_clear),
    .player_disarm (player_disarm),
    .armed         (reset_armed),
    .rd_valid      (rd_valid),
    .rd_addr       (rd_addr),
    .rdata_valid   (reset_rdata_valid),
    .rdata         (reset_rdata),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_dout     (reset_bist_dout)
  );

  pseq_vector_memory_no_reset u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .sram_hold     (sram_hold),
    .vm_wr_valid   (vm_wr_valid),
    .vm_wr_addr    (vm_wr_addr),
    .vm_wr_data    (vm_wr_data),
    .arm_set       (arm_set),
    .arm_clear     (arm_clear),
    .player_disarm (player_disarm),
    .armed         (mutant_armed),
    .rd_valid      (rd_valid),
    .rd_addr       (rd_addr),
    .rdata_valid   (mutant_rdata_valid),
    .rdata         (mutant_rdata),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_dout     (mutant_bist_dout)
  );

  // The banks are free models. Their read data is assumed equal while the
  // bank pins are asserted equal below, which is sound because a bank's
  // read data follows its pins of earlier edges alone. The capture
  // registers have no reset and start equal.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_memory_bank_start
    always_comb begin
      memory_bank_dout: assume (u_mutant.bank_dout[bank] == u_memory.bank_dout[bank]);
      if (first_step) begin
        memory_bank_capture_start: assume (u_mutant.bank_capture[bank] == u_memory.bank_capture[bank]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Vector memory outputs
  // --------------------------------------------------------------------------

  // rdata_valid may differ only from an assertion of the reset up to the
  // first rising clk edge inside it.
  always_comb begin
    memory_armed:     assert (mutant_armed == reset_armed);
    memory_rdata:     assert (mutant_rdata == reset_rdata);
    memory_bist_dout: assert (mutant_bist_dout == reset_bist_dout);
    if (rst_n || (held_edges != 2'd0)) begin
      memory_rdata_valid: assert (mutant_rdata_valid == reset_rdata_valid);
    end
  end

  // Registers and bank pins
  always_comb begin
    memory_issued_valid:  assert (u_mutant.issued_valid == u_memory.issued_valid);
    memory_issued_bank:   assert (u_mutant.issued_bank == u_memory.issued_bank);
    memory_captured_bank: assert (u_mutant.captured_bank == u_memory.captured_bank);
    memory_bank_read:     assert (u_mutant.bank_read == u_memory.bank_read);
    memory_bank_write:    assert (u_mutant.bank_write == u_memory.bank_write);
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_memory_bank
    always_comb begin
      memory_port_addr:    assert (u_mutant.g_bank[bank].port_addr == u_memory.g_bank[bank].port_addr);
      memory_bank_capture: assert (u_mutant.bank_capture[bank] == u_memory.bank_capture[bank]);
    end
  end

  // At power-up, and at an assertion of the reset after a read
  always_comb begin
    memory_rdata_valid_differs: cover (mutant_rdata_valid != reset_rdata_valid);
    if (reset_asserted) begin
      memory_rdata_valid_differs_at_assertion: cover (mutant_rdata_valid != reset_rdata_valid);
    end
  end

  // --------------------------------------------------------------------------
  // Record fetch with rdata_valid free in reset
  // --------------------------------------------------------------------------

  // The record fetch is the only reader of rdata_valid. One copy reads the
  // input, and the other reads a second free value whenever rst_n is low.
  logic        held_rdata_valid;

  logic [3:0]  fetch_player_disarm;
  logic        fetch_rd_valid;
  logic [11:0] fetch_rd_addr;
  logic [7:0]  fetch_cmd_valid;
  logic [15:0] fetch_cmd_mode;
  logic [63:0] fetch_cmd_payload;
  logic        fetch_running;
  logic        fetch_ended;
  logic        fetch_stopped;
  logic        fetch_underrun;
  logic        fetch_format_error;
  logic [31:0] fetch_vector_count;
  logic [31:0] fetch_stall_count;

  logic [3:0]  held_player_disarm;
  logic        held_rd_valid;
  logic [11:0] held_rd_addr;
  logic [7:0]  held_cmd_valid;
  logic [15:0] held_cmd_mode;
  logic [63:0] held_cmd_payload;
  logic        held_running;
  logic        held_ended;
  logic        held_stopped;
  logic        held_underrun;
  logic        held_format_error;
  logic [31:0] held_vector_count;
  logic [31:0] held_stall_count;

  assign held_rdata_valid = rst_n ? rdata_valid : rdata_valid_in_reset;

  pseq_record_fetch u_fetch (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .start         (start),
    .start_addr    (start_addr),
    .stop          (stop),
    .armed         (armed),
    .player_disarm (fetch_player_disarm),
    .rd_valid      (fetch_rd_valid),
    .rd_addr       (fetch_rd_addr),
    .rdata_valid   (rdata_valid),
    .rdata         (rdata),
    .cmd_valid     (fetch_cmd_valid),
    .cmd_mode      (fetch_cmd_mode),
    .cmd_payload   (fetch_cmd_payload),
    .running       (fetch_running),
    .ended         (fetch_ended),
    .stopped       (fetch_stopped),
    .underrun      (fetch_underrun),
    .format_error  (fetch_format_error),
    .vector_count  (fetch_vector_count),
    .stall_count   (fetch_stall_count)
  );

  pseq_record_fetch u_fetch_held (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .start         (start),
    .start_addr    (start_addr),
    .stop          (stop),
    .armed         (armed),
    .player_disarm (held_player_disarm),
    .rd_valid      (held_rd_valid),
    .rd_addr       (held_rd_addr),
    .rdata_valid   (held_rdata_valid),
    .rdata         (rdata),
    .cmd_valid     (held_cmd_valid),
    .cmd_mode      (held_cmd_mode),
    .cmd_payload   (held_cmd_payload),
    .running       (held_running),
    .ended         (held_ended),
    .stopped       (held_stopped),
    .underrun      (held_underrun),
    .format_error  (held_format_error),
    .vector_count  (held_vector_count),
    .stall_count   (held_stall_count)
  );

  // The FIFO entries and aligner bytes have no reset and start equal
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_fetch_entry_start
    always_comb begin
      if (first_step) begin
        fetch_entry_start: assume (u_fetch_held.fifo_word[entry] == u_fetch.fifo_word[entry]);
      end
    end
  end

  for (genvar index = 0; index < ALIGN_BYTES; index++) begin : g_fetch_align_start
    always_comb begin
      if (first_step) begin
        fetch_align_byte_start: assume (u_fetch_held.align_byte[index] == u_fetch.align_byte[index]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Record fetch outputs and registers
  // --------------------------------------------------------------------------

  always_comb begin
    fetch_port_player_disarm: assert (held_player_disarm == fetch_player_disarm);
    fetch_port_rd_valid:      assert (held_rd_valid == fetch_rd_valid);
    fetch_port_rd_addr:       assert (held_rd_addr == fetch_rd_addr);
    fetch_port_cmd_valid:     assert (held_cmd_valid == fetch_cmd_valid);
    fetch_port_cmd_mode:      assert (held_cmd_mode == fetch_cmd_mode);
    fetch_port_cmd_payload:   assert (held_cmd_payload == fetch_cmd_payload);
    fetch_port_running:       assert (held_running == fetch_running);
    fetch_port_ended:         assert (held_ended == fetch_ended);
    fetch_port_stopped:       assert (held_stopped == fetch_stopped);
    fetch_port_underrun:      assert (held_underrun == fetch_underrun);
    fetch_port_format_error:  assert (held_format_error == fetch_format_error);
    fetch_port_vector_count:  assert (held_vector_count == fetch_vector_count);
    fetch_port_stall_count:   assert (held_stall_count == fetch_stall_count);
  end

  always_comb begin
    fetch_state_inflight_issued:   assert (u_fetch_held.inflight_issued == u_fetch.inflight_issued);
    fetch_state_inflight_captured: assert (u_fetch_held.inflight_captured == u_fetch.inflight_captured);
    fetch_state_write_ptr:         assert (u_fetch_held.fifo_write_ptr == u_fetch.fifo_write_ptr);
    fetch_state_count:             assert (u_fetch_held.fifo_count == u_fetch.fifo_count);
    fetch_state_occupancy:         assert (u_fetch_held.occupancy == u_fetch.occupancy);
    fetch_state_prefilled:         assert (u_fetch_held.prefilled == u_fetch.prefilled);
    fetch_state_repeat_active:     assert (u_fetch_held.repeat_active == u_fetch.repeat_active);
    fetch_state_repeat_left:       assert (u_fetch_held.repeat_left == u_fetch.repeat_left);
    fetch_state_saved_mode:        assert (u_fetch_held.saved_mode == u_fetch.saved_mode);
    fetch_state_saved_payload:     assert (u_fetch_held.saved_payload == u_fetch.saved_payload);
    fetch_state_vector_made:       assert (u_fetch_held.vector_made == u_fetch.vector_made);
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_fetch_entry
    always_comb begin
      fetch_entry: assert (u_fetch_held.fifo_word[entry] == u_fetch.fifo_word[entry]);
    end
  end

  for (genvar index = 0; index < ALIGN_BYTES; index++) begin : g_fetch_align
    always_comb begin
      fetch_align_byte: assert (u_fetch_held.align_byte[index] == u_fetch.align_byte[index]);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_fetch_lane
    always_comb begin
      fetch_head_select: assert (u_fetch_held.head_select[lane] == u_fetch.head_select[lane]);
      fetch_next_select: assert (u_fetch_held.next_select[lane] == u_fetch.next_select[lane]);
    end
  end

endmodule
