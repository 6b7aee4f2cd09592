// ============================================================================
// gate_groups.sv    Registers behind each clock gate
// ============================================================================

// The checkers are bound into the module that holds the gates and reach the
// gates and registers by upward names, so a generate loop covers every copy
// of a gate. Clock, enable and test input are those of the gate instance.

// ----------------------------------------------------------------------------
// Expect aligner entries
// ----------------------------------------------------------------------------

module gate_groups_expect_align #(
  parameter int DEPTH = 12
) ();

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    gate_hold_check #(.WIDTH(1), .REGISTER("u_expect_align.g_entry[%0d].valid_reg"), .INDEX(entry)) u_valid (
      .clk       (pseq_expect_align.g_entry[entry].u_gate.clk),
      .enable    (pseq_expect_align.g_entry[entry].u_gate.enable),
      .scan_en   (pseq_expect_align.g_entry[entry].u_gate.scan_en),
      .rst_n     (pseq_expect_align.rst_n),
      .q         (pseq_expect_align.g_entry[entry].valid_reg),
      .gate_path (pseq_expect_align.g_entry[entry].u_gate.path)
    );

    gate_hold_check #(.WIDTH(128), .REGISTER("u_expect_align.g_entry[%0d].data_reg"), .INDEX(entry)) u_data (
      .clk       (pseq_expect_align.g_entry[entry].u_gate.clk),
      .enable    (pseq_expect_align.g_entry[entry].u_gate.enable),
      .scan_en   (pseq_expect_align.g_entry[entry].u_gate.scan_en),
      .rst_n     (1'b1),
      .q         (pseq_expect_align.g_entry[entry].data_reg),
      .gate_path (pseq_expect_align.g_entry[entry].u_gate.path)
    );
  end

endmodule

bind pseq_expect_align gate_groups_expect_align #(.DEPTH(DEPTH)) u_gate_groups ();

// ----------------------------------------------------------------------------
// Fail counters
// ----------------------------------------------------------------------------

module gate_groups_fail_counters ();

  for (genvar pin = 0; pin < 64; pin++) begin : g_pin
    gate_hold_check #(.WIDTH(16), .REGISTER("u_fail_counters.fail_count[%0d]"), .INDEX(pin)) u_count (
      .clk       (pseq_fail_counters.g_pin[pin].u_counter_gate.clk),
      .enable    (pseq_fail_counters.g_pin[pin].u_counter_gate.enable),
      .scan_en   (pseq_fail_counters.g_pin[pin].u_counter_gate.scan_en),
      .rst_n     (pseq_fail_counters.rst_n),
      .q         (pseq_fail_counters.fail_count[pin]),
      .gate_path (pseq_fail_counters.g_pin[pin].u_counter_gate.path)
    );
  end

endmodule

bind pseq_fail_counters gate_groups_fail_counters u_gate_groups ();

// ----------------------------------------------------------------------------
// Record FIFO
// ----------------------------------------------------------------------------

module gate_groups_record_fetch ();

  for (genvar entry = 0; entry < 8; entry++) begin : g_fifo_entry
    gate_hold_check #(.WIDTH(64), .REGISTER("u_record_fetch.fifo_word[%0d]"), .INDEX(entry)) u_word (
      .clk       (pseq_record_fetch.g_fifo_entry[entry].u_entry_gate.clk),
      .enable    (pseq_record_fetch.g_fifo_entry[entry].u_entry_gate.enable),
      .scan_en   (pseq_record_fetch.g_fifo_entry[entry].u_entry_gate.scan_en),
      .rst_n     (1'b1),
      .q         (pseq_record_fetch.fifo_word[entry]),
      .gate_path (pseq_record_fetch.g_fifo_entry[entry].u_entry_gate.path)
    );
  end

endmodule

bind pseq_record_fetch gate_groups_record_fetch u_gate_groups ();

// ----------------------------------------------------------------------------
// Host link storage
// ----------------------------------------------------------------------------

