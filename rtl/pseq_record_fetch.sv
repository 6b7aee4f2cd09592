// ============================================================================
// pseq_record_fetch.sv    Record prefetch, aligner and parser
// ============================================================================

module pseq_record_fetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic [11:0]  start_addr,
  input  logic         stop,

  input  logic [3:0]   armed,
  output logic [3:0]   player_disarm,

  output logic         rd_valid,
  output logic [11:0]  rd_addr,
  input  logic         rdata_valid,
  input  logic [63:0]  rdata,

  output logic [7:0]   cmd_valid,
  output logic [15:0]  cmd_mode,
  output logic [63:0]  cmd_payload,

  output logic         running,
  output logic         ended,
  output logic         stopped,
  output logic         underrun,
  output logic         format_error,
  output logic [31:0]  vector_count,
  output logic [31:0]  stall_count
);

  localparam logic [3:0] FIFO_DEPTH = 4'd8;
  localparam int ALIGN_BYTES  = 24;
  localparam int EXTEND_BYTES = 35;

  localparam logic [1:0] TYPE_VECTOR  = 2'd0;
  localparam logic [1:0] TYPE_REPEAT  = 2'd1;
  localparam logic [1:0] TYPE_CONTROL = 2'd2;
  localparam logic [7:0] END_BYTE     = 8'h02;

  logic        start_accept;
  logic        halt;

  // --------------------------------------------------------------------------
  // Fetch address and credit
  // --------------------------------------------------------------------------

  logic [11:0] fetch_addr;
  logic        inflight_issued;
  logic        inflight_captured;
  logic [3:0]  fifo_count;
  logic [3:0]  credit_used;
  logic        fetch_bank_armed;
  logic        issue;
  logic [3:0]  last_row_disarm;

  assign fetch_bank_armed = armed[fetch_addr[11:10]];
  assign credit_used      = fifo_count + {3'b0, inflight_issued} + {3'b0, inflight_captured};
  assign issue            = running && fetch_bank_armed && (credit_used < FIFO_DEPTH);

  assign rd_valid = issue;
  assign rd_addr  = fetch_addr;

  always_comb begin
    last_row_disarm = 4'b0;
    last_row_disarm[fetch_addr[11:10]] = issue && (fetch_addr[9:0] == 10'h3FF);
  end

  assign player_disarm = last_row_disarm | {4{halt}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_addr <= 12'd0;
    end else if (start_accept) begin
      fetch_addr <= start_addr;
    end else if (issue) begin
      fetch_addr <= fetch_addr + 12'd1;
    end
  end

  // Reads in flight are dropped at a halt, so their data never reaches the FIFO.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight_issued   <= 1'b0;
      inflight_captured <= 1'b0;
    end else if (halt) begin
      inflight_issued   <= 1'b0;
      inflight_captured <= 1'b0;
    end else begin
      inflight_issued   <= issue;
      inflight_captured <= inflight_issued;
    end
  end

  // --------------------------------------------------------------------------
  // Prefetch FIFO
  // --------------------------------------------------------------------------

  localparam int LANES = 8;

  logic [63:0] fifo_word [FIFO_DEPTH];
  logic [2:0]  fifo_write_ptr;
  logic        fifo_write;
  logic [1:0]  fifo_pop;
  logic [63:0] head_word;
  logic [63:0] next_word;

  // The read pointer is held one-hot, as the select of the head word and
  // of the word after it, in one copy for each byte lane. Each select
  // register then drives the eight bit selectors of its lane straight, with
  // no decoder or buffer tree between the pointer and the aligner, which
  // is the depth that limits the aligner at the 125 MHz grade. Synthesis
  // keeps every copy, since it keeps all registers of the RTL.
  logic [7:0] head_select [LANES];
  logic [7:0] next_select [LANES];

  assign fifo_write = rdata_valid && inflight_captured;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head_word[8*lane +: 8] = 8'h00;
      next_word[8*lane +: 8] = 8'h00;
      for (int e = 0; e < int'(FIFO_DEPTH); e++) begin
        head_word[8*lane +: 8] = head_word[8*lane +: 8] | ({8{head_select[lane][e]}} & fifo_word[e][8*lane +: 8]);
        next_word[8*lane +: 8] = next_word[8*lane +: 8] | ({8{next_select[lane][e]}} & fifo_word[e][8*lane +: 8]);
      end
    end
  end

  genvar entry;
  generate
    for (entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo_entry
      logic entry_write;
      logic entry_clk;

      assign entry_write = fifo_write && (fifo_write_ptr == 3'(entry));

      pseq_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (entry_write),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      // Each entry is a register of its own, so that no memory with eight
      // write clocks is inferred.
      logic [63:0] entry_word;

      always_ff @(posedge entry_clk) begin
        if (entry_write) begin
          entry_word <= rdata;
        end
      end

      assign fifo_word[entry] = entry_word;
    end
  endgenerate

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_ptr <= 3'd0;
      fifo_count     <= 4'd0;
    end else if (halt) begin
      fifo_write_ptr <= 3'd0;
      fifo_count     <= 4'd0;
    end else begin
      fifo_write_ptr <= fifo_write_ptr + {2'b0, fifo_write};
      fifo_count     <= fifo_count + {3'b0, fifo_write} - {2'b0, fifo_pop};
    end
  end

  // The selects start at entries 0 and 1 and rotate by the words popped,
  // as a binary pointer would count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        head_select[lane] <= 8'b0000_0001;
        next_select[lane] <= 8'b0000_0010;
      end
    end else if (halt) begin
      for (int lane = 0; lane < LANES; lane++) begin
        head_select[lane] <= 8'b0000_0001;
        next_select[lane] <= 8'b0000_0010;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        case (fifo_pop)
          2'd1:    begin
                     head_select[lane] <= {head_select[lane][6:0], head_select[lane][7]};
                     next_select[lane] <= {next_select[lane][6:0], next_select[lane][7]};
                   end
          2'd2:    begin
                     head_select[lane] <= {head_select[lane][5:0], head_select[lane][7:6]};
                     next_select[lane] <= {next_select[lane][5:0], next_select[lane][7:6]};
                   end
          2'd3:    begin
                     head_select[lane] <= {head_select[lane][4:0], head_select[lane][7:5]};
                     next_select[lane] <= {next_select[lane][4:0], next_select[lane][7:5]};
                   end
          default: begin
                     head_select[lane] <= head_select[lane];
                     next_select[lane] <= next_select[lane];
                   end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Aligner append placement
  // --------------------------------------------------------------------------

  // The FIFO head words are placed behind the valid bytes before the record
  // length is known, so only the shift by length remains on the loop.
  logic [7:0]  align_byte [ALIGN_BYTES];
  logic [4:0]  occupancy;
  logic [7:0]  placed     [6][EXTEND_BYTES];
  logic [7:0]  extended   [EXTEND_BYTES];

  always_comb begin
    for (int j = 0; j < EXTEND_BYTES; j++) begin
      if (j < 8) begin
        placed[0][j] = head_word[8*j +: 8];
      end else if (j < 16) begin
        placed[0][j] = next_word[8*(j-8) +: 8];
      end else begin
        placed[0][j] = 8'h00;
      end
    end

    for (int s = 0; s < 5; s++) begin
      for (int j = 0; j < EXTEND_BYTES; j++) begin
        if (!occupancy[s]) begin
          placed[s+1][j] = placed[s][j];
        end else if (j >= (1 << s)) begin
          placed[s+1][j] = placed[s][j - (1 << s)];
        end else begin
          placed[s+1][j] = 8'h00;
        end
      end
    end

    for (int j = 0; j < EXTEND_BYTES; j++) begin
      if (j < ALIGN_BYTES && j < int'(occupancy)) begin
        extended[j] = align_byte[j];
      end else begin
        extended[j] = placed[5][j];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Record length and type
  // --------------------------------------------------------------------------

  logic [23:0] header;
  logic [1:0]  record_type;
  logic [15:0] header_mode;
  logic [7:0]  group_used;
  logic [3:0]  used_count;
  logic [3:0]  record_length;
  logic [4:0]  occupancy_less3;
  logic        record_complete;

  assign header      = {align_byte[2], align_byte[1], align_byte[0]};
  assign record_type = header[1:0];
  assign header_mode = header[17:2];

  always_comb begin
    used_count = 4'd0;
    for (int g = 0; g < 8; g++) begin
      group_used[g] = (header_mode[2*g +: 2] != 2'd0);
      used_count    = used_count + {3'b0, group_used[g]};
    end
  end

  always_comb begin
    case (record_type)
      TYPE_VECTOR : record_length = 4'd3 + used_count;
      TYPE_REPEAT : record_length = 4'd4;
      default     : record_length = 4'd1;
    endcase
  end

  // A vector header is only decoded once its three bytes are present, which
  // keeps stale bytes beyond the occupancy out of the decision.
  assign occupancy_less3 = occupancy - 5'd3;

  always_comb begin
    case (record_type)
      TYPE_VECTOR : record_complete = (occupancy >= 5'd3) && ({1'b0, used_count} <= occupancy_less3);
      TYPE_REPEAT : record_complete = (occupancy >= 5'd4);
      default     : record_complete = (occupancy != 5'd0);
    endcase
  end

  // --------------------------------------------------------------------------
  // Shift by record length
  // --------------------------------------------------------------------------

  logic [7:0] shifted [5][EXTEND_BYTES];
  logic       consume;
  logic [7:0] align_next [ALIGN_BYTES];

  always_comb begin
    for (int j = 0; j < EXTEND_BYTES; j++) begin
      shifted[0][j] = extended[j];
    end

    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < EXTEND_BYTES; j++) begin
        if (!record_length[s]) begin
          shifted[s+1][j] = shifted[s][j];
        end else if (j + (1 << s) < EXTEND_BYTES) begin
          shifted[s+1][j] = shifted[s][j + (1 << s)];
        end else begin
          shifted[s+1][j] = 8'h00;
        end
      end
    end

    for (int j = 0; j < ALIGN_BYTES; j++) begin
      align_next[j] = consume ? shifted[4][j] : extended[j];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < ALIGN_BYTES; j++) begin
      align_byte[j] <= align_next[j];
    end
  end

  // --------------------------------------------------------------------------
  // Occupancy and FIFO pop
  // --------------------------------------------------------------------------

  logic [4:0] occupancy_left;
  logic [1:0] free_words;

  assign occupancy_left = consume ? occupancy - {1'b0, record_length} : occupancy;
  assign free_words     = (occupancy_left <= 5'd8)  ? 2'd2 :
                          (occupancy_left <= 5'd16) ? 2'd1 : 2'd0;

  always_comb begin
    if (fifo_count >= 4'd2) begin
      fifo_pop = free_words;
    end else if (free_words > fifo_count[1:0]) begin
      fifo_pop = fifo_count[1:0];
    end else begin
      fifo_pop = free_words;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= 5'd0;
    end else if (halt || start_accept) begin
      occupancy <= 5'd0;
    end else begin
      occupancy <= occupancy_left + {fifo_pop, 3'b000};
    end
  end

  // --------------------------------------------------------------------------
  // Record parser
  // --------------------------------------------------------------------------

  logic [4:0]  payload_slot [8];
  logic [63:0] record_payload;
  logic        vector_ok;
  logic        repeat_ok;
  logic        end_ok;
  logic [23:0] repeat_number;

  always_comb begin
    payload_slot[0] = 5'd3;
    for (int g = 1; g < 8; g++) begin
      payload_slot[g] = payload_slot[g-1] + {4'b0, group_used[g-1]};
    end
    for (int g = 0; g < 8; g++) begin
      record_payload[8*g +: 8] = group_used[g] ? align_byte[payload_slot[g]] : 8'h00;
    end
  end

  always_comb begin
    vector_ok = (header[23:18] == 6'd0);
    for (int g = 0; g < 8; g++) begin
      if (header_mode[2*g +: 2] == 2'd3) begin
        vector_ok = 1'b0;
      end
    end
  end

  assign repeat_number = {align_byte[3], align_byte[2], align_byte[1]};
  assign repeat_ok     = (align_byte[0][7:2] == 6'd0) && (repeat_number != 24'd0);
  assign end_ok        = (align_byte[0] == END_BYTE);

  // --------------------------------------------------------------------------
  // Playback control
  // --------------------------------------------------------------------------

  logic        repeat_active;
  logic [23:0] repeat_left;
  logic        vector_made;
  logic [15:0] saved_mode;
  logic [63:0] saved_payload;

  logic        stop_event;
  logic        prefilled;
  logic        prefill_ready;
  logic        parse_enable;
  logic        take_vector;
  logic        take_repeat;
  logic        end_event;
  logic        error_event;
  logic        fetch_idle;
  logic        starved;
  logic        underrun_event;
  logic        stall_event;
  logic        make_vector;

  assign start_accept = start && !running && armed[start_addr[11:10]];

  // The first record waits for a full FIFO, so the burst slack is there from
  // the first vector. A pattern that ends close to an unarmed bank never fills
  // the FIFO, so an idle fetch also opens the gate.
  assign prefill_ready = prefilled || (fifo_count == FIFO_DEPTH) || fetch_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefilled <= 1'b0;
    end else if (start_accept || halt) begin
      prefilled <= 1'b0;
    end else if (running && prefill_ready) begin
      prefilled <= 1'b1;
    end
  end

  // A STOP takes priority over the record in the same cycle.
  assign stop_event   = running && stop;
  assign parse_enable = running && !stop && !repeat_active && record_complete && prefill_ready;

  assign take_vector  = parse_enable && (record_type == TYPE_VECTOR) && vector_ok;
  assign take_repeat  = parse_enable && (record_type == TYPE_REPEAT) && repeat_ok;
  assign end_event    = parse_enable && (record_type == TYPE_CONTROL) && end_ok;
  assign error_event  = parse_enable && !take_vector && !take_repeat && !end_event;

  assign fetch_idle     = !fetch_bank_armed && !inflight_issued && !inflight_captured;
  assign starved        = fetch_idle && (fifo_count == 4'd0);
  assign underrun_event = running && !stop && !repeat_active && !record_complete && vector_made && starved;
  assign stall_event    = running && !stop && !repeat_active && !record_complete && vector_made && !starved;

  assign make_vector = take_vector || take_repeat || (running && !stop && repeat_active);
  assign consume     = parse_enable;
  assign halt        = stop_event || end_event || error_event || underrun_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start_accept) begin
      running <= 1'b1;
    end else if (halt) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      repeat_active <= 1'b0;
      repeat_left   <= 24'd0;
    end else if (halt || start_accept) begin
      repeat_active <= 1'b0;
      repeat_left   <= 24'd0;
    end else if (take_repeat) begin
      repeat_active <= (repeat_number != 24'd1);
      repeat_left   <= repeat_number - 24'd1;
    end else if (repeat_active) begin
      repeat_active <= (repeat_left != 24'd1);
      repeat_left   <= repeat_left - 24'd1;
    end
  end

  // Before the first vector record a repeat applies an all-keep record.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saved_mode    <= 16'd0;
      saved_payload <= 64'd0;
    end else if (start_accept) begin
      saved_mode    <= 16'd0;
      saved_payload <= 64'd0;
    end else if (take_vector) begin
      saved_mode    <= header_mode;
      saved_payload <= record_payload;
    end
  end

  // --------------------------------------------------------------------------
  // Status and counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_made  <= 1'b0;
      ended        <= 1'b0;
      stopped      <= 1'b0;
      underrun     <= 1'b0;
      format_error <= 1'b0;
      vector_count <= 32'd0;
      stall_count  <= 32'd0;
    end else if (start_accept) begin
      vector_made  <= 1'b0;
      ended        <= 1'b0;
      stopped      <= 1'b0;
      underrun     <= 1'b0;
      format_error <= 1'b0;
      vector_count <= 32'd0;
      stall_count  <= 32'd0;
    end else begin
      vector_made  <= vector_made || make_vector;
      ended        <= ended || end_event;
      stopped      <= stopped || stop_event;
      underrun     <= underrun || underrun_event;
      format_error <= format_error || error_event;
      vector_count <= vector_count + {31'd0, make_vector};
      stall_count  <= stall_count + {31'd0, stall_event};
    end
  end

  // --------------------------------------------------------------------------
  // Command registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid   <= 8'd0;
      cmd_mode    <= 16'd0;
      cmd_payload <= 64'd0;
    end else begin
      cmd_valid <= {8{make_vector}};
      if (take_vector) begin
        cmd_mode    <= header_mode;
        cmd_payload <= record_payload;
      end else if (make_vector) begin
        cmd_mode    <= saved_mode;
        cmd_payload <= saved_payload;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Each lane's head select is one-hot and equal to lane 0's, and its next
  // select is the head select rotated by one entry. Before the first pattern
  // reset the selects are unknown, which the four-state reset test leaves
  // to its own check.
  generate
    for (genvar lane = 0; lane < LANES; lane++) begin : g_select_check
      select_one_hot: assert property (
        @(posedge clk) disable iff (!rst_n)
        !$isunknown({head_select[lane], next_select[lane], head_select[0]}) |->
        $onehot(head_select[lane]) && (head_select[lane] == head_select[0]) &&
        (next_select[lane] == {head_select[lane][6:0], head_select[lane][7]})
      );
    end
  endgenerate

endmodule
