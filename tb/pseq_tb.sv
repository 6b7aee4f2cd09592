// ============================================================================
// pseq_tb.sv    Top-level testbench of the pattern sequencer
// ============================================================================

`timescale 1ns / 1ps

module pseq_tb;

  import pseq_bench_pkg::*;
  import pseq_model_pkg::*;

  // ==========================================================================
  // Run selection
  // ==========================================================================

  string       test_name;
  int unsigned seed;
  real         pat_period_ns;

  localparam real HOST_PERIOD_NS = 16.0;
  localparam real TCK_PERIOD_NS  = 50.0;

  localparam real DRIVE_NS       = 1.0;
  localparam real SAMPLE_NS      = 0.1;
  localparam real RESET_NS       = 0.4;

  // The host's own logic takes 40% of the host period outside the ports
  localparam real HOST_OUTSIDE_NS = 0.4 * HOST_PERIOD_NS;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", pat_period_ns)) pat_period_ns = 10.0;
    macro_rule_on = $test$plusargs("macro_probes");
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic pat_clk  = 1'b0;
  logic host_clk = 1'b0;
  logic tck      = 1'b0;

  // The three clocks start at unrelated phases, so that no input or reset
  // change of one domain meets an edge of another.
  initial begin
    #0.1;
    forever #(pat_period_ns / 2.0) pat_clk = ~pat_clk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         pat_rst_n;
  logic         host_rst_n;
  logic         host_rx_valid;
  logic         host_rx_ready;
  logic [63:0]  host_rx_data;
  logic         host_tx_valid;
  logic         host_tx_ready;
  logic [63:0]  host_tx_data;
  logic         trst_n;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic [255:0] pe_vector;
  logic [127:0] pe_compare;
  logic [159:0] tg_edge_in;
  logic [159:0] tg_edge_out;

  pseq dut (
    .pat_clk       (pat_clk),
    .pat_rst_n     (pat_rst_n),
    .host_clk      (host_clk),
    .host_rst_n    (host_rst_n),
    .host_rx_valid (host_rx_valid),
    .host_rx_ready (host_rx_ready),
    .host_rx_data  (host_rx_data),
    .host_tx_valid (host_tx_valid),
    .host_tx_ready (host_tx_ready),
    .host_tx_data  (host_tx_data),
    .tck           (tck),
    .trst_n        (trst_n),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .pe_vector     (pe_vector),
    .pe_compare    (pe_compare),
    .tg_edge_in    (tg_edge_in),
    .tg_edge_out   (tg_edge_out)
  );

  logic         scan_en_drive = 1'b0;
  logic [15:0]  scan_in_drive = '0;

  // ==========================================================================
  // Port drivers
  // ==========================================================================

  // The bench class writes only the *_drive values, and these processes
  // copy them onto the inputs at fixed offsets after a clock edge. An input
  // that only class code writes does not wake the design's combinational
  // logic in Verilator, so the design would act on stale values.
  logic         pat_rst_n_drive  = 1'b0;
  logic         host_rst_n_drive = 1'b0;
  logic         trst_n_drive     = 1'b0;
  logic         tms_drive        = 1'b1;
  logic         tdi_drive        = 1'b0;
  logic         rx_valid_drive   = 1'b0;
  logic [63:0]  rx_data_drive    = '0;
  logic         tx_ready_drive   = 1'b0;
  logic [127:0] compare_drive    = '0;
  logic [159:0] edge_drive       = '0;

  initial begin
    scan_en       = 1'b0;
    scan_in       = '0;
    pat_rst_n     = 1'b0;
    host_rst_n    = 1'b0;
    trst_n        = 1'b0;
    tap_tms       = 1'b1;
    tap_tdi       = 1'b0;
    host_rx_valid = 1'b0;
    host_rx_data  = '0;
    host_tx_ready = 1'b0;
    pe_compare    = '0;
    tg_edge_in    = '0;
  end

  // Resets move RESET_NS after the falling pattern edge
  always @(negedge pat_clk) begin
    #(RESET_NS);
    pat_rst_n  = pat_rst_n_drive;
    host_rst_n = host_rst_n_drive;
    #(DRIVE_NS - RESET_NS);
    pe_compare = compare_drive;
    tg_edge_in = edge_drive;
    scan_en    = scan_en_drive;
    scan_in    = scan_in_drive;
  end

  always @(posedge host_clk) begin
    #(DRIVE_NS);
    host_rx_valid = rx_valid_drive;
    host_rx_data  = rx_data_drive;
    host_tx_ready = tx_ready_drive;
  end

  always @(negedge tck) begin
    #(RESET_NS);
    trst_n  = trst_n_drive;
    #(DRIVE_NS - RESET_NS);
    tap_tms = tms_drive;
    tap_tdi = tdi_drive;
  end

  // ==========================================================================
  // Output samples
  // ==========================================================================

  // Outputs are read SAMPLE_NS before the rising edge, or at the falling
  // edge, and never by a process that wakes on the rising edge. What such a
  // process sees depends on the order in which the simulator runs it.

  // Host outputs, as they stand at the next rising edge
  logic         sampled_rx_valid;
  logic         sampled_rx_ready;
  logic [63:0]  sampled_rx_data;
  logic         sampled_tx_valid;
  logic [63:0]  sampled_tx_data;
  logic         sampled_tx_ready;
  logic         sampled_host_rst_n;
  logic         sampled_pat_rst_n;

  // Host outputs as seen by a host whose own logic takes the outside budget
  logic         early_rx_ready;
  logic         early_tx_valid;
  logic [63:0]  early_tx_data;

  initial begin
    #3.3;
    forever begin
      #(HOST_PERIOD_NS / 2.0);
      host_clk = 1'b0;
      #(HOST_PERIOD_NS / 2.0 - HOST_OUTSIDE_NS);
      early_rx_ready = host_rx_ready;
      early_tx_valid = host_tx_valid;
      early_tx_data  = host_tx_data;
      #(HOST_OUTSIDE_NS - SAMPLE_NS);
      sampled_rx_valid   = host_rx_valid;
      sampled_rx_ready   = host_rx_ready;
      sampled_rx_data    = host_rx_data;
      sampled_tx_valid   = host_tx_valid;
      sampled_tx_data    = host_tx_data;
      sampled_tx_ready   = host_tx_ready;
      sampled_host_rst_n = host_rst_n;
      sampled_pat_rst_n  = pat_rst_n;
      #(SAMPLE_NS);
      host_cycle++;
      host_clk     = 1'b1;
    end
  end

  longint host_cycle = 0;
  logic   sampled_tdo;

  initial begin
    #7.7;
    forever begin
      #(TCK_PERIOD_NS / 2.0 - SAMPLE_NS);
      sampled_tdo = tap_tdo;
      #(SAMPLE_NS);
      tck = 1'b1;
      #(TCK_PERIOD_NS / 2.0);
      tck = 1'b0;
    end
  end

  // ==========================================================================
  // Error bookkeeping
  // ==========================================================================

  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 30)
      $display("%t ERROR %s", $realtime, message);
  endfunction

  function automatic void check_equal(string what, logic [63:0] actual, logic [63:0] expected);
    if (actual !== expected)
      fail($sformatf("%s: got %h, expected %h", what, actual, expected));
  endfunction

  // A run that asks for the SRAM probes fails without all of them, so it
  // cannot pass on a file list that lacks the probe file.
  task automatic finish_run();
    if (macro_rule_on) begin
      if (macro_port_kind.num() != MACRO_PORTS)
        fail($sformatf("%0d SRAM ports probed, %0d expected", macro_port_kind.num(), MACRO_PORTS));
      if (macro_edge_errors != 0)
        fail($sformatf("SRAM input pins moved between clock edges %0d times", macro_edge_errors));
    end else begin
      $display("SRAM input rule not judged: no +macro_probes");
    end
    $display("run ends at %0.0f ns", $realtime);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  // ==========================================================================
  // Rules checked in every run
  // ==========================================================================

  // The host side takes pat_rst_n on host_clk edges, so the ports close at
  // the second edge after its fall and a word can still pass at that edge.
  localparam int PAT_CLOSE_EDGES = 2;

  longint      pat_fall_cycle = 0;

  always @(negedge pat_rst_n) pat_fall_cycle = host_cycle;

  logic        previous_tx_valid;
  logic        previous_tx_ready;
  logic [63:0] previous_tx_data;
  logic        previous_host_rst_n;
  logic        previous_pat_rst_n;

  always @(posedge host_clk) begin
    if (!sampled_host_rst_n && (sampled_rx_ready !== 1'b0 || sampled_tx_valid !== 1'b0))
      fail("host link active while host_rst_n is low");
    if (!sampled_pat_rst_n && host_cycle > pat_fall_cycle + PAT_CLOSE_EDGES
        && (sampled_rx_ready !== 1'b0 || sampled_tx_valid !== 1'b0))
      fail($sformatf("host link active %0d host_clk edges after pat_rst_n fell", host_cycle - pat_fall_cycle - 1));
    if (sampled_host_rst_n && previous_host_rst_n === 1'b0 && (sampled_rx_ready || sampled_tx_valid))
      fail("host link active in the first cycle after host_rst_n");
    if (sampled_pat_rst_n && previous_pat_rst_n === 1'b0 && (sampled_rx_ready || sampled_tx_valid))
      fail("host link active in the first host cycle after pat_rst_n");
    if (sampled_host_rst_n && sampled_pat_rst_n && previous_host_rst_n && previous_pat_rst_n
        && previous_tx_valid && !previous_tx_ready
        && (sampled_tx_valid !== 1'b1 || sampled_tx_data !== previous_tx_data))
      fail("host_tx word withdrawn or changed before it was taken");
    previous_tx_valid   = sampled_tx_valid;
    previous_tx_ready   = sampled_tx_ready;
    previous_tx_data    = sampled_tx_data;
    previous_host_rst_n = sampled_host_rst_n;
    previous_pat_rst_n  = sampled_pat_rst_n;
  end

  always @(negedge pat_clk)
    if (!pat_rst_n && pe_vector !== '0) fail("pe_vector nonzero while pat_rst_n is low");

  // Host outputs move only at host_clk rising edges, or with host_rst_n
  // itself. Every run judges this, because every transfer relies on it.
  realtime     host_edge_ns       = -1.0;
  realtime     host_reset_fall_ns = -1.0;
  logic        port_ready_before;
  logic        port_valid_before;
  logic [63:0] port_data_before;

  always @(posedge host_clk) host_edge_ns = $realtime;
  always @(negedge host_rst_n) host_reset_fall_ns = $realtime;

  always @(host_rx_ready, host_tx_valid, host_tx_data) begin
    if ({host_rx_ready, host_tx_valid, host_tx_data} !== {port_ready_before, port_valid_before, port_data_before}
        && edge_rules_on && host_rst_n === 1'b1 && $realtime != host_edge_ns && $realtime != host_reset_fall_ns)
      fail($sformatf("host ports moved %0.3f ns after a host_clk edge: ready %b to %b, valid %b to %b, data %h to %h (%s)",
                     $realtime - host_edge_ns, port_ready_before, host_rx_ready, port_valid_before, host_tx_valid,
                     port_data_before, host_tx_data, edge_rules_step));
    port_ready_before = host_rx_ready;
    port_valid_before = host_tx_valid;
    port_data_before  = host_tx_data;
  end

  // ==========================================================================
  // Pattern reset at an offset
  // ==========================================================================

  // The bench names the edge, the transfer that must follow it and the
  // offset. These processes move the pin, since class code cannot wake the
  // design in Verilator. A host edge counts when a word will pass at the next
  // one, a pattern edge when a bank or dictionary write is open.
  typedef enum {OFFSET_NONE, OFFSET_HOST_RX, OFFSET_HOST_TX, OFFSET_BANK_WRITE, OFFSET_DICT_WRITE} offset_reset_t;

  localparam real OFFSET_LOOK_NS = 0.1;

  offset_reset_t offset_reset_kind  = OFFSET_NONE;
  real           offset_reset_ns    = 1.0;
  bit            offset_reset_fired = 1'b0;
  realtime       offset_reset_fall_ns;

  task automatic offset_reset_fall();
    pat_rst_n            = 1'b0;
    pat_rst_n_drive      = 1'b0;
    offset_reset_fall_ns = $realtime;
    offset_reset_kind    = OFFSET_NONE;
    offset_reset_fired   = 1'b1;
  endtask

  always @(posedge host_clk) begin
    if (offset_reset_kind == OFFSET_HOST_RX || offset_reset_kind == OFFSET_HOST_TX) begin
      #(OFFSET_LOOK_NS);
      if ((offset_reset_kind == OFFSET_HOST_RX && host_rx_ready === 1'b1 && rx_valid_drive === 1'b1)
          || (offset_reset_kind == OFFSET_HOST_TX && host_tx_valid === 1'b1 && tx_ready_drive === 1'b1)) begin
        #(offset_reset_ns - OFFSET_LOOK_NS);
        offset_reset_fall();
      end
    end
  end

  always @(posedge pat_clk) begin
    if (offset_reset_kind == OFFSET_BANK_WRITE || offset_reset_kind == OFFSET_DICT_WRITE) begin
      #(OFFSET_LOOK_NS);
      if (macro_write_now(offset_reset_kind == OFFSET_BANK_WRITE ? "bank" : "dictionary")) begin
        #(offset_reset_ns - OFFSET_LOOK_NS);
        offset_reset_fall();
      end
    end
  end

  // Link closed until the flush handshake is complete
  localparam int LINK_OPEN_MIN = 9;
  localparam int LINK_OPEN_MAX = 12;

  int    link_closed     = -1;
  bit    link_closed_pat = 1'b0;
  string link_reset;

  always @(posedge host_clk) begin
    if (!sampled_host_rst_n || !sampled_pat_rst_n) begin
      link_closed     = 0;
      link_closed_pat = link_closed_pat | !sampled_pat_rst_n;
    end else if (link_closed >= 0) begin
      link_closed++;
      link_reset = "host_rst_n";
      if (link_closed_pat) link_reset = "pat_rst_n";
      if (sampled_rx_ready === 1'b1 || sampled_tx_valid === 1'b1) begin
        if (link_closed < LINK_OPEN_MIN)
          fail($sformatf("host link open %0d host cycles after %s, before the flush can be complete",
                         link_closed, link_reset));
        link_closed     = -1;
        link_closed_pat = 1'b0;
      end else if (link_closed == LINK_OPEN_MAX) begin
        fail($sformatf("host link still closed %0d host cycles after %s", link_closed, link_reset));
        link_closed     = -1;
        link_closed_pat = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Bench
  // ==========================================================================

  class bench;

    // ==========================================================================
    // Host link: request side
    // ==========================================================================

    int          rx_gap_pct   = 0;
    int          tx_stall_pct = 0;
    bit          host_view_early;
    int          response_limit = 50000;
    bit          host_link_lock;
    bit          send_abort;
    bit          send_in_packet;
    logic [7:0]  send_tag;
    logic [7:0]  next_tag = 8'h00;
    int          words_taken;
    realtime     word_taken_ns;

    // Outstanding requests in the order their headers were accepted
    logic [7:0]  pending_tag[$];
    logic [7:0]  pending_opcode[$];
    bit          abort_allowed[256];
    bit          abort_required[256];
    bit          tag_busy[256];
    bit          response_ready[256];
    host_response response_store[256];

    task automatic lock_link();
      while (host_link_lock) @(posedge host_clk);
      host_link_lock = 1'b1;
    endtask

    task automatic unlock_link();
      host_link_lock = 1'b0;
    endtask

    // Present one word and hold it until it is taken. With immediate set the
    // word is presented at once, even while the link is held in reset.
    task automatic put_word(input logic [63:0] word, input bit immediate, output bit taken);
      taken = 1'b0;
      if (!immediate) begin
        while (rx_gap_pct > 0 && $urandom_range(99) < rx_gap_pct) begin
          @(posedge host_clk);
          if (send_abort) return;
        end
      end
      rx_data_drive  = word;
      rx_valid_drive = 1'b1;
      for (int cycles = 0; ; cycles++) begin
        @(posedge host_clk);
        if (send_abort) begin
          rx_valid_drive = 1'b0;
          return;
        end
        if (sampled_rx_valid === 1'b1 && (host_view_early ? early_rx_ready : sampled_rx_ready) === 1'b1
            && sampled_rx_data === word) break;
        if (cycles == 20000) begin
          fail("host_rx_ready stays low");
          rx_valid_drive = 1'b0;
          return;
        end
      end
      words_taken++;
      word_taken_ns = $realtime;
      taken = 1'b1;
      rx_valid_drive = 1'b0;
    endtask

    function automatic logic [7:0] allocate_tag();
      logic [7:0] tag;
      do begin
        tag = next_tag;
        next_tag = (next_tag == 8'hDF) ? 8'h00 : next_tag + 8'h01;
      end while (tag_busy[tag]);
      tag_busy[tag]       = 1'b1;
      response_ready[tag] = 1'b0;
      abort_allowed[tag]  = 1'b0;
      abort_required[tag] = 1'b0;
      return tag;
    endfunction

    // Send a whole request packet. The tag of a header that was never taken
    // is released and returned as 8'hFF.
    task automatic send_request(input logic [7:0] opcode, input int count, input logic [31:0] address,
                                input logic [63:0] data[$], input bit immediate, output logic [7:0] tag);
      bit taken;
      lock_link();
      tag = allocate_tag();
      put_word(request_header(opcode, tag, 16'(count), address), immediate, taken);
      if (!taken) begin
        tag_busy[tag] = 1'b0;
        tag = 8'hFF;
        unlock_link();
        return;
      end
      pending_tag.push_back(tag);
      pending_opcode.push_back(opcode);
      send_tag       = tag;
      send_in_packet = 1'b1;
      foreach (data[i]) begin
        put_word(data[i], 1'b0, taken);
        if (!taken) break;
      end
      send_in_packet = 1'b0;
      unlock_link();
    endtask

    task automatic wait_response(input logic [7:0] tag, output host_response response);
      int cycles = 0;
      response = null;
      if (tag == 8'hFF) return;
      while (!response_ready[tag] && cycles < response_limit) begin
        @(posedge host_clk);
        cycles++;
      end
      if (!response_ready[tag]) begin
        fail($sformatf("no response to tag %h", tag));
        return;
      end
      response = response_store[tag];
      response_ready[tag] = 1'b0;
      tag_busy[tag] = 1'b0;
    endtask

    task automatic host_call(input logic [7:0] opcode, input int count, input logic [31:0] address,
                             input logic [63:0] data[$], output host_response response);
      logic [7:0] tag;
      send_request(opcode, count, address, data, 1'b0, tag);
      wait_response(tag, response);
    endtask

    // ==========================================================================
    // Host link: response side
    // ==========================================================================

    host_response collecting;
    int           collect_remaining;
    int           stray_words;
    realtime      header_taken_ns[256];

    task automatic drop_pending();
      for (int tag = 0; tag < 256; tag++) begin
        if (tag_busy[tag] && !response_ready[tag]) begin
          response_store[tag] = new();
          response_store[tag].tag = 8'(tag);
          response_store[tag].dropped = 1'b1;
          response_ready[tag] = 1'b1;
        end
      end
      pending_tag.delete();
      pending_opcode.delete();
      collecting = null;
    endtask

    function automatic void take_response_word(logic [63:0] word);
      if (collecting == null) begin
        logic [7:0] tag;
        if (pending_tag.size() == 0) begin
          stray_words++;
          fail($sformatf("response word %h with no request outstanding", word));
          return;
        end
        tag = pending_tag.pop_front();
        header_taken_ns[tag] = $realtime;
        collecting = new();
        collecting.opcode = pending_opcode.pop_front();
        collecting.tag    = tag;
        if (word[63:56] !== collecting.opcode || word[55:48] !== tag)
          fail($sformatf("response header %h out of order, expected opcode %h tag %h",
                         word, collecting.opcode, tag));
        if (word[31:8] !== 24'h0)
          fail($sformatf("response header %h has nonzero reserved bits", word));
        collecting.count  = int'(word[47:32]);
        collecting.status = word[7:0];
        if (word[7:0] == ST_ABORTED) begin
          if (!abort_allowed[tag])
            fail($sformatf("ABORTED response to tag %h without a pattern reset", tag));
          if (word[47:32] != 0)
            fail($sformatf("ABORTED response %h with a data count", word));
        end else if (abort_required[tag]) begin
          fail($sformatf("tag %h was cut by a pattern reset but got status %0d", tag, word[7:0]));
        end
        collect_remaining = collecting.count;
      end else begin
        if (word === PAD_WORD && abort_allowed[collecting.tag])
          collecting.padded = 1'b1;
        else if (collecting.padded)
          fail($sformatf("data word %h after padding in tag %h", word, collecting.tag));
        collecting.data.push_back(word);
        collect_remaining--;
      end
      if (collect_remaining == 0) begin
        response_store[collecting.tag] = collecting;
        response_ready[collecting.tag] = 1'b1;
        collecting = null;
      end
    endfunction

    task automatic collect_responses();
      tx_ready_drive = 1'b0;
      forever begin
        @(posedge host_clk);
        if (host_view_early) begin
          if (early_tx_valid === 1'b1 && sampled_tx_ready && sampled_host_rst_n === 1'b1)
            take_response_word(early_tx_data);
        end else if (sampled_tx_valid === 1'b1 && sampled_tx_ready && sampled_host_rst_n === 1'b1) begin
          take_response_word(sampled_tx_data);
        end
        tx_ready_drive = ($urandom_range(99) >= tx_stall_pct);
      end
    endtask

    // ==========================================================================
    // Host link: request wrappers
    // ==========================================================================

    logic [63:0] no_data[$];

    task automatic write_register(input logic [7:0] address, input logic [63:0] value,
                                  input logic [7:0] expected_status = ST_OK);
      host_response response;
      logic [63:0] data[$];
      data.push_back(value);
      host_call(OP_WRITE_REG, 1, {24'h0, address}, data, response);
      if (response == null || response.dropped) begin
        fail($sformatf("write of register %h got no response", address));
        return;
      end
      if (response.status !== expected_status || response.count != 0)
        fail($sformatf("write of register %h: status %0d count %0d, expected status %0d",
                       address, response.status, response.count, expected_status));
    endtask

    task automatic read_register(input logic [7:0] address, output logic [63:0] value,
                                 input logic [7:0] expected_status = ST_OK);
      host_response response;
      value = 'x;
      host_call(OP_READ_REG, 0, {24'h0, address}, no_data, response);
      if (response == null || response.dropped) begin
        fail($sformatf("read of register %h got no response", address));
        return;
      end
      if (response.status !== expected_status || response.count != 1)
        fail($sformatf("read of register %h: status %0d count %0d, expected status %0d",
                       address, response.status, response.count, expected_status));
      if (response.data.size() > 0) value = response.data[0];
    endtask

    task automatic load_vector_words(input int address, input logic [63:0] words[$],
                                     input logic [7:0] expected_status = ST_OK);
      host_response response;
      host_call(OP_LOAD_VECTOR, words.size(), 32'(address), words, response);
      if (response == null || response.dropped || response.status !== expected_status
          || response.count != 0)
        fail($sformatf("LOAD_VECTOR at %0d: unexpected response", address));
    endtask

    task automatic load_dict_words(input int group, input int index, input logic [63:0] words[$],
                                   input logic [7:0] expected_status = ST_OK);
      host_response response;
      host_call(OP_LOAD_DICT, words.size(), {21'h0, 3'(group), 8'(index)}, words, response);
      if (response == null || response.dropped || response.status !== expected_status
          || response.count != 0)
        fail($sformatf("LOAD_DICT group %0d: unexpected response", group));
    endtask

    task automatic read_log(input int requested, output logic [95:0] records[$]);
      host_response response;
      host_call(OP_READ_LOG, requested, 32'h0, no_data, response);
      unpack_log(response, requested, records);
    endtask

    function automatic void unpack_log(input host_response response, input int requested,
                                       output logic [95:0] records[$]);
      records.delete();
      if (response == null || response.dropped || response.status !== ST_OK) begin
        fail("READ_LOG: unexpected response");
        return;
      end
      if (response.count % 2 != 0 || response.count > 2 * requested)
        fail($sformatf("READ_LOG of %0d returned %0d words", requested, response.count));
      for (int i = 0; i + 1 < response.data.size(); i += 2) begin
        if (response.data[i][63:32] !== 32'h0)
          fail($sformatf("READ_LOG record word %h has nonzero upper half", response.data[i]));
        records.push_back({response.data[i+1], response.data[i][31:0]});
      end
    endfunction

    task automatic read_status(output logic [63:0] status);
      read_register(REG_STATUS, status);
    endtask

    // ==========================================================================
    // Test access port
    // ==========================================================================

    longint pat_cycle = 0;
    longint tap_idle_cycle;
    longint tap_capture_cycle;

    // SCAN_MODE leaves functional mode, so the edge rules pause with it
    bit     edge_rules_armed;
    bit     scan_mode_loaded;

    function automatic void update_edge_rules();
      edge_rules_on = edge_rules_armed && !scan_mode_loaded;
    endfunction

    // Ends the step that the edge rules name in their messages, with a line
    // for the SRAM pins that moved in it
    function automatic void edge_step(input string next);
      if (macro_step_moves != 0)
        fail($sformatf("%s: SRAM input pins moved between clock edges %0d times, first %s", edge_rules_step,
                       macro_step_moves, macro_step_first));
      macro_step_moves = 0;
      edge_rules_step  = next;
    endfunction

    task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
      @(negedge tck);
      tms_drive = tms;
      tdi_drive = tdi;
      @(posedge tck);
      tdo = sampled_tdo;
    endtask

    task automatic tap_moves(input string moves);
      bit tdo;
      foreach (moves[i]) tap_step(moves[i] == "1", 1'b0, tdo);
    endtask

    // Shift n bits LSB first, leaving the shift state on the last bit
    task automatic tap_shift(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
      bit tdo;
      data_out = '0;
      for (int i = 0; i < length; i++) begin
        tap_step(i == length - 1, data_in[i], tdo);
        data_out[i] = tdo;
      end
    endtask

    // As tap_shift, with a stay in Pause after bit split - 1, resumed
    // through Exit2
    task automatic tap_shift_paused(input int length, input int split, input int pause_cycles,
                                    input logic [63:0] data_in, output logic [63:0] data_out);
      bit tdo;
      data_out = '0;
      for (int i = 0; i < length; i++) begin
        if (i == split) begin
          repeat (pause_cycles) tap_step(1'b0, 1'b0, tdo);
          tap_step(1'b1, 1'b0, tdo);
          tap_step(1'b0, 1'b0, tdo);
        end
        tap_step(i == length - 1 || i == split - 1, data_in[i], tdo);
        data_out[i] = tdo;
      end
    endtask

    // Exit1 to Update and on to Run-Test/Idle
    task automatic tap_update_to_idle();
      bit tdo;
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_idle_cycle = pat_cycle;
    endtask

    task automatic tap_trst_pulse();
      @(negedge tck);
      tms_drive    = 1'b1;
      trst_n_drive = 1'b0;
      @(negedge tck);
      trst_n_drive = 1'b1;
      scan_mode_loaded = 1'b0;
      update_edge_rules();
    endtask

    // From Run-Test/Idle
    task automatic tap_load_ir(input logic [3:0] instruction, output logic [3:0] captured);
      logic [63:0] out;
      if (instruction == IR_SCAN_MODE) begin
        scan_mode_loaded = 1'b1;
        update_edge_rules();
      end
      tap_moves("1100");
      tap_shift(4, {60'h0, instruction}, out);
      captured = out[3:0];
      tap_update_to_idle();
      if (instruction != IR_SCAN_MODE) begin
        scan_mode_loaded = 1'b0;
        update_edge_rules();
      end
    endtask

    task automatic tap_scan_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
      tap_moves("100");
      tap_capture_cycle = pat_cycle;
      tap_shift(length, data_in, data_out);
      tap_update_to_idle();
    endtask

    // ==========================================================================
    // Pin side: responder, stream checker and edge bus
    // ==========================================================================

    int            round_trip = 4;
    logic [255:0]  launch_history[64];
    logic [159:0]  edge_history[4];
    longint        last_pat_reset_cycle = 0;
    realtime       pat_cycle_ns;

    bit            inject_on;
    bit            inject_all;
    logic [63:0]   inject_table[int];

    // Each cycle's response fails a few pins of its own, so that the mask of
    // a fail record names the launch cycle of the vector that it compared
    bit            cycle_fails_on;
    logic [63:0]   cycle_fails[longint];
    longint        fails_cycle[logic [63:0]];

    // Changes of pe_vector, by cycle
    bit            vector_watch_on;
    logic [255:0]  watch_previous;
    longint        watch_cycles[$];
    logic [255:0]  watch_vectors[$];

    bit            respond_fail_all;
    longint        last_scan_en_cycle = -100;
    int            scan_edge_errors;

    bit            check_on;
    bit            check_aligned;
    bit            check_distinct;
    bit   [255:0]  check_stream[$];
    logic [255:0]  check_before;
    logic [255:0]  check_previous;
    bit   [255:0]  observed[$];
    int            check_index;
    int            check_errors;
    longint        align_cycle;
    longint        last_change_cycle;
    real           align_time_ns;
    real           last_change_time_ns;

    function automatic logic [63:0] injection_for(longint launch);
      longint number;
      if (cycle_fails_on) return fails_of_cycle(launch);
      if (!inject_on || !check_aligned) return '0;
      number = launch - align_cycle;
      if (number < 0) return '0;
      if (inject_all) return '1;
      if (inject_table.exists(int'(number))) return inject_table[int'(number)];
      return '0;
    endfunction

    function automatic logic [63:0] fails_of_cycle(input longint launch);
      logic [63:0] mask;
      if (cycle_fails.exists(launch)) return cycle_fails[launch];
      do begin
        int pins = $urandom_range(4, 2);
        mask = '0;
        while ($countones(mask) < pins) mask[$urandom_range(63)] = 1'b1;
      end while (fails_cycle.exists(mask));
      cycle_fails[launch] = mask;
      fails_cycle[mask]   = launch;
      return mask;
    endfunction

    // First cycle after the given one in which pe_vector showed the vector
    function automatic longint first_shown(input logic [255:0] vector, input longint after);
      foreach (watch_cycles[i])
        if (watch_cycles[i] > after && watch_vectors[i] === vector) return watch_cycles[i];
      return -1;
    endfunction

    task automatic pin_side();
      logic [255:0] expected;
      longint launch;
      forever begin
        @(negedge pat_clk);
        pat_cycle++;
        pat_cycle_ns = $realtime;
        if (!pat_rst_n) last_pat_reset_cycle = pat_cycle;

        // responder
        launch_history[pat_cycle % 64] = pe_vector;
        if (vector_watch_on && pe_vector !== watch_previous) begin
          watch_cycles.push_back(pat_cycle);
          watch_vectors.push_back(pe_vector);
        end
        watch_previous = pe_vector;
        launch = pat_cycle + 1 - round_trip;
        compare_drive = pin_response(launch_history[launch % 64], injection_for(launch),
                                  {$urandom, $urandom, $urandom, $urandom});
        if (respond_fail_all) compare_drive = '0;

        // edge bus, two cycles pin to pin. Stitched chains shift these flops
        // while scan_en is high, so a mismatch then is only counted.
        if (scan_en === 1'b1) last_scan_en_cycle = pat_cycle;
        if (pat_cycle - last_pat_reset_cycle > 8 && tg_edge_out !== edge_history[(pat_cycle - 2) % 4]) begin
          if (pat_cycle - last_scan_en_cycle <= 2)
            scan_edge_errors++;
          else
            fail($sformatf("tg_edge_out %h, expected %h", tg_edge_out, edge_history[(pat_cycle - 2) % 4]));
        end
        edge_drive = {$urandom, $urandom, $urandom, $urandom, $urandom};
        edge_history[pat_cycle % 4] = edge_drive;

        // stream
        if (check_on) begin
          if (!check_aligned && pe_vector !== check_before) begin
            check_aligned     = 1'b1;
            align_cycle       = pat_cycle;
            align_time_ns     = $realtime;
            check_index       = 0;
            check_previous    = check_before;
          end
          if (check_aligned) begin
            if (pe_vector !== check_previous) begin
              last_change_cycle   = pat_cycle;
              last_change_time_ns = $realtime;
              if (check_distinct) observed.push_back(pe_vector);
            end
            if (!check_distinct) begin
              if (check_index < check_stream.size())
                expected = check_stream[check_index];
              else if (check_stream.size() > 0)
                expected = check_stream[check_stream.size() - 1];
              else
                expected = check_before;
              if (pe_vector !== expected) begin
                check_errors++;
                if (check_errors <= 5)
                  fail($sformatf("pe_vector at stream cycle %0d: got %h, expected %h",
                                 check_index, pe_vector, expected));
              end
            end
            check_index++;
          end
          check_previous = pe_vector;
        end
      end
    endtask

    task automatic stream_begin(input bit [255:0] stream[$], input bit distinct = 1'b0);
      @(negedge pat_clk);
      check_stream   = stream;
      check_before   = pe_vector;
      check_previous = pe_vector;
      check_aligned  = 1'b0;
      check_distinct = distinct;
      check_index    = 0;
      check_errors   = 0;
      observed.delete();
      check_on       = 1'b1;
    endtask

    task automatic stream_end(input string what);
      @(negedge pat_clk);
      if (!check_distinct && check_stream.size() > 0) begin
        if (!check_aligned)
          fail($sformatf("%s: pe_vector never changed", what));
        else if (check_index < check_stream.size())
          fail($sformatf("%s: stream cut after %0d of %0d cycles", what, check_index, check_stream.size()));
      end
      if (check_stream.size() == 0 && check_aligned)
        fail($sformatf("%s: pe_vector changed in a pattern without vectors", what));
      check_on = 1'b0;
    endtask

    // ==========================================================================
    // Scenario state
    // ==========================================================================

    pseq_model   model;
    int          expect_depth = 12;
    real         reset_ns;
    logic [63:0] memory_shadow[4096];
    logic [31:0] dictionary[8][256];
    int          fail_count_expected[64];
    logic [95:0] log_expected[$];
    longint      overflow_expected;
    bit   [255:0] last_stream[$];

    task automatic wait_pat(input int cycles);
      repeat (cycles) @(negedge pat_clk);
    endtask

    task automatic wait_host(input int cycles);
      repeat (cycles) @(posedge host_clk);
    endtask

    task automatic wait_link_ready();
      int cycles = 0;
      do begin
        @(posedge host_clk);
        cycles++;
      end while (sampled_rx_ready !== 1'b1 && cycles < 400);
      if (sampled_rx_ready !== 1'b1) fail("host_rx_ready stays low after reset");
    endtask

    // A fresh model loaded from the shadows, for a pattern domain that was reset
    function automatic void rebuild_model();
      model = new(expect_depth);
      for (int address = 0; address < 4096; address++)
        model.write_vector_word(address, memory_shadow[address]);
      for (int group = 0; group < 8; group++)
        for (int index = 0; index < 256; index++)
          model.write_dict(group, index, dictionary[group][index]);
    endfunction

    function automatic void forget_pattern_state();
      rebuild_model();
      round_trip = 4;
      foreach (fail_count_expected[p]) fail_count_expected[p] = 0;
      log_expected.delete();
      overflow_expected = 0;
    endfunction

    task automatic power_on();
      logic [63:0] value;
      reset_ns = (pat_period_ns > HOST_PERIOD_NS) ? 4.0 * pat_period_ns : 4.0 * HOST_PERIOD_NS;
      foreach (memory_shadow[i]) memory_shadow[i] = '0;
      foreach (dictionary[g, i]) dictionary[g][i] = '0;
      #100.25;
      trst_n_drive     = 1'b1;
      pat_rst_n_drive  = 1'b1;
      host_rst_n_drive = 1'b1;
      wait_resets_applied();
      wait_link_ready();
      read_register(REG_ID, value);
      check_equal("ID", value, ID_VALUE);
      read_register(REG_PARAMS, value);
      expect_depth = int'(value[3:0]);
      if (expect_depth < 8 || expect_depth > 15)
        fail($sformatf("PARAMS reports EXPECT_DEPTH %0d", expect_depth));
      forget_pattern_state();
      edge_rules_armed = 1'b1;
      update_edge_rules();
    endtask

    // ==========================================================================
    // Memories
    // ==========================================================================

    task automatic load_dictionary(input int group, input int first, input logic [31:0] entries[$],
                                   input logic [7:0] expected_status = ST_OK);
      logic [63:0] words[$];
      foreach (entries[i]) words.push_back({$urandom, entries[i]});
      load_dict_words(group, first, words, expected_status);
      if (expected_status != ST_OK) return;
      foreach (entries[i]) begin
        dictionary[group][(first + i) % 256] = entries[i];
        model.write_dict(group, (first + i) % 256, entries[i]);
      end
    endtask

    function automatic logic [31:0] random_group_state(int enable_pct);
      logic [31:0] state;
      for (int i = 0; i < 8; i++) begin
        state[4*i]   = ($urandom_range(99) < 90);
        state[4*i+1] = 1'($urandom);
        state[4*i+2] = ($urandom_range(99) < enable_pct);
        state[4*i+3] = 1'($urandom);
      end
      return state;
    endfunction

    task automatic load_random_dictionaries(input int enable_pct = 80);
      logic [31:0] entries[$];
      for (int group = 0; group < 8; group++) begin
        entries.delete();
        for (int index = 0; index < 256; index++) entries.push_back(random_group_state(enable_pct));
        load_dictionary(group, 0, entries);
      end
    endtask

    task automatic arm_banks(input logic [3:0] banks);
      write_register(REG_ARM, {60'h0, banks});
      model.arm(banks);
    endtask

    function automatic logic [3:0] banks_of(input int address, input int words);
      logic [3:0] banks = '0;
      for (int i = 0; i < words; i++) banks[((address + i) % 4096) / 1024] = 1'b1;
      return banks;
    endfunction

    function automatic void pattern_words(input pseq_pattern pattern, output logic [63:0] words[$]);
      words.delete();
      for (int i = 0; i < pattern.num_words(); i++) words.push_back(pattern.word(i));
    endfunction

    task automatic write_vector_memory(input int address, input logic [63:0] words[$]);
      load_vector_words(address, words);
      foreach (words[i]) begin
        memory_shadow[(address + i) % 4096] = words[i];
        model.write_vector_word((address + i) % 4096, words[i]);
      end
    endtask

    task automatic place_pattern(input pseq_pattern pattern, input int address, input bit arm = 1'b1);
      logic [63:0] words[$];
      pattern_words(pattern, words);
      write_vector_memory(address, words);
      if (arm) arm_banks(banks_of(address, words.size()));
    endtask

    // ==========================================================================
    // Playback
    // ==========================================================================

    task automatic model_run(input int address, input int max_cycles);
      last_stream.delete();
      if (!model.start(address)) fail($sformatf("model refused START at %0d", address));
      void'(model.run_to_end(max_cycles, last_stream));
    endtask

    function automatic logic [63:0] model_status();
      logic [63:0] status = '0;
      status[STATUS_RUNNING]  = model.running;
      status[7:4]             = model.armed();
      status[STATUS_ENDED]    = model.ended;
      status[STATUS_STOPPED]  = model.stopped;
      status[STATUS_UNDERRUN] = model.underrun;
      status[STATUS_FORMAT]   = model.format_error;
      return status;
    endfunction

    task automatic wait_idle(input int max_polls = 4000);
      logic [63:0] status;
      for (int i = 0; i < max_polls; i++) begin
        read_status(status);
        if (status[STATUS_RUNNING] === 1'b0) return;
        wait_pat(20);
      end
      fail("pattern still running");
    endtask

    task automatic check_pattern_registers(input string what);
      logic [63:0] value;
      read_status(value);
      check_equal({what, ": STATUS"}, value, model_status());
      read_register(REG_VECTORS, value);
      check_equal({what, ": VECTORS"}, value, 64'(model.vectors));
      read_register(REG_STALLS, value);
      check_equal({what, ": STALLS"}, value, 64'(model.stalls));
    endtask

    function automatic logic [63:0] injection_of(int number);
      if (!inject_on) return '0;
      if (inject_all) return '1;
      if (inject_table.exists(number)) return inject_table[number];
      return '0;
    endfunction

    // Fails of the last model run, by vector number
    function automatic void expected_records(output logic [95:0] records[$]);
      records.delete();
      if (inject_on && model.stalls != 0)
        fail("bench: injected mismatches need a pattern without stalls");
      for (int number = 0; number < last_stream.size(); number++) begin
        logic [63:0] mask = model.fails(last_stream[number],
                                        pin_response(last_stream[number], injection_of(number), '0));
        if (mask != 0) records.push_back({mask, 32'(number)});
      end
    endfunction

    function automatic void count_fails(input logic [95:0] records[$], input bit into_log);
      foreach (records[i]) begin
        for (int p = 0; p < 64; p++)
          if (records[i][32+p] && fail_count_expected[p] < 65535) fail_count_expected[p]++;
        if (!into_log) continue;
        if (log_expected.size() < 512) log_expected.push_back(records[i]);
        else if (overflow_expected < 64'hFFFF_FFFF) overflow_expected++;
      end
    endfunction

    task automatic start_pattern(input int address, input int max_cycles);
      model_run(address, max_cycles);
      stream_begin(last_stream);
      write_register(REG_START, 64'(address));
    endtask

    task automatic finish_pattern(input string what);
      logic [95:0] records[$];
      wait_idle();
      wait_pat(16);
      stream_end(what);
      check_pattern_registers(what);
      expected_records(records);
      count_fails(records, 1'b1);
    endtask

    task automatic play_pattern(input int address, input string what, input int max_cycles = 20000);
      start_pattern(address, max_cycles);
      finish_pattern(what);
    endtask

    task automatic check_fail_counters(input string what);
      logic [63:0] value;
      for (int k = 0; k < 16; k++) begin
        read_register(REG_FAIL_COUNT + 8'(k), value);
        check_equal($sformatf("%s: FAIL_COUNT %0d", what, k), value,
                    {16'(fail_count_expected[4*k+3]), 16'(fail_count_expected[4*k+2]),
                     16'(fail_count_expected[4*k+1]), 16'(fail_count_expected[4*k])});
      end
    endtask

    task automatic check_fail_log(input string what);
      logic [63:0]  value;
      logic [95:0]  records[$];
      read_register(REG_LOG_STATUS, value);
      check_equal({what, ": LOG_STATUS"}, value, {overflow_expected[31:0], 22'h0, 10'(log_expected.size())});
      while (log_expected.size() > 0) begin
        read_log(100, records);
        if (records.size() == 0) begin
          fail($sformatf("%s: log empty with %0d records expected", what, log_expected.size()));
          break;
        end
        foreach (records[i]) begin
          logic [95:0] expected = next_expected(log_expected);
          if (records[i] !== expected)
            fail($sformatf("%s: fail record %h, expected %h", what, records[i], expected));
        end
      end
      read_log(4, records);
      if (records.size() != 0) fail($sformatf("%s: %0d records beyond the expected", what, records.size()));
    endtask

    task automatic clear_results();
      write_register(REG_CLEAR, 64'h3);
      foreach (fail_count_expected[p]) fail_count_expected[p] = 0;
      log_expected.delete();
      overflow_expected = 0;
    endtask

    task automatic set_round_trip(input int value);
      write_register(REG_ROUND_TRIP, 64'(value));
      round_trip = value;
    endtask

    // The pop stays out of a conditional operator. Verilator evaluates both
    // arms first, so the last record came back as the empty value.
    function automatic logic [95:0] next_expected(ref logic [95:0] queue[$]);
      if (queue.size() == 0) return 'x;
      return queue.pop_front();
    endfunction

    // ==========================================================================
    // Responses held back
    // ==========================================================================

    bit          held_load_done;
    logic [7:0]  held_load_tag;
    longint      held_load_cycles;

    task automatic send_held_load(input int address, input logic [63:0] words[$]);
      longint first = host_cycle;
      send_request(OP_LOAD_VECTOR, words.size(), 32'(address), words, 1'b0, held_load_tag);
      held_load_cycles = host_cycle - first;
      held_load_done   = 1'b1;
    endtask

    // A READ_LOG whose response the host does not take, and a load behind it.
    // Only a word that completes a request waits for room for its response,
    // so the load must still go through whole at the link rate.
    task automatic held_back_read(input int requested, input int address, output logic [95:0] records[$]);
      logic [7:0]   log_tag;
      logic [63:0]  words[$];
      host_response response;
      int           limit;

      tx_stall_pct = 100;
      wait_host(4);
      send_request(OP_READ_LOG, requested, 32'h0, no_data, 1'b0, log_tag);
      wait_host(40);
      for (int i = 0; i < 48; i++) words.push_back({$urandom, $urandom});
      limit          = (words.size() + 1) * 9 / 8 + 24;
      held_load_done = 1'b0;
      fork
        send_held_load(address, words);
      join_none
      for (int cycles = 0; cycles < limit && !held_load_done; cycles++) @(posedge host_clk);
      if (!held_load_done)
        fail($sformatf("load behind a held-back READ_LOG not taken in %0d host cycles", limit));
      if (sampled_tx_ready !== 1'b0) fail("bench: host_tx_ready was not held low");
      tx_stall_pct = 0;
      while (!held_load_done) @(posedge host_clk);
      $display("load of %0d words behind a held-back READ_LOG taken in %0d host cycles",
               words.size(), held_load_cycles);

      wait_response(log_tag, response);
      unpack_log(response, requested, records);
      wait_response(held_load_tag, response);
      if (response == null || response.dropped || response.status !== ST_OK || response.count != 0)
        fail("load behind a held-back READ_LOG answered wrongly");
      foreach (words[i]) begin
        memory_shadow[address + i] = words[i];
        model.write_vector_word(address + i, words[i]);
      end
    endtask

    // ==========================================================================
    // Fail log drain during playback
    // ==========================================================================

    bit          drain_stop;
    bit          drain_done;
    logic [95:0] drain_expected[$];
    int          drain_reads;

    task automatic drain_log(input int chunk);
      logic [95:0] records[$];
      drain_done  = 1'b0;
      drain_reads = 0;
      forever begin
        bit stopping = drain_stop;
        read_log(chunk, records);
        drain_reads++;
        foreach (records[i]) begin
          logic [95:0] expected = next_expected(drain_expected);
          if (records[i] !== expected)
            fail($sformatf("drained fail record %h, expected %h", records[i], expected));
        end
        if (stopping && records.size() == 0) break;
        wait_host(4);
      end
      drain_done = 1'b1;
    endtask

    // ==========================================================================
    // Pattern building
    // ==========================================================================

    function automatic void add_vector_of_length(input pseq_pattern pattern, input int length,
                                                 input int toggle_pct = 50);
      bit [1:0] mode[8];
      bit [7:0] payload[8];
      int       order[8];
      foreach (order[g]) order[g] = g;
      order.shuffle();
      foreach (mode[g]) begin
        mode[g]    = 2'd0;
        payload[g] = 8'd0;
      end
      for (int i = 0; i < length - 3; i++) begin
        int g = order[i];
        if ($urandom_range(99) < toggle_pct) begin
          mode[g]    = 2'd2;
          payload[g] = 8'($urandom_range(255, 1));
        end else begin
          mode[g]    = 2'd1;
          payload[g] = 8'($urandom_range(255));
        end
      end
      pattern.add_vector(mode, payload);
    endfunction

    // Byte stream of a pattern, for the streamed runs
    function automatic void pattern_bytes(input pseq_pattern pattern, output logic [7:0] bytes[$]);
      bytes.delete();
      for (int i = 0; i < pattern.num_words(); i++) begin
        logic [63:0] word = pattern.word(i);
        for (int b = 0; b < 8; b++) bytes.push_back(word[8*b +: 8]);
      end
    endfunction

    // Vector values of a byte stream, without timing. Used where a pattern is
    // longer than the memory the model holds.
    function automatic void decode_vectors(input logic [7:0] bytes[$], input logic [255:0] state,
                                           input int limit, output bit [255:0] vectors[$]);
      int         k = 0;
      logic [1:0] mode[8];
      logic [7:0] payload[8];
      vectors.delete();
      foreach (mode[g]) mode[g] = 2'd0;
      while (k + 4 <= bytes.size() && vectors.size() < limit) begin
        logic [7:0] first = bytes[k];
        int repeats = 1;
        if (first[1:0] == 2'd0) begin
          logic [23:0] header = {bytes[k+2], bytes[k+1], first};
          if (header[23:18] != 0) return;
          k += 3;
          for (int g = 0; g < 8; g++) begin
            mode[g] = header[2*g+2 +: 2];
            if (mode[g] == 2'd3) return;
            if (mode[g] != 2'd0) payload[g] = bytes[k++];
          end
        end else if (first == 8'h01) begin
          repeats = int'({bytes[k+3], bytes[k+2], bytes[k+1]});
          if (repeats == 0) return;
          k += 4;
        end else begin
          return;
        end
        for (int r = 0; r < repeats; r++) begin
          for (int g = 0; g < 8; g++) begin
            if (mode[g] == 2'd1)
              state[32*g +: 32] = dictionary[g][payload[g]];
            else if (mode[g] == 2'd2)
              for (int i = 0; i < 8; i++)
                if (payload[g][i]) state[32*g+4*i +: 4] ^= 4'b1010;
          end
          vectors.push_back(state);
        end
      end
    endfunction

    // ==========================================================================
    // Resets
    // ==========================================================================

    int words_at_reset;
    int requests_at_reset;

    task automatic mark_abortable();
      foreach (pending_tag[i]) abort_allowed[pending_tag[i]] = 1'b1;
      if (collecting != null) abort_allowed[collecting.tag] = 1'b1;
      if (send_in_packet) begin
        abort_allowed[send_tag]  = 1'b1;
        abort_required[send_tag] = 1'b1;
      end
    endtask

    // Returns once the reset driver has applied the *_rst_n_drive values
    task automatic wait_resets_applied();
      @(negedge pat_clk);
      #(RESET_NS + 0.05);
    endtask

    // Releases both resets. With a check named, a READ_REG of ID follows.
    // When the link is free, that request is presented while the reset still
    // stands, so that it is on the port from the first host edge after the
    // release.
    task automatic release_resets(input string check);
      if (check != "" && !host_link_lock) begin
        fork
          first_request_check(check);
          begin
            @(posedge host_clk);
            #(DRIVE_NS + 0.05);
            pat_rst_n_drive  = 1'b1;
            host_rst_n_drive = 1'b1;
            wait_resets_applied();
          end
        join
        return;
      end
      pat_rst_n_drive  = 1'b1;
      host_rst_n_drive = 1'b1;
      wait_resets_applied();
      if (check != "") first_request_check(check);
    endtask

    task automatic pulse_pat_reset(input string check = "");
      pat_rst_n_drive = 1'b0;
      wait_resets_applied();
      hold_pat_reset(check, $realtime - 0.05);
    endtask

    // A word can still pass at the edge at which the ports close. Requests
    // are therefore marked as abortable, and the words of a response
    // counted, only after that edge.
    task automatic hold_pat_reset(input string check, input realtime fall_ns);
      realtime release_ns = fall_ns + 0.05 + reset_ns;
      #(0.05);
      while (host_cycle < pat_fall_cycle + PAT_CLOSE_EDGES) @(posedge host_clk);
      #(0.05);
      mark_abortable();
      requests_at_reset = words_taken;
      words_at_reset    = 0;
      if (collecting != null) words_at_reset = collecting.data.size();
      if (release_ns > $realtime) #(release_ns - $realtime);
      if (pe_vector !== '0) fail("pe_vector not cleared by pat_rst_n");
      release_resets(check);
      forget_pattern_state();
    endtask

    // Asserts pat_rst_n at the offset after the first edge that meets the
    // condition, within the limit of host cycles, and returns whether it did
    task automatic offset_pat_reset(input offset_reset_t kind, input real offset_ns, input string check,
                                    output bit fired);
      offset_reset_fired = 1'b0;
      offset_reset_ns    = offset_ns;
      offset_reset_kind  = kind;
      for (int cycles = 0; cycles < 400 && !offset_reset_fired; cycles++) @(posedge host_clk);
      fired = offset_reset_fired;
      if (!fired) begin
        offset_reset_kind = OFFSET_NONE;
        fail({check, ": no cycle met the condition of the reset"});
        return;
      end
      hold_pat_reset(check, offset_reset_fall_ns);
    endtask

    // The bench host is reset with the link, so its own packet and every
    // outstanding request are dropped.
    task automatic pulse_host_reset(input string check = "");
      send_abort       = 1'b1;
      host_rst_n_drive = 1'b0;
      rx_valid_drive   = 1'b0;
      wait_resets_applied();
      drop_pending();
      #(reset_ns);
      while (host_link_lock) @(posedge host_clk);
      drop_pending();
      send_abort = 1'b0;
      release_resets(check);
    endtask

    task automatic pulse_both_resets(input string check = "");
      send_abort       = 1'b1;
      host_rst_n_drive = 1'b0;
      pat_rst_n_drive  = 1'b0;
      rx_valid_drive   = 1'b0;
      wait_resets_applied();
      drop_pending();
      #(reset_ns);
      while (host_link_lock) @(posedge host_clk);
      drop_pending();
      send_abort = 1'b0;
      release_resets(check);
      forget_pattern_state();
    endtask

    task automatic first_request_check(input string what);
      logic [7:0]   tag;
      host_response response;
      send_request(OP_READ_REG, 0, {24'h0, REG_ID}, no_data, 1'b1, tag);
      wait_response(tag, response);
      if (response == null || response.dropped || response.status !== ST_OK
          || response.data.size() != 1 || response.data[0] !== ID_VALUE)
        fail($sformatf("%s: first request after the release answered wrongly", what));
    endtask

    // After a pattern-domain reset the pattern state reads as cleared
    task automatic check_cleared_pattern_state(input string what);
      logic [63:0] value;
      read_status(value);
      check_equal({what, ": STATUS after pat_rst_n"}, value, 64'h0);
      read_register(REG_VECTORS, value);
      check_equal({what, ": VECTORS after pat_rst_n"}, value, 64'h0);
      read_register(REG_STALLS, value);
      check_equal({what, ": STALLS after pat_rst_n"}, value, 64'h0);
      read_register(REG_ROUND_TRIP, value);
      check_equal({what, ": ROUND_TRIP after pat_rst_n"}, value, 64'd4);
      read_register(REG_LOG_STATUS, value);
      check_equal({what, ": LOG_STATUS after pat_rst_n"}, value, 64'h0);
      check_fail_counters({what, " after pat_rst_n"});
      if (pe_vector !== '0) fail({what, ": pe_vector not zero after pat_rst_n"});
    endtask

    // ==========================================================================
    // Run: workload
    // ==========================================================================

    task automatic run_workload();
      pseq_pattern  pattern = new();
      bit [7:0]     index_a[8];
      bit [7:0]     index_b[8];
      logic [31:0]  entries[$];
      logic [95:0]  records[$];
      longint       cycles;
      int           figure;

      // entry pairs 2k+1 and 2k+2, the second with every level inverted,
      // every pin driven and compared
      for (int group = 0; group < 8; group++) begin
        entries.delete();
        for (int k = 0; k < 4; k++) begin
          logic [31:0] state = random_group_state(85) | 32'h5555_5555;
          entries.push_back(state);
          entries.push_back(invert_levels(state));
        end
        load_dictionary(group, 1, entries);
      end

      // 290 blocks of 14 vectors, 112 bytes each
      for (int block = 0; block < 290; block++) begin
        for (int half = 0; half < 2; half++) begin
          foreach (index_a[g]) index_a[g] = 8'(2 * (block % 4) + 1 + half);
          pattern.add_index_all(index_a);
          repeat (3) begin
            pattern.add_toggle_all();
            pattern.add_repeat(1);
          end
        end
      end
      pattern.add_end();
      place_pattern(pattern, 0);

      // every fourth vector fails on all 64 pins
      inject_table = workload_mismatch_plan(4060);
      inject_on    = 1'b1;
      inject_all   = 1'b0;

      model_run(0, 20000);
      if (model.stalls != 0) fail($sformatf("model stalls %0d times in the workload", model.stalls));
      expected_records(records);
      if (records.size() != 1015) fail($sformatf("workload: %0d fail records expected", records.size()));
      foreach (records[i])
        if (records[i][95:32] !== '1) fail($sformatf("workload: record %h does not fail every pin", records[i]));
      count_fails(records, 1'b0);
      drain_expected = records;
      drain_stop     = 1'b0;
      fork
        drain_log(64);
      join_none

      stream_begin(last_stream);
      write_register(REG_START, 64'h0);
      wait_idle();
      wait_pat(16);
      stream_end("workload");
      drain_stop = 1'b1;
      while (!drain_done) @(posedge host_clk);
      if (drain_expected.size() != 0)
        fail($sformatf("workload: %0d fail records never read", drain_expected.size()));
      if (drain_reads < 8) fail("workload: the log was not drained during playback");
      for (int p = 0; p < 64; p++)
        if (fail_count_expected[p] != 1015) fail($sformatf("workload: pin %0d counted %0d fails", p, fail_count_expected[p]));
      check_pattern_registers("workload");
      check_fail_counters("workload");
      check_fail_log("workload");
      if (model.vectors != 4060) fail($sformatf("workload: model made %0d vectors", model.vectors));

      cycles = last_change_cycle - align_cycle + 1;
      figure = int'((64'(model.vectors) * 1000) / cycles);
      $display("FIGURE vectors_per_1000_cycles %0d", figure);
      $display("FIGURE cycles %0d", cycles);
      $display("FIGURE playback_start_ns %0d", longint'(align_time_ns));
      $display("FIGURE playback_end_ns %0d", longint'(last_change_time_ns));
      if (figure != 1000) fail($sformatf("workload sustains %0d vectors per 1000 cycles", figure));
      inject_on = 1'b0;
    endtask

    // ==========================================================================
    // Run: bist
    // ==========================================================================

    task automatic bist_status_quiet(input string what, input int polls);
      logic [63:0] status;
      for (int i = 0; i < polls; i++) begin
        read_status(status);
        if (status[STATUS_BIST_BUSY] !== 1'b0) begin
          fail($sformatf("%s: BIST started", what));
          return;
        end
        wait_pat(25);
      end
    endtask

    task automatic run_mbist_to_done(input string what, output longint cycles);
      logic [3:0]  captured;
      logic [63:0] result;
      logic [63:0] status;
      logic [63:0] words[$];
      longint      request_cycle;
      host_response response;
      int          polls = 0;
      bit          done = 1'b0;

      tap_load_ir(IR_MBIST, captured);
      request_cycle = tap_idle_cycle;
      if (captured !== IR_CAPTURE) fail($sformatf("%s: IR capture %b", what, captured));
      tap_scan_dr(17, '0, result);
      if (result[16:0] !== '0)
        fail($sformatf("%s: MBIST register %b right after the request", what, result[16:0]));

      // host view of a running test
      wait_host(20);
      read_status(status);
      if (status[STATUS_BIST_BUSY] !== 1'b1) fail($sformatf("%s: STATUS shows no BIST", what));
      words = '{64'h1, 64'h2};
      load_vector_words(3000, words, ST_REJECTED);
      load_dict_words(2, 7, words, ST_REJECTED);
      write_register(REG_START, 64'h0, ST_REJECTED);
      host_call(OP_READ_LOG, 8, 32'h0, no_data, response);
      if (response == null || response.dropped || response.status !== ST_REJECTED
          || response.count != 0 || response.data.size() != 0)
        fail($sformatf("%s: READ_LOG during BIST not rejected without records", what));

      // polls in mid-run must not restart it
      while (!done && polls < 400) begin
        tap_scan_dr(17, '0, result);
        polls++;
        if (result[0]) begin
          done = 1'b1;
          cycles = tap_capture_cycle - request_cycle;
        end else if (result[16:1] !== '0) begin
          fail($sformatf("%s: pass or fail bits %h before done", what, result[16:1]));
        end
      end
      if (!done) begin
        fail($sformatf("%s: BIST never done", what));
        return;
      end
      if (polls < 3) fail($sformatf("%s: only %0d polls during the run", what, polls));
      if (result[1] !== 1'b1 || result[16:2] !== '0)
        fail($sformatf("%s: BIST result %b", what, result[16:0]));
      read_status(status);
      if (status[STATUS_BIST_BUSY] !== 1'b0) fail($sformatf("%s: BIST busy after done", what));

      // result holds, no second run
      wait_pat(2000);
      tap_scan_dr(17, '0, result);
      if (result[1:0] !== 2'b11 || result[16:2] !== '0)
        fail($sformatf("%s: BIST result changed to %b", what, result[16:0]));
      bist_status_quiet(what, 4);
    endtask

    task automatic run_bist();
      pseq_pattern pattern = new();
      longint      cycles;
      logic [3:0]  captured;
      logic [63:0] result;
      real         request_ns;

      // The request rises when the MBIST instruction is in, ten TCK cycles on.
      // The window for power ends at the last poll that still read busy, one
      // 17-bit scan (22 TCK cycles) before done was read.
      tap_moves("0");
      request_ns = $realtime + 10 * TCK_PERIOD_NS;
      run_mbist_to_done("bist", cycles);
      $display("FIGURE bist_cycles %0d", cycles);
      $display("FIGURE bist_start_ns %0d", longint'(request_ns));
      $display("FIGURE bist_end_ns %0d", longint'(request_ns + cycles * pat_period_ns - 22 * TCK_PERIOD_NS));
      if (cycles >= 50000) fail($sformatf("BIST takes %0d cycles", cycles));

      // March C- leaves zeros, so the host loads both memories again
      foreach (memory_shadow[i]) memory_shadow[i] = '0;
      foreach (dictionary[g, i]) dictionary[g][i] = '0;
      rebuild_model();
      load_random_dictionaries();
      pattern.add_toggle_all();
      for (int i = 0; i < 1500; i++) begin
        if ($urandom_range(9) == 0) pattern.add_repeat($urandom_range(6, 1));
        else add_vector_of_length(pattern, $urandom_range(9, 3));
      end
      pattern.add_end();
      place_pattern(pattern, 900);
      play_pattern(900, "after BIST");

      // a request refused during playback hides the previous pass
      arm_banks(banks_of(900, pattern.num_words()));
      start_pattern(900, 20000);
      tap_load_ir(IR_BYPASS, captured);
      tap_load_ir(IR_MBIST, captured);
      tap_scan_dr(17, '0, result);
      if (result[16:0] !== '0) fail($sformatf("refused MBIST request reads %b", result[16:0]));
      finish_pattern("refused MBIST request");
      tap_scan_dr(17, '0, result);
      if (result[16:0] !== '0) fail($sformatf("refused MBIST request reads %b after playback", result[16:0]));
      bist_status_quiet("refused MBIST request", 4);

      // pat_rst_n alone with the MBIST instruction still current
      pulse_pat_reset();
      wait_link_ready();
      check_cleared_pattern_state("idle pat_rst_n");
      bist_status_quiet("idle pat_rst_n", 8);
      arm_banks(banks_of(900, pattern.num_words()));
      play_pattern(900, "after idle pat_rst_n");

      // pat_rst_n alone in mid-playback
      arm_banks(banks_of(900, pattern.num_words()));
      start_pattern(900, 20000);
      wait_pat($urandom_range(900, 200));
      check_on = 1'b0;
      pulse_pat_reset();
      wait_link_ready();
      check_cleared_pattern_state("playback pat_rst_n");
      bist_status_quiet("playback pat_rst_n", 8);
      arm_banks(banks_of(900, pattern.num_words()));
      play_pattern(900, "after playback pat_rst_n");

      // trst_n alone in mid-playback and while idle
      arm_banks(banks_of(900, pattern.num_words()));
      fork
        begin
          wait_pat($urandom_range(900, 100));
          tap_trst_pulse();
        end
      join_none
      play_pattern(900, "trst_n in playback");
      bist_status_quiet("trst_n in playback", 8);
      tap_trst_pulse();
      tap_moves("0");
      pulse_pat_reset();
      wait_link_ready();
      bist_status_quiet("trst_n then pat_rst_n", 8);
      arm_banks(banks_of(900, pattern.num_words()));
      play_pattern(900, "after trst_n and pat_rst_n");
      tap_load_ir(IR_IDCODE, captured);
    endtask

    // ==========================================================================
    // Run: records
    // ==========================================================================

    task automatic run_records();
      pseq_pattern pattern;
      bit          vector_seen[12][8];
      bit          repeat_seen[8];
      bit          pair_seen[2][2][8];
      int          address = 0;
      int          starts[$];
      int          remaining;
      bit          previous_long;

      load_random_dictionaries();

      // every length at every offset, long records back to back and after short ones
      pattern = new();
      pattern.add_toggle_all();
      previous_long = 1'b1;
      for (int step = 0; step < 3000; step++) begin
        int offset = pattern.num_bytes() % 8;
        int useful[$];
        int choice;
        remaining = 0;
        for (int length = 3; length <= 11; length++) begin
          if (!vector_seen[length][offset] || (length >= 10 && !pair_seen[previous_long][length - 10][offset]))
            useful.push_back(length);
          for (int o = 0; o < 8; o++) begin
            remaining += !vector_seen[length][o];
            if (length >= 10) remaining += !pair_seen[0][length - 10][o] + !pair_seen[1][length - 10][o];
          end
        end
        foreach (repeat_seen[o]) remaining += !repeat_seen[o];
        if (remaining == 0) break;
        if (!repeat_seen[offset]) useful.push_back(4 + 100);
        if (useful.size() > 0) choice = useful[$urandom_range(useful.size() - 1)];
        else choice = ($urandom_range(4) == 0) ? 104 : $urandom_range(11, 3);
        if (choice == 104) begin
          pattern.add_repeat($urandom_range(5, 1));
          repeat_seen[offset] = 1'b1;
          previous_long = 1'b0;
        end else begin
          add_vector_of_length(pattern, choice);
          vector_seen[choice][offset] = 1'b1;
          if (choice >= 10) pair_seen[previous_long][choice - 10][offset] = 1'b1;
          previous_long = (choice >= 10);
        end
      end
      if (remaining != 0) fail("bench: record coverage not reached");
      pattern.add_end();
      starts.push_back(address);
      place_pattern(pattern, address);
      play_pattern(address, "record lengths");
      address += pattern.num_words();

      // END at each byte offset
      for (int offset = 0; offset < 8; offset++) begin
        pattern = new();
        pattern.add_toggle_all();
        for (int i = 0; i < 6 || pattern.num_bytes() % 8 != offset; i++) begin
          if ($urandom_range(3) == 0) pattern.add_repeat($urandom_range(3, 1));
          else add_vector_of_length(pattern, $urandom_range(11, 3));
        end
        pattern.add_end();
        place_pattern(pattern, address);
        play_pattern(address, $sformatf("END at offset %0d", offset));
        address += pattern.num_words();
      end

      // format errors
      for (int kind = 0; kind < 8; kind++) begin
        pattern = new();
        if (kind != 7) begin
          pattern.add_toggle_all();
          repeat ($urandom_range(12, 2)) add_vector_of_length(pattern, $urandom_range(11, 3));
        end
        case (kind)
          0: pattern.add_raw(8'hC7);
          1: begin
            pattern.add_raw(8'h00);
            pattern.add_raw(8'h34);
            pattern.add_raw(8'h00);
            pattern.add_raw(8'h11);
            pattern.add_raw(8'h22);
          end
          2: begin
            pattern.add_raw(8'h04);
            pattern.add_raw(8'h00);
            pattern.add_raw(8'h10);
            pattern.add_raw(8'h05);
          end
          3: pattern.add_repeat(0);
          4: pattern.add_raw(8'h06);
          5: pattern.add_raw(8'hFE);
          6: begin
            pattern.add_raw(8'h0D);
            pattern.add_raw(8'h01);
            pattern.add_raw(8'h00);
            pattern.add_raw(8'h00);
          end
          7: pattern.add_raw(8'h03);
        endcase
        repeat (4) add_vector_of_length(pattern, 11);
        pattern.add_end();
        place_pattern(pattern, address);
        play_pattern(address, $sformatf("format error %0d", kind));
        if (!model.format_error) fail($sformatf("bench: model sees no format error in case %0d", kind));
        address += pattern.num_words();
      end

      // end in mid-bank, then a reload of that bank
      address = 1024 + 700;
      pattern = new();
      pattern.add_toggle_all();
      repeat (300) add_vector_of_length(pattern, $urandom_range(11, 3));
      pattern.add_end();
      place_pattern(pattern, address);
      play_pattern(address, "end in mid-bank");
      pattern = new();
      pattern.add_toggle_all();
      repeat (200) add_vector_of_length(pattern, $urandom_range(11, 3));
      pattern.add_end();
      place_pattern(pattern, address);
      play_pattern(address, "reloaded bank");

      // end in the last words of bank 2 with bank 3 unarmed
      for (int last_row = 1023; last_row >= 1022; last_row--) begin
        pattern = new();
        pattern.add_toggle_all();
        for (int i = 0; i < 150 || pattern.num_bytes() % 8 != 7; i++)
          add_vector_of_length(pattern, $urandom_range(11, 3));
        pattern.add_end();
        address = 2048 + last_row + 1 - pattern.num_words();
        place_pattern(pattern, address);
        play_pattern(address, $sformatf("end at row %0d", last_row));
        if (!model.ended || model.underrun) fail("bench: model does not end cleanly at the bank edge");
      end
    endtask

    // ==========================================================================
    // Run: burst
    // ==========================================================================

    // A long repeat fills the FIFO and aligner, and the burst starts at the
    // given byte offset of a word, then 8-byte records hold the excess.
    function automatic pseq_pattern burst_pattern(input int offset, input int lengths[$]);
      pseq_pattern pattern = new();
      pattern.add_toggle_all();
      while ((pattern.num_bytes() + 4) % 8 != offset) add_vector_of_length(pattern, 3);
      pattern.add_repeat(400);
      foreach (lengths[i]) add_vector_of_length(pattern, lengths[i], 100);
      repeat (60) add_vector_of_length(pattern, 8, 100);
      pattern.add_repeat(50);
      pattern.add_end();
      return pattern;
    endfunction

    function automatic int probe_stalls(input pseq_pattern pattern);
      pseq_model  probe = new(expect_depth);
      bit [255:0] stream[$];
      probe.load_pattern(pattern, 0);
      probe.arm(4'hF);
      void'(probe.start(0));
      void'(probe.run_to_end(20000, stream));
      return probe.stalls;
    endfunction

    function automatic void burst_lengths(input int excess, output int lengths[$]);
      lengths.delete();
      repeat (13) lengths.push_back(11);
      for (int left = excess - 39; left > 0; left -= 3) lengths.push_back(8 + (left > 3 ? 3 : left));
    endfunction

    task automatic run_burst();
      pseq_pattern pattern;
      int          lengths[$];
      int          address = 0;
      int          excess;

      load_random_dictionaries();
      for (int offset = 0; offset < 8; offset++) begin
        // exactly S = 40 bytes over 8n, as 13 x 11 + 9 and as 20 x 10
        for (int kind = 0; kind < 2; kind++) begin
          if (kind == 0) burst_lengths(40, lengths);
          else begin
            lengths.delete();
            repeat (20) lengths.push_back(10);
          end
          pattern = burst_pattern(offset, lengths);
          place_pattern(pattern, address);
          play_pattern(address, $sformatf("burst at S, offset %0d, kind %0d", offset, kind));
          if (model.stalls != 0)
            fail($sformatf("model stalls %0d cycles on 8n + 40 bytes at offset %0d", model.stalls, offset));
          address += pattern.num_words();
        end

        // the smallest burst the model says stalls
        for (excess = 41; excess <= 64; excess++) begin
          burst_lengths(excess, lengths);
          pattern = burst_pattern(offset, lengths);
          if (probe_stalls(pattern) != 0) break;
        end
        if (excess > 64) begin
          fail($sformatf("model finds no stalling burst at offset %0d", offset));
          continue;
        end
        if (excess <= burst_slack())
          fail($sformatf("model stalls on 8n + %0d bytes at offset %0d", excess, offset));
        place_pattern(pattern, address);
        play_pattern(address, $sformatf("burst at 8n + %0d, offset %0d", excess, offset));
        $display("offset %0d: first stalling burst 8n + %0d, %0d stalls", offset, excess, model.stalls);
        address += pattern.num_words();
      end

      // the bound at its tightest start: 8n + 41 plays clean, 8n + 42 stalls once
      for (excess = 41; excess <= 42; excess++) begin
        int stalls;
        pattern = new();
        stalls  = slack_burst(pattern, excess);
        if (stalls != excess - 41)
          fail($sformatf("model gives %0d stalls for the slack burst at 8n + %0d", stalls, excess));
        place_pattern(pattern, address);
        play_pattern(address, $sformatf("slack burst at 8n + %0d", excess));
        if (model.stalls != stalls)
          fail($sformatf("slack burst at 8n + %0d: %0d stalls placed, %0d at word 0", excess, model.stalls, stalls));
        address += pattern.num_words();
      end
    endtask

    // ==========================================================================
    // Run: stream
    // ==========================================================================

    // The threshold takes 8 words in 9 host cycles at either period. That is
    // the link's rate at 10.0 ns, and below its one word every host cycle at
    // 8.0 ns, where this run's host is paced below the link anyway. A bank of
    // 1,024 words costs 1,025 request words and 2 ARM words.
    localparam int LINK_WORDS       = 8;
    localparam int LINK_HOST_CYCLES = 9;
    localparam int BANK_WORDS       = 1024;
    localparam int BANK_LINK_WORDS  = 1027;

    // Pattern bytes that the link delivers in one pattern cycle
    function automatic real link_bytes_per_cycle();
      real link_bytes_per_ns = 8.0 * LINK_WORDS / (LINK_HOST_CYCLES * HOST_PERIOD_NS);
      return link_bytes_per_ns * pat_period_ns * BANK_WORDS / BANK_LINK_WORDS;
    endfunction

    // Pairs of a toggle vector and a repeat of it, each pair at exactly the
    // given bytes a vector. The repeat toggles the same pins again every
    // cycle, so every vector differs from the one before and the
    // distinct-vector check sees each of them.
    function automatic void add_rate_pattern(input pseq_pattern pattern, input int rate);
      int length = 0;
      int count  = 0;
      for (int n = 1; n <= 8 && count == 0; n++) begin
        if (rate * (n + 1) - 4 >= 4 && rate * (n + 1) - 4 <= 11) begin
          count  = n;
          length = rate * (n + 1) - 4;
        end
      end
      if (count == 0) begin
        fail($sformatf("no vector and repeat pair makes %0d bytes a vector", rate));
        return;
      end
      while (pattern.num_words() < 4 * 1024 + 512) begin
        add_vector_of_length(pattern, length, 100);
        pattern.add_repeat(count);
      end
    endfunction

    // The host keeps loading the next 1,024-word part of a pattern into the
    // bank that the player released last.
    task automatic stream_pattern(input pseq_pattern pattern, input string what, input bit expect_underrun);
      logic [63:0]  words[$];
      logic [63:0]  part[$];
      logic [7:0]   bytes[$];
      bit   [255:0] expected[$];
      logic [63:0]  status;
      int           parts;
      int           next_part = 1;
      real          average;
      string        outcome;

      pattern_words(pattern, words);
      pattern_bytes(pattern, bytes);
      parts = (words.size() + 1023) / 1024;
      decode_vectors(bytes, pe_vector, 1000000, expected);
      average = real'(pattern.num_bytes()) / expected.size();

      part = words[0:1023];
      write_vector_memory(0, part);
      arm_banks(4'b0001);
      stream_begin(expected, 1'b1);
      write_register(REG_START, 64'h0);

      while (next_part < parts) begin
        int bank = next_part % 4;
        read_status(status);
        if (status[STATUS_RUNNING] !== 1'b1) break;
        if (status[4 + bank] === 1'b0) begin
          part = words[1024 * next_part : (next_part + 1 < parts ? 1024 * next_part + 1023 : words.size() - 1)];
          write_vector_memory(1024 * bank, part);
          arm_banks(4'(1 << bank));
          next_part++;
        end else begin
          wait_pat(40);
        end
      end
      wait_idle();
      wait_pat(16);
      check_on = 1'b0;

      read_status(status);
      if (status[STATUS_RUNNING] !== 1'b0 || status[STATUS_UNDERRUN] !== expect_underrun
          || status[STATUS_ENDED] !== !expect_underrun || status[STATUS_FORMAT] !== 1'b0)
        fail($sformatf("%s: STATUS %h", what, status));
      outcome = status[STATUS_UNDERRUN] ? "underrun" : status[STATUS_ENDED] ? "end" : "neither underrun nor end";
      read_register(REG_VECTORS, status);
      check_equal({what, ": VECTORS"}, status, 64'(observed.size()));
      if (!expect_underrun && observed.size() != expected.size())
        fail($sformatf("%s: %0d vectors of %0d", what, observed.size(), expected.size()));
      if (expect_underrun && observed.size() < 1000)
        fail($sformatf("%s: only %0d vectors before the underrun", what, observed.size()));
      foreach (observed[i]) begin
        if (i >= expected.size() || observed[i] !== expected[i]) begin
          fail($sformatf("%s: vector %0d differs", what, i));
          break;
        end
      end
      $display("%s: %0d words, %.3f bytes a vector, link %.3f bytes a cycle, %0d of %0d vectors, %s",
               what, words.size(), average, link_bytes_per_cycle(), observed.size(), expected.size(), outcome);
      forget_pattern_state();

      // Banks that the host armed after an underrun would play in the next
      // pattern, so they are disarmed.
      if (expect_underrun) write_register(REG_DISARM, 64'hF);
    endtask

    task automatic run_stream();
      pseq_pattern pattern;
      real         capacity = link_bytes_per_cycle();
      int          within_bytes;
      bit          within_forced;

      load_random_dictionaries();

      // 4 bytes a vector, within the threshold at 10.0 ns and above it at 8.0 ns
      pattern = new();
      pattern.add_toggle_all();
      while (pattern.num_words() < 4 * 1024 + 512) add_vector_of_length(pattern, 4, 100);
      pattern.add_end();
      stream_pattern(pattern, "stream at 4 bytes a vector", 4.0 > capacity);

      // 8 bytes a vector, above it
      pattern = new();
      pattern.add_toggle_all();
      while (pattern.num_words() < 4 * 1024 + 512) add_vector_of_length(pattern, 8, 100);
      pattern.add_end();
      stream_pattern(pattern, "stream at 8 bytes a vector", 8.0 > capacity);

      // Largest whole rate below the link's, where 4 bytes a vector is above
      // it. +stream_within_bytes forces the rate, to see the check fail.
      within_forced = $value$plusargs("stream_within_bytes=%d", within_bytes);
      if (within_forced || 4.0 > capacity) begin
        if (!within_forced) within_bytes = int'($ceil(capacity)) - 1;
        pattern = new();
        add_rate_pattern(pattern, within_bytes);
        pattern.add_end();
        stream_pattern(pattern, $sformatf("stream within the link rate at %0d bytes a vector", within_bytes), 1'b0);
      end
    endtask

    // ==========================================================================
    // Run: compare
    // ==========================================================================

    task automatic random_inject(input int vectors, input int percent);
      inject_table.delete();
      for (int number = 0; number < vectors; number++)
        if ($urandom_range(99) < percent)
          inject_table[number] = {$urandom, $urandom} & {$urandom, $urandom};
      inject_on  = 1'b1;
      inject_all = 1'b0;
    endtask

    function automatic pseq_pattern stall_free_pattern(input int vectors);
      pseq_pattern pattern = new();
      pattern.add_toggle_all();
      for (int i = 1; i < vectors; i++) begin
        if ($urandom_range(7) == 0) begin
          int count = $urandom_range(5, 1);
          pattern.add_repeat(count);
          i += count - 1;
        end else begin
          add_vector_of_length(pattern, $urandom_range(8, 3));
        end
      end
      pattern.add_end();
      return pattern;
    endfunction

    task automatic run_compare();
      pseq_pattern  pattern;
      pseq_pattern  long_pattern;
      logic [63:0]  value;
      logic [63:0]  words[$];
      logic [95:0]  records[$];
      logic [31:0]  entries[$];
      logic [7:0]   tag;
      host_response response;
      longint       previous;
      int           held;
      int           read_total;
      logic [7:0]   read_refused[8]  = '{8'h07, 8'h0D, 8'h20, 8'h01, 8'h02, 8'h03, 8'h04, 8'h06};
      logic [31:0]  overflow;
      longint       cycles;
      logic [3:0]   captured;
      logic [7:0]   write_refused[9] = '{8'h00, 8'h07, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h10, 8'h1F};
      int           read_sizes[3]    = '{16, 300, 600};

      load_random_dictionaries(70);

      // round trip 1, then the deepest one read from PARAMS
      for (int trip = 0; trip < 2; trip++) begin
        int depth = trip == 0 ? 1 : expect_depth;
        set_round_trip(depth);
        read_register(REG_ROUND_TRIP, value);
        check_equal("ROUND_TRIP", value, 64'(depth));
        pattern = stall_free_pattern(500);
        place_pattern(pattern, 0);
        random_inject(600, 20);
        play_pattern(0, $sformatf("round trip %0d", depth));
        check_fail_counters($sformatf("round trip %0d", depth));
      end
      check_fail_log("round trips");

      // log read while it is written, with backpressure both ways
      rx_gap_pct   = 30;
      tx_stall_pct = 40;
      set_round_trip(7);
      pattern = stall_free_pattern(2000);
      place_pattern(pattern, 1024);
      random_inject(2000, 10);
      model_run(1024, 20000);
      expected_records(records);
      count_fails(records, 1'b0);
      drain_expected = records;
      drain_stop     = 1'b0;
      fork
        drain_log(8);
      join_none
      stream_begin(last_stream);
      write_register(REG_START, 64'd1024);
      wait_idle();
      wait_pat(16);
      stream_end("log read in playback");
      drain_stop = 1'b1;
      while (!drain_done) @(posedge host_clk);
      if (drain_expected.size() != 0) fail("log read in playback: records missing");
      check_pattern_registers("log read in playback");
      check_fail_counters("log read in playback");
      rx_gap_pct   = 0;
      tx_stall_pct = 0;

      // requests that must be turned away
      set_round_trip(4);
      write_register(REG_ROUND_TRIP, 64'd0, ST_REJECTED);
      write_register(REG_ROUND_TRIP, 64'(expect_depth + 1), ST_REJECTED);
      read_register(REG_ROUND_TRIP, value);
      check_equal("ROUND_TRIP after rejected writes", value, 64'd4);
      write_register(REG_STOP, 64'h0);
      write_register(REG_START, 64'd3072, ST_REJECTED);
      read_status(value);
      check_equal("STATUS after a START on an unarmed bank", value, model_status());
      write_register(REG_ARM, 64'h4);
      write_register(REG_DISARM, 64'h4);
      read_status(value);
      check_equal("STATUS after ARM and DISARM", value, model_status());

      // a pattern across the bank 0/1 boundary whose word 1024 arrives only
      // through a packet that also hits armed bank 0
      pattern = new();
      begin
        bit [7:0] index[8];
        foreach (index[g]) index[g] = 8'($urandom_range(255));
        pattern.add_index_all(index);
      end
      repeat (8) add_vector_of_length(pattern, 8, 100);
      pattern.add_end();
      pattern_words(pattern, words);
      words[4] = {8{8'hC7}};
      write_vector_memory(1020, words);
      pattern_words(pattern, words);
      memory_shadow[1024] = words[4];
      model.write_vector_word(1024, words[4]);

      long_pattern = new();
      long_pattern.add_toggle_all();
      long_pattern.add_repeat(3000);
      long_pattern.add_end();
      place_pattern(long_pattern, 1000);
      write_register(REG_START, 64'd1000);
      wait_pat(60);
      write_register(REG_START, 64'd1000, ST_REJECTED);
      write_register(REG_DISARM, 64'h1, ST_REJECTED);
      write_register(REG_ROUND_TRIP, 64'd5, ST_REJECTED);
      words = '{64'hAAAA_0000_FFFF_0000, 64'h5555_0000_1111_0000};
      load_dict_words(3, 40, words, ST_REJECTED);
      words = '{{8{8'hC7}}, memory_shadow[1024]};
      load_vector_words(1023, words, ST_REJECTED);
      read_status(value);
      if (value[STATUS_RUNNING] !== 1'b1) fail("long pattern not running");
      write_register(REG_STOP, 64'h0);
      wait_pat(20);
      read_status(value);
      check_equal("STATUS after STOP", value, 64'h200);
      model.disarm(4'hF);
      write_register(REG_STOP, 64'h0);

      // the rejected words left both memories as they were
      arm_banks(4'b0011);
      play_pattern(1020, "rejected vector write");
      pattern = new();
      begin
        bit [7:0] index[8];
        foreach (index[g]) index[g] = 8'(40 + g % 2);
        pattern.add_index_all(index);
        pattern.add_toggle_all();
        pattern.add_end();
      end
      place_pattern(pattern, 2048);
      play_pattern(2048, "rejected dictionary write");

      // ARM of a bank that is still armed changes nothing, so the player's
      // disarm at row 1023 stands
      pattern = new();
      pattern.add_toggle_all();
      repeat (700) add_vector_of_length(pattern, 8, 100);
      pattern.add_repeat(4000);
      pattern.add_end();
      place_pattern(pattern, 400);
      start_pattern(400, 20000);
      for (int i = 0; i < 3; i++) write_register(REG_ARM, 64'h3);
      read_status(value);
      check_equal("STATUS after ARM of armed banks", value, 64'h31);
      wait_pat(1200);
      read_status(value);
      check_equal("STATUS after the player left bank 0", value, 64'h21);
      write_register(REG_ARM, 64'h1);
      read_status(value);
      check_equal("STATUS after ARM of the released bank", value, 64'h31);
      finish_pattern("ARM of armed banks");

      // bad opcodes and addresses; the count field of an unknown opcode carries no data
      send_request(8'h7F, 3, 32'h0, no_data, 1'b0, tag);
      wait_response(tag, response);
      if (response == null || response.status !== ST_BAD_OPCODE || response.count != 0)
        fail("opcode 7F not answered with BAD_OPCODE");
      host_call(OP_NOP, 0, 32'h0, no_data, response);
      if (response == null || response.status !== ST_OK || response.count != 0)
        fail("NOP after a bad opcode answered wrongly");
      foreach (read_refused[i]) begin
        read_register(read_refused[i], value, ST_BAD_ADDRESS);
        check_equal("data of a BAD_ADDRESS read", value, 64'h0);
      end
      foreach (write_refused[i]) write_register(write_refused[i], 64'h0, ST_BAD_ADDRESS);

      // counters saturate and the log overflows
      clear_results();
      check_fail_counters("after CLEAR");
      check_fail_log("after CLEAR");
      for (int group = 0; group < 8; group++) begin
        entries = '{32'h5D5D_5D5D, 32'h0};
        load_dictionary(group, 250, entries);
      end
      pattern = new();
      pattern.add_toggle_all();
      begin
        bit [7:0] index[8];
        foreach (index[g]) index[g] = 8'd250;
        pattern.add_index_all(index);
      end
      pattern.add_repeat(69998);
      pattern.add_end();
      place_pattern(pattern, 3000);
      inject_on  = 1'b1;
      inject_all = 1'b1;
      model_run(3000, 80000);
      stream_begin(last_stream);
      write_register(REG_START, 64'd3000);
      wait_pat(3000);
      read_total = 0;
      previous = -1;
      for (int i = 0; i < 3; i++) begin
        int requested = read_sizes[i];
        if (i == 1) held_back_read(requested, 1100, records);
        else read_log(requested, records);
        // every vector fails, so the log is full again before each read
        if (records.size() != (requested < 512 ? requested : 512))
          fail($sformatf("READ_LOG of %0d from a full log returned %0d records", requested, records.size()));
        foreach (records[k]) begin
          if (longint'(records[k][31:0]) <= previous)
            fail($sformatf("fail record numbers out of order: %0d after %0d", records[k][31:0], previous));
          previous = records[k][31:0];
          if (records[k][95:32] !== expected_fails(last_stream[records[k][31:0]], '1))
            fail($sformatf("fail record %h has the wrong pins", records[k]));
        end
        read_total += records.size();
        wait_pat(800);
      end
      finish_pattern("saturation");
      inject_on  = 1'b0;
      inject_all = 1'b0;
      read_register(REG_LOG_STATUS, value);
      held = int'(value[9:0]);
      if (held != 512) fail($sformatf("log holds %0d records after overflow", held));
      if (read_total + held + int'(value[63:32]) != model.vectors)
        fail($sformatf("log: %0d read, %0d held, %0d overflowed of %0d", read_total, held, value[63:32], model.vectors));
      for (int k = 0; k < 16; k++) begin
        read_register(REG_FAIL_COUNT + 8'(k), value);
        check_equal("saturated FAIL_COUNT", value, {4{16'hFFFF}});
      end
      write_register(REG_CLEAR, 64'h1);
      read_register(REG_FAIL_COUNT + 8'd5, value);
      check_equal("FAIL_COUNT after CLEAR bit 0", value, 64'h0);
      read_register(REG_LOG_STATUS, value);
      if (value[9:0] != 10'd512) fail("CLEAR bit 0 touched the log");
      overflow = value[63:32];

      // BIST turns READ_LOG away, then leaves the log empty with its overflow count
      tap_moves("0");
      run_mbist_to_done("BIST with a full log", cycles);
      tap_load_ir(IR_IDCODE, captured);
      read_register(REG_LOG_STATUS, value);
      check_equal("LOG_STATUS after BIST", value, {overflow, 32'h0});
      read_log(4, records);
      if (records.size() != 0) fail("fail log not empty after BIST");
      write_register(REG_CLEAR, 64'h2);
      read_register(REG_LOG_STATUS, value);
      check_equal("LOG_STATUS after CLEAR bit 1", value, 64'h0);
      log_expected.delete();
      overflow_expected = 0;
      foreach (fail_count_expected[p]) fail_count_expected[p] = 0;
    endtask

    // ==========================================================================
    // Run: tap
    // ==========================================================================

    task automatic check_bypass(input logic [3:0] instruction, input string what);
      logic [3:0]  captured;
      logic [63:0] data_in;
      logic [63:0] data_out;
      tap_load_ir(instruction, captured);
      if (captured !== IR_CAPTURE) fail($sformatf("%s: IR capture %b", what, captured));
      data_in = {$urandom, $urandom};
      tap_scan_dr(40, data_in, data_out);
      if (data_out[0] !== 1'b0 || data_out[39:1] !== data_in[38:0])
        fail($sformatf("%s: data register is not one bit long", what));
    endtask

    task automatic run_tap();
      logic [3:0]  captured;
      logic [63:0] data_out;
      logic [63:0] value;
      pseq_pattern pattern;
      longint      cycles;

      // IDCODE straight after TRST
      tap_trst_pulse();
      tap_moves("0100");
      tap_shift(32, '0, data_out);
      tap_update_to_idle();
      check_equal("IDCODE after TRST", data_out[31:0], IDCODE_VALUE);

      tap_trst_pulse();
      tap_moves("01100");
      tap_shift(4, {60'h0, IR_IDCODE}, data_out);
      tap_update_to_idle();
      if (data_out[3:0] !== IR_CAPTURE) fail($sformatf("IR capture %b after TRST", data_out[3:0]));
      tap_scan_dr(32, 64'hFFFF_FFFF, data_out);
      check_equal("IDCODE", data_out[31:0], IDCODE_VALUE);

      // scans split by a pause, resumed from Exit2 or left through it
      tap_moves("100");
      tap_shift_paused(32, 13, 3, '0, data_out);
      tap_update_to_idle();
      check_equal("IDCODE across Pause-DR", data_out[31:0], IDCODE_VALUE);
      tap_moves("1100");
      tap_shift_paused(4, 2, 2, {60'h0, IR_BYPASS}, data_out);
      tap_update_to_idle();
      if (data_out[3:0] !== IR_CAPTURE) fail($sformatf("IR capture %b across Pause-IR", data_out[3:0]));
      value = {$urandom, $urandom};
      tap_moves("100");
      tap_shift_paused(40, 1, 1, value, data_out);
      tap_moves("0110");
      if (data_out[0] !== 1'b0 || data_out[39:1] !== value[38:0])
        fail("BYPASS loaded across Pause-IR: data register is not one bit long");
      tap_moves("1100");
      tap_shift(4, {60'h0, IR_IDCODE}, data_out);
      tap_moves("0110");
      tap_scan_dr(32, '0, data_out);
      check_equal("IDCODE loaded through Exit2-IR", data_out[31:0], IDCODE_VALUE);
      tap_moves("100");
      tap_shift_paused(32, 31, 1, '0, data_out);
      tap_update_to_idle();
      check_equal("IDCODE with a pause before its last bit", data_out[31:0], IDCODE_VALUE);

      check_bypass(IR_BYPASS, "BYPASS");
      check_bypass(4'b0011, "unused instruction");
      check_bypass(IR_SCAN_MODE, "SCAN_MODE");
      read_register(REG_ID, value);
      check_equal("ID in SCAN_MODE", value, ID_VALUE);
      tap_load_ir(IR_IDCODE, captured);

      // normal operation after SCAN_MODE
      load_random_dictionaries();
      pattern = new();
      pattern.add_toggle_all();
      repeat (400) add_vector_of_length(pattern, $urandom_range(11, 3));
      pattern.add_end();
      place_pattern(pattern, 100);
      play_pattern(100, "after SCAN_MODE");

      // MBIST asked for in mid-playback is ignored, also once the pattern ends
      pattern = new();
      pattern.add_toggle_all();
      repeat (300) add_vector_of_length(pattern, $urandom_range(11, 3));
      pattern.add_repeat(2000);
      pattern.add_end();
      place_pattern(pattern, 2000);
      start_pattern(2000, 20000);
      wait_pat(100);
      tap_load_ir(IR_MBIST, captured);
      finish_pattern("MBIST in playback");
      bist_status_quiet("MBIST held after playback", 10);
      arm_banks(banks_of(100, 1024));
      play_pattern(100, "after ignored MBIST");

      // a fresh request starts it
      tap_load_ir(IR_BYPASS, captured);
      run_mbist_to_done("MBIST retried", cycles);
      tap_load_ir(IR_IDCODE, captured);
    endtask

    // ==========================================================================
    // Run: scan_hold
    // ==========================================================================

    function automatic logic [63:0] group_pins(input int group);
      return 64'hFF << (8 * group);
    endfunction

    // Drive and compare enables one bit a pin, levels at random
    function automatic logic [31:0] group_state(input logic [7:0] drive, input logic [7:0] compare);
      logic [31:0] state;
      for (int i = 0; i < 8; i++) begin
        state[4*i]   = drive[i];
        state[4*i+1] = 1'($urandom);
        state[4*i+2] = compare[i];
        state[4*i+3] = 1'($urandom);
      end
      return state;
    endfunction

    // The entries that the playback in the hold selects drive pins 1, 3, 4
    // and 6 of each group and compare group 5, a mix that no other entry of
    // the run has. A toggle leaves the enables alone, so only a dictionary
    // read brings this mix to pe_vector.
    localparam logic [7:0] HOLD_DRIVE = 8'h5A;

    function automatic bit hold_mix(input logic [31:0] state, input int group);
      for (int i = 0; i < 8; i++)
        if (state[4*i] !== HOLD_DRIVE[i] || state[4*i+2] !== (group == 5)) return 1'b0;
      return 1'b1;
    endfunction

    bit          hold_watch;
    int          hold_mix_cycles;
    logic [255:0] hold_mix_vector;

    task automatic watch_hold_mix();
      forever begin
        @(negedge pat_clk);
        if (hold_watch) begin
          for (int group = 0; group < 8; group++) begin
            if (hold_mix(pe_vector[32*group +: 32], group)) begin
              if (hold_mix_cycles == 0) hold_mix_vector = pe_vector;
              hold_mix_cycles++;
              break;
            end
          end
        end
      end
    endtask

    // With every comparator return at 0, each compared pin fails whatever
    // its expect level, so a vector's record is its compare enables.
    function automatic void fail_all_records(output logic [95:0] records[$]);
      records.delete();
      for (int number = 0; number < last_stream.size(); number++) begin
        logic [63:0] mask = compare_enables(last_stream[number]);
        if (mask != 0) records.push_back({mask, 32'(number)});
      end
    endfunction

    task automatic play_failing(input int address, input string what);
      logic [95:0] records[$];
      respond_fail_all = 1'b1;
      model_run(address, 20000);
      stream_begin(last_stream);
      write_register(REG_START, 64'(address));
      wait_idle();
      wait_pat(16);
      stream_end(what);
      check_pattern_registers(what);
      respond_fail_all = 1'b0;
      fail_all_records(records);
      count_fails(records, 1'b1);
    endtask

    // Reads every record the log holds and counts those whose failing pins
    // are not exactly the given ones
    task automatic drain_log_unlike(input logic [63:0] pins, output int held, output int unlike,
                                    output logic [95:0] first_unlike);
      logic [63:0] value;
      logic [95:0] records[$];
      unlike = 0;
      first_unlike = 'x;
      read_register(REG_LOG_STATUS, value);
      held = int'(value[9:0]);
      for (int left = held; left > 0; left -= 100) begin
        read_log(100, records);
        foreach (records[i]) begin
          if (records[i][95:32] !== pins) begin
            if (unlike == 0) first_unlike = records[i];
            unlike++;
          end
        end
      end
    endtask

    // Random scan_in on every cycle. Before stitching scan_out stays at 0,
    // so a scan output that moves shows stitched chains.
    task automatic shift_cycles(input int cycles, inout bit stitched);
      for (int i = 0; i < cycles; i++) begin
        @(negedge pat_clk);
        scan_in_drive = 16'($urandom);
        if (scan_out !== 16'h0) stitched = 1'b1;
      end
    endtask

    task automatic hold_host_in_reset();
      send_abort       = 1'b1;
      host_rst_n_drive = 1'b0;
      rx_valid_drive   = 1'b0;
      wait_resets_applied();
      drop_pending();
    endtask

    // From SCAN_MODE with scan_en high and the host side in reset, through
    // both resets and a TAP reset, to functional mode with the link open
    task automatic leave_shift_in_reset();
      pat_rst_n_drive = 1'b0;
      wait_resets_applied();
      scan_en_drive = 1'b0;
      scan_in_drive = '0;
      tap_trst_pulse();
      tap_moves("0");
      #(reset_ns);
      send_abort = 1'b0;
      release_resets("");
      forget_pattern_state();
      wait_link_ready();
    endtask

    task automatic run_scan_hold();
      pseq_pattern  fill = new();
      pseq_pattern  hold_read = new();
      pseq_pattern  keep = new();
      pseq_pattern  keep_other = new();
      pseq_pattern  capture = new();
      pseq_pattern  functional = new();
      bit   [7:0]   index[8];
      logic [31:0]  entries[$];
      logic [63:0]  words[$];
      logic [95:0]  records[$];
      logic [95:0]  first_unlike;
      logic [63:0]  value;
      logic [3:0]   captured;
      host_response response;
      bit           stitched = 1'b0;
      int           right;
      int           held;
      int           unlike;

      fork
        watch_hold_mix();
      join_none

      // ------------------------------------------------------------------------
      // Chains
      // ------------------------------------------------------------------------

      // Stitched chains shift every register, the host link's too, so the
      // host side is held in reset while they are probed. Both resets stand
      // before scan_en falls, so that no register leaves the shift in a
      // state other than its reset state, and they are released in
      // functional mode.
      tap_moves("0");
      tap_load_ir(IR_SCAN_MODE, captured);
      hold_host_in_reset();
      scan_en_drive = 1'b1;
      shift_cycles(600, stitched);
      leave_shift_in_reset();
      if (stitched) $display("scan_hold: scan_out moved, so the chains are stitched and shift");
      else $display("scan_hold: scan_out stayed at 0, so no chain is stitched");

      // ------------------------------------------------------------------------
      // Memories before the hold
      // ------------------------------------------------------------------------

      // Entry 10 compares group 2 and entry 11 group 3. Entries 96 to 103
      // compare nothing, and 160 to 167 carry the hold mix.
      for (int group = 0; group < 8; group++) begin
        entries.delete();
        entries.push_back(group_state(8'hFF, (group == 2) ? 8'hFF : 8'h00));
        entries.push_back(group_state(8'hFF, (group == 3) ? 8'hFF : 8'h00));
        load_dictionary(group, 10, entries);
        entries.delete();
        for (int i = 0; i < 8; i++) entries.push_back(group_state(8'hFF, 8'h00));
        load_dictionary(group, 96, entries);
        entries.delete();
        for (int i = 0; i < 8; i++) entries.push_back(group_state(HOLD_DRIVE, (group == 5) ? 8'hFF : 8'h00));
        load_dictionary(group, 160, entries);
      end

      // 524 vectors failing on group 2 and one on group 3 fill the log and
      // overflow it. Zero words, which decode as all-keep vectors, follow.
      foreach (index[g]) index[g] = 8'd10;
      fill.add_index_all(index);
      fill.add_repeat(523);
      foreach (index[g]) index[g] = 8'd11;
      fill.add_index_all(index);
      fill.add_end();
      place_pattern(fill, 100, 1'b0);
      words.delete();
      repeat (16) words.push_back(64'h0);
      write_vector_memory(100 + fill.num_words(), words);

      for (int vector = 0; vector < 40; vector++) begin
        foreach (index[g]) index[g] = 8'(160 + (vector + g) % 8);
        hold_read.add_index_all(index);
      end
      hold_read.add_end();
      place_pattern(hold_read, 600, 1'b0);

      for (int vector = 0; vector < 60; vector++) begin
        foreach (index[g]) index[g] = 8'(96 + (3 * vector + g) % 8);
        if (vector % 3 == 2) keep.add_toggle_all();
        else keep.add_index_all(index);
      end
      keep.add_end();
      place_pattern(keep, 2348, 1'b0);
      keep_other.add_toggle_all();
      keep_other.add_repeat(10);
      for (int vector = 0; vector < 60; vector++) begin
        foreach (index[g]) index[g] = 8'(96 + (vector + 5 * g) % 8);
        keep_other.add_index_all(index);
      end
      keep_other.add_end();

      arm_banks(banks_of(100, fill.num_words()));
      play_failing(100, "log fill");
      if (log_expected.size() != 512 || overflow_expected != 13)
        fail($sformatf("bench: log fill expects %0d records and %0d overflows", log_expected.size(),
                       overflow_expected));
      check_fail_counters("log fill");
      read_register(REG_LOG_STATUS, value);
      check_equal("log fill: LOG_STATUS", value, {32'd13, 22'h0, 10'd512});
      repeat (5) begin
        read_log(100, records);
        foreach (records[i]) begin
          logic [95:0] expected = next_expected(log_expected);
          if (records[i] !== expected)
            fail($sformatf("log fill: fail record %h, expected %h", records[i], expected));
        end
      end

      // ------------------------------------------------------------------------
      // Hold: SCAN_MODE with scan_en high
      // ------------------------------------------------------------------------

      tap_load_ir(IR_SCAN_MODE, captured);
      if (!stitched) begin
        @(negedge pat_clk);
        scan_en_drive = 1'b1;
        hold_watch    = 1'b1;
        shift_cycles(20, stitched);

        // loads that must not land
        pattern_words(keep_other, words);
        load_vector_words(2348, words);
        for (int group = 0; group < 8; group++) begin
          words.delete();
          for (int i = 0; i < 8; i++) words.push_back({32'h0, invert_levels(dictionary[group][96 + i])});
          load_dict_words(group, 96, words);
        end

        // Records written before the hold, read in it. Only a record that
        // was read from the macros before the hold can come back right.
        read_log(12, records);
        right = 0;
        foreach (records[i])
          if (i < log_expected.size() && records[i] === log_expected[i]) right++;
        $display("scan_hold: READ_LOG in the hold returned %0d records, %0d of them right", records.size(),
                 right);
        if (right > 1)
          fail($sformatf("scan_hold: READ_LOG in the hold read %0d of %0d records from the log", right,
                         log_expected.size()));
        log_expected.delete();

        // A playback of entries never read before, failing on every pin.
        // Whether STOP is accepted depends on how far the playback got.
        respond_fail_all = 1'b1;
        write_register(REG_ARM, 64'h1);
        write_register(REG_START, 64'd600);
        wait_pat(400);
        words.delete();
        words.push_back(64'h0);
        host_call(OP_WRITE_REG, 1, {24'h0, REG_STOP}, words, response);
        wait_idle();
        wait_pat(16);
        respond_fail_all = 1'b0;

        @(negedge pat_clk);
        scan_en_drive = 1'b0;
        scan_in_drive = '0;
        wait_pat(4);
        hold_watch = 1'b0;
        tap_trst_pulse();
        tap_moves("0");

        // Every entry of the log was written by the fill, so every record
        // held must fail on group 2 alone.
        drain_log_unlike(group_pins(2), held, unlike, first_unlike);
        $display("scan_hold: after the hold the log holds %0d records, %0d of them from the hold", held,
                 unlike);
        if (unlike != 0)
          fail($sformatf("scan_hold: %0d fail records written in the hold, the first %h", unlike,
                         first_unlike));
        pulse_pat_reset();
        wait_link_ready();
      end else begin
        hold_host_in_reset();
        scan_en_drive = 1'b1;
        shift_cycles(1600, stitched);
        leave_shift_in_reset();
        $display("scan_hold: the shift went through %0d cycles with the host side in reset", 1600);
      end

      if (hold_mix_cycles != 0)
        fail($sformatf("scan_hold: entries read in the hold reached pe_vector in %0d cycles, the first %h",
                       hold_mix_cycles, hold_mix_vector));

      // words and entries loaded before the hold are intact, and the
      // entries selected in the hold play now
      arm_banks(banks_of(2348, keep.num_words()));
      play_pattern(2348, "loaded before the hold");
      arm_banks(banks_of(600, hold_read.num_words()));
      play_pattern(600, "played in the hold");
      check_fail_counters("after the hold");
      check_fail_log("after the hold");

      // ------------------------------------------------------------------------
      // Capture: SCAN_MODE with scan_en low
      // ------------------------------------------------------------------------

      tap_load_ir(IR_SCAN_MODE, captured);
      for (int group = 0; group < 8; group++) begin
        entries.delete();
        for (int i = 0; i < 8; i++) entries.push_back(random_group_state(80));
        load_dictionary(group, 200, entries);
      end

      // An 11-byte vector and three of 4 bytes, so playback never stalls
      for (int vector = 0; vector < 120; vector++) begin
        bit [1:0] mode[8];
        bit [7:0] payload[8];
        foreach (index[g]) index[g] = 8'(200 + $urandom_range(7));
        if (vector % 4 == 0) begin
          capture.add_index_all(index);
        end else begin
          foreach (mode[g]) begin
            mode[g]    = MODE_KEEP;
            payload[g] = 8'h0;
          end
          mode[vector % 8]    = MODE_TOGGLE;
          payload[vector % 8] = 8'($urandom_range(255, 1));
          capture.add_vector(mode, payload);
        end
      end
      capture.add_end();
      place_pattern(capture, 3272);
      random_inject(120, 50);
      play_pattern(3272, "capture");
      inject_on = 1'b0;
      check_fail_counters("capture");
      check_fail_log("capture");
      tap_trst_pulse();
      tap_moves("0");

      // ------------------------------------------------------------------------
      // scan_en high outside SCAN_MODE
      // ------------------------------------------------------------------------

      // Stitched chains shift whenever scan_en is high, so this part runs
      // only before stitching. scan_en is the test enable of every clock
      // gate, so gated registers load on every cycle and the records no
      // longer follow the model. Entry 208 compares all of group 6 and
      // nothing else, so every record must still fail exactly there.
      if (!stitched) begin
        @(negedge pat_clk);
        scan_en_drive = 1'b1;
        for (int group = 0; group < 8; group++) begin
          entries.delete();
          entries.push_back(group_state(8'hFF, (group == 6) ? 8'hFF : 8'h00));
          load_dictionary(group, 208, entries);
        end
        foreach (index[g]) index[g] = 8'd208;
        functional.add_index_all(index);
        repeat (60) functional.add_toggle_all();
        functional.add_end();
        place_pattern(functional, 1224);
        play_failing(1224, "scan_en outside SCAN_MODE");
        log_expected.delete();
        drain_log_unlike(group_pins(6), held, unlike, first_unlike);
        $display("scan_hold: scan_en high outside SCAN_MODE, %0d records held", held);
        if (held == 0) fail("scan_hold: no fail record with scan_en high outside SCAN_MODE");
        if (unlike != 0)
          fail($sformatf("scan_hold: %0d records not failing on group 6 alone, the first %h", unlike,
                         first_unlike));
        @(negedge pat_clk);
        scan_en_drive = 1'b0;
        wait_pat(4);
        clear_results();
        if (scan_edge_errors != 0)
          fail($sformatf("scan_hold: tg_edge_out wrong in %0d cycles with scan_en high", scan_edge_errors));
      end else begin
        $display("scan_hold: scan_en high outside SCAN_MODE left out, the chains are stitched");
      end
    endtask

    // ==========================================================================
    // Random host traffic
    // ==========================================================================

    bit traffic_stop;
    bit traffic_done;
    int traffic_count;

    // Loads rewrite what the shadows hold, so a load cut by a reset changes nothing
    task automatic random_traffic(input bit playing);
      host_response response;
      logic [63:0]  words[$];
      int           kind;
      logic [7:0]   opcode;
      int           count;
      logic [31:0]  address;
      traffic_done = 1'b0;
      while (!traffic_stop) begin
        words.delete();
        kind = $urandom_range(6);
        case (kind)
          0: begin opcode = OP_NOP;       count = 0; address = 0; end
          1: begin opcode = OP_READ_REG;  count = 0; address = REG_ID; end
          2: begin opcode = OP_READ_REG;  count = 0; address = REG_PARAMS; end
          3: begin opcode = OP_WRITE_REG; count = 1; address = REG_CLEAR; words.push_back(64'h0); end
          4: begin
            opcode  = OP_LOAD_VECTOR;
            count   = $urandom_range(40, 1);
            address = 3072 + $urandom_range(900);
            for (int i = 0; i < count; i++) words.push_back(memory_shadow[address + i]);
          end
          5: begin
            opcode  = playing ? OP_NOP : OP_LOAD_DICT;
            count   = playing ? 0 : $urandom_range(10, 1);
            address = {21'h0, 3'($urandom_range(7)), 8'($urandom_range(200))};
            for (int i = 0; i < count; i++) words.push_back({32'h0, dictionary[address[10:8]][address[7:0] + i]});
          end
          default: begin opcode = OP_READ_LOG; count = $urandom_range(4, 1); address = 0; end
        endcase
        host_call(opcode, count, address, words, response);
        traffic_count++;
        if (response == null || response.dropped || response.status == ST_ABORTED) continue;
        if (response.status !== ST_OK)
          fail($sformatf("traffic opcode %h: status %0d", opcode, response.status));
        if (kind == 1 && !response.padded && (response.data.size() != 1 || response.data[0] !== ID_VALUE))
          fail("traffic: ID read wrong");
      end
      traffic_done = 1'b1;
    endtask

    // ==========================================================================
    // Reset scenarios
    // ==========================================================================

    // Data words shaped as NOP headers with tags the bench never uses, so a
    // stale word taken for a header shows up as a stray response.
    function automatic void stale_words(input int count, output logic [63:0] words[$]);
      words.delete();
      for (int i = 0; i < count; i++) words.push_back(request_header(OP_NOP, 8'hE0 + 8'(i % 16), 16'h0, 32'h0));
    endfunction

    task automatic make_fail_records(input int address);
      pseq_pattern pattern = stall_free_pattern(400);
      place_pattern(pattern, address);
      random_inject(400, 85);
      play_pattern(address, "fail records");
      inject_on = 1'b0;
    endtask

    task automatic long_pattern_at(input int address, output pseq_pattern pattern);
      pattern = new();
      pattern.add_toggle_all();
      repeat (200) add_vector_of_length(pattern, $urandom_range(11, 3));
      pattern.add_repeat(2500);
      repeat (100) add_vector_of_length(pattern, $urandom_range(11, 3));
      pattern.add_end();
      place_pattern(pattern, address);
    endtask

    task automatic reload_and_play(input int address, input string what);
      pseq_pattern pattern = new();
      pattern.add_toggle_all();
      repeat (300) add_vector_of_length(pattern, $urandom_range(11, 3));
      pattern.add_end();
      place_pattern(pattern, address);
      play_pattern(address, what);
    endtask

    task automatic wait_words(input int count);
      int first = words_taken;
      int cycles = 0;
      while (words_taken - first < count && cycles < 20000) begin
        @(posedge host_clk);
        cycles++;
      end
      if (words_taken - first < count) fail("host link stopped taking words");
      #($urandom_range(15) + 0.25);
    endtask

    task automatic run_resets_alone(input bit pattern_side);
      string        name = pattern_side ? "pat_rst_n" : "host_rst_n";
      pseq_pattern  pattern;
      logic [63:0]  words[$];
      logic [7:0]   tag;
      host_response response;
      int           taken_before;
      logic [95:0]  records_sent[$];

      load_random_dictionaries();

      // in mid-load
      for (int trial = 0; trial < 3; trial++) begin
        $display("%s in mid-load, trial %0d", name, trial);
        stale_words(700, words);
        tx_stall_pct = 20 * trial;
        fork
          begin
            logic [7:0] load_tag;
            send_request(OP_LOAD_VECTOR, 700, 32'd2048, words, 1'b0, load_tag);
            wait_response(load_tag, response);
            if (pattern_side && (response == null || response.status !== ST_ABORTED))
              fail("load cut by pat_rst_n not answered with ABORTED");
            if (!pattern_side && response != null && !response.dropped)
              fail("load cut by host_rst_n still answered");
          end
        join_none
        wait_words($urandom_range(650, 3));
        if (pattern_side) begin
          pulse_pat_reset({name, " in mid-load"});
          check_cleared_pattern_state({name, " in mid-load"});
        end else begin
          pulse_host_reset({name, " in mid-load"});
        end
        wait_host(100);
        for (int i = 0; i < 1024; i++) memory_shadow[2048 + i] = 'x;
        reload_and_play(2048 + 100 * trial, {name, ": bank after a cut load"});
      end

      // in mid-response
      for (int trial = 0; trial < 3; trial++) begin
        $display("%s in mid-response, trial %0d", name, trial);
        make_fail_records(100);
        tx_stall_pct = 30;
        send_request(OP_READ_LOG, 300, 32'h0, no_data, 1'b0, tag);
        for (int cycles = 0; cycles < 20000; cycles++) begin
          if (collecting != null && collecting.tag == tag && collecting.data.size() >= 2 * trial + 3) break;
          @(posedge host_clk);
        end
        if (collecting == null || collecting.tag != tag) fail("READ_LOG response never started");
        for (int cycles = 0; cycles < 20000; cycles++) begin
          if (collecting == null || collecting.data.size() >= $urandom_range(400, 20)) break;
          @(posedge host_clk);
        end
        #($urandom_range(15) + 0.25);
        if (pattern_side) begin
          records_sent = log_expected;
          pulse_pat_reset({name, " in mid-response"});
          taken_before = words_at_reset;
          wait_response(tag, response);
          if (response == null || response.dropped) begin
            fail("response cut by pat_rst_n lost");
          end else begin
            if (response.data.size() != response.count)
              fail("cut response not padded to its announced length");
            for (int i = 0; i < response.data.size(); i++) begin
              if (i >= taken_before && response.data[i] !== PAD_WORD) begin
                fail($sformatf("word %0d of a cut response is %h", i, response.data[i]));
                break;
              end
            end
            for (int i = 0; i + 1 < taken_before && i + 1 < response.data.size(); i += 2) begin
              logic [95:0] expected = next_expected(records_sent);
              if ({response.data[i+1], response.data[i][31:0]} !== expected)
                fail("record sent before pat_rst_n is wrong");
            end
          end
          check_cleared_pattern_state({name, " in mid-response"});
        end else begin
          pulse_host_reset({name, " in mid-response"});
          wait_response(tag, response);
          write_register(REG_CLEAR, 64'h2);
        end
        log_expected.delete();
        tx_stall_pct = 0;
        wait_host(50);
      end

      // in mid-playback
      for (int trial = 0; trial < 3; trial++) begin
        $display("%s in mid-playback, trial %0d", name, trial);
        long_pattern_at(256 * trial, pattern);
        start_pattern(256 * trial, 20000);
        wait_pat($urandom_range(2500, 50));
        #($urandom_range(9) + 0.25);
        if (pattern_side) begin
          check_on = 1'b0;
          pulse_pat_reset({name, " in mid-playback"});
          check_cleared_pattern_state({name, " in mid-playback"});
          arm_banks(banks_of(256 * trial, pattern.num_words()));
          play_pattern(256 * trial, {name, ": memory kept"});
        end else begin
          pulse_host_reset({name, " in mid-playback"});
          finish_pattern({name, " in mid-playback"});
        end
      end

      // pat_rst_n in each of the first cycles after START, while the first
      // reads are in flight, then a different pattern of the same bank
      if (pattern_side) begin
        pseq_pattern second = new();
        pattern = new();
        pattern.add_toggle_all();
        repeat (200) add_vector_of_length(pattern, $urandom_range(11, 3));
        pattern.add_end();
        place_pattern(pattern, 1500, 1'b0);
        second.add_toggle_all();
        repeat (40) add_vector_of_length(second, $urandom_range(11, 3));
        second.add_end();
        place_pattern(second, 1900, 1'b0);
        for (int offset = 0; offset < 28; offset++) begin
          string check = $sformatf("%s %0d pattern cycles after START", name, offset);
          logic [63:0] value;
          arm_banks(4'b0010);
          words = '{64'd1500};
          send_request(OP_WRITE_REG, 1, {24'h0, REG_START}, words, 1'b0, tag);
          wait_pat(offset);
          #($urandom_range(9) + 0.25);
          pulse_pat_reset(check);
          wait_response(tag, response);
          if (response == null || response.dropped || (response.status !== ST_OK && response.status !== ST_ABORTED))
            fail({check, ": START answered wrongly"});
          read_status(value);
          check_equal({check, ": STATUS"}, value, 64'h0);
          arm_banks(4'b0010);
          play_pattern(1900, {check, ": next pattern"});
        end
      end

      // random traffic, random cycle
      for (int trial = 0; trial < 6; trial++) begin
        $display("%s in random traffic, trial %0d", name, trial);
        rx_gap_pct   = $urandom_range(40);
        tx_stall_pct = $urandom_range(40);
        traffic_stop = 1'b0;
        fork
          random_traffic(1'b0);
        join_none
        wait_host($urandom_range(400, 10));
        #($urandom_range(15) + 0.25);
        if (pattern_side) begin
          pulse_pat_reset({name, " in traffic"});
          wait_host($urandom_range(100));
          traffic_stop = 1'b1;
          while (!traffic_done) @(posedge host_clk);
          check_cleared_pattern_state({name, " in traffic"});
        end else begin
          traffic_stop = 1'b1;
          pulse_host_reset({name, " in traffic"});
          while (!traffic_done) @(posedge host_clk);
        end
      end
      rx_gap_pct   = 0;
      tx_stall_pct = 0;
      reload_and_play(3072, {name, ": after traffic"});
    endtask

    // ==========================================================================
    // Run: resets
    // ==========================================================================

    task automatic run_resets();
      logic [7:0]   tag;
      host_response response;
      logic [63:0]  words[$];
      string        name;
      string        check;

      for (int kind = 0; kind < 3; kind++) begin
        case (kind)
          0:       name = "both resets";
          1:       name = "pat_rst_n";
          default: name = "host_rst_n";
        endcase
        for (int offset = 0; offset <= 30; offset++) begin
          for (int carrier = 0; carrier < 2; carrier++) begin
            if (carrier == 0) begin
              send_request(OP_READ_REG, 0, {24'h0, REG_ID}, no_data, 1'b0, tag);
            end else begin
              words = '{memory_shadow[3500], memory_shadow[3501]};
              send_request(OP_LOAD_VECTOR, 2, 32'd3500, words, 1'b0, tag);
            end
            #(offset * pat_period_ns + 0.25);
            check = $sformatf("%s %0d cycles after a word", name, offset);
            case (kind)
              0: pulse_both_resets(check);
              1: pulse_pat_reset(check);
              2: pulse_host_reset(check);
            endcase
            wait_response(tag, response);
            if (response != null && !response.dropped && response.status == ST_OK) begin
              if (carrier == 0 && !response.padded && (response.data.size() != 1 || response.data[0] !== ID_VALUE))
                fail($sformatf("%s %0d: crossing request answered wrongly", name, offset));
            end else if (response != null && !response.dropped && response.status != ST_ABORTED) begin
              fail($sformatf("%s %0d: crossing request got status %0d", name, offset, response.status));
            end
          end
        end
        if (kind < 2) check_cleared_pattern_state(name);
      end

      // a second host_rst_n while the link is still closed by the first, or just after it opens
      for (int gap = 0; gap <= 16; gap++) begin
        check = $sformatf("host_rst_n again %0d host cycles after the first", gap);
        send_request(OP_READ_REG, 0, {24'h0, REG_ID}, no_data, 1'b0, tag);
        pulse_host_reset();
        wait_host(gap);
        #($urandom_range(15) + 0.25);
        pulse_host_reset(check);
        wait_response(tag, response);
      end

      load_random_dictionaries();
      reload_and_play(0, "after the sweep");
    endtask

    // ==========================================================================
    // Run: drain
    // ==========================================================================

    // Entry of every group that drives and compares all of its pins
    task automatic load_compare_entry(input int entry);
      logic [31:0] entries[$];
      for (int group = 0; group < 8; group++) begin
        entries.delete();
        entries.push_back(group_state(8'hFF, 8'hFF));
        load_dictionary(group, entry, entries);
      end
    endtask

    function automatic logic [255:0] entry_state(input int entry);
      logic [255:0] state;
      for (int group = 0; group < 8; group++) state[32*group +: 32] = dictionary[group][entry];
      return state;
    endfunction

    // One index record and its repeat
    function automatic pseq_pattern repeated_entry(input int entry, input int vectors);
      pseq_pattern pattern = new();
      bit   [7:0]  index[8];
      foreach (index[g]) index[g] = 8'(entry);
      pattern.add_index_all(index);
      pattern.add_repeat(vectors - 1);
      pattern.add_end();
      return pattern;
    endfunction

    task automatic send_register_write(input logic [7:0] address, input logic [63:0] value,
                                       ref logic [7:0] tags[$]);
      logic [63:0] data[$];
      logic [7:0]  tag;
      data.push_back(value);
      send_request(OP_WRITE_REG, 1, {24'h0, address}, data, 1'b0, tag);
      tags.push_back(tag);
    endtask

    task automatic collect_statuses(input logic [7:0] tags[$], output logic [7:0] statuses[$]);
      host_response response;
      statuses.delete();
      foreach (tags[i]) begin
        wait_response(tags[i], response);
        if (response == null || response.dropped) begin
          statuses.push_back(8'hFF);
        end else begin
          statuses.push_back(response.status);
          if (response.count != 0) fail($sformatf("register write %0d answered with %0d data words", i, response.count));
        end
      end
    endtask

    function automatic string status_list(input logic [7:0] statuses[$], input int first, input int step);
      string list = "";
      for (int i = first; i < statuses.size(); i += step)
        list = {list, (statuses[i] === ST_OK) ? "O" : (statuses[i] === ST_REJECTED) ? "R" : "?"};
      return list;
    endfunction

    // Pattern and vector of the launch cycle, for the messages
    function automatic string launch_name(input logic [95:0] record, input longint bases[$], input string names[$],
                                          input int vectors);
      longint cycle;
      if (!fails_cycle.exists(record[95:32])) return "pins of no cycle";
      cycle = fails_cycle[record[95:32]];
      foreach (bases[r])
        if (cycle >= bases[r] && cycle < bases[r] + vectors)
          return $sformatf("pins of %s vector %0d", names[r], cycle - bases[r]);
      return $sformatf("pins of cycle %0d, outside every pattern", cycle - bases[0]);
    endfunction

    // Reads the whole log and holds it to the runs: each pattern numbers its
    // vectors from 0, and every vector fails. A run that the pe_vector watch
    // cannot see begins at the first cycle that a record names after the run
    // before it.
    task automatic check_drain_log(input string what, input longint known[$], input string names[$],
                                   input int vectors, output longint runs[$]);
      logic [95:0] records[$];
      logic [95:0] part[$];
      logic [95:0] expected[$];
      longint      bases[$];
      int          counts[64];
      int          wrong = 0;
      logic [63:0] value;
      logic [63:0] held;

      read_register(REG_LOG_STATUS, held);
      for (int i = 0; i < 20; i++) begin
        read_log(100, part);
        foreach (part[k]) records.push_back(part[k]);
        if (part.size() == 0) break;
      end

      bases = known;
      while (bases.size() < names.size()) begin
        longint last = bases[bases.size() - 1] + vectors - 1;
        longint next = -1;
        foreach (records[i]) begin
          if (fails_cycle.exists(records[i][95:32])) begin
            longint cycle = fails_cycle[records[i][95:32]];
            if (cycle > last && (next < 0 || cycle < next)) next = cycle;
          end
        end
        if (next < 0) begin
          fail($sformatf("%s: no record of %s run %0d", what, names[bases.size()], bases.size()));
          break;
        end
        bases.push_back(next);
      end

      foreach (counts[p]) counts[p] = 0;
      foreach (bases[r]) begin
        for (int number = 0; number < vectors; number++) begin
          logic [63:0] mask = 'x;
          if (cycle_fails.exists(bases[r] + number)) mask = cycle_fails[bases[r] + number];
          expected.push_back({mask, 32'(number)});
          for (int p = 0; p < 64; p++) counts[p] += (mask[p] === 1'b1);
        end
      end

      check_equal({what, ": LOG_STATUS"}, held, 64'(expected.size()));
      if (records.size() != expected.size())
        fail($sformatf("%s: %0d fail records, expected %0d for %0d patterns of %0d vectors", what,
                       records.size(), expected.size(), bases.size(), vectors));
      for (int i = 0; i < records.size() || i < expected.size(); i++) begin
        if (i < records.size() && i < expected.size() && records[i] === expected[i]) continue;
        wrong++;
        if (wrong > 8) continue;
        if (i >= records.size())
          fail($sformatf("%s: record %0d missing, expected vector %0d with the %s", what, i, expected[i][31:0],
                         launch_name(expected[i], bases, names, vectors)));
        else if (i >= expected.size())
          fail($sformatf("%s: record %0d beyond the expected, vector %0d with the %s", what, i, records[i][31:0],
                         launch_name(records[i], bases, names, vectors)));
        else
          fail($sformatf("%s: record %0d is vector %0d with the %s, expected vector %0d with the %s", what, i,
                         records[i][31:0], launch_name(records[i], bases, names, vectors), expected[i][31:0],
                         launch_name(expected[i], bases, names, vectors)));
      end
      if (wrong > 8) fail($sformatf("%s: %0d records wrong in all", what, wrong));

      for (int k = 0; k < 16; k++) begin
        read_register(REG_FAIL_COUNT + 8'(k), value);
        check_equal($sformatf("%s: FAIL_COUNT %0d", what, k), value,
                    {16'(counts[4*k+3]), 16'(counts[4*k+2]), 16'(counts[4*k+1]), 16'(counts[4*k])});
      end
      $display("%s: %0d records of %0d patterns read", what, records.size(), bases.size());
      runs = bases;
    endtask

    // Time of the rising edge at which pe_vector took the vector that the
    // pin side saw in the given cycle
    function automatic realtime vector_edge_ns(input longint cycle);
      return pat_cycle_ns - (pat_cycle - cycle) * pat_period_ns - pat_period_ns / 2.0;
    endfunction

    // The bounds below are the time from an event to the host edge that
    // takes the response header of a START or ROUND_TRIP write. They follow
    // the Purus-PSEQ Specification, sections 4.2, 4.4, 4.5 and 6.2, and the
    // Purus-PSEQ Interface, section 4.
    //
    // The response register holds a header for one edge before it is written
    // into the response FIFO. The host side samples the FIFO's write pointer
    // at the first host_clk edge after that write, three more edges pass
    // through the synchronizer, host_tx_valid is registered at the next edge
    // and the header is taken at the edge after it. The header is therefore
    // taken more than 5 and at most 6 host periods after the FIFO write.
    //
    // A held write. END is consumed in the player's last running cycle L, the
    // cycle after the last vector is made, and pe_vector takes a vector at the
    // end of the third cycle after the one that makes it, so the last vector
    // is taken at the end of L + 2. The write is taken, and its header made,
    // N = EXPECT_DEPTH + 6 cycles after L, or N + 1 where the release cycle is
    // counted in the hold. The FIFO write is N - 1 or N periods after the last
    // vector, and the header is taken in
    // ((N - 1) Tp + 5 Th, N Tp + 6 Th] after it. At EXPECT_DEPTH 8 that is
    // (210, 236] ns at 10.0 ns and (184, 208] ns at 8.0 ns, so a hold three
    // cycles longer or five shorter falls outside.
    //
    // A write that nothing holds. The read pointer of the request FIFO is
    // registered 4 to 5 pattern periods after the host edge that passed the
    // last word of the write, at the end of the cycle in which the engine
    // takes it. The engine decodes the word from its input register either in
    // that cycle or in the next, so the FIFO write follows that host edge by
    // more than 5 and at most 7 pattern periods, and the header is taken in
    // (5 Tp + 5 Th, 7 Tp + 6 Th] after it.
    function automatic void check_answer_time(input string what, input realtime measured_ns,
                                              input realtime lowest_ns, input realtime highest_ns);
      $display("%s: header taken %0.1f ns after, bounds %0.1f to %0.1f ns", what, measured_ns, lowest_ns,
               highest_ns);
      if (measured_ns <= lowest_ns || measured_ns > highest_ns)
        fail($sformatf("%s: header taken %0.1f ns after, outside %0.1f to %0.1f ns", what, measured_ns,
                       lowest_ns, highest_ns));
    endfunction

    function automatic void check_held_time(input string what, input realtime answered_ns, input longint last_cycle);
      int drain = expect_depth + 6;
      check_answer_time({what, ", from the last vector"}, answered_ns - vector_edge_ns(last_cycle),
                        (drain - 1) * pat_period_ns + 5.0 * HOST_PERIOD_NS,
                        drain * pat_period_ns + 6.0 * HOST_PERIOD_NS);
    endfunction

    task automatic run_drain();
      pseq_pattern  pattern_a;
      pseq_pattern  pattern_b;
      pseq_pattern  pattern_c;
      logic [255:0] state_a;
      logic [255:0] state_b;
      logic [255:0] state_c;
      logic [7:0]   tags[$];
      logic [7:0]   statuses[$];
      logic [63:0]  value;
      longint       bases[$];
      longint       watch_from;
      string        names[$];
      int           accepted;
      bit           taken;
      longint       runs[$];
      realtime      answered[$];
      realtime      sent_ns;
      longint       last_cycle;

      // Entries 1 to 3 drive and compare every pin, each at its own levels,
      // so that pe_vector shows where A and the first run of B begin.
      for (int entry = 1; entry <= 3; entry++) load_compare_entry(entry);
      state_a = entry_state(1);
      state_b = entry_state(2);
      state_c = entry_state(3);
      if (state_a === state_b || state_b === state_c || state_a === state_c || state_a === pe_vector
          || state_c === pe_vector)
        fail("bench: the drain patterns cannot be told apart on pe_vector");
      pattern_a = repeated_entry(1, 21);
      pattern_b = repeated_entry(2, 21);
      pattern_c = repeated_entry(3, 31);
      place_pattern(pattern_a, 0, 1'b0);
      place_pattern(pattern_b, 2048, 1'b0);
      place_pattern(pattern_c, 1024, 1'b0);
      set_round_trip(8);
      clear_results();

      watch_cycles.delete();
      watch_vectors.delete();
      watch_previous  = pe_vector;
      vector_watch_on = 1'b1;
      cycle_fails_on  = 1'b1;

      // START A, then 20 pairs of ARM and START B back to back
      edge_step("drain, START after END");
      watch_from = pat_cycle;
      tags.delete();
      send_register_write(REG_ARM, 64'hF, tags);
      send_register_write(REG_START, 64'd0, tags);
      repeat (20) begin
        send_register_write(REG_ARM, 64'hF, tags);
        send_register_write(REG_START, 64'd2048, tags);
      end
      collect_statuses(tags, statuses);
      wait_idle();
      wait_pat(4 + expect_depth + 20);

      $display("drain: START B answers %s", status_list(statuses, 3, 2));
      for (int i = 0; i < statuses.size(); i += 2)
        if (statuses[i] !== ST_OK) fail($sformatf("drain: ARM %0d got status %0d", i / 2, statuses[i]));
      if (statuses[1] !== ST_OK) fail($sformatf("drain: START A got status %0d", statuses[1]));
      if (statuses[3] !== ST_REJECTED)
        fail($sformatf("drain: the first START B, decoded while A plays, got status %0d", statuses[3]));
      accepted = 0;
      for (int i = 3; i < statuses.size(); i += 2) begin
        if (statuses[i] === ST_OK) accepted++;
        else if (statuses[i] !== ST_REJECTED) fail($sformatf("drain: START B %0d got status %0d", i / 2, statuses[i]));
      end
      if (accepted == 0) fail("drain: no START B accepted after A ended");
      read_status(value);
      if (value[STATUS_RUNNING] !== 1'b0 || value[11:8] !== 4'b0001)
        fail($sformatf("drain: STATUS %h after B", value));
      read_register(REG_VECTORS, value);
      check_equal("drain: VECTORS after B", value, 64'd21);
      read_register(REG_STALLS, value);
      check_equal("drain: STALLS after B", value, 64'd0);

      bases.delete();
      names.delete();
      bases.push_back(first_shown(state_a, watch_from));
      names.push_back("A");
      if (bases[0] < 0) fail("drain: pe_vector never showed A");
      if (accepted > 0) begin
        bases.push_back(first_shown(state_b, bases[0]));
        if (bases[1] < 0) fail("drain: pe_vector never showed B");
      end
      for (int run = 0; run < accepted; run++) names.push_back($sformatf("B%0d", run + 1));
      if (bases[0] >= 0 && (accepted == 0 || bases[1] >= 0))
        check_drain_log("drain, START after END", bases, names, 21, runs);

      // START, then 40 writes of ROUND_TRIP 7 back to back. The pin side keeps
      // answering 8 cycles after every vector of the pattern.
      edge_step("drain, ROUND_TRIP after END");
      clear_results();
      write_register(REG_ARM, 64'hF);
      watch_from = pat_cycle;
      tags.delete();
      send_register_write(REG_START, 64'd1024, tags);
      repeat (40) send_register_write(REG_ROUND_TRIP, 64'd7, tags);
      collect_statuses(tags, statuses);
      answered.delete();
      foreach (tags[i]) answered.push_back(header_taken_ns[tags[i]]);
      wait_idle();
      wait_pat(4 + expect_depth + 20);

      $display("drain: ROUND_TRIP answers %s", status_list(statuses, 1, 1));
      if (statuses[0] !== ST_OK) fail($sformatf("drain: START C got status %0d", statuses[0]));
      if (statuses[1] !== ST_REJECTED)
        fail($sformatf("drain: the first ROUND_TRIP write, decoded while C plays, got status %0d", statuses[1]));
      taken = 1'b0;
      for (int i = 1; i < statuses.size(); i++) begin
        if (statuses[i] === ST_OK) taken = 1'b1;
        else if (statuses[i] !== ST_REJECTED || taken)
          fail($sformatf("drain: ROUND_TRIP write %0d got status %0d", i - 1, statuses[i]));
      end
      if (!taken) fail("drain: no ROUND_TRIP write accepted after C ended");
      read_register(REG_ROUND_TRIP, value);
      check_equal("drain: ROUND_TRIP", value, 64'd7);
      read_register(REG_VECTORS, value);
      check_equal("drain: VECTORS after C", value, 64'd31);

      bases.delete();
      names.delete();
      bases.push_back(first_shown(state_c, watch_from));
      names.push_back("C");
      if (bases[0] < 0) begin
        fail("drain: pe_vector never showed C");
      end else begin
        check_drain_log("drain, ROUND_TRIP after END", bases, names, 31, runs);
        for (int i = 1; i < statuses.size(); i++) begin
          if (statuses[i] !== ST_OK) continue;
          check_held_time("drain, first ROUND_TRIP 7 accepted", answered[i], runs[0] + 30);
          break;
        end
      end

      cycle_fails_on = 1'b0;
      round_trip     = 7;
      set_round_trip(8);

      // One START and one ROUND_TRIP write of the same value, each sent
      // alone so that its last word reaches the engine just after the
      // player stops. Every bank is disarmed by the END, so the START is
      // refused once the hold ends.
      edge_step("drain, one write after END");
      for (int step = 0; step < 2; step++) begin
        string        what  = (step == 0) ? "drain, START after A" : "drain, ROUND_TRIP 8 after B";
        logic [255:0] state = (step == 0) ? state_a : state_b;
        write_register(REG_ARM, 64'hF);
        watch_from = pat_cycle;
        write_register(REG_START, (step == 0) ? 64'd0 : 64'd2048);
        for (int cycles = 0; cycles < 200 && first_shown(state, watch_from) < 0; cycles++) @(negedge pat_clk);
        if (first_shown(state, watch_from) < 0) begin
          fail({what, ": pe_vector never showed the pattern"});
          continue;
        end
        last_cycle = first_shown(state, watch_from) + 20;
        while (pat_cycle < last_cycle - 4) @(negedge pat_clk);
        tags.delete();
        if (step == 0) send_register_write(REG_START, 64'd2048, tags);
        else send_register_write(REG_ROUND_TRIP, 64'd8, tags);
        sent_ns = word_taken_ns - vector_edge_ns(last_cycle);
        collect_statuses(tags, statuses);
        if (statuses[0] !== ((step == 0) ? ST_REJECTED : ST_OK))
          fail($sformatf("%s: got status %0d", what, statuses[0]));

        // By the bounds of a write that nothing holds, a word that passes the
        // port less than 5 periods before the last vector is decoded after
        // the last running cycle, and one that passes at most N - 9 periods
        // after it is decoded before the hold ends.
        if (sent_ns <= -5.0 * pat_period_ns || sent_ns > (expect_depth - 3) * pat_period_ns)
          fail($sformatf("bench: %s sent %0.1f ns from the last vector, outside the hold", what, sent_ns));
        check_held_time(what, header_taken_ns[tags[0]], last_cycle);
        wait_idle();
      end
      vector_watch_on = 1'b0;
      set_round_trip(4);

      // START as the first request after a pattern reset, with every bank
      // disarmed by it
      edge_step("drain, START after pat_rst_n");
      pulse_pat_reset();
      tags.delete();
      send_register_write(REG_START, 64'd1024, tags);
      sent_ns = word_taken_ns;
      collect_statuses(tags, statuses);
      if (statuses[0] !== ST_REJECTED)
        fail($sformatf("drain: START after pat_rst_n got status %0d", statuses[0]));
      check_answer_time("drain, START after pat_rst_n: from its data word",
                        header_taken_ns[tags[0]] - sent_ns,
                        5.0 * pat_period_ns + 5.0 * HOST_PERIOD_NS, 7.0 * pat_period_ns + 6.0 * HOST_PERIOD_NS);
      edge_step("");
    endtask

    // ==========================================================================
    // Run: port_reset
    // ==========================================================================

    // A host whose logic takes 6.4 ns outside the ports sees host_rx_ready
    // and host_tx_valid as they stood that long before its edge. pat_rst_n
    // falls at each offset of the host period after an edge at which a word
    // will pass at the next one.
    bit cut_done;

    task automatic requests_after_cut(input string what);
      host_response response;
      logic [63:0]  value;
      host_call(OP_NOP, 0, 32'h0, no_data, response);
      if (response == null || response.dropped || response.status !== ST_OK || response.count != 0)
        fail({what, ": NOP after the cut answered wrongly"});
      read_register(REG_ROUND_TRIP, value);
      check_equal({what, ": ROUND_TRIP after the cut"}, value, 64'd4);
    endtask

    task automatic cut_load(input real offset_ns);
      string       what = $sformatf("pat_rst_n %.1f ns after a host edge in a load", offset_ns);
      logic [63:0] words[$];
      int          first;
      int          cut_from;
      bit          fired;

      edge_step(what);
      stale_words(160, words);
      cut_done = 1'b0;
      fork
        begin
          logic [7:0]   tag;
          host_response response;
          send_request(OP_LOAD_VECTOR, 160, 32'd3072, words, 1'b0, tag);
          wait_response(tag, response);
          if (response == null || response.dropped || response.status !== ST_ABORTED || response.count != 0)
            fail({what, ": cut load not answered with one ABORTED header"});
          cut_done = 1'b1;
        end
      join_none
      first    = words_taken;
      cut_from = $urandom_range(60, 20);
      for (int cycles = 0; cycles < 400 && words_taken - first < cut_from; cycles++) @(posedge host_clk);
      offset_pat_reset(OFFSET_HOST_RX, offset_ns, what, fired);
      for (int cycles = 0; cycles < 2000 && !cut_done; cycles++) @(posedge host_clk);
      if (!cut_done) fail({what, ": the rest of the cut load was never taken"});
      requests_after_cut(what);
      $display("%s: %0d words taken before the ports closed", what, requests_at_reset - first);
    endtask

    task automatic cut_response(input real offset_ns, input pseq_pattern pattern);
      string        what = $sformatf("pat_rst_n %.1f ns after a host edge in a READ_LOG response", offset_ns);
      logic [7:0]   log_tag;
      logic [7:0]   nop_tag;
      logic [95:0]  records_sent[$];
      host_response response;
      int           taken_before;
      int           words_sent;
      int           cut_at;
      bit           fired;

      edge_step(what);
      arm_banks(banks_of(200, pattern.num_words()));
      play_failing(200, {what, ": fail records"});
      records_sent = log_expected;
      words_sent   = 2 * records_sent.size();
      send_request(OP_READ_LOG, records_sent.size(), 32'h0, no_data, 1'b0, log_tag);
      send_request(OP_NOP, 0, 32'h0, no_data, 1'b0, nop_tag);
      cut_at = $urandom_range(180, 20);
      for (int cycles = 0; cycles < 2000; cycles++) begin
        if (collecting != null && collecting.tag == log_tag && collecting.data.size() >= cut_at) break;
        @(posedge host_clk);
      end
      if (collecting == null || collecting.tag != log_tag) fail({what, ": READ_LOG response never started"});
      offset_pat_reset(OFFSET_HOST_TX, offset_ns, what, fired);
      taken_before = words_at_reset;

      wait_response(log_tag, response);
      if (response == null || response.dropped) begin
        fail({what, ": cut response lost"});
      end else begin
        if (response.data.size() != response.count || response.count != words_sent)
          fail($sformatf("%s: cut response of %0d words, %0d announced, %0d expected", what,
                         response.data.size(), response.count, words_sent));
        for (int i = 0; i < response.data.size(); i++) begin
          if (i >= taken_before && response.data[i] !== PAD_WORD) begin
            fail($sformatf("%s: word %0d of the cut response is %h", what, i, response.data[i]));
            break;
          end
        end
        for (int i = 0; i + 1 < taken_before && i + 1 < response.data.size(); i += 2) begin
          logic [95:0] expected = next_expected(records_sent);
          if ({response.data[i+1], response.data[i][31:0]} !== expected)
            fail($sformatf("%s: record %0d sent before the reset is wrong", what, i / 2));
        end
      end
      wait_response(nop_tag, response);
      if (response == null || response.dropped || response.status !== ST_ABORTED)
        fail({what, ": NOP behind the cut response not answered with ABORTED"});
      log_expected.delete();
      requests_after_cut(what);
      $display("%s: %0d of %0d response words taken before the ports closed", what, taken_before, words_sent);
    endtask

    task automatic run_port_reset();
      pseq_pattern pattern;
      int          errors_before;

      load_compare_entry(5);
      pattern = repeated_entry(5, 120);
      place_pattern(pattern, 200, 1'b0);
      host_view_early = 1'b1;
      response_limit  = 600;
      for (int target = 0; target < 2; target++) begin
        for (int step = 0; step < 16; step++) begin
          string what;
          errors_before = error_count;
          if (target == 0) cut_load(step + 0.5);
          else cut_response(step + 0.5, pattern);
          what = edge_rules_step;
          edge_step("");

          // A link out of frame stays so until a host_rst_n, so the next
          // offset starts from one.
          if (error_count != errors_before) begin
            $display("port_reset: %s: %0d errors, host_rst_n follows", what, error_count - errors_before);
            pulse_host_reset();
            wait_link_ready();
          end
        end
      end
      host_view_early = 1'b0;
      response_limit  = 50000;
      edge_step("");
    endtask

    // ==========================================================================
    // Run: memory_reset
    // ==========================================================================

    // Every dictionary entry, then records of every length up to the last
    // byte of the memory, which holds END. A word or entry that differs from
    // the load changes the pe_vector stream.
    function automatic pseq_pattern whole_memory_pattern();
      pseq_pattern pattern = new();
      int          left;
      for (int entry = 0; entry < 256; entry++) begin
        bit [7:0] index[8];
        foreach (index[g]) index[g] = 8'((entry + 37 * g) % 256);
        pattern.add_index_all(index);
      end
      while (MEMORY_WORDS * 8 - 1 - pattern.num_bytes() > 25) begin
        if ($urandom_range(9) == 0) pattern.add_repeat($urandom_range(4, 1));
        else add_vector_of_length(pattern, $urandom_range(11, 3));
      end
      left = MEMORY_WORDS * 8 - 1 - pattern.num_bytes();
      while (left > 0) begin
        int length = (left > 14) ? 11 : (left > 11) ? 6 : left;
        add_vector_of_length(pattern, length);
        left -= length;
      end
      pattern.add_end();
      return pattern;
    endfunction

    localparam int RELOAD_ADDRESS = 1024 + 480;
    localparam int RELOAD_WORDS   = 64;
    localparam int RELOAD_FIRST   = 64;
    localparam int RELOAD_ENTRIES = 128;

    // Bank 0 plays while the host reloads rows 480 to 543 of bank 1 with
    // their own content, and pat_rst_n cuts the load in a write cycle.
    task automatic cut_bank_load(input real offset_ns);
      string       what = $sformatf("pat_rst_n %.2f ns into a bank write", offset_ns);
      logic [63:0] words[$];
      int          first;
      int          cut_from;
      bit          fired;

      edge_step(what);
      for (int i = 0; i < RELOAD_WORDS; i++) words.push_back(memory_shadow[RELOAD_ADDRESS + i]);
      arm_banks(4'b0001);
      write_register(REG_START, 64'd0);
      cut_done = 1'b0;
      fork
        begin
          logic [7:0]   tag;
          host_response response;
          send_request(OP_LOAD_VECTOR, RELOAD_WORDS, 32'(RELOAD_ADDRESS), words, 1'b0, tag);
          wait_response(tag, response);
          if (response == null || response.dropped || response.status !== ST_ABORTED)
            fail({what, ": cut load not answered with ABORTED"});
          cut_done = 1'b1;
        end
      join_none
      first    = words_taken;
      cut_from = $urandom_range(40, 4);
      for (int cycles = 0; cycles < 400 && words_taken - first < cut_from; cycles++) @(posedge host_clk);
      offset_pat_reset(OFFSET_BANK_WRITE, offset_ns, what, fired);
      for (int cycles = 0; cycles < 4000 && !cut_done; cycles++) @(posedge host_clk);
      if (!cut_done) fail({what, ": the rest of the cut load was never taken"});
      write_vector_memory(RELOAD_ADDRESS, words);
    endtask

    // The player is idle, and the host reloads entries 64 to 191 of one
    // dictionary with their own content.
    task automatic cut_dictionary_load(input real offset_ns, input int group);
      string       what = $sformatf("pat_rst_n %.2f ns into a write of dictionary %0d", offset_ns, group);
      logic [31:0] entries[$];
      logic [63:0] words[$];
      int          first;
      int          cut_from;
      bit          fired;

      edge_step(what);
      for (int i = 0; i < RELOAD_ENTRIES; i++) begin
        entries.push_back(dictionary[group][RELOAD_FIRST + i]);
        words.push_back({$urandom, dictionary[group][RELOAD_FIRST + i]});
      end
      cut_done = 1'b0;
      fork
        begin
          logic [7:0]   tag;
          host_response response;
          send_request(OP_LOAD_DICT, RELOAD_ENTRIES, {21'h0, 3'(group), 8'(RELOAD_FIRST)}, words, 1'b0, tag);
          wait_response(tag, response);
          if (response == null || response.dropped || response.status !== ST_ABORTED)
            fail({what, ": cut load not answered with ABORTED"});
          cut_done = 1'b1;
        end
      join_none
      first    = words_taken;
      cut_from = $urandom_range(80, 4);
      for (int cycles = 0; cycles < 400 && words_taken - first < cut_from; cycles++) @(posedge host_clk);
      offset_pat_reset(OFFSET_DICT_WRITE, offset_ns, what, fired);
      for (int cycles = 0; cycles < 4000 && !cut_done; cycles++) @(posedge host_clk);
      if (!cut_done) fail({what, ": the rest of the cut load was never taken"});
      load_dictionary(group, RELOAD_FIRST, entries);
    endtask

    // The cuts are timed from the write cycles that the SRAM probes see, and
    // at zero delay only their rule shows a moved write, so the run stops at
    // once without all of them.
    task automatic run_memory_reset();
      pseq_pattern whole;
      int          offsets = int'(pat_period_ns / 0.5);

      if (!macro_rule_on) begin
        fail("memory_reset needs +macro_probes and the SRAM probes of tb/pseq_macro_probe.sv, and did not run");
        return;
      end
      if (macro_port_kind.num() != MACRO_PORTS) begin
        fail($sformatf("memory_reset needs the %0d SRAM probes of tb/pseq_macro_probe.sv, %0d found, and did not run",
                       MACRO_PORTS, macro_port_kind.num()));
        return;
      end

      load_random_dictionaries();
      whole = whole_memory_pattern();
      place_pattern(whole, 0);
      edge_step("whole memory before the resets");
      play_pattern(0, "whole memory before the resets", 40000);
      for (int step = 0; step < 2 * offsets; step++) begin
        string what;
        int    errors_before;
        errors_before = error_count;
        if (step < offsets) cut_bank_load(0.25 + 0.5 * step);
        else cut_dictionary_load(0.25 + 0.5 * (step - offsets), (step - offsets) % 8);
        what = edge_rules_step;
        edge_step("");
        if (error_count != errors_before)
          $display("memory_reset: %s: %0d errors", what, error_count - errors_before);
      end
      edge_step("whole memory after the resets");
      arm_banks(4'hF);
      play_pattern(0, "whole memory after the resets", 40000);
      edge_step("");
    endtask

  endclass

  // ==========================================================================
  // Run selection and watchdog
  // ==========================================================================

  initial begin : main
    bench  run;
    string names;
    string name;
    int    comma;
    run = new();
    #0.05;
    void'($urandom(seed));
    fork
      run.collect_responses();
      run.pin_side();
    join_none
    run.power_on();

    // Names separated by commas run one after the other
    names = test_name;
    while (names.len() > 0) begin
      comma = 0;
      while (comma < names.len() && names[comma] != ",") comma++;
      name  = names.substr(0, comma - 1);
      names = (comma < names.len()) ? names.substr(comma + 1, names.len() - 1) : "";
      $display("test %s", name);
      case (name)
        "workload":     run.run_workload();
        "bist":         run.run_bist();
        "records":      run.run_records();
        "burst":        run.run_burst();
        "stream":       run.run_stream();
        "host_reset":   run.run_resets_alone(1'b0);
        "pat_reset":    run.run_resets_alone(1'b1);
        "resets":       run.run_resets();
        "compare":      run.run_compare();
        "tap":          run.run_tap();
        "scan_hold":    run.run_scan_hold();
        "drain":        run.run_drain();
        "port_reset":   run.run_port_reset();
        "memory_reset": run.run_memory_reset();
        default:        fail($sformatf("no test named %s", name));
      endcase
    end
    run.wait_host(100);
    if (run.pending_tag.size() != 0 || run.collecting != null)
      fail($sformatf("%0d responses never arrived", run.pending_tag.size()));
    finish_run();
  end

  initial begin : watchdog
    #5ms;
    fail("watchdog expired");
    finish_run();
  end

endmodule