module gate_groups_host_link ();

  // Response words, pat_clk
  for (genvar entry = 0; entry < 8; entry++) begin : g_tx_entry
    gate_hold_check #(.WIDTH(64), .REGISTER("u_host_link.tx_storage[%0d]"), .INDEX(entry)) u_tx (
      .clk       (pseq_host_link.g_tx_entry[entry].u_entry_gate.clk),
      .enable    (pseq_host_link.g_tx_entry[entry].u_entry_gate.enable),
      .scan_en   (pseq_host_link.g_tx_entry[entry].u_entry_gate.scan_en),
      .rst_n     (1'b1),
      .q         (pseq_host_link.tx_storage[entry]),
      .gate_path (pseq_host_link.g_tx_entry[entry].u_entry_gate.path)
    );
  end

  // Request words, host_clk, one gate for all eight
  for (genvar entry = 0; entry < 8; entry++) begin : g_rx_entry
    gate_hold_check #(.WIDTH(65), .REGISTER("u_host_link.rx_storage[%0d]"), .INDEX(entry)) u_rx (
      .clk       (pseq_host_link.u_rx_storage_gate.clk),
      .enable    (pseq_host_link.u_rx_storage_gate.enable),
      .scan_en   (pseq_host_link.u_rx_storage_gate.scan_en),
      .rst_n     (1'b1),
      .q         (pseq_host_link.rx_storage[entry]),
      .gate_path (pseq_host_link.u_rx_storage_gate.path)
    );
  end

  // Request tags, host_clk, one gate for all sixteen
  for (genvar entry = 0; entry < 16; entry++) begin : g_queue_entry
    gate_hold_check #(.WIDTH(16), .REGISTER("u_host_link.queue_entry[%0d]"), .INDEX(entry)) u_queue (
      .clk       (pseq_host_link.u_queue_gate.clk),
      .enable    (pseq_host_link.u_queue_gate.enable),
      .scan_en   (pseq_host_link.u_queue_gate.scan_en),
      .rst_n     (1'b1),
      .q         (pseq_host_link.queue_entry[entry]),
      .gate_path (pseq_host_link.u_queue_gate.path)
    );
  end

endmodule

bind pseq_host_link gate_groups_host_link u_gate_groups ();

// ----------------------------------------------------------------------------
// Host engine registers
// ----------------------------------------------------------------------------

