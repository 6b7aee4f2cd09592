// ============================================================================
// reset_release_check.v    Release rules of a synchronized reset
// ============================================================================

// These modules are plain Verilog, because the SystemVerilog frontend has no
// global clock. Their registers take a new value at every solver step, and
// clk is a signal sampled at those steps. No edge is counted in the first
// step, which has no step before it.

// ----------------------------------------------------------------------------
// Rules on the synchronized reset
// ----------------------------------------------------------------------------

// held_edges counts the rising clk edges, up to 2, that found rst_n low in
// the step before them since it last fell, and asserted marks the step in
// which it falls. The synchronizer proof asserts the rules and the
// equivalence proof takes them as assumptions.
module reset_release_check (
  input        clk,
  input        rst_n,
  output [1:0] held_edges,
  output       asserted
);

  reg       clk_last     = 1'b1;
  reg       rst_n_last   = 1'b0;
  reg [1:0] edges_before = 2'd0;

  wire rising = clk && !clk_last;
  wire counted = rising && !rst_n_last && !edges_before[1];

  assign held_edges = edges_before + {1'b0, counted};
  assign asserted   = rst_n_last && !rst_n;

  always @($global_clock) begin
    clk_last     <= clk;
    rst_n_last   <= rst_n;
    edges_before <= rst_n ? 2'd0 : held_edges;
  end

  always @* begin
    if (rst_n && !rst_n_last) begin
      release_on_edge:   assert (rising);
      release_after_two: assert (held_edges >= 2'd2);
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Edges since the port reset was released
// ----------------------------------------------------------------------------

// released_edges counts the rising clk edges, up to 2, that found rst_n high
// in the step before them since it was last low. A flop of the solver's
// model takes an edge only when its reset was already released in the step
// before, so an edge in the step of the release is not counted.
module reset_release_count (
  input        clk,
  input        rst_n,
  output [1:0] released_edges
);

  reg       clk_last     = 1'b1;
  reg       rst_n_last   = 1'b0;
  reg [1:0] edges_before = 2'd0;

  wire rising = clk && !clk_last;
  wire counted = rising && rst_n_last && !edges_before[1];

  assign released_edges = rst_n ? edges_before + {1'b0, counted} : 2'd0;

  always @($global_clock) begin
    clk_last     <= clk;
    rst_n_last   <= rst_n;
    edges_before <= released_edges;
  end

endmodule

// ----------------------------------------------------------------------------
// First solver step
// ----------------------------------------------------------------------------

module first_step_flag (
  output reg first_step = 1'b1
);

  always @($global_clock) begin
    first_step <= 1'b0;
  end

endmodule

// ----------------------------------------------------------------------------
// Changes only on rising edges
// ----------------------------------------------------------------------------

// A change of signal in any step but the first must fall in a step in which
// clk rises, which is where the solver's model updates a flop.
module edge_change_check (
  input clk,
  input signal
);

  reg clk_last    = 1'b1;
  reg signal_last = 1'b0;
  reg first       = 1'b1;

  wire rising = clk && !clk_last;

  always @($global_clock) begin
    clk_last    <= clk;
    signal_last <= signal;
    first       <= 1'b0;
  end

  always @* begin
    if (!first && signal != signal_last) begin
      change_on_edge: assert (rising);
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Rising edges since the first step
// ----------------------------------------------------------------------------

// count saturates at 4, and edge_now marks the step of an edge, in which
// count already includes it
module edge_count (
  input        clk,
  output [2:0] count,
  output       edge_now
);

  reg       clk_last     = 1'b1;
  reg [2:0] edges_before = 3'd0;

  assign edge_now = clk && !clk_last;
  assign count    = (edge_now && edges_before != 3'd4) ? edges_before + 3'd1 : edges_before;

  always @($global_clock) begin
    clk_last     <= clk;
    edges_before <= count;
  end

endmodule
