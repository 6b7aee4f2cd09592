// ============================================================================
// scan_shift_tb.sv    Scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CHAINS      = 16;
  localparam int FLUSH       = LONGEST_CHAIN + 16;
  localparam int GAP         = LONGEST_CHAIN + 16;
  localparam int WALK        = GAP + CHAINS;
  localparam int RANDOM      = 64;
  localparam int TAIL        = LONGEST_CHAIN + 16;
  localparam int CYCLES      = FLUSH + WALK + RANDOM + TAIL;
  localparam int REPORT_LIMIT = 4;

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
  // Clocks
  // --------------------------------------------------------------------------

  // Shift runs at 25 MHz on both functional clocks. One domain's edge can be
  // delayed against the other's, so that a stitch across domains without a
  // lockup latch loses a bit.
  localparam real PERIOD = 40.0;

  real host_delay = 0.0;
  real pat_delay  = 0.0;

  task automatic clock_cycle();
    fork
      begin #(host_delay) host_clk = 1'b1; #(PERIOD / 2) host_clk = 1'b0; end
      begin #(pat_delay)  pat_clk  = 1'b1; #(PERIOD / 2) pat_clk  = 1'b0; end
      #(PERIOD);
    join
  endtask

  task automatic tap_cycle(input logic tms, input logic tdi);
    tap_tms = tms;
    tap_tdi = tdi;
    #25 tck = 1'b1;
    #25 tck = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------

  // Per chain: a 0101 flush, zeros with one walking bit placed at a
  // different cycle in each chain, a pseudo-random run and a zero tail.
  logic sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];

  function automatic void make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr = 16'hACE1 ^ (16'(chain) << 4) ^ 16'(chain);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < FLUSH) begin
          sent[chain][cycle] = 1'((cycle + chain) % 2);
        end else if (cycle < FLUSH + WALK) begin
          sent[chain][cycle] = (cycle == FLUSH + GAP + chain);
        end else if (cycle < FLUSH + WALK + RANDOM) begin
          lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
          sent[chain][cycle] = lfsr[0];
        end else begin
          sent[chain][cycle] = 1'b0;
        end
      end
    end
  endfunction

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

  // After the edges of cycle k, the cell at position p from the scan input
  // holds the bit driven before cycle k - p, inverted where the chain
  // definition marks an odd number of inversions ahead of the cell. The
  // cells are read twice a pass: at the end of the flush, where neighbours
  // hold opposite bits, and at the end of the random run.
  localparam int FLUSH_END  = FLUSH - 1;
  localparam int RANDOM_END = FLUSH + WALK + RANDOM - 1;

  int cell_errors [CHAINS];

  task automatic check_cell(input int cycle, input int chain, input int position, input logic inverted,
                            input logic value, input string name);
    logic expected = sent[chain][cycle - position] ^ inverted;
    if (value !== expected) begin
      if (cell_errors[chain] < REPORT_LIMIT) begin
        $display("  chain %0d cell %0d %s: Q = %b, expected %b at cycle %0d", chain, position, name,
                 value, expected, cycle);
      end
      cell_errors[chain]++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Shift pass
  // --------------------------------------------------------------------------

  int failures = 0;

  // Activity for shift power: the last cycles of the first flush, in which
  // every scan cell toggles on every edge, are dumped with +dump_flush=FILE.
  string dump_file = "";

  initial begin
    if (!$value$plusargs("dump_flush=%s", dump_file)) begin
      dump_file = "";
    end
  end

  task automatic dump_flush(input int cycle);
    if (cycle == LONGEST_CHAIN) begin
      $dumpfile(dump_file);
      $dumpvars(0, dut);
      $display("dump: flush activity from %0t", $realtime);
    end else if (cycle == FLUSH_END) begin
      $dumpflush;
      $dumpoff;
      $display("dump: flush activity to %0t", $realtime);
    end
  endtask

  // The bit driven before cycle k is taken at its rising edges, and the
  // output sampled after them is the bit driven L cycles earlier, for a
  // chain of L flops, inverted for a chain marked inverted. A lockup latch
  // adds no cycle.
  task automatic shift_pass(input string name, input real host_lag, input real pat_lag);
    int errors [CHAINS];
    int measured;
    host_delay = host_lag;
    pat_delay  = pat_lag;

    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = sent[chain][0];
      cell_errors[chain] = 0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      fork
        clock_cycle();
        begin
          #(PERIOD - 8.0);
          for (int chain = 0; chain < CHAINS; chain++) begin
            seen[chain][cycle] = scan_out[CHAIN_OUTPUT[chain]] ^ CHAIN_INVERTED[chain];
            if (cycle + 1 < CYCLES) begin
              scan_in[chain] = sent[chain][cycle + 1];
            end
          end
          if (cycle == FLUSH_END || cycle == RANDOM_END) begin
            check_cells(cycle);
          end
          if (dump_file != "" && name == "pat_clk late") begin
            dump_flush(cycle);
          end
        end
      join
    end

    $display("Pass %s: %0d shift cycles, host_clk +%0.1f ns, pat_clk +%0.1f ns", name, CYCLES, host_lag, pat_lag);
    $display("  chain  output  defined  measured  lockups  inverted  errors  cell errors");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = CHAIN_LENGTH[chain];
      errors[chain] = 0;
      for (int cycle = length - 1; cycle < CYCLES; cycle++) begin
        if (seen[chain][cycle] !== sent[chain][cycle + 1 - length]) begin
          if (errors[chain] < REPORT_LIMIT) begin
            $display("  chain %0d cycle %0d: scan_out[%0d] = %b, expected %b", chain, cycle,
                     CHAIN_OUTPUT[chain], seen[chain][cycle] ^ CHAIN_INVERTED[chain],
                     sent[chain][cycle + 1 - length] ^ CHAIN_INVERTED[chain]);
          end
          errors[chain]++;
        end
      end

      // Measured length from the walking bit, the first one after the gap
      measured = -1;
      for (int cycle = FLUSH + GAP; cycle < CYCLES; cycle++) begin
        if (seen[chain][cycle] === 1'b1) begin
          measured = cycle + 1 - (FLUSH + GAP + chain);
          break;
        end
      end

      $display("  %5d  %6d  %7d  %8d  %7d  %8d  %6d  %11d", chain, CHAIN_OUTPUT[chain], length, measured,
               CHAIN_LOCKUPS[chain], CHAIN_INVERTED[chain], errors[chain], cell_errors[chain]);
      if (errors[chain] > 0 || cell_errors[chain] > 0 || measured != length) begin
        failures++;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // SRAM enables during shift
  // --------------------------------------------------------------------------

  // With +sram_hold every enable pin of the 15 macros must be low on every
  // rising edge of the macro clocks while scan_en is high in SCAN_MODE.
  bit sram_hold = 1'b0;
  int hold_cycles = 0;
  int hold_faults = 0;

  initial begin
    sram_hold = $test$plusargs("sram_hold");
  end

  always @(posedge pat_clk) begin
    if (sram_hold_pkg::check_on) hold_cycles++;
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    make_patterns();

    // Port resets are held through the TAP load, then released. In test mode
    // they reach every flop directly.
    fork
      enter_scan_mode();
      repeat (8) clock_cycle();
    join
    repeat (4) clock_cycle();
    pat_rst_n  = 1'b1;
    host_rst_n = 1'b1;
    repeat (2) clock_cycle();

    scan_en = 1'b1;
    sram_hold_pkg::report_on = sram_hold;
    sram_hold_pkg::check_on  = sram_hold;
    repeat (2) clock_cycle();
    shift_pass("pat_clk late", 0.0, 5.0);
    shift_pass("host_clk late", 5.0, 0.0);
    sram_hold_pkg::check_on = 1'b0;

    if (sram_hold) begin
      hold_faults = sram_hold_pkg::summary("SRAM hold", hold_cycles, 1'b0);
    end
    if (failures > 0) begin
      $error("scan shift: %0d chain results FAILED", failures);
    end else if (hold_faults > 0) begin
      $error("scan shift: chains passed, SRAM hold FAILED at %0d of 18 macro ports", hold_faults);
    end else begin
      $display("scan shift: all %0d chains PASSED in both passes", CHAINS);
      if (sram_hold) begin
        $display("scan shift: no SRAM enable high in %0d shift cycles", hold_cycles);
      end
    end
    $finish;
  end

endmodule
