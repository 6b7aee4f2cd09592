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

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", pat_period_ns)) pat_period_ns = 10.0;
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

  assign scan_en = 1'b0;
  assign scan_in = '0;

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

  initial begin
    #3.3;
    forever begin
      #(HOST_PERIOD_NS / 2.0);
      host_clk = 1'b0;
      #(HOST_PERIOD_NS / 2.0 - SAMPLE_NS);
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

  task automatic finish_run();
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

  logic        previous_tx_valid;
  logic        previous_tx_ready;
  logic [63:0] previous_tx_data;
  logic        previous_host_rst_n;
  logic        previous_pat_rst_n;

  always @(posedge host_clk) begin
    if (!sampled_host_rst_n && (sampled_rx_ready !== 1'b0 || sampled_tx_valid !== 1'b0))
      fail("host link active while host_rst_n is low");
    if (!sampled_pat_rst_n && (sampled_rx_ready !== 1'b0 || sampled_tx_valid !== 1'b0))
      fail("host link active while pat_rst_n is low");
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
    bit          host_link_lock;
    bit          send_abort;
    bit          send_in_packet;
    logic [7:0]  send_tag;
    logic [7:0]  next_tag = 8'h00;
    int          words_taken;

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
        if (sampled_rx_valid === 1'b1 && sampled_rx_ready === 1'b1 && sampled_rx_data === word) break;
        if (cycles == 20000) begin
          fail("host_rx_ready stays low");
          rx_valid_drive = 1'b0;
          return;
        end
      end
      words_taken++;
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
      while (!response_ready[tag] && cycles < 50000) begin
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
        if (sampled_tx_valid === 1'b1 && sampled_tx_ready && sampled_host_rst_n === 1'b1)
          take_response_word(sampled_tx_data);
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
    endtask

    // From Run-Test/Idle
    task automatic tap_load_ir(input logic [3:0] instruction, output logic [3:0] captured);
      logic [63:0] out;
      tap_moves("1100");
      tap_shift(4, {60'h0, instruction}, out);
      captured = out[3:0];
      tap_update_to_idle();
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

    bit            inject_on;
    bit            inject_all;
    logic [63:0]   inject_table[int];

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
      if (!inject_on || !check_aligned) return '0;
      number = launch - align_cycle;
      if (number < 0) return '0;
      if (inject_all) return '1;
      if (inject_table.exists(int'(number))) return inject_table[int'(number)];
      return '0;
    endfunction

    task automatic pin_side();
      logic [255:0] expected;
      longint launch;
      forever begin
        @(negedge pat_clk);
        pat_cycle++;
        if (!pat_rst_n) last_pat_reset_cycle = pat_cycle;

        // responder
        launch_history[pat_cycle % 64] = pe_vector;
        launch = pat_cycle + 1 - round_trip;
        compare_drive = pin_response(launch_history[launch % 64], injection_for(launch),
                                  {$urandom, $urandom, $urandom, $urandom});

        // edge bus, two cycles pin to pin
        if (pat_cycle - last_pat_reset_cycle > 8 && tg_edge_out !== edge_history[(pat_cycle - 2) % 4])
          fail($sformatf("tg_edge_out %h, expected %h", tg_edge_out, edge_history[(pat_cycle - 2) % 4]));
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

    // Requests are marked as abortable only once the reset stands, since a
    // header can still be taken before that.
    task automatic pulse_pat_reset(input string check = "");
      pat_rst_n_drive = 1'b0;
      wait_resets_applied();
      mark_abortable();
      words_at_reset = 0;
      if (collecting != null) words_at_reset = collecting.data.size();
      #(reset_ns);
      if (pe_vector !== '0) fail("pe_vector not cleared by pat_rst_n");
      release_resets(check);
      forget_pattern_state();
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

      pattern_words(pattern, words);
      pattern_bytes(pattern, bytes);
      parts = (words.size() + 1023) / 1024;
      decode_vectors(bytes, pe_vector, 1000000, expected);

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
      $display("%s: %0d words, %0d of %0d vectors", what, words.size(), observed.size(), expected.size());
      forget_pattern_state();
    endtask

    task automatic run_stream();
      pseq_pattern pattern;

      load_random_dictionaries();

      // 4 bytes a vector, within the link rate
      pattern = new();
      pattern.add_toggle_all();
      while (pattern.num_words() < 4 * 1024 + 512) add_vector_of_length(pattern, 4, 100);
      pattern.add_end();
      stream_pattern(pattern, "stream at 4 bytes a vector", 1'b0);

      // 8 bytes a vector, above it
      pattern = new();
      pattern.add_toggle_all();
      while (pattern.num_words() < 4 * 1024 + 512) add_vector_of_length(pattern, 8, 100);
      pattern.add_end();
      stream_pattern(pattern, "stream at 8 bytes a vector", 1'b1);
      write_register(REG_DISARM, 64'hF);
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

  endclass

  // ==========================================================================
  // Run selection and watchdog
  // ==========================================================================

  initial begin : main
    bench run;
    run = new();
    #0.05;
    void'($urandom(seed));
    fork
      run.collect_responses();
      run.pin_side();
    join_none
    run.power_on();
    case (test_name)
      "workload":    run.run_workload();
      "bist":        run.run_bist();
      "records":     run.run_records();
      "burst":       run.run_burst();
      "stream":      run.run_stream();
      "host_reset":  run.run_resets_alone(1'b0);
      "pat_reset":   run.run_resets_alone(1'b1);
      "resets":      run.run_resets();
      "compare":     run.run_compare();
      "tap":         run.run_tap();
      default:       fail($sformatf("no test named %s", test_name));
    endcase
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
