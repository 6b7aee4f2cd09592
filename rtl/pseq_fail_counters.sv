// ============================================================================
// pseq_fail_counters.sv    Saturating fail counter for every pin
// ============================================================================

module pseq_fail_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] fail_pins,
  input  logic        clear_counters,

  input  logic [3:0]  cnt_sel,
  output logic [63:0] cnt_word
);

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic [15:0] fail_count [64];

  genvar pin;
  generate
    for (pin = 0; pin < 64; pin++) begin : g_pin
      logic counter_clk;

      pseq_clock_gate u_counter_gate (
        .clk       (clk),
        .enable    (clear_counters || fail_pins[pin]),
        .scan_en   (scan_en),
        .gated_clk (counter_clk)
      );

      // A clear wins over a fail in the same cycle.
      always_ff @(posedge counter_clk or negedge rst_n) begin
        if (!rst_n) begin
          fail_count[pin] <= 16'd0;
        end else if (clear_counters) begin
          fail_count[pin] <= 16'd0;
        end else if (fail_pins[pin] && (fail_count[pin] != 16'hFFFF)) begin
          fail_count[pin] <= fail_count[pin] + 16'd1;
        end
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Read select
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_word <= '0;
    end else begin
      cnt_word <= {fail_count[{cnt_sel, 2'd3}],
                   fail_count[{cnt_sel, 2'd2}],
                   fail_count[{cnt_sel, 2'd1}],
                   fail_count[{cnt_sel, 2'd0}]};
    end
  end

endmodule