module gate_groups_host_engine ();

  gate_hold_check #(.WIDTH(12), .REGISTER("u_host_engine.vm_wr_addr")) u_vm_wr_addr (
    .clk       (pseq_host_engine.u_vector_gate.clk),
    .enable    (pseq_host_engine.u_vector_gate.enable),
    .scan_en   (pseq_host_engine.u_vector_gate.scan_en),
    .rst_n     (pseq_host_engine.rst_n),
    .q         (pseq_host_engine.vm_wr_addr),
    .gate_path (pseq_host_engine.u_vector_gate.path)
  );

  gate_hold_check #(.WIDTH(64), .REGISTER("u_host_engine.vm_wr_data")) u_vm_wr_data (
    .clk       (pseq_host_engine.u_vector_gate.clk),
    .enable    (pseq_host_engine.u_vector_gate.enable),
    .scan_en   (pseq_host_engine.u_vector_gate.scan_en),
    .rst_n     (pseq_host_engine.rst_n),
    .q         (pseq_host_engine.vm_wr_data),
    .gate_path (pseq_host_engine.u_vector_gate.path)
  );

  gate_hold_check #(.WIDTH(3), .REGISTER("u_host_engine.dict_wr_group")) u_dict_wr_group (
    .clk       (pseq_host_engine.u_dict_gate.clk),
    .enable    (pseq_host_engine.u_dict_gate.enable),
    .scan_en   (pseq_host_engine.u_dict_gate.scan_en),
    .rst_n     (pseq_host_engine.rst_n),
    .q         (pseq_host_engine.dict_wr_group),
    .gate_path (pseq_host_engine.u_dict_gate.path)
  );

  gate_hold_check #(.WIDTH(8), .REGISTER("u_host_engine.dict_wr_index")) u_dict_wr_index (
    .clk       (pseq_host_engine.u_dict_gate.clk),
    .enable    (pseq_host_engine.u_dict_gate.enable),
    .scan_en   (pseq_host_engine.u_dict_gate.scan_en),
    .rst_n     (pseq_host_engine.rst_n),
    .q         (pseq_host_engine.dict_wr_index),
    .gate_path (pseq_host_engine.u_dict_gate.path)
  );

  gate_hold_check #(.WIDTH(32), .REGISTER("u_host_engine.dict_wr_data")) u_dict_wr_data (
    .clk       (pseq_host_engine.u_dict_gate.clk),
    .enable    (pseq_host_engine.u_dict_gate.enable),
    .scan_en   (pseq_host_engine.u_dict_gate.scan_en),
    .rst_n     (pseq_host_engine.rst_n),
    .q         (pseq_host_engine.dict_wr_data),
    .gate_path (pseq_host_engine.u_dict_gate.path)
  );

  gate_hold_check #(.WIDTH(64), .REGISTER("u_host_engine.response_header")) u_response_header (
    .clk       (pseq_host_engine.u_response_gate.clk),
    .enable    (pseq_host_engine.u_response_gate.enable),
    .scan_en   (pseq_host_engine.u_response_gate.scan_en),
    .rst_n     (pseq_host_engine.rst_n),
    .q         (pseq_host_engine.response_header),
    .gate_path (pseq_host_engine.u_response_gate.path)
  );

  gate_hold_check #(.WIDTH(2), .REGISTER("u_host_engine.response_kind")) u_response_kind (
    .clk       (pseq_host_engine.u_response_gate.clk),
    .enable    (pseq_host_engine.u_response_gate.enable),
    .scan_en   (pseq_host_engine.u_response_gate.scan_en),
    .rst_n     (pseq_host_engine.rst_n),
    .q         (pseq_host_engine.response_kind),
    .gate_path (pseq_host_engine.u_response_gate.path)
  );

  gate_hold_check #(.WIDTH(64), .REGISTER("u_host_engine.read_data")) u_read_data (
    .clk       (pseq_host_engine.u_read_gate.clk),
    .enable    (pseq_host_engine.u_read_gate.enable),
    .scan_en   (pseq_host_engine.u_read_gate.scan_en),
    .rst_n     (pseq_host_engine.rst_n),
    .q         (pseq_host_engine.read_data),
    .gate_path (pseq_host_engine.u_read_gate.path)
  );

  gate_hold_check #(.WIDTH(96), .REGISTER("u_host_engine.record")) u_record (
    .clk       (pseq_host_engine.u_record_gate.clk),
    .enable    (pseq_host_engine.u_record_gate.enable),
    .scan_en   (pseq_host_engine.u_record_gate.scan_en),
    .rst_n     (pseq_host_engine.rst_n),
    .q         (pseq_host_engine.record),
    .gate_path (pseq_host_engine.u_record_gate.path)
  );

endmodule

bind pseq_host_engine gate_groups_host_engine u_gate_groups ();

// ----------------------------------------------------------------------------
// Fail log
// ----------------------------------------------------------------------------

module gate_groups_fail_log ();

  gate_hold_check #(.WIDTH(96), .REGISTER("u_fail_log.record")) u_record (
    .clk       (pseq_fail_log.u_record_gate.clk),
    .enable    (pseq_fail_log.u_record_gate.enable),
    .scan_en   (pseq_fail_log.u_record_gate.scan_en),
    .rst_n     (1'b1),
    .q         (pseq_fail_log.record),
    .gate_path (pseq_fail_log.u_record_gate.path)
  );

  gate_hold_check #(.WIDTH(32), .REGISTER("u_fail_log.log_overflow")) u_overflow (
    .clk       (pseq_fail_log.u_overflow_gate.clk),
    .enable    (pseq_fail_log.u_overflow_gate.enable),
    .scan_en   (pseq_fail_log.u_overflow_gate.scan_en),
    .rst_n     (pseq_fail_log.rst_n),
    .q         (pseq_fail_log.log_overflow),
    .gate_path (pseq_fail_log.u_overflow_gate.path)
  );

endmodule

bind pseq_fail_log gate_groups_fail_log u_gate_groups ();
