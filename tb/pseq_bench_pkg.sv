// ============================================================================
// pseq_bench_pkg.sv    Host packets and pin responses of the bench
// ============================================================================

`timescale 1ns / 1ps

package pseq_bench_pkg;

  // ==========================================================================
  // Host link encoding
  // ==========================================================================

  localparam logic [7:0] OP_NOP         = 8'h00;
  localparam logic [7:0] OP_WRITE_REG   = 8'h01;
  localparam logic [7:0] OP_READ_REG    = 8'h02;
  localparam logic [7:0] OP_LOAD_VECTOR = 8'h10;
  localparam logic [7:0] OP_LOAD_DICT   = 8'h11;
  localparam logic [7:0] OP_READ_LOG    = 8'h20;

  localparam logic [7:0] ST_OK          = 8'd0;
  localparam logic [7:0] ST_REJECTED    = 8'd1;
  localparam logic [7:0] ST_BAD_OPCODE  = 8'd2;
  localparam logic [7:0] ST_BAD_ADDRESS = 8'd3;
  localparam logic [7:0] ST_ABORTED     = 8'd4;

  localparam logic [63:0] PAD_WORD      = 64'hDEAD_DEAD_DEAD_DEAD;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0] REG_ID         = 8'h00;
  localparam logic [7:0] REG_START      = 8'h01;
  localparam logic [7:0] REG_STOP       = 8'h02;
  localparam logic [7:0] REG_ARM        = 8'h03;
  localparam logic [7:0] REG_DISARM     = 8'h04;
  localparam logic [7:0] REG_ROUND_TRIP = 8'h05;
  localparam logic [7:0] REG_CLEAR      = 8'h06;
  localparam logic [7:0] REG_STATUS     = 8'h08;
  localparam logic [7:0] REG_VECTORS    = 8'h09;
  localparam logic [7:0] REG_STALLS     = 8'h0A;
  localparam logic [7:0] REG_LOG_STATUS = 8'h0B;
  localparam logic [7:0] REG_PARAMS     = 8'h0C;
  localparam logic [7:0] REG_FAIL_COUNT = 8'h10;

  localparam logic [63:0] ID_VALUE      = 64'h5053_4551_0001_0000;

  localparam int STATUS_RUNNING    = 0;
  localparam int STATUS_ENDED      = 8;
  localparam int STATUS_STOPPED    = 9;
  localparam int STATUS_UNDERRUN   = 10;
  localparam int STATUS_FORMAT     = 11;
  localparam int STATUS_BIST_BUSY  = 12;

  // ==========================================================================
  // TAP encoding
  // ==========================================================================

  localparam logic [3:0]  IR_IDCODE    = 4'b0001;
  localparam logic [3:0]  IR_SCAN_MODE = 4'b0100;
  localparam logic [3:0]  IR_MBIST     = 4'b1000;
  localparam logic [3:0]  IR_BYPASS    = 4'b1111;
  localparam logic [3:0]  IR_CAPTURE   = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h10A5_E001;

  // ==========================================================================
  // Packet helpers
  // ==========================================================================

  function automatic logic [63:0] request_header(logic [7:0] opcode, logic [7:0] tag,
                                                 logic [15:0] count, logic [31:0] address);
    return {opcode, tag, count, address};
  endfunction

  class host_response;
    logic [7:0]  opcode;
    logic [7:0]  tag;
    int          count;
    logic [7:0]  status;
    logic [63:0] data[$];
    bit          padded;
    bit          dropped;
  endclass

  // ==========================================================================
  // Pin electronics
  // ==========================================================================

  function automatic logic [63:0] compare_enables(logic [255:0] vector);
    logic [63:0] enables;
    for (int p = 0; p < 64; p++) enables[p] = vector[4*p+2];
    return enables;
  endfunction

  // A passing pin reports only the threshold its expect level asks for, so a
  // compare that looks at the wrong bit fails. An injected pin reports
  // neither, which fails at both levels. Masked pins get the noise bits.
  function automatic logic [127:0] pin_response(logic [255:0] vector, logic [63:0] inject,
                                                logic [127:0] noise);
    logic [127:0] response;
    for (int p = 0; p < 64; p++) begin
      if (!vector[4*p+2])
        response[2*p +: 2] = noise[2*p +: 2];
      else if (inject[p])
        response[2*p +: 2] = 2'b00;
      else if (vector[4*p+3])
        response[2*p +: 2] = 2'b01;
      else
        response[2*p +: 2] = 2'b10;
    end
    return response;
  endfunction

  function automatic logic [63:0] expected_fails(logic [255:0] vector, logic [63:0] inject);
    return compare_enables(vector) & inject;
  endfunction

  // Toggle of pin p flips drive and expect level
  function automatic logic [31:0] invert_levels(logic [31:0] group_state);
    return group_state ^ 32'hAAAA_AAAA;
  endfunction

  // ==========================================================================
  // Edge rules
  // ==========================================================================

  // Judged in functional mode only, from the end of the first reset. The
  // probes of the SRAM ports enter themselves under their instance names,
  // and their rule is judged only in a run given +macro_probes.
  bit    edge_rules_on      = 1'b0;
  bit    macro_rule_on      = 1'b0;
  string edge_rules_step    = "";
  int    macro_edge_errors  = 0;
  int    macro_step_moves   = 0;
  string macro_step_first   = "";
  string macro_port_kind[string];
  bit    macro_write_open[string];

  localparam int MACRO_PORTS        = 18;
  localparam int MACRO_EDGE_REPORTS = 12;

  function automatic bit macro_write_now(string kind);
    foreach (macro_port_kind[name])
      if (macro_port_kind[name] == kind && macro_write_open[name]) return 1'b1;
    return 1'b0;
  endfunction

endpackage
