// ============================================================================
// pseq_macro_probe.sv    SRAM input pins moving between clock edges
// ============================================================================

`timescale 1ns / 1ps

// ----------------------------------------------------------------------------
// One port of one macro
// ----------------------------------------------------------------------------

// At zero delay the macros and the registers take the same edge, so a write
// that an asynchronous clear cuts between two edges either happens whole at
// the next edge or not at all, and a read-back after it passes. What such a
// clear does show is a pin that moves between edges, which this probe fails
// in functional mode. Neither shows a setup or hold violation at the pins or
// the lead of the SRAM clock, which need the netlist with the macros' timing
// checks and delays.
module pseq_macro_probe #(
  parameter string KIND  = "bank",
  parameter string PORT  = "A",
  parameter int    ADDR  = 10,
  parameter int    WIDTH = 64
) (
  input logic             clk,
  input logic             men,
  input logic             wen,
  input logic             ren,
  input logic             dly,
  input logic [ADDR-1:0]  addr,
  input logic [WIDTH-1:0] din,
  input logic [WIDTH-1:0] bm,
  input logic             bist_clk,
  input logic             bist_en,
  input logic             bist_men,
  input logic             bist_wen,
  input logic             bist_ren,
  input logic [ADDR-1:0]  bist_addr,
  input logic [WIDTH-1:0] bist_din,
  input logic [WIDTH-1:0] bist_bm
);

  import pseq_bench_pkg::*;

  string   name;
  realtime clock_edge_ns = -1.0;
  realtime bist_edge_ns  = -1.0;

  initial begin
    name = $sformatf("%m");
    macro_port_kind[name]  = KIND;
    macro_write_open[name] = 1'b0;
  end

  always @(posedge clk) clock_edge_ns = $realtime;
  always @(posedge bist_clk) bist_edge_ns = $realtime;

  // Write cycles, for the reset sweeps
  always @(men, wen, bist_en)
    macro_write_open[name] = (men === 1'b1 && wen === 1'b1 && bist_en !== 1'b1);

  // ==========================================================================
  // Functional pins
  // ==========================================================================

  logic [3:0]       control;
  logic [3:0]       control_before;
  logic [ADDR-1:0]  addr_before;
  logic [WIDTH-1:0] din_before;
  logic [WIDTH-1:0] bm_before;

  assign control = {men, wen, ren, dly};

  always @(control, addr, din, bm) begin
    string moved;
    moved = "";
    if (control[3] !== control_before[3]) moved = {moved, " MEN"};
    if (control[2] !== control_before[2]) moved = {moved, " WEN"};
    if (control[1] !== control_before[1]) moved = {moved, " REN"};
    if (control[0] !== control_before[0]) moved = {moved, " DLY"};
    if (addr !== addr_before) moved = {moved, " ADDR"};
    if (din !== din_before) moved = {moved, " DIN"};
    if (bm !== bm_before) moved = {moved, " BM"};
    if (moved != "" && edge_rules_on && macro_rule_on && $realtime != clock_edge_ns) report(moved, clock_edge_ns);
    control_before = control;
    addr_before    = addr;
    din_before     = din;
    bm_before      = bm;
  end

  // ==========================================================================
  // BIST pins
  // ==========================================================================

  logic [3:0]       bist_control;
  logic [3:0]       bist_control_before;
  logic [ADDR-1:0]  bist_addr_before;
  logic [WIDTH-1:0] bist_din_before;
  logic [WIDTH-1:0] bist_bm_before;

  assign bist_control = {bist_en, bist_men, bist_wen, bist_ren};

  always @(bist_control, bist_addr, bist_din, bist_bm) begin
    string moved;
    moved = "";
    if (bist_control[3] !== bist_control_before[3]) moved = {moved, " BIST_EN"};
    if (bist_control[2] !== bist_control_before[2]) moved = {moved, " BIST_MEN"};
    if (bist_control[1] !== bist_control_before[1]) moved = {moved, " BIST_WEN"};
    if (bist_control[0] !== bist_control_before[0]) moved = {moved, " BIST_REN"};
    if (bist_addr !== bist_addr_before) moved = {moved, " BIST_ADDR"};
    if (bist_din !== bist_din_before) moved = {moved, " BIST_DIN"};
    if (bist_bm !== bist_bm_before) moved = {moved, " BIST_BM"};
    if (moved != "" && edge_rules_on && macro_rule_on && $realtime != bist_edge_ns) report(moved, bist_edge_ns);
    bist_control_before = bist_control;
    bist_addr_before    = bist_addr;
    bist_din_before     = bist_din;
    bist_bm_before      = bist_bm;
  end

  function automatic void report(string moved, realtime edge_ns);
    string line = $sformatf("%s port %s:%s moved %0.3f ns after the clock edge", name, PORT, moved,
                            $realtime - edge_ns);
    macro_edge_errors++;
    if (macro_step_moves == 0) macro_step_first = $sformatf("at %0.3f ns, %s", $realtime, line);
    macro_step_moves++;
    if (macro_edge_errors <= MACRO_EDGE_REPORTS)
      $display("%t ERROR %s (%s)", $realtime, line, edge_rules_step);
  endfunction

endmodule

// ----------------------------------------------------------------------------
// Every port of the three macro types
// ----------------------------------------------------------------------------

bind RM_IHPSG13_1P_1024x64_c2_bm_bist pseq_macro_probe #(
  .KIND ("bank"), .PORT ("A"), .ADDR (10), .WIDTH (64)
) u_edge_probe_a (
  .clk       (A_CLK),       .men       (A_MEN),      .wen       (A_WEN),      .ren      (A_REN),
  .dly       (A_DLY),       .addr      (A_ADDR),     .din       (A_DIN),      .bm       (A_BM),
  .bist_clk  (A_BIST_CLK),  .bist_en   (A_BIST_EN),  .bist_men  (A_BIST_MEN), .bist_wen (A_BIST_WEN),
  .bist_ren  (A_BIST_REN),  .bist_addr (A_BIST_ADDR), .bist_din (A_BIST_DIN), .bist_bm  (A_BIST_BM)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist pseq_macro_probe #(
  .KIND ("dictionary"), .PORT ("A"), .ADDR (8), .WIDTH (32)
) u_edge_probe_a (
  .clk       (A_CLK),       .men       (A_MEN),      .wen       (A_WEN),      .ren      (A_REN),
  .dly       (A_DLY),       .addr      (A_ADDR),     .din       (A_DIN),      .bm       (A_BM),
  .bist_clk  (A_BIST_CLK),  .bist_en   (A_BIST_EN),  .bist_men  (A_BIST_MEN), .bist_wen (A_BIST_WEN),
  .bist_ren  (A_BIST_REN),  .bist_addr (A_BIST_ADDR), .bist_din (A_BIST_DIN), .bist_bm  (A_BIST_BM)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist pseq_macro_probe #(
  .KIND ("log"), .PORT ("A"), .ADDR (9), .WIDTH (32)
) u_edge_probe_a (
  .clk       (A_CLK),       .men       (A_MEN),      .wen       (A_WEN),      .ren      (A_REN),
  .dly       (A_DLY),       .addr      (A_ADDR),     .din       (A_DIN),      .bm       (A_BM),
  .bist_clk  (A_BIST_CLK),  .bist_en   (A_BIST_EN),  .bist_men  (A_BIST_MEN), .bist_wen (A_BIST_WEN),
  .bist_ren  (A_BIST_REN),  .bist_addr (A_BIST_ADDR), .bist_din (A_BIST_DIN), .bist_bm  (A_BIST_BM)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist pseq_macro_probe #(
  .KIND ("log"), .PORT ("B"), .ADDR (9), .WIDTH (32)
) u_edge_probe_b (
  .clk       (B_CLK),       .men       (B_MEN),      .wen       (B_WEN),      .ren      (B_REN),
  .dly       (B_DLY),       .addr      (B_ADDR),     .din       (B_DIN),      .bm       (B_BM),
  .bist_clk  (B_BIST_CLK),  .bist_en   (B_BIST_EN),  .bist_men  (B_BIST_MEN), .bist_wen (B_BIST_WEN),
  .bist_ren  (B_BIST_REN),  .bist_addr (B_BIST_ADDR), .bist_din (B_BIST_DIN), .bist_bm  (B_BIST_BM)
);
