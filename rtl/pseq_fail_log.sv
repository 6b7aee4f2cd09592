// ============================================================================
// pseq_fail_log.sv    Fail record FIFO over three two-port macros
// ============================================================================

module pseq_fail_log (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sram_hold,
  input  logic        scan_en,

  input  logic        fail_valid,
  input  logic [63:0] fail_mask,
  input  logic [31:0] fail_vector,
  input  logic        clear_log,

  output logic [9:0]  log_count,
  output logic [31:0] log_overflow,
  input  logic        log_rd_req,
  output logic        log_rd_valid,
  output logic [95:0] log_rd_data,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  output logic [95:0] bist_dout
);

  // --------------------------------------------------------------------------
  // Record register
  // --------------------------------------------------------------------------

  // The record is registered beside the macros, because the compare sits at
  // the far south edge.
  logic        record_valid;
  logic [95:0] record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= fail_valid;
    end
  end

  logic record_clk;

  pseq_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (fail_valid),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (fail_valid) begin
      record <= {fail_mask, fail_vector};
    end
  end

  // --------------------------------------------------------------------------
  // Pointers and count
  // --------------------------------------------------------------------------

  logic [8:0] write_ptr;
  logic [8:0] read_ptr;
  logic       log_full;
  logic       log_empty;
  logic       write_fire;
  logic       read_fire;
  logic       record_drop;

  // A full log drops the record even when a read frees an entry in the same
  // cycle, so the two ports never meet on one entry. A request while the log
  // is empty is ignored and gives no log_rd_valid.
  assign log_full    = log_count[9];
  assign log_empty   = (log_count == 10'd0);
  assign write_fire  = record_valid && !log_full;
  assign record_drop = record_valid && log_full;
  assign read_fire   = log_rd_req && !log_empty;

  // BIST overwrites the macros, so it empties the log as a clear does.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 9'd0;
      read_ptr  <= 9'd0;
      log_count <= 10'd0;
    end else if (clear_log || bist_en) begin
      write_ptr <= 9'd0;
      read_ptr  <= 9'd0;
      log_count <= 10'd0;
    end else begin
      if (write_fire) begin
        write_ptr <= write_ptr + 9'd1;
      end
      if (read_fire) begin
        read_ptr <= read_ptr + 9'd1;
      end
      if (write_fire && !read_fire) begin
        log_count <= log_count + 10'd1;
      end else if (read_fire && !write_fire) begin
        log_count <= log_count - 10'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Overflow count
  // --------------------------------------------------------------------------

  logic overflow_clk;

  pseq_clock_gate u_overflow_gate (
    .clk       (clk),
    .enable    (clear_log || record_drop),
    .scan_en   (scan_en),
    .gated_clk (overflow_clk)
  );

  always_ff @(posedge overflow_clk or negedge rst_n) begin
    if (!rst_n) begin
      log_overflow <= 32'd0;
    end else if (clear_log) begin
      log_overflow <= 32'd0;
    end else if (record_drop && (log_overflow != 32'hFFFF_FFFF)) begin
      log_overflow <= log_overflow + 32'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  logic [31:0] read_dout         [3];
  logic [31:0] unused_write_dout [3];

  genvar slice;
  generate
    for (slice = 0; slice < 3; slice++) begin : g_slice
      pseq_sram_2p_512x32 u_sram (
        .clk         (clk),
        .sram_hold   (sram_hold),
        .a_men       (write_fire),
        .a_wen       (write_fire),
        .a_ren       (1'b0),
        .a_addr      (write_ptr),
        .a_din       (record[32*slice +: 32]),
        .a_dout      (unused_write_dout[slice]),
        .b_men       (read_fire),
        .b_wen       (1'b0),
        .b_ren       (read_fire),
        .b_addr      (read_ptr),
        .b_din       (32'd0),
        .b_dout      (read_dout[slice]),
        .a_bist_en   (bist_en),
        .a_bist_men  (bist_men && bist_wen),
        .a_bist_wen  (bist_wen),
        .a_bist_ren  (1'b0),
        .a_bist_addr (bist_addr),
        .a_bist_din  ({32{bist_data}}),
        .b_bist_en   (bist_en),
        .b_bist_men  (bist_men && bist_ren),
        .b_bist_wen  (1'b0),
        .b_bist_ren  (bist_ren),
        .b_bist_addr (bist_addr),
        .b_bist_din  (32'd0)
      );
    end
  endgenerate

  // BIST compares the read-data capture register below, one cycle after
  // DOUT, as it compares the banks' capture registers.
  assign bist_dout = log_rd_data;

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // Data leaves two cycles after log_rd_req. The capture has no enable or
  // reset, so nothing sits between DOUT and the flop, and DOUT holds between
  // reads. BIST reads the same capture.
  logic read_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      log_rd_valid <= 1'b0;
    end else begin
      read_pending <= read_fire;
      log_rd_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    log_rd_data <= {read_dout[2], read_dout[1], read_dout[0]};
  end

endmodule
