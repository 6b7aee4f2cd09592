// ============================================================================
// xcheck_tb.sv    Control outputs known after each reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam logic [31:0] IDCODE_VALUE = 32'h10A5_E001;
  localparam int          REPORT_LIMIT = 8;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  // Inputs are known from time 0 and every register starts at X.
  logic         pat_clk = 1'b0;
  logic         pat_rst_n = 1'b1;
  logic         host_clk = 1'b0;
  logic         host_rst_n = 1'b1;
  logic         host_rx_valid = 1'b0;
  logic         host_rx_ready;
  logic [63:0]  host_rx_data = '0;
  logic         host_tx_valid;
  logic         host_tx_ready = 1'b1;
  logic [63:0]  host_tx_data;
  logic         tck = 1'b0;
  logic         trst_n = 1'b1;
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

  always #5 pat_clk  = ~pat_clk;
  always #8 host_clk = ~host_clk;

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  bit check_pattern = 0;
  bit check_host    = 0;
  int errors        = 0;

  task automatic report(input string text);
    if (errors < REPORT_LIMIT) begin
      $display("xcheck: %0d ns: %s", $time, text);
    end
    errors++;
  endtask

  always @(negedge pat_clk) begin
    if (check_pattern) begin
      if ($isunknown(pe_vector))   report($sformatf("pe_vector unknown (%h)", pe_vector));
      if ($isunknown(tg_edge_out)) report($sformatf("tg_edge_out unknown (%h)", tg_edge_out));
      if ($isunknown(scan_out))    report($sformatf("scan_out unknown (%b)", scan_out));
    end
  end

  always @(negedge host_clk) begin
    if (check_host) begin
      if ($isunknown(host_rx_ready)) report("host_rx_ready unknown");
      if ($isunknown(host_tx_valid)) report("host_tx_valid unknown");
    end
  end

  // --------------------------------------------------------------------------
  // TAP
  // --------------------------------------------------------------------------

  task automatic tap_cycle(input logic tms, output logic tdo);
    tap_tms = tms;
    #25 tdo = tap_tdo;
    tck = 1'b1;
    #25 tck = 1'b0;
  endtask

  // IDCODE is read from Test-Logic-Reset, and tap_tdo matters in every
  // Shift-DR cycle.
  task automatic read_idcode();
    logic        tdo;
    logic [31:0] value;
    tap_cycle(1'b0, tdo);
    tap_cycle(1'b1, tdo);
    tap_cycle(1'b0, tdo);
    tap_cycle(1'b0, tdo);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      tap_cycle(bit_index == 31, tdo);
      value[bit_index] = tdo;
    end
    tap_cycle(1'b1, tdo);
    tap_cycle(1'b0, tdo);
    if (value !== IDCODE_VALUE) begin
      report($sformatf("IDCODE read as %h, expected %h", value, IDCODE_VALUE));
    end
  endtask

  // TMS is high while trst_n rises, as the TAP requires.
  task automatic tap_reset();
    logic tdo;
    tap_tms = 1'b1;
    trst_n = 1'b0;
    #50 trst_n = 1'b1;
    tap_cycle(1'b1, tdo);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Both link resets last five host cycles, over the minimum of four cycles
  // of the slower clock.
  localparam int RESET_NS = 80;

  task automatic pattern_reset();
    pat_rst_n = 1'b0;
    #(RESET_NS);
    @(negedge pat_clk) pat_rst_n = 1'b1;
  endtask

  task automatic host_reset();
    host_rst_n = 1'b0;
    #(RESET_NS);
    @(negedge host_clk) host_rst_n = 1'b1;
  endtask

  task automatic all_resets();
    fork
      pattern_reset();
      host_reset();
      tap_reset();
    join
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // Each run starts from X and applies one reset, with the other reset ports
  // inactive. Outputs are checked only where that reset decides them. The
  // run with all resets then applies each reset alone from a known state,
  // where every output is checked.
  string reset_name;

  initial begin
    if (!$value$plusargs("reset=%s", reset_name)) begin
      reset_name = "all";
    end
    #3;

    // Start state unknown, or the check proves nothing
    if (!$isunknown(pe_vector) || !$isunknown(tap_tdo)) begin
      $fatal(1, "xcheck: outputs known before any reset, registers did not start at X");
    end

    case (reset_name)
      "pat": begin
        pat_rst_n = 1'b0;
        #(RESET_NS / 2);
        check_host    = 1;
        check_pattern = 1;
        #(RESET_NS / 2);
        @(negedge pat_clk);
        check_host = 0;
        pat_rst_n  = 1'b1;
        #2000;
      end

      "host": begin
        host_rst_n = 1'b0;
        #(RESET_NS / 2);
        check_host = 1;
        #(RESET_NS / 2);
        @(negedge host_clk);
        check_host = 0;
        host_rst_n = 1'b1;
        #2000;
      end

      "tap": begin
        tap_reset();
        read_idcode();
      end

      "all": begin
        all_resets();
        repeat (3) @(posedge pat_clk);
        check_pattern = 1;
        check_host    = 1;
        read_idcode();
        #2000;

        pattern_reset();
        #2000;
        host_reset();
        #2000;
        tap_reset();
        read_idcode();
        all_resets();
        read_idcode();
        #2000;
      end

      default: $fatal(1, "xcheck: unknown reset %s", reset_name);
    endcase

    if (errors > 0) begin
      $error("xcheck: reset %s FAILED with %0d unknown outputs", reset_name, errors);
    end else begin
      $display("xcheck: PASSED after reset %s", reset_name);
    end
    $finish;
  end

endmodule
