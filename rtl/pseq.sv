// ============================================================================
// pseq.sv    Pattern sequencer top level
// ============================================================================

module pseq #(
  parameter int EXPECT_DEPTH = 8
) (
  input  logic         pat_clk,
  input  logic         pat_rst_n,
  input  logic         host_clk,
  input  logic         host_rst_n,

  input  logic         host_rx_valid,
  output logic         host_rx_ready,
  input  logic [63:0]  host_rx_data,
  output logic         host_tx_valid,
  input  logic         host_tx_ready,
  output logic [63:0]  host_tx_data,

  input  logic         tck,
  input  logic         trst_n,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  output logic [255:0] pe_vector,
  input  logic [127:0] pe_compare,

  input  logic [159:0] tg_edge_in,
  output logic [159:0] tg_edge_out
);

  // --------------------------------------------------------------------------
  // Test mode and pattern reset
  // --------------------------------------------------------------------------

  logic test_mode;
  logic sram_hold;
  logic pat_rst_sync_n;

  pseq_reset_sync u_pat_reset (
    .clk       (pat_clk),
    .rst_in_n  (pat_rst_n),
    .test_mode (test_mode),
    .rst_out_n (pat_rst_sync_n)
  );

  // Every flop whose output reaches a macro input takes the pattern reset
  // on a clock edge, two edges after the other flops in either direction,
  // so that a reset never moves a macro input inside its clock window.
  logic memory_rst_n;

  pseq_reset_sync #(
    .EDGE_ASSERT (1'b1)
  ) u_memory_reset (
    .clk       (pat_clk),
    .rst_in_n  (pat_rst_sync_n),
    .test_mode (test_mode),
    .rst_out_n (memory_rst_n)
  );

  // Chains are stitched into the netlist after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Host link and engine
  // --------------------------------------------------------------------------

  logic        rx_valid;
  logic [63:0] rx_data;
  logic        rx_header;
  logic        rx_ready;
  logic        tx_valid;
  logic [63:0] tx_data;
  logic        tx_ready;
  logic        link_flush;

  pseq_host_link u_host_link (
    .host_clk      (host_clk),
    .host_rst_n    (host_rst_n),
    .pat_clk       (pat_clk),
    .pat_rst_n     (pat_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .host_rx_valid (host_rx_valid),
    .host_rx_ready (host_rx_ready),
    .host_rx_data  (host_rx_data),
    .host_tx_valid (host_tx_valid),
    .host_tx_ready (host_tx_ready),
    .host_tx_data  (host_tx_data),
    .rx_valid      (rx_valid),
    .rx_data       (rx_data),
    .rx_header     (rx_header),
    .rx_ready      (rx_ready),
    .tx_valid      (tx_valid),
    .tx_data       (tx_data),
    .tx_ready      (tx_ready),
    .link_flush    (link_flush)
  );

  logic        vm_wr_valid;
  logic [11:0] vm_wr_addr;
  logic [63:0] vm_wr_data;
  logic [3:0]  armed;
  logic [3:0]  arm_set;
  logic [3:0]  arm_clear;
  logic [3:0]  player_disarm;

  logic        dict_wr_valid;
  logic [2:0]  dict_wr_group;
  logic [7:0]  dict_wr_index;
  logic [31:0] dict_wr_data;

  logic        start;
  logic [11:0] start_addr;
  logic        stop;
  logic        running;
  logic        ended;
  logic        stopped;
  logic        underrun;
  logic        format_error;
  logic [31:0] vector_count;
  logic [31:0] stall_count;

  logic [3:0]  round_trip;
  logic        clear_counters;
  logic        clear_log;
  logic [3:0]  cnt_sel;
  logic [63:0] cnt_word;
  logic [9:0]  log_count;
  logic [31:0] log_overflow;
  logic        log_rd_req;
  logic        log_rd_valid;
  logic [95:0] log_rd_data;

  logic        host_mem_busy;
  logic        bist_busy;

  pseq_host_engine #(
    .EXPECT_DEPTH (EXPECT_DEPTH)
  ) u_host_engine (
    .clk            (pat_clk),
    .rst_n          (pat_rst_sync_n),
    .memory_rst_n   (memory_rst_n),
    .scan_en        (scan_en),
    .rx_valid       (rx_valid),
    .rx_data        (rx_data),
    .rx_header      (rx_header),
    .rx_ready       (rx_ready),
    .tx_valid       (tx_valid),
    .tx_data        (tx_data),
    .tx_ready       (tx_ready),
    .link_flush     (link_flush),
    .vm_wr_valid    (vm_wr_valid),
    .vm_wr_addr     (vm_wr_addr),
    .vm_wr_data     (vm_wr_data),
    .armed          (armed),
    .arm_set        (arm_set),
    .arm_clear      (arm_clear),
    .dict_wr_valid  (dict_wr_valid),
    .dict_wr_group  (dict_wr_group),
    .dict_wr_index  (dict_wr_index),
    .dict_wr_data   (dict_wr_data),
    .start          (start),
    .start_addr     (start_addr),
    .stop           (stop),
    .running        (running),
    .ended          (ended),
    .stopped        (stopped),
    .underrun       (underrun),
    .format_error   (format_error),
    .vector_count   (vector_count),
    .stall_count    (stall_count),
    .round_trip     (round_trip),
    .clear_counters (clear_counters),
    .clear_log      (clear_log),
    .cnt_sel        (cnt_sel),
    .cnt_word       (cnt_word),
    .log_count      (log_count),
    .log_overflow   (log_overflow),
    .log_rd_req     (log_rd_req),
    .log_rd_valid   (log_rd_valid),
    .log_rd_data    (log_rd_data),
    .host_mem_busy  (host_mem_busy),
    .bist_busy      (bist_busy)
  );

  // --------------------------------------------------------------------------
  // Vector memory and record fetch
  // --------------------------------------------------------------------------

  logic         rd_valid;
  logic [11:0]  rd_addr;
  logic         rdata_valid;
  logic [63:0]  rdata;

  logic         bank_bist_en;
  logic         bank_bist_men;
  logic         bank_bist_wen;
  logic         bank_bist_ren;
  logic [9:0]   bank_bist_addr;
  logic         bank_bist_data;
  logic [255:0] bank_bist_dout;

  pseq_vector_memory u_vector_memory (
    .clk           (pat_clk),
    .rst_n         (memory_rst_n),
    .sram_hold     (sram_hold),
    .vm_wr_valid   (vm_wr_valid),
    .vm_wr_addr    (vm_wr_addr),
    .vm_wr_data    (vm_wr_data),
    .arm_set       (arm_set),
    .arm_clear     (arm_clear),
    .player_disarm (player_disarm),
    .armed         (armed),
    .rd_valid      (rd_valid),
    .rd_addr       (rd_addr),
    .rdata_valid   (rdata_valid),
    .rdata         (rdata),
    .bist_en       (bank_bist_en),
    .bist_men      (bank_bist_men),
    .bist_wen      (bank_bist_wen),
    .bist_ren      (bank_bist_ren),
    .bist_addr     (bank_bist_addr),
    .bist_data     (bank_bist_data),
    .bist_dout     (bank_bist_dout)
  );

  logic [7:0]  cmd_valid;
  logic [15:0] cmd_mode;
  logic [63:0] cmd_payload;

  pseq_record_fetch u_record_fetch (
    .clk           (pat_clk),
    .rst_n         (memory_rst_n),
    .scan_en       (scan_en),
    .start         (start),
    .start_addr    (start_addr),
    .stop          (stop),
    .armed         (armed),
    .player_disarm (player_disarm),
    .rd_valid      (rd_valid),
    .rd_addr       (rd_addr),
    .rdata_valid   (rdata_valid),
    .rdata         (rdata),
    .cmd_valid     (cmd_valid),
    .cmd_mode      (cmd_mode),
    .cmd_payload   (cmd_payload),
    .running       (running),
    .ended         (ended),
    .stopped       (stopped),
    .underrun      (underrun),
    .format_error  (format_error),
    .vector_count  (vector_count),
    .stall_count   (stall_count)
  );

  // --------------------------------------------------------------------------
  // Dictionary groups
  // --------------------------------------------------------------------------

  logic         dict_bist_en;
  logic         dict_bist_men;
  logic         dict_bist_wen;
  logic         dict_bist_ren;
  logic [7:0]   dict_bist_addr;
  logic         dict_bist_data;
  logic [255:0] dict_bist_dout;

  logic [255:0] state;
  logic [7:0]   state_valid;

  for (genvar group = 0; group < 8; group++) begin : g_group
    pseq_dict_group #(
      .GROUP (group)
    ) u_dict_group (
      .clk           (pat_clk),
      .rst_n         (pat_rst_sync_n),
      .sram_hold     (sram_hold),
      .cmd_valid     (cmd_valid[group]),
      .cmd_mode      (cmd_mode[2*group +: 2]),
      .cmd_payload   (cmd_payload[8*group +: 8]),
      .dict_wr_valid (dict_wr_valid && (dict_wr_group == 3'(group))),
      .dict_wr_index (dict_wr_index),
      .dict_wr_data  (dict_wr_data),
      .state         (state[32*group +: 32]),
      .state_valid   (state_valid[group]),
      .bist_en       (dict_bist_en),
      .bist_men      (dict_bist_men),
      .bist_wen      (dict_bist_wen),
      .bist_ren      (dict_bist_ren),
      .bist_addr     (dict_bist_addr),
      .bist_data     (dict_bist_data),
      .bist_dout     (dict_bist_dout[32*group +: 32])
    );
  end

  // --------------------------------------------------------------------------
  // Drive, expect alignment and compare
  // --------------------------------------------------------------------------

  logic         exp_valid;
  logic [127:0] exp_data;
  logic         al_valid;
  logic [127:0] al_data;

  // Every group writes its state in the same cycle, so group 0 marks the vector
  pseq_drive_out u_drive_out (
    .clk         (pat_clk),
    .rst_n       (pat_rst_sync_n),
    .state       (state),
    .state_valid (state_valid[0]),
    .pe_vector   (pe_vector),
    .exp_valid   (exp_valid),
    .exp_data    (exp_data)
  );

  pseq_expect_align #(
    .DEPTH (EXPECT_DEPTH)
  ) u_expect_align (
    .clk        (pat_clk),
    .rst_n      (pat_rst_sync_n),
    .scan_en    (scan_en),
    .exp_valid  (exp_valid),
    .exp_data   (exp_data),
    .round_trip (round_trip),
    .al_valid   (al_valid),
    .al_data    (al_data)
  );

  logic        fail_valid;
  logic [63:0] fail_mask;
  logic [31:0] fail_vector;
  logic [63:0] fail_pins;

  pseq_compare u_compare (
    .clk         (pat_clk),
    .rst_n       (pat_rst_sync_n),
    .pe_compare  (pe_compare),
    .al_valid    (al_valid),
    .al_data     (al_data),
    .start       (start),
    .fail_valid  (fail_valid),
    .fail_mask   (fail_mask),
    .fail_vector (fail_vector),
    .fail_pins   (fail_pins)
  );

  pseq_fail_counters u_fail_counters (
    .clk            (pat_clk),
    .rst_n          (pat_rst_sync_n),
    .scan_en        (scan_en),
    .fail_pins      (fail_pins),
    .clear_counters (clear_counters),
    .cnt_sel        (cnt_sel),
    .cnt_word       (cnt_word)
  );

  logic        log_bist_en;
  logic        log_bist_men;
  logic        log_bist_wen;
  logic        log_bist_ren;
  logic [8:0]  log_bist_addr;
  logic        log_bist_data;
  logic [95:0] log_bist_dout;

  pseq_fail_log u_fail_log (
    .clk          (pat_clk),
    .rst_n        (memory_rst_n),
    .sram_hold    (sram_hold),
    .scan_en      (scan_en),
    .fail_valid   (fail_valid),
    .fail_mask    (fail_mask),
    .fail_vector  (fail_vector),
    .clear_log    (clear_log),
    .log_count    (log_count),
    .log_overflow (log_overflow),
    .log_rd_req   (log_rd_req),
    .log_rd_valid (log_rd_valid),
    .log_rd_data  (log_rd_data),
    .bist_en      (log_bist_en),
    .bist_men     (log_bist_men),
    .bist_wen     (log_bist_wen),
    .bist_ren     (log_bist_ren),
    .bist_addr    (log_bist_addr),
    .bist_data    (log_bist_data),
    .bist_dout    (log_bist_dout)
  );

  // --------------------------------------------------------------------------
  // Edge-placement bus
  // --------------------------------------------------------------------------

  pseq_edge_pipe u_edge_pipe (
    .clk         (pat_clk),
    .rst_n       (pat_rst_sync_n),
    .tg_edge_in  (tg_edge_in),
    .tg_edge_out (tg_edge_out)
  );

  // --------------------------------------------------------------------------
  // Memory BIST and TAP
  // --------------------------------------------------------------------------

  logic        mbist_req;
  logic        bist_done;
  logic        bist_pass;
  logic [14:0] bist_fail;

  pseq_mbist u_mbist (
    .clk            (pat_clk),
    .rst_n          (memory_rst_n),
    .mbist_req      (mbist_req),
    .player_idle    (!running),
    .host_mem_busy  (host_mem_busy),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_pass      (bist_pass),
    .bist_fail      (bist_fail),
    .bank_bist_en   (bank_bist_en),
    .bank_bist_men  (bank_bist_men),
    .bank_bist_wen  (bank_bist_wen),
    .bank_bist_ren  (bank_bist_ren),
    .bank_bist_addr (bank_bist_addr),
    .bank_bist_data (bank_bist_data),
    .bank_bist_dout (bank_bist_dout),
    .dict_bist_en   (dict_bist_en),
    .dict_bist_men  (dict_bist_men),
    .dict_bist_wen  (dict_bist_wen),
    .dict_bist_ren  (dict_bist_ren),
    .dict_bist_addr (dict_bist_addr),
    .dict_bist_data (dict_bist_data),
    .dict_bist_dout (dict_bist_dout),
    .log_bist_en    (log_bist_en),
    .log_bist_men   (log_bist_men),
    .log_bist_wen   (log_bist_wen),
    .log_bist_ren   (log_bist_ren),
    .log_bist_addr  (log_bist_addr),
    .log_bist_data  (log_bist_data),
    .log_bist_dout  (log_bist_dout)
  );

  pseq_tap u_tap (
    .tck       (tck),
    .trst_n    (trst_n),
    .tap_tms   (tap_tms),
    .tap_tdi   (tap_tdi),
    .tap_tdo   (tap_tdo),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .sram_hold (sram_hold),
    .mbist_req (mbist_req),
    .bist_done (bist_done),
    .bist_pass (bist_pass),
    .bist_fail (bist_fail)
  );

endmodule
