// ============================================================================
// pseq_host_engine.sv    Host packet decode, registers and responses
// ============================================================================

module pseq_host_engine #(
  parameter int EXPECT_DEPTH = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        memory_rst_n,
  input  logic        scan_en,

  input  logic        rx_valid,
  input  logic [63:0] rx_data,
  input  logic        rx_header,
  output logic        rx_ready,
  output logic        tx_valid,
  output logic [63:0] tx_data,
  input  logic        tx_ready,
  input  logic        link_flush,

  output logic        vm_wr_valid,
  output logic [11:0] vm_wr_addr,
  output logic [63:0] vm_wr_data,
  input  logic [3:0]  armed,
  output logic [3:0]  arm_set,
  output logic [3:0]  arm_clear,

  output logic        dict_wr_valid,
  output logic [2:0]  dict_wr_group,
  output logic [7:0]  dict_wr_index,
  output logic [31:0] dict_wr_data,

  output logic        start,
  output logic [11:0] start_addr,
  output logic        stop,
  input  logic        running,
  input  logic        ended,
  input  logic        stopped,
  input  logic        underrun,
  input  logic        format_error,
  input  logic [31:0] vector_count,
  input  logic [31:0] stall_count,

  output logic [3:0]  round_trip,
  output logic        clear_counters,
  output logic        clear_log,
  output logic [3:0]  cnt_sel,
  input  logic [63:0] cnt_word,
  input  logic [9:0]  log_count,
  input  logic [31:0] log_overflow,
  output logic        log_rd_req,
  input  logic        log_rd_valid,
  input  logic [95:0] log_rd_data,

  output logic        host_mem_busy,
  input  logic        bist_busy
);

  // ---------------------------------------------------------------------------
  // Codes
  // ---------------------------------------------------------------------------

  localparam logic [7:0]  OP_NOP         = 8'h00;
  localparam logic [7:0]  OP_WRITE_REG   = 8'h01;
  localparam logic [7:0]  OP_READ_REG    = 8'h02;
  localparam logic [7:0]  OP_LOAD_VECTOR = 8'h10;
  localparam logic [7:0]  OP_LOAD_DICT   = 8'h11;
  localparam logic [7:0]  OP_READ_LOG    = 8'h20;

  localparam logic [7:0]  STATUS_OK          = 8'd0;
  localparam logic [7:0]  STATUS_REJECTED    = 8'd1;
  localparam logic [7:0]  STATUS_BAD_OPCODE  = 8'd2;
  localparam logic [7:0]  STATUS_BAD_ADDRESS = 8'd3;

  localparam logic [7:0]  REG_ID         = 8'h00;
  localparam logic [7:0]  REG_START      = 8'h01;
  localparam logic [7:0]  REG_STOP       = 8'h02;
  localparam logic [7:0]  REG_ARM        = 8'h03;
  localparam logic [7:0]  REG_DISARM     = 8'h04;
  localparam logic [7:0]  REG_ROUND_TRIP = 8'h05;
  localparam logic [7:0]  REG_CLEAR      = 8'h06;
  localparam logic [7:0]  REG_STATUS     = 8'h08;
  localparam logic [7:0]  REG_VECTORS    = 8'h09;
  localparam logic [7:0]  REG_STALLS     = 8'h0A;
  localparam logic [7:0]  REG_LOG_STATUS = 8'h0B;
  localparam logic [7:0]  REG_PARAMS     = 8'h0C;

  localparam logic [63:0] ID_VALUE       = 64'h5053_4551_0001_0000;
  localparam logic [3:0]  DEPTH_VALUE    = 4'(EXPECT_DEPTH);

  typedef enum logic [1:0] {
    PACKET_WRITE_REG,
    PACKET_LOAD_VECTOR,
    PACKET_LOAD_DICT
  } packet_kind_t;

  typedef enum logic [1:0] {
    RESPONSE_HEADER,
    RESPONSE_REGISTER,
    RESPONSE_LOG
  } response_kind_t;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic        in_valid;
  logic        in_header;
  logic [63:0] in_data;
  logic        in_take;

  assign rx_ready = !link_flush & (!in_valid | in_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid  <= 1'b0;
      in_header <= 1'b0;
      in_data   <= 64'd0;
    end else if (link_flush) begin
      in_valid  <= 1'b0;
    end else if (rx_ready) begin
      in_valid  <= rx_valid;
      in_header <= rx_header;
      in_data   <= rx_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  logic [7:0]     in_opcode;
  logic [7:0]     in_tag;
  logic [15:0]    in_count;
  logic [7:0]     in_register;

  logic           packet_active;
  packet_kind_t   packet_kind;
  logic [7:0]     packet_tag;
  logic [15:0]    packet_remaining;
  logic [11:0]    packet_address;
  logic [2:0]     packet_group;
  logic           packet_rejected;
  logic [7:0]     packet_register;

  logic           header_word;
  logic           data_word;
  logic           packet_last;
  logic           opens_packet;
  logic           needs_slot;
  logic           slot_free;
  logic           fill;

  assign in_opcode   = in_data[63:56];
  assign in_tag      = in_data[55:48];
  assign in_count    = in_data[47:32];
  assign in_register = in_data[7:0];

  assign header_word = in_valid & in_header;
  assign data_word   = in_valid & !in_header & packet_active;
  assign packet_last = (packet_remaining == 16'd1);

  always_comb begin
    opens_packet = 1'b0;
    case (in_opcode)
      OP_WRITE_REG:   opens_packet = 1'b1;
      OP_LOAD_VECTOR: opens_packet = (in_count != 16'd0);
      OP_LOAD_DICT:   opens_packet = (in_count != 16'd0);
      default:        opens_packet = 1'b0;
    endcase
  end

  // The last vectors of a pattern leave on pe_vector up to three cycles after
  // the player stops and are compared ROUND_TRIP + 1 cycles later. START
  // restarts the vector numbers and ROUND_TRIP moves the aligner's read
  // pointer, so both wait here for EXPECT_DEPTH + 6 cycles after the last
  // running cycle, which covers that drain at the deepest round trip.
  localparam int         DRAIN_CYCLES = EXPECT_DEPTH + 6;
  localparam logic [4:0] DRAIN_START  = 5'(DRAIN_CYCLES);

  logic [4:0] drain_count;
  logic       drain_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= 5'd0;
    end else if (running) begin
      drain_count <= DRAIN_START;
    end else if (drain_count != 5'd0) begin
      drain_count <= drain_count - 5'd1;
    end
  end

  assign drain_hold = data_word & (packet_kind == PACKET_WRITE_REG) & !running & (drain_count != 5'd0) &
                      ((packet_register == REG_START) | (packet_register == REG_ROUND_TRIP));

  // A response is needed for every header that carries no data and for the
  // last data word of a packet. Other words go through without the slot.
  assign needs_slot = (header_word & !opens_packet) | (data_word & packet_last);
  assign in_take    = in_valid & (!needs_slot | slot_free) & !drain_hold;
  assign fill       = in_take & needs_slot;

  // ---------------------------------------------------------------------------
  // Register writes
  // ---------------------------------------------------------------------------

  logic       start_rejected;
  logic       round_trip_valid;
  logic [7:0] write_status;

  assign start_rejected   = running | bist_busy | !armed[in_data[11:10]];
  assign round_trip_valid = (in_data[3:0] != 4'd0) & (in_data[3:0] <= DEPTH_VALUE) & !running;

  always_comb begin
    case (packet_register)
      REG_START:      write_status = start_rejected ? STATUS_REJECTED : STATUS_OK;
      REG_STOP:       write_status = STATUS_OK;
      REG_ARM:        write_status = STATUS_OK;
      REG_DISARM:     write_status = running ? STATUS_REJECTED : STATUS_OK;
      REG_ROUND_TRIP: write_status = round_trip_valid ? STATUS_OK : STATUS_REJECTED;
      REG_CLEAR:      write_status = STATUS_OK;
      default:        write_status = STATUS_BAD_ADDRESS;
    endcase
  end

  logic write_execute;

  assign write_execute = fill & data_word & (packet_kind == PACKET_WRITE_REG) & (write_status == STATUS_OK);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start          <= 1'b0;
      start_addr     <= 12'd0;
      stop           <= 1'b0;
      arm_set        <= 4'd0;
      arm_clear      <= 4'd0;
      clear_counters <= 1'b0;
      clear_log      <= 1'b0;
      round_trip     <= 4'd4;
    end else begin
      start          <= write_execute & (packet_register == REG_START);
      stop           <= write_execute & (packet_register == REG_STOP);
      arm_set        <= (write_execute & (packet_register == REG_ARM)) ? in_data[3:0] : 4'd0;
      arm_clear      <= (write_execute & (packet_register == REG_DISARM)) ? in_data[3:0] : 4'd0;
      clear_counters <= write_execute & (packet_register == REG_CLEAR) & in_data[0];
      clear_log      <= write_execute & (packet_register == REG_CLEAR) & in_data[1];
      if (write_execute && packet_register == REG_START)
        start_addr <= in_data[11:0];
      if (write_execute && packet_register == REG_ROUND_TRIP)
        round_trip <= in_data[3:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Memory loads
  // ---------------------------------------------------------------------------

  logic vector_word;
  logic dict_word;
  logic vector_drop;
  logic dict_drop;
  logic word_dropped;

  assign vector_word  = in_take & data_word & (packet_kind == PACKET_LOAD_VECTOR);
  assign dict_word    = in_take & data_word & (packet_kind == PACKET_LOAD_DICT);
  assign vector_drop  = armed[packet_address[11:10]] | bist_busy;
  assign dict_drop    = running | bist_busy;
  assign word_dropped = (vector_word & vector_drop) | (dict_word & dict_drop);

  // The write enables reach the macros, so their reset is asserted on a
  // clock edge too, never inside the macros' clock window.
  always_ff @(posedge clk or negedge memory_rst_n) begin
    if (!memory_rst_n) begin
      vm_wr_valid   <= 1'b0;
      dict_wr_valid <= 1'b0;
    end else begin
      vm_wr_valid   <= vector_word & !vector_drop;
      dict_wr_valid <= dict_word & !dict_drop;
    end
  end

  logic vector_clk;
  logic dict_clk;

  pseq_clock_gate u_vector_gate (
    .clk       (clk),
    .enable    (vector_word),
    .scan_en   (scan_en),
    .gated_clk (vector_clk)
  );

  pseq_clock_gate u_dict_gate (
    .clk       (clk),
    .enable    (dict_word),
    .scan_en   (scan_en),
    .gated_clk (dict_clk)
  );

  // Address and data have no reset, so a reset never moves them under an
  // enabled write
  always_ff @(posedge vector_clk) begin
    if (vector_word) begin
      vm_wr_addr <= packet_address;
      vm_wr_data <= in_data;
    end
  end

  always_ff @(posedge dict_clk) begin
    if (dict_word) begin
      dict_wr_group <= packet_group;
      dict_wr_index <= packet_address[7:0];
      dict_wr_data  <= in_data[31:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Packet state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_active    <= 1'b0;
      packet_kind      <= PACKET_WRITE_REG;
      packet_tag       <= 8'd0;
      packet_remaining <= 16'd0;
      packet_address   <= 12'd0;
      packet_group     <= 3'd0;
      packet_rejected  <= 1'b0;
      packet_register  <= 8'd0;
    end else if (link_flush) begin
      packet_active    <= 1'b0;
    end else if (in_take && header_word) begin
      packet_active    <= opens_packet;
      packet_tag       <= in_tag;
      packet_remaining <= (in_opcode == OP_WRITE_REG) ? 16'd1 : in_count;
      packet_group     <= in_data[10:8];
      packet_rejected  <= 1'b0;
      packet_register  <= in_register;
      if (in_opcode == OP_LOAD_DICT)
        packet_address <= {4'd0, in_data[7:0]};
      else
        packet_address <= in_data[11:0];
      if (in_opcode == OP_LOAD_VECTOR)
        packet_kind <= PACKET_LOAD_VECTOR;
      else if (in_opcode == OP_LOAD_DICT)
        packet_kind <= PACKET_LOAD_DICT;
      else
        packet_kind <= PACKET_WRITE_REG;
    end else if (in_take && data_word) begin
      packet_active    <= !packet_last;
      packet_remaining <= packet_remaining - 16'd1;
      packet_rejected  <= packet_rejected | word_dropped;
      if (packet_kind == PACKET_LOAD_DICT)
        packet_address[7:0] <= packet_address[7:0] + 8'd1;
      else
        packet_address <= packet_address + 12'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Response header
  // ---------------------------------------------------------------------------

  logic [9:0]  log_records;
  logic [7:0]  fill_opcode;
  logic [7:0]  fill_tag;
  logic [15:0] fill_count;
  logic [7:0]  fill_status;
  logic        register_readable;
  response_kind_t fill_kind;

  assign log_records = ({6'd0, log_count} < in_count) ? log_count : in_count[9:0];

  always_comb begin
    case (in_register)
      REG_ID,
      REG_ROUND_TRIP,
      REG_STATUS,
      REG_VECTORS,
      REG_STALLS,
      REG_LOG_STATUS,
      REG_PARAMS:     register_readable = 1'b1;
      default:        register_readable = (in_register[7:4] == 4'h1);
    endcase
  end

  always_comb begin
    fill_tag    = in_tag;
    fill_opcode = in_opcode;
    fill_count  = 16'd0;
    fill_status = STATUS_OK;
    fill_kind   = RESPONSE_HEADER;
    if (data_word) begin
      fill_tag = packet_tag;
      case (packet_kind)
        PACKET_WRITE_REG: begin
          fill_opcode = OP_WRITE_REG;
          fill_status = write_status;
        end
        PACKET_LOAD_VECTOR: begin
          fill_opcode = OP_LOAD_VECTOR;
          fill_status = (packet_rejected | word_dropped) ? STATUS_REJECTED : STATUS_OK;
        end
        default: begin
          fill_opcode = OP_LOAD_DICT;
          fill_status = (packet_rejected | word_dropped) ? STATUS_REJECTED : STATUS_OK;
        end
      endcase
    end else begin
      case (in_opcode)
        OP_NOP,
        OP_LOAD_VECTOR,
        OP_LOAD_DICT: begin
          fill_status = STATUS_OK;
        end
        OP_READ_REG: begin
          fill_count  = 16'd1;
          fill_status = register_readable ? STATUS_OK : STATUS_BAD_ADDRESS;
          fill_kind   = RESPONSE_REGISTER;
        end
        OP_READ_LOG: begin
          if (bist_busy) begin
            fill_status = STATUS_REJECTED;
          end else begin
            fill_count  = {5'd0, log_records, 1'b0};
            fill_kind   = RESPONSE_LOG;
          end
        end
        default: begin
          fill_status = STATUS_BAD_OPCODE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Response slot
  // ---------------------------------------------------------------------------

  logic           response_busy;
  logic [63:0]    response_header;
  logic           header_sent;
  response_kind_t response_kind;
  logic           response_finish;
  logic           tx_push;

  logic [1:0]     read_pipe;
  logic [7:0]     read_register;
  logic [63:0]    read_data;
  logic           read_data_valid;

  logic [9:0]     log_left;
  logic           log_pending;
  logic           log_stale;
  logic [95:0]    record;
  logic           record_valid;
  logic           record_upper;
  logic           log_issue;
  logic           record_done;

  assign tx_push     = tx_valid & tx_ready;
  assign record_done = tx_push & header_sent & (response_kind == RESPONSE_LOG) & record_upper;
  assign slot_free   = !response_busy | response_finish;

  always_comb begin
    tx_valid = 1'b0;
    tx_data  = response_header;
    if (response_busy) begin
      if (!header_sent) begin
        tx_valid = 1'b1;
      end else if (response_kind == RESPONSE_REGISTER) begin
        tx_valid = read_data_valid;
        tx_data  = read_data;
      end else if (response_kind == RESPONSE_LOG) begin
        tx_valid = record_valid;
        tx_data  = record_upper ? record[95:32] : {32'd0, record[31:0]};
      end
    end
  end

  always_comb begin
    response_finish = 1'b0;
    if (tx_push) begin
      case (response_kind)
        RESPONSE_REGISTER: response_finish = header_sent;
        RESPONSE_LOG:      response_finish = (!header_sent & (response_header[47:32] == 16'd0)) | (record_done & (log_left == 10'd0) & !log_pending);
        default:           response_finish = 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_busy <= 1'b0;
      header_sent   <= 1'b0;
    end else if (link_flush) begin
      response_busy <= 1'b0;
    end else if (fill) begin
      response_busy <= 1'b1;
      header_sent   <= 1'b0;
    end else if (response_finish) begin
      response_busy <= 1'b0;
    end else if (tx_push) begin
      header_sent   <= 1'b1;
    end
  end

  logic response_clk;

  pseq_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (fill),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_header <= 64'd0;
      response_kind   <= RESPONSE_HEADER;
    end else if (fill && !link_flush) begin
      response_header <= {fill_opcode, fill_tag, fill_count, 24'd0, fill_status};
      response_kind   <= fill_kind;
    end
  end

  // ---------------------------------------------------------------------------
  // Memory access flag
  // ---------------------------------------------------------------------------

  // A fail-log read counts as a memory access from the moment its header
  // waits in the input register. BIST clears the log, so a read that it cut
  // would never get the records its header announced.
  logic log_read_busy;

  assign log_read_busy = (header_word & (in_opcode == OP_READ_LOG)) | (response_busy & (response_kind == RESPONSE_LOG));
  assign host_mem_busy = (packet_active & (packet_kind != PACKET_WRITE_REG)) | log_read_busy;

  // ---------------------------------------------------------------------------
  // Register reads
  // ---------------------------------------------------------------------------

  // cnt_word follows cnt_sel by one cycle, so every read is sampled two
  // cycles after its header.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe       <= 2'b00;
      read_register   <= 8'd0;
      read_data_valid <= 1'b0;
      cnt_sel         <= 4'd0;
    end else if (link_flush) begin
      read_pipe       <= 2'b00;
      read_data_valid <= 1'b0;
    end else begin
      read_pipe <= {read_pipe[0], fill & (fill_kind == RESPONSE_REGISTER)};
      if (fill && fill_kind == RESPONSE_REGISTER) begin
        read_register   <= in_register;
        read_data_valid <= 1'b0;
        cnt_sel         <= in_register[3:0];
      end
      if (read_pipe[1]) begin
        read_data_valid <= 1'b1;
      end
    end
  end

  logic read_clk;

  pseq_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_pipe[1]),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 64'd0;
    end else if (read_pipe[1] && !link_flush) begin
      case (read_register)
        REG_ID:         read_data <= ID_VALUE;
        REG_ROUND_TRIP: read_data <= {60'd0, round_trip};
        REG_STATUS:     read_data <= {51'd0, bist_busy, format_error, underrun, stopped, ended, armed, 3'd0, running};
        REG_VECTORS:    read_data <= {32'd0, vector_count};
        REG_STALLS:     read_data <= {32'd0, stall_count};
        REG_LOG_STATUS: read_data <= {log_overflow, 22'd0, log_count};
        REG_PARAMS:     read_data <= {60'd0, DEPTH_VALUE};
        default:        read_data <= (read_register[7:4] == 4'h1) ? cnt_word : 64'd0;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Log read-out
  // ---------------------------------------------------------------------------

  // One record is requested at a time. A request still in flight when the
  // link flushes is marked stale and its record is thrown away on arrival.
  assign log_issue = response_busy & (response_kind == RESPONSE_LOG) & (log_left != 10'd0) & !log_pending
                   & !link_flush & (!record_valid | record_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_left     <= 10'd0;
      log_pending  <= 1'b0;
      log_stale    <= 1'b0;
      record_valid <= 1'b0;
      record_upper <= 1'b0;
    end else begin
      if (log_issue)
        log_pending <= 1'b1;
      else if (log_rd_valid)
        log_pending <= 1'b0;

      if (log_rd_valid)
        log_stale <= 1'b0;
      else if (link_flush && log_pending)
        log_stale <= 1'b1;

      if (link_flush) begin
        log_left     <= 10'd0;
        record_valid <= 1'b0;
        record_upper <= 1'b0;
      end else begin
        if (fill && fill_kind == RESPONSE_LOG)
          log_left <= log_records;
        else if (log_issue)
          log_left <= log_left - 10'd1;

        if (log_rd_valid && !log_stale) begin
          record_valid <= 1'b1;
        end else if (record_done) begin
          record_valid <= 1'b0;
        end

        if (tx_push && header_sent && response_kind == RESPONSE_LOG)
          record_upper <= !record_upper;
      end
    end
  end

  // The request reads a log macro
  always_ff @(posedge clk or negedge memory_rst_n) begin
    if (!memory_rst_n) begin
      log_rd_req <= 1'b0;
    end else begin
      log_rd_req <= log_issue;
    end
  end

  logic record_clk;

  pseq_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (log_rd_valid),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record <= 96'd0;
    end else if (log_rd_valid && !log_stale && !link_flush) begin
      record <= log_rd_data;
    end
  end

endmodule
