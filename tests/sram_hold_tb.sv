// ============================================================================
// sram_hold_tb.sv    SRAM enables held low during scan shift, RTL
// ============================================================================

`timescale 1ns/1ps

module sram_hold_tb;

  import pseq_bench_pkg::*;
  import pseq_model_pkg::*;

  localparam real PAT_PERIOD  = 10.0;
  localparam real HOST_PERIOD = 16.0;
  localparam real TCK_PERIOD  = 50.0;

  localparam int  BIST_TIMEOUT    = 30000;
  localparam int  RESPONSE_CYCLES = 4000;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic         pat_clk = 1'b0;
  logic         pat_rst_n = 1'b0;
  logic         host_clk = 1'b0;
  logic         host_rst_n = 1'b0;
  logic         host_rx_valid = 1'b0;
  logic         host_rx_ready;
  logic [63:0]  host_rx_data = '0;
  logic         host_tx_valid;
  logic         host_tx_ready = 1'b1;
  logic [63:0]  host_tx_data;
  logic         tck = 1'b0;
  logic         trst_n = 1'b0;
  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;
  logic         tap_tdo;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [255:0] pe_vector;
  logic [127:0] pe_compare = '0;
  logic [159:0] tg_edge_in = '0;
  logic [159:0] tg_edge_out;

  pseq dut (.*);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // Unrelated start phases, so that no input change meets another clock's
  // edge
  initial begin
    #1.3;
    forever #(PAT_PERIOD / 2.0) pat_clk = ~pat_clk;
  end

  initial begin
    #3.7;
    forever #(HOST_PERIOD / 2.0) host_clk = ~host_clk;
  end

  initial begin
    #6.1;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  // --------------------------------------------------------------------------
  // Judged window
  // --------------------------------------------------------------------------

  // The window opens and closes on a falling pattern edge, so that every
  // rising edge inside it is sampled by the probes and counted here.
  int window_cycles;

  always @(posedge pat_clk) begin
    if (sram_hold_pkg::check_on) window_cycles++;
  end

  // scan_in toggles on every falling edge while the window is open
  always @(negedge pat_clk) begin
    if (sram_hold_pkg::check_on) scan_in <= 16'($urandom);
  end

  task automatic open_window(input logic shift);
    @(negedge pat_clk);
    scan_en = shift;
    window_cycles = 0;
    sram_hold_pkg::clear();
    sram_hold_pkg::report_on = shift;
    sram_hold_pkg::check_on  = 1'b1;
  endtask

  task automatic close_window();
    @(negedge pat_clk);
    sram_hold_pkg::check_on = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  // --------------------------------------------------------------------------
  // Errors
  // --------------------------------------------------------------------------

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("%0.1f ns ERROR %s", $realtime, message);
  endfunction

  // --------------------------------------------------------------------------
  // Host link
  // --------------------------------------------------------------------------

  // Outputs are registered, so the value at a falling edge is the value at
  // the next rising edge. Inputs change 2 ns after a rising edge.
  logic [63:0] received[$];

  always @(negedge host_clk) begin
    if (host_tx_valid === 1'b1 && host_tx_ready) received.push_back(host_tx_data);
  end

  task automatic put_word(input logic [63:0] word);
    int cycles = 0;
    @(posedge host_clk);
    #2;
    host_rx_data  = word;
    host_rx_valid = 1'b1;
    forever begin
      @(negedge host_clk);
      if (host_rx_ready === 1'b1) break;
      cycles++;
      if (cycles == RESPONSE_CYCLES) begin
        fail("host_rx_ready stays low");
        break;
      end
    end
    @(posedge host_clk);
    #2;
    host_rx_valid = 1'b0;
  endtask

  logic [7:0] next_tag = 8'h00;

  task automatic send_request(input logic [7:0] opcode, input int count, input logic [31:0] address,
                              input logic [63:0] words[$], output logic [7:0] tag);
    tag = next_tag;
    next_tag++;
    put_word(request_header(opcode, tag, 16'(count), address));
    foreach (words[i]) put_word(words[i]);
  endtask

  // Responses leave in request order, each a header and its data words
  logic [63:0] response_header [256];
  logic [63:0] response_data [256][$];
  bit          response_ready [256];

  initial begin
    forever begin
      logic [63:0] header;
      logic [7:0]  tag;
      wait (received.size() > 0);
      header = received.pop_front();
      tag    = header[55:48];
      response_data[tag].delete();
      repeat (int'(header[47:32])) begin
        wait (received.size() > 0);
        response_data[tag].push_back(received.pop_front());
      end
      response_header[tag] = header;
      response_ready[tag]  = 1'b1;
    end
  end

  task automatic wait_response(input logic [7:0] tag, output logic [63:0] header, output logic [63:0] data[$]);
    int cycles = 0;
    while (!response_ready[tag] && cycles < RESPONSE_CYCLES) begin
      @(negedge host_clk);
      cycles++;
    end
    header = response_header[tag];
    data   = response_data[tag];
    if (!response_ready[tag]) fail($sformatf("no response to tag %h", tag));
    response_ready[tag] = 1'b0;
  endtask

  task automatic host_call(input logic [7:0] opcode, input int count, input logic [31:0] address,
                           input logic [63:0] words[$], output logic [63:0] header,
                           output logic [63:0] data[$]);
    logic [7:0] tag;
    send_request(opcode, count, address, words, tag);
    wait_response(tag, header, data);
  endtask

  logic [63:0] no_data[$];

  task automatic write_register(input logic [7:0] address, input logic [63:0] value);
    logic [63:0] header;
    logic [63:0] data[$];
    logic [63:0] words[$];
    words.push_back(value);
    host_call(OP_WRITE_REG, 1, {24'h0, address}, words, header, data);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [63:0] value);
    logic [63:0] header;
    logic [63:0] data[$];
    host_call(OP_READ_REG, 0, {24'h0, address}, no_data, header, data);
    value = (data.size() > 0) ? data[0] : 'x;
  endtask

  task automatic wait_link_ready();
    int cycles = 0;
    while (host_rx_ready !== 1'b1 && cycles < 100) begin
      @(negedge host_clk);
      cycles++;
    end
    if (host_rx_ready !== 1'b1) fail("host link closed after reset");
  endtask

  // --------------------------------------------------------------------------
  // TAP
  // --------------------------------------------------------------------------

  // TMS and TDI change on the falling edge of TCK
  task automatic tap_step(input logic tms, input logic tdi);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle, LSB first
  task automatic tap_load_ir(input logic [3:0] instruction);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) tap_step(i == 3, instruction[i]);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // TMS stays high while trst_n rises
  task automatic tap_reset();
    @(negedge tck);
    tap_tms = 1'b1;
    trst_n  = 1'b0;
    @(negedge tck);
    trst_n  = 1'b1;
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic reset_all();
    @(negedge pat_clk);
    pat_rst_n  = 1'b0;
    host_rst_n = 1'b0;
    host_rx_valid = 1'b0;
    tap_reset();
    repeat (8) @(negedge host_clk);
    @(negedge pat_clk);
    pat_rst_n  = 1'b1;
    host_rst_n = 1'b1;
    received.delete();
    foreach (response_ready[tag]) response_ready[tag] = 1'b0;
    wait_link_ready();
  endtask

  // --------------------------------------------------------------------------
  // Traffic
  // --------------------------------------------------------------------------

  // Every entry drives and compares all eight pins of its group with the
  // expect level high. The comparator return stays 0, so every vector fails
  // on every pin and writes a fail record.
  localparam logic [31:0] FAILING_STATE = 32'hDDDD_DDDD;

  task automatic wait_bist_done(input string what);
    logic [63:0] status;
    int          cycles = 0;
    do begin
      repeat (500) @(negedge pat_clk);
      cycles += 500;
      read_register(REG_STATUS, status);
    end while (status[STATUS_BIST_BUSY] !== 1'b0 && cycles < BIST_TIMEOUT);
    if (status[STATUS_BIST_BUSY] !== 1'b0) fail($sformatf("%s: BIST still busy", what));
    $display("%s: BIST no longer busy after about %0d pattern cycles in the window", what, cycles);
  endtask

  // Dictionary and vector loads into all 8 dictionaries and all 4 banks,
  // a playback from bank 0 that reads all 8 dictionaries and writes fail
  // records, and a read of the log.
  task automatic memory_traffic(input string what);
    pseq_pattern pattern = new();
    bit   [7:0]  index[8];
    logic [63:0] words[$];
    logic [63:0] header;
    logic [63:0] data[$];

    for (int group = 0; group < 8; group++) begin
      words.delete();
      for (int entry = 0; entry < 4; entry++) words.push_back({32'h0, FAILING_STATE ^ 32'(entry << (4 * group))});
      host_call(OP_LOAD_DICT, words.size(), {21'h0, 3'(group), 8'h0}, words, header, data);
    end

    for (int vector = 0; vector < 24; vector++) begin
      foreach (index[g]) index[g] = 8'((vector + g) % 4);
      pattern.add_index_all(index);
    end
    pattern.add_end();
    words.delete();
    for (int i = 0; i < pattern.num_words(); i++) words.push_back(pattern.word(i));
    host_call(OP_LOAD_VECTOR, words.size(), 32'h0, words, header, data);

    for (int bank = 1; bank < 4; bank++) begin
      words.delete();
      words.push_back({$urandom, $urandom});
      words.push_back({$urandom, $urandom});
      host_call(OP_LOAD_VECTOR, words.size(), 32'(1024 * bank + 100), words, header, data);
    end

    write_register(REG_ARM, 64'h1);
    write_register(REG_START, 64'h0);
    repeat (200) @(negedge pat_clk);
    host_call(OP_READ_LOG, 16, 32'h0, no_data, header, data);
    $display("%s: READ_LOG returned %0d words", what, data.size());
    write_register(REG_STOP, 64'h0);
    repeat (20) @(negedge pat_clk);
  endtask

  // --------------------------------------------------------------------------
  // One pass
  // --------------------------------------------------------------------------

  // The MBIST request is made before SCAN_MODE is selected, and the test
  // runs on after the instruction changes. The traffic follows once it is
  // done, since loads and START are refused while it runs.
  task automatic hold_pass(input string what, input logic shift);
    int faults;
    reset_all();
    tap_load_ir(IR_MBIST);
    repeat (40) @(negedge pat_clk);
    tap_load_ir(IR_SCAN_MODE);

    open_window(shift);
    wait_bist_done(what);
    memory_traffic(what);
    close_window();

    faults = sram_hold_pkg::summary(what, window_cycles, !shift);
    if (faults != 0) begin
      if (shift)
        fail($sformatf("%s: %0d ports enabled or not sampled during scan shift", what, faults));
      else
        fail($sformatf("%s: %0d ports never enabled or not sampled, so the probes prove nothing", what, faults));
    end
    tap_reset();
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    #100;
    hold_pass("capture, scan_en low", 1'b0);
    hold_pass("shift, scan_en high", 1'b1);

    if (errors == 0) $display("sram hold: PASSED, no SRAM enable high in %0d shift cycles", window_cycles);
    else $error("sram hold: FAILED with %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $error("sram hold: FAILED, watchdog expired");
    $finish;
  end

endmodule
