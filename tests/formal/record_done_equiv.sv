// ============================================================================
// record_done_equiv.sv    Host engine with the record_done term stuck at 1
// ============================================================================

module record_done_equiv (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        memory_rst_n,
  input  logic        scan_en,
  input  logic        rx_valid,
  input  logic [63:0] rx_data,
  input  logic        rx_header,
  input  logic        tx_ready,
  input  logic        link_flush,
  input  logic [3:0]  armed,
  input  logic        running,
  input  logic        ended,
  input  logic        stopped,
  input  logic        underrun,
  input  logic        format_error,
  input  logic [31:0] vector_count,
  input  logic [31:0] stall_count,
  input  logic [63:0] cnt_word,
  input  logic [9:0]  log_count,
  input  logic [31:0] log_overflow,
  input  logic        log_rd_valid,
  input  logic [95:0] log_rd_data,
  input  logic        bist_busy
);

  // --------------------------------------------------------------------------
  // Power-up
  // --------------------------------------------------------------------------

  logic first_step = 1'b1;

  always_ff @(posedge clk) begin
    first_step <= 1'b0;
  end

  always_comb begin
    power_up_reset: assume (!first_step || !rst_n);
  end

  // --------------------------------------------------------------------------
  // Engine and mutant
  // --------------------------------------------------------------------------

  logic        engine_rx_ready;
  logic        engine_tx_valid;
  logic [63:0] engine_tx_data;
  logic        engine_vm_wr_valid;
  logic [11:0] engine_vm_wr_addr;
  logic [63:0] engine_vm_wr_data;
  logic [3:0]  engine_arm_set;
  logic [3:0]  engine_arm_clear;
  logic        engine_dict_wr_valid;
  logic [2:0]  engine_dict_wr_group;
  logic [7:0]  engine_dict_wr_index;
  logic [31:0] engine_dict_wr_data;
  logic        engine_start;
  logic [11:0] engine_start_addr;
  logic        engine_stop;
  logic [3:0]  engine_round_trip;
  logic        engine_clear_counters;
  logic        engine_clear_log;
  logic [3:0]  engine_cnt_sel;
  logic        engine_log_rd_req;
  logic        engine_host_mem_busy;

  logic        mutant_rx_ready;
  logic        mutant_tx_valid;
  logic [63:0] mutant_tx_data;
  logic        mutant_vm_wr_valid;
  logic [11:0] mutant_vm_wr_addr;
  logic [63:0] mutant_vm_wr_data;
  logic [3:0]  mutant_arm_set;
  logic [3:0]  mutant_arm_clear;
  logic        mutant_dict_wr_valid;
  logic [2:0]  mutant_dict_wr_group;
  logic [7:0]  mutant_dict_wr_index;
  logic [31:0] mutant_dict_wr_data;
  logic        mutant_start;
  logic [11:0] mutant_start_addr;
  logic        mutant_stop;
  logic [3:0]  mutant_round_trip;
  logic        mutant_clear_counters;
  logic        mutant_clear_log;
  logic [3:0]  mutant_cnt_sel;
  logic        mutant_log_rd_req;
  logic        mutant_host_mem_busy;

  pseq_host_engine u_engine (
    .clk            (clk),
    .rst_n          (rst_n),
    .memory_rst_n   (memory_rst_n),
    .scan_en        (scan_en),
    .rx_valid       (rx_valid),
    .rx_data        (rx_data),
    .rx_header      (rx_header),
    .tx_ready       (tx_ready),
    .link_flush     (link_flush),
    .armed          (armed),
    .running        (running),
    .ended          (ended),
    .stopped        (stopped),
    .underrun       (underrun),
    .format_error   (format_error),
    .vector_count   (vector_count),
    .stall_count    (stall_count),
    .cnt_word       (cnt_word),
    .log_count      (log_count),
    .log_overflow   (log_overflow),
    .log_rd_valid   (log_rd_valid),
    .log_rd_data    (log_rd_data),
    .bist_busy      (bist_busy),
    .rx_ready       (engine_rx_ready),
    .tx_valid       (engine_tx_valid),
    .tx_data        (engine_tx_data),
    .vm_wr_valid    (engine_vm_wr_valid),
    .vm_wr_addr     (engine_vm_wr_addr),
    .vm_wr_data     (engine_vm_wr_data),
    .arm_set        (engine_arm_set),
    .arm_clear      (engine_arm_clear),
    .dict_wr_valid  (engine_dict_wr_valid),
    .dict_wr_group  (engine_dict_wr_group),
    .dict_wr_index  (engine_dict_wr_index),
    .dict_wr_data   (engine_dict_wr_data),
    .start          (engine_start),
    .start_addr     (engine_start_addr),
    .stop           (engine_stop),
    .round_trip     (engine_round_trip),
    .clear_counters (engine_clear_counters),
    .clear_log      (engine_clear_log),
    .cnt_sel        (engine_cnt_sel),
    .log_rd_req     (engine_log_rd_req),
    .host_mem_busy  (engine_host_mem_busy)
  );

  pseq_host_engine_log_term u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .memory_rst_n   (memory_rst_n),
    .scan_en        (scan_en),
    .rx_valid       (rx_valid),
    .rx_data        (rx_data),
    .rx_header      (rx_header),
    .tx_ready       (tx_ready),
    .link_flush     (link_flush),
    .armed          (armed),
    .running        (running),
    .ended          (ended),
    .stopped        (stopped),
    .underrun       (underrun),
    .format_error   (format_error),
    .vector_count   (vector_count),
    .stall_count    (stall_count),
    .cnt_word       (cnt_word),
    .log_count      (log_count),
    .log_overflow   (log_overflow),
    .log_rd_valid   (log_rd_valid),
    .log_rd_data    (log_rd_data),
    .bist_busy      (bist_busy),
    .rx_ready       (mutant_rx_ready),
    .tx_valid       (mutant_tx_valid),
    .tx_data        (mutant_tx_data),
    .vm_wr_valid    (mutant_vm_wr_valid),
    .vm_wr_addr     (mutant_vm_wr_addr),
    .vm_wr_data     (mutant_vm_wr_data),
    .arm_set        (mutant_arm_set),
    .arm_clear      (mutant_arm_clear),
    .dict_wr_valid  (mutant_dict_wr_valid),
    .dict_wr_group  (mutant_dict_wr_group),
    .dict_wr_index  (mutant_dict_wr_index),
    .dict_wr_data   (mutant_dict_wr_data),
    .start          (mutant_start),
    .start_addr     (mutant_start_addr),
    .stop           (mutant_stop),
    .round_trip     (mutant_round_trip),
    .clear_counters (mutant_clear_counters),
    .clear_log      (mutant_clear_log),
    .cnt_sel        (mutant_cnt_sel),
    .log_rd_req     (mutant_log_rd_req),
    .host_mem_busy  (mutant_host_mem_busy)
  );

  // The registers that rst_n does not clear start equal in both copies.
  always_comb begin
    if (first_step) begin
      start_vm_wr_valid:   assume (mutant_vm_wr_valid == engine_vm_wr_valid);
      start_vm_wr_addr:    assume (mutant_vm_wr_addr == engine_vm_wr_addr);
      start_vm_wr_data:    assume (mutant_vm_wr_data == engine_vm_wr_data);
      start_dict_wr_valid: assume (mutant_dict_wr_valid == engine_dict_wr_valid);
      start_dict_wr_group: assume (mutant_dict_wr_group == engine_dict_wr_group);
      start_dict_wr_index: assume (mutant_dict_wr_index == engine_dict_wr_index);
      start_dict_wr_data:  assume (mutant_dict_wr_data == engine_dict_wr_data);
      start_log_rd_req:    assume (mutant_log_rd_req == engine_log_rd_req);
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  always_comb begin
    equal_rx_ready:        assert (mutant_rx_ready == engine_rx_ready);
    equal_tx_valid:        assert (mutant_tx_valid == engine_tx_valid);
    equal_tx_data:         assert (mutant_tx_data == engine_tx_data);
    equal_vm_wr_valid:     assert (mutant_vm_wr_valid == engine_vm_wr_valid);
    equal_vm_wr_addr:      assert (mutant_vm_wr_addr == engine_vm_wr_addr);
    equal_vm_wr_data:      assert (mutant_vm_wr_data == engine_vm_wr_data);
    equal_arm_set:         assert (mutant_arm_set == engine_arm_set);
    equal_arm_clear:       assert (mutant_arm_clear == engine_arm_clear);
    equal_dict_wr_valid:   assert (mutant_dict_wr_valid == engine_dict_wr_valid);
    equal_dict_wr_group:   assert (mutant_dict_wr_group == engine_dict_wr_group);
    equal_dict_wr_index:   assert (mutant_dict_wr_index == engine_dict_wr_index);
    equal_dict_wr_data:    assert (mutant_dict_wr_data == engine_dict_wr_data);
    equal_start:           assert (mutant_start == engine_start);
    equal_start_addr:      assert (mutant_start_addr == engine_start_addr);
    equal_stop:            assert (mutant_stop == engine_stop);
    equal_round_trip:      assert (mutant_round_trip == engine_round_trip);
    equal_clear_counters:  assert (mutant_clear_counters == engine_clear_counters);
    equal_clear_log:       assert (mutant_clear_log == engine_clear_log);
    equal_cnt_sel:         assert (mutant_cnt_sel == engine_cnt_sel);
    equal_log_rd_req:      assert (mutant_log_rd_req == engine_log_rd_req);
    equal_host_mem_busy:   assert (mutant_host_mem_busy == engine_host_mem_busy);
  end

  always_comb begin
    equal_record_done: assert (u_mutant.record_done == u_engine.record_done);
  end

  // --------------------------------------------------------------------------
  // Upper word of a log record
  // --------------------------------------------------------------------------

  // The last assertion is record_done of the mutant, written from the state
  // of the engine, so that it holds without a second copy.
  localparam logic [1:0] RESPONSE_LOG = 2'd2;

  always_comb begin
    if (u_engine.record_upper) begin
      upper_busy:        assert (u_engine.response_busy);
      upper_header_sent: assert (u_engine.header_sent);
      upper_log:         assert (u_engine.response_kind == RESPONSE_LOG);
    end
    upper_record_done:   assert (u_engine.record_done == (u_engine.tx_push & u_engine.header_sent & u_engine.record_upper));
  end

endmodule
