// ============================================================================
// scan_capture_tb.sv    Random scan load, capture and unload of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_capture_tb;

  `include "scan_chains.svh"

  localparam int  CHAINS       = 16;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int  REPORT_LIMIT = 4;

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
  logic         host_tx_ready = 1'b0;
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
  // Settings
  // --------------------------------------------------------------------------

  int unsigned seed           = 1;
  int          patterns       = 32;
  real         capture_period = 10.0;
  string       dump_file      = "";

  // Shift power window: whole shift cycles in the middle of the second load,
  // which shifts random bits in and the first capture's bits out. It opens
  // 7 ns into a cycle, where no pin changes, and the dump closes a cycle
  // after it ends.
  int shift_window_start  = 192;
  int shift_window_cycles = 32;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // Shift runs both functional clocks in phase at 25 MHz. The pins change
  // 32 ns after a rising edge, 8 ns ahead of the next one.
  task automatic shift_cycle();
    #8.0;
    pat_clk  = 1'b1;
    host_clk = 1'b1;
    #(SHIFT_PERIOD / 2);
    pat_clk  = 1'b0;
    host_clk = 1'b0;
    #(SHIFT_PERIOD / 2 - 8.0);
  endtask

  task automatic tap_cycle(input logic tms, input logic tdi);
    tap_tms = tms;
    tap_tdi = tdi;
    #25 tck = 1'b1;
    #25 tck = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // TAP into SCAN_MODE
  // --------------------------------------------------------------------------

  // TMS is high while trst_n rises. The instruction goes in LSB first.
  task automatic enter_scan_mode();
    logic [3:0] scan_mode = 4'b0100;
    repeat (2) tap_cycle(1'b1, 1'b0);
    trst_n = 1'b1;
    repeat (5) tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
    tap_cycle(1'b0, 1'b0);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_cycle(bit_index == 3, scan_mode[bit_index]);
    end
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Cell contents
  // --------------------------------------------------------------------------

  // The chain table reads every scan cell through check_cell. Each call
  // keeps the cell's Q and its inversion from the scan input.
  logic cell_value    [CHAINS][LONGEST_CHAIN];
  logic cell_inverted [CHAINS][LONGEST_CHAIN];

  task automatic check_cell(input int cycle, input int chain, input int position, input logic inverted,
                            input logic value, input string name);
    cell_value[chain][position]    = value;
    cell_inverted[chain][position] = inverted;
  endtask

  // --------------------------------------------------------------------------
  // Load and unload
  // --------------------------------------------------------------------------

  // Every chain is shifted LONGEST_CHAIN cycles, so in a shorter chain the
  // first bits fall out before the capture.
  logic load_bits   [CHAINS][LONGEST_CHAIN];
  logic unload_bits [CHAINS][LONGEST_CHAIN];
  logic expected    [CHAINS][LONGEST_CHAIN];

  int load_errors   = 0;
  int unload_errors = 0;
  int unknown_bits  = 0;
  int changed_bits  = 0;

  function automatic void draw_load();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < LONGEST_CHAIN; cycle++) begin
        load_bits[chain][cycle] = 1'($urandom());
      end
    end
  endfunction

  // The bit at scan_out before unload cycle k is the cell L-1-k of a chain
  // of L cells, with the inversions from that cell to the output applied.
  task automatic shift_pass(input bit load, input bit dump_shift);
    for (int cycle = 0; cycle < LONGEST_CHAIN; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        unload_bits[chain][cycle] = scan_out[CHAIN_OUTPUT[chain]];
        scan_in[chain] = load ? load_bits[chain][cycle] : 1'b0;
      end
      if (dump_shift && cycle == shift_window_start) begin
        $dumpon;
        $display("shift window: from %0.3f ns to %0.3f ns, %0d cycles", $realtime + 7.0,
                 $realtime + 7.0 + shift_window_cycles * SHIFT_PERIOD, shift_window_cycles);
      end
      if (dump_shift && cycle == shift_window_start + shift_window_cycles + 1) begin
        $dumpoff;
      end
      shift_cycle();
    end
  endtask

  task automatic check_load(input int pattern);
    check_cells(0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        logic value = load_bits[chain][LONGEST_CHAIN - 1 - position] ^ cell_inverted[chain][position];
        if (cell_value[chain][position] !== value) begin
          if (load_errors < REPORT_LIMIT) begin
            $display("  pattern %0d chain %0d cell %0d: loaded %b, expected %b", pattern, chain, position,
                     cell_value[chain][position], value);
          end
          load_errors++;
        end
      end
    end
  endtask

  task automatic keep_capture();
    check_cells(0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        expected[chain][position] = cell_value[chain][position] ^ cell_inverted[chain][position]
                                    ^ CHAIN_INVERTED[chain];
        if (cell_value[chain][position] !== 1'b0 && cell_value[chain][position] !== 1'b1) begin
          unknown_bits++;
        end
        if (cell_value[chain][position] !== (load_bits[chain][LONGEST_CHAIN - 1 - position]
                                             ^ cell_inverted[chain][position])) begin
          changed_bits++;
        end
      end
    end
  endtask

  task automatic check_unload(input int pattern);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = CHAIN_LENGTH[chain];
      for (int cycle = 0; cycle < length; cycle++) begin
        if (unload_bits[chain][cycle] !== expected[chain][length - 1 - cycle]) begin
          if (unload_errors < REPORT_LIMIT) begin
            $display("  pattern %0d chain %0d unload cycle %0d: scan_out[%0d] = %b, captured %b", pattern, chain,
                     cycle, CHAIN_OUTPUT[chain], unload_bits[chain][cycle], expected[chain][length - 1 - cycle]);
          end
          unload_errors++;
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------

  // scan_en falls one shift period ahead of the capture edge and rises one
  // shift period after it, longer than the host_clk period that the tester
  // must keep it steady around a host_clk pulse. Both functional clocks pulse
  // once, high for half the capture period. The dump opens ahead of the edge
  // and closes two capture periods after it, so that it also holds a quiet
  // period in which a misplaced window finds no edge.
  task automatic capture(input int pattern);
    scan_en = 1'b0;
    #(SHIFT_PERIOD - 4.0);
    if (dump_file != "") $dumpon;
    #4.0;
    $display("capture: pattern %0d edge %0.3f ns period %0.3f ns", pattern, $realtime, capture_period);
    sram_read_pkg::report_on = 1'b1;
    pat_clk  = 1'b1;
    host_clk = 1'b1;
    #(capture_period / 2);
    sram_read_pkg::report_on = 1'b0;
    pat_clk  = 1'b0;
    host_clk = 1'b0;
    #(capture_period / 2);
    keep_capture();
    #(capture_period + 1.0);
    if (dump_file != "") $dumpoff;
    #(SHIFT_PERIOD - 2 * capture_period - 1.0);
    scan_en = 1'b1;
    #(SHIFT_PERIOD - 8.0);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("patterns=%d", patterns));
    void'($value$plusargs("capture_period=%f", capture_period));
    void'($value$plusargs("dump=%s", dump_file));
    void'($urandom(seed));
    sram_read_pkg::state = 2 * seed + 1;
    $display("capture: seed %0d, %0d patterns, capture period %0.3f ns, shift period %0.3f ns", seed, patterns,
             capture_period, SHIFT_PERIOD);
    if (patterns < 2 || capture_period < 2.0 || capture_period > SHIFT_PERIOD / 2 - 1.0) begin
      $error("capture: needs 2 or more patterns and a capture period from 2 to %0.1f ns", SHIFT_PERIOD / 2 - 1.0);
      $finish;
    end
    // The nets of the netlist alone are dumped, which the power tool gives
    // to every pin on them, because the cells' own ports triple the dump
    // and the run time.
    if (dump_file != "") begin
      $dumpfile(dump_file);
      $dumpvars(1, dut);
      $dumpoff;
    end

    // Port resets are held through the TAP load, then released. In test mode
    // they reach every flop directly.
    fork
      enter_scan_mode();
      repeat (8) shift_cycle();
    join
    repeat (4) shift_cycle();
    pat_rst_n  = 1'b1;
    host_rst_n = 1'b1;
    repeat (2) shift_cycle();
    if (dut.\u_tap.test_mode$_DFF_PN0_ .Q !== 1'b1) begin
      $error("capture: test_mode is %b after the SCAN_MODE load", dut.\u_tap.test_mode$_DFF_PN0_ .Q);
      $finish;
    end

    scan_en = 1'b1;
    repeat (2) shift_cycle();

    // Each load unloads the previous capture, and a last pass unloads the
    // last one.
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      automatic bit last = (pattern == patterns);
      if (!last) draw_load();
      shift_pass(!last, dump_file != "" && pattern == 1);
      if (pattern > 0) check_unload(pattern - 1);
      if (!last) begin
        check_load(pattern);
        capture(pattern);
      end
    end

    $display("capture: %0d loads with %0d cell errors, %0d unloads with %0d bit errors", patterns, load_errors,
             patterns, unload_errors);
    $display("capture: %0d captured bits differ from the load, %0d are unknown", changed_bits, unknown_bits);
    if (load_errors > 0 || unload_errors > 0) begin
      $error("capture: FAILED");
    end else begin
      $display("capture: all %0d patterns PASSED", patterns);
    end
    if (dump_file != "") $dumpflush;
    $finish;
  end

endmodule
