// ============================================================================
// sram_hold_probe.sv    Enable pins of every SRAM port, sampled each cycle
// ============================================================================

`timescale 1ns/1ps

package sram_hold_pkg;

  // check_on marks the cycles to be judged, report_on prints the pins
  // found high in them
  bit check_on;
  bit report_on;

  // Kept for each port probe, under its instance name
  int edges [string];
  int busy_cycles [string];
  int pin_cycles [string][7];

  // First samples printed, high and unknown counted apart, so that an
  // unknown start does not hide the first pins that are high
  int reports_high;
  int reports_unknown;
  int report_limit = 8;

  localparam int PORTS = 18;

  function automatic void clear();
    edges.delete();
    busy_cycles.delete();
    pin_cycles.delete();
    reports_high    = 0;
    reports_unknown = 0;
  endfunction

  // Every one of the 18 ports must have been sampled on each of the cycles,
  // and must be idle on all of them. With expect_busy set, each port must
  // instead have had both its functional and its BIST MEN high at least
  // once. Returns the number of ports that break the rule.
  function automatic int summary(string what, int cycles, bit expect_busy);
    int faults = 0;
    $display("%s: %0d ports sampled on %0d cycles", what, edges.num(), cycles);
    $display("  cycles   busy    MEN    WEN    REN BIST_EN BIST_MEN BIST_WEN BIST_REN  port");
    foreach (edges[name]) begin
      $display("  %6d %6d %6d %6d %6d %7d %8d %8d %8d  %s", edges[name], busy_cycles[name],
               pin_cycles[name][0], pin_cycles[name][1], pin_cycles[name][2], pin_cycles[name][3],
               pin_cycles[name][4], pin_cycles[name][5], pin_cycles[name][6], name);
      if (edges[name] != cycles) faults++;
      else if (expect_busy && (pin_cycles[name][0] == 0 || pin_cycles[name][4] == 0)) faults++;
      else if (!expect_busy && busy_cycles[name] != 0) faults++;
    end
    if (edges.num() != PORTS) begin
      $display("%s: %0d ports sampled, expected %0d", what, edges.num(), PORTS);
      faults++;
    end
    return faults;
  endfunction

endpackage

// ----------------------------------------------------------------------------
// One port of one macro
// ----------------------------------------------------------------------------

// The pins are taken as they stood just before the clock edge, which is
// what the macro samples. An unknown pin counts as high.
module sram_enable_probe #(
  parameter string PORT = "A"
) (
  input logic       clk,
  input logic [6:0] pins
);

  import sram_hold_pkg::*;

  localparam string PIN_NAMES [7] = '{"MEN", "WEN", "REN", "BIST_EN", "BIST_MEN", "BIST_WEN", "BIST_REN"};

  string name;
  logic [6:0] before_edge;

  initial begin
    name = $sformatf("%m");
  end

  always @(posedge clk) begin
    before_edge = $sampled(pins);
    if (check_on) begin
      if (!edges.exists(name)) begin
        edges[name]       = 0;
        busy_cycles[name] = 0;
        for (int pin = 0; pin < 7; pin++) pin_cycles[name][pin] = 0;
      end
      edges[name]++;
      if (before_edge !== 7'b0) busy_cycles[name]++;
      for (int pin = 0; pin < 7; pin++) begin
        if (before_edge[pin] !== 1'b0) begin
          pin_cycles[name][pin]++;
          if (report_on && before_edge[pin] === 1'b1 && reports_high < report_limit) begin
            $display("sram probe: %s %s_%s is 1 at %0.1f ns", name, PORT, PIN_NAMES[pin], $realtime);
            reports_high++;
          end
          if (report_on && before_edge[pin] !== 1'b1 && reports_unknown < report_limit) begin
            $display("sram probe: %s %s_%s is %b at %0.1f ns", name, PORT, PIN_NAMES[pin], before_edge[pin],
                     $realtime);
            reports_unknown++;
          end
        end
      end
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Every port of the three macro types
// ----------------------------------------------------------------------------

// Pin order: MEN, WEN, REN, BIST_EN, BIST_MEN, BIST_WEN, BIST_REN
bind RM_IHPSG13_1P_1024x64_c2_bm_bist sram_enable_probe #(.PORT("A")) u_hold_probe_a (
  .clk  (A_CLK),
  .pins ({A_BIST_REN, A_BIST_WEN, A_BIST_MEN, A_BIST_EN, A_REN, A_WEN, A_MEN})
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_enable_probe #(.PORT("A")) u_hold_probe_a (
  .clk  (A_CLK),
  .pins ({A_BIST_REN, A_BIST_WEN, A_BIST_MEN, A_BIST_EN, A_REN, A_WEN, A_MEN})
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist sram_enable_probe #(.PORT("A")) u_hold_probe_a (
  .clk  (A_CLK),
  .pins ({A_BIST_REN, A_BIST_WEN, A_BIST_MEN, A_BIST_EN, A_REN, A_WEN, A_MEN})
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist sram_enable_probe #(.PORT("B")) u_hold_probe_b (
  .clk  (B_CLK),
  .pins ({B_BIST_REN, B_BIST_WEN, B_BIST_MEN, B_BIST_EN, B_REN, B_WEN, B_MEN})
);
