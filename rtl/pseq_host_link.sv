// ============================================================================
// pseq_host_link.sv    Host link port registers and clock-crossing FIFOs
// ============================================================================

module pseq_host_link (
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        pat_clk,
  input  logic        pat_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        host_rx_valid,
  output logic        host_rx_ready,
  input  logic [63:0] host_rx_data,
  output logic        host_tx_valid,
  input  logic        host_tx_ready,
  output logic [63:0] host_tx_data,

  output logic        rx_valid,
  output logic [63:0] rx_data,
  output logic        rx_header,
  input  logic        rx_ready,
  input  logic        tx_valid,
  input  logic [63:0] tx_data,
  output logic        tx_ready,
  output logic        link_flush
);

  localparam logic [7:0]  OP_WRITE_REG   = 8'h01;
  localparam logic [7:0]  OP_LOAD_VECTOR = 8'h10;
  localparam logic [7:0]  OP_LOAD_DICT   = 8'h11;
  localparam logic [7:0]  STATUS_ABORTED = 8'd4;
  localparam logic [63:0] PAD_WORD       = 64'hDEAD_DEAD_DEAD_DEAD;

  // Sized for the longest run of outstanding requests the link latency allows
  // at full rate. Header acceptance also waits for a free entry, because the
  // two FIFOs, the engine and the port register together can hold 19 requests.
  localparam int          QUEUE_DEPTH    = 16;
  localparam int          QUEUE_BITS     = 4;

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    binary[2] = binary[3] ^ gray[2];
    binary[1] = binary[2] ^ gray[1];
    binary[0] = binary[1] ^ gray[0];
    return binary;
  endfunction

  function automatic logic [3:0] binary_to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [15:0] request_length(input logic [7:0] opcode, input logic [15:0] count);
    logic [15:0] length;
    case (opcode)
      OP_WRITE_REG:   length = 16'd1;
      OP_LOAD_VECTOR: length = count;
      OP_LOAD_DICT:   length = count;
      default:        length = 16'd0;
    endcase
    return length;
  endfunction

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic host_reset_n;
  logic pat_reset_host_n;
  logic pat_reset_n;
  logic port_reset_n;

  pseq_reset_sync u_host_reset (
    .clk       (host_clk),
    .rst_in_n  (host_rst_n),
    .test_mode (test_mode),
    .rst_out_n (host_reset_n)
  );

  // The pattern reset reaches the host side on a host_clk edge, so the
  // ports close on the same edge at which the framing counts their last
  // transfer.
  pseq_reset_sync #(
    .EDGE_ASSERT (1'b1)
  ) u_pat_reset_host (
    .clk       (host_clk),
    .rst_in_n  (pat_rst_n),
    .test_mode (test_mode),
    .rst_out_n (pat_reset_host_n)
  );

  pseq_reset_sync u_pat_reset (
    .clk       (pat_clk),
    .rst_in_n  (pat_rst_n),
    .test_mode (test_mode),
    .rst_out_n (pat_reset_n)
  );

  // Either reset closes the ports and clears the host-side pointers.
  // Framing, the request queue and recovery state keep host_reset_n only, so
  // they survive a pattern reset.
  assign port_reset_n = host_reset_n & pat_reset_host_n;

  // ---------------------------------------------------------------------------
  // Flush handshake, host side
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    HOST_REQUEST,
    HOST_RELEASE,
    HOST_RUN
  } host_state_t;

  host_state_t host_state;
  host_state_t host_state_next;
  logic        flush_request;
  logic        flush_ack;
  logic        flush_ack_host;
  logic        host_running;

  pseq_sync #(.STAGES(2), .WIDTH(1)) u_ack_sync (
    .clk   (host_clk),
    .rst_n (port_reset_n),
    .d     (flush_ack),
    .q     (flush_ack_host)
  );

  always_comb begin
    host_state_next = host_state;
    case (host_state)
      HOST_REQUEST: begin
        if (flush_ack_host)
          host_state_next = HOST_RELEASE;
      end
      HOST_RELEASE: begin
        if (!flush_ack_host)
          host_state_next = HOST_RUN;
      end
      default: begin
        host_state_next = HOST_RUN;
      end
    endcase
  end

  always_ff @(posedge host_clk or negedge port_reset_n) begin
    if (!port_reset_n) begin
      host_state    <= HOST_REQUEST;
      flush_request <= 1'b1;
    end else begin
      host_state    <= host_state_next;
      flush_request <= (host_state_next == HOST_REQUEST);
    end
  end

  assign host_running = (host_state == HOST_RUN);

  // ---------------------------------------------------------------------------
  // Flush handshake, pattern side
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    PAT_WAIT,
    PAT_ACK,
    PAT_RUN
  } pat_state_t;

  pat_state_t pat_state;
  pat_state_t pat_state_next;
  logic       flush_request_pat;
  logic       pat_running;

  pseq_sync #(.STAGES(2), .WIDTH(1)) u_request_sync (
    .clk   (pat_clk),
    .rst_n (pat_reset_n),
    .d     (flush_request),
    .q     (flush_request_pat)
  );

  always_comb begin
    pat_state_next = pat_state;
    case (pat_state)
      PAT_ACK: begin
        if (!flush_request_pat)
          pat_state_next = PAT_RUN;
      end
      default: begin
        if (flush_request_pat)
          pat_state_next = PAT_ACK;
      end
    endcase
  end

  // The request crosses in two stages and the pointers in four, so the
  // pattern side leaves PAT_RUN before a pointer cleared by the same reset
  // can reach it.
  always_ff @(posedge pat_clk or negedge pat_reset_n) begin
    if (!pat_reset_n) begin
      pat_state  <= PAT_WAIT;
      flush_ack  <= 1'b0;
      link_flush <= 1'b1;
    end else begin
      pat_state  <= pat_state_next;
      flush_ack  <= (pat_state_next == PAT_ACK);
      link_flush <= (pat_state_next != PAT_RUN);
    end
  end

  assign pat_running = (pat_state == PAT_RUN);

  // ---------------------------------------------------------------------------
  // Request framing, host side
  // ---------------------------------------------------------------------------

  logic        rx_accept;
  logic        rx_is_header;
  logic        rx_write;
  logic [15:0] rx_remaining;
  logic [15:0] rx_remaining_next;
  logic        rx_discard;

  assign rx_accept    = host_rx_valid & host_rx_ready;
  assign rx_is_header = (rx_remaining == 16'd0);
  assign rx_write     = rx_accept & (rx_is_header | !rx_discard);

  always_comb begin
    rx_remaining_next = rx_remaining;
    if (rx_accept) begin
      if (rx_is_header)
        rx_remaining_next = request_length(host_rx_data[63:56], host_rx_data[47:32]);
      else
        rx_remaining_next = rx_remaining - 16'd1;
    end
  end

  // After any flush, the data words still owed by an interrupted request are
  // accepted and dropped so that the next forwarded word is a header.
  always_ff @(posedge host_clk or negedge host_reset_n) begin
    if (!host_reset_n) begin
      rx_remaining <= 16'd0;
      rx_discard   <= 1'b0;
    end else begin
      rx_remaining <= rx_remaining_next;
      if (!host_running)
        rx_discard <= 1'b1;
      else if (rx_accept && rx_is_header)
        rx_discard <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Outstanding request queue
  // ---------------------------------------------------------------------------

  logic [15:0]           queue_entry [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_head;
  logic [QUEUE_BITS-1:0] queue_tail;
  logic [QUEUE_BITS:0]   queue_count;
  logic [QUEUE_BITS:0]   queue_count_next;
  logic                  queue_push;
  logic                  queue_pop;
  logic [15:0]           queue_front;

  logic                  tx_accept;
  logic                  tx_is_header;

  assign queue_push  = rx_accept & rx_is_header;
  assign queue_pop   = tx_accept & tx_is_header;
  assign queue_front = queue_entry[queue_head];

  always_comb begin
    queue_count_next = queue_count;
    if (queue_push && !queue_pop)
      queue_count_next = queue_count + 1'b1;
    else if (queue_pop && !queue_push)
      queue_count_next = queue_count - 1'b1;
  end

  logic queue_clk;

  pseq_clock_gate u_queue_gate (
    .clk       (host_clk),
    .enable    (queue_push),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (queue_push)
      queue_entry[queue_tail] <= host_rx_data[63:48];
  end

  always_ff @(posedge host_clk or negedge host_reset_n) begin
    if (!host_reset_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_next;
      if (queue_push)
        queue_tail <= queue_tail + 1'b1;
      if (queue_pop)
        queue_head <= queue_head + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Request FIFO, host side
  // ---------------------------------------------------------------------------

  logic [64:0] rx_storage [8];
  logic [3:0]  rx_write_binary;
  logic [3:0]  rx_write_binary_next;
  logic [3:0]  rx_write_gray;
  logic [3:0]  rx_read_gray;
  logic [3:0]  rx_read_gray_host;
  logic [3:0]  rx_used_next;
  logic        rx_full_next;
  logic        rx_header_next;
  logic        queue_full_next;

  logic rx_storage_clk;

  pseq_clock_gate u_rx_storage_gate (
    .clk       (host_clk),
    .enable    (rx_write),
    .scan_en   (scan_en),
    .gated_clk (rx_storage_clk)
  );

  always_ff @(posedge rx_storage_clk) begin
    if (rx_write)
      rx_storage[rx_write_binary[2:0]] <= {rx_is_header, host_rx_data};
  end

  pseq_sync #(.STAGES(4), .WIDTH(4)) u_rx_read_sync (
    .clk   (host_clk),
    .rst_n (port_reset_n),
    .d     (rx_read_gray),
    .q     (rx_read_gray_host)
  );

  assign rx_write_binary_next = host_running ? rx_write_binary + {3'd0, rx_write} : 4'd0;
  assign rx_used_next         = rx_write_binary_next - gray_to_binary(rx_read_gray_host);
  assign rx_full_next         = (rx_used_next == 4'd8);
  assign rx_header_next       = (rx_remaining_next == 16'd0);
  assign queue_full_next      = (queue_count_next == (QUEUE_BITS+1)'(QUEUE_DEPTH));

  // Ready looks one word ahead, so a word can be accepted every cycle without
  // a path from host_rx_valid to host_rx_ready.
  always_ff @(posedge host_clk or negedge port_reset_n) begin
    if (!port_reset_n) begin
      rx_write_binary <= 4'd0;
      rx_write_gray   <= 4'd0;
      host_rx_ready   <= 1'b0;
    end else begin
      rx_write_binary <= rx_write_binary_next;
      rx_write_gray   <= binary_to_gray(rx_write_binary_next);
      host_rx_ready   <= (host_state_next == HOST_RUN) & !rx_full_next & !(rx_header_next & queue_full_next);
    end
  end

  // ---------------------------------------------------------------------------
  // Request FIFO, pattern side
  // ---------------------------------------------------------------------------

  logic [3:0] rx_read_binary;
  logic [3:0] rx_read_binary_next;
  logic [3:0] rx_write_gray_pat;
  logic       rx_pop;

  pseq_sync #(.STAGES(4), .WIDTH(4)) u_rx_write_sync (
    .clk   (pat_clk),
    .rst_n (pat_reset_n),
    .d     (rx_write_gray),
    .q     (rx_write_gray_pat)
  );

  assign rx_valid               = pat_running & (rx_write_gray_pat != rx_read_gray);
  assign rx_pop                 = rx_valid & rx_ready;
  assign {rx_header, rx_data}   = rx_storage[rx_read_binary[2:0]];
  assign rx_read_binary_next    = pat_running ? rx_read_binary + {3'd0, rx_pop} : 4'd0;

  always_ff @(posedge pat_clk or negedge pat_reset_n) begin
    if (!pat_reset_n) begin
      rx_read_binary <= 4'd0;
      rx_read_gray   <= 4'd0;
    end else begin
      rx_read_binary <= rx_read_binary_next;
      rx_read_gray   <= binary_to_gray(rx_read_binary_next);
    end
  end

  // ---------------------------------------------------------------------------
  // Response FIFO, pattern side
  // ---------------------------------------------------------------------------

  logic [63:0] tx_storage [8];
  logic [3:0]  tx_write_binary;
  logic [3:0]  tx_write_binary_next;
  logic [3:0]  tx_write_gray;
  logic [3:0]  tx_read_gray;
  logic [3:0]  tx_read_gray_pat;
  logic        tx_push;

  pseq_sync #(.STAGES(4), .WIDTH(4)) u_tx_read_sync (
    .clk   (pat_clk),
    .rst_n (pat_reset_n),
    .d     (tx_read_gray),
    .q     (tx_read_gray_pat)
  );

  assign tx_ready             = pat_running & (tx_write_gray != {~tx_read_gray_pat[3:2], tx_read_gray_pat[1:0]});
  assign tx_push              = tx_valid & tx_ready;
  assign tx_write_binary_next = pat_running ? tx_write_binary + {3'd0, tx_push} : 4'd0;

  genvar entry;
  generate
    for (entry = 0; entry < 8; entry++) begin : g_tx_entry
      logic entry_write;
      logic entry_clk;

      assign entry_write = tx_push && (tx_write_binary[2:0] == 3'(entry));

      pseq_clock_gate u_entry_gate (
        .clk       (pat_clk),
        .enable    (entry_write),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      // Each entry is a register of its own, so that no memory with eight
      // write clocks is inferred.
      logic [63:0] tx_word;

      always_ff @(posedge entry_clk) begin
        if (entry_write)
          tx_word <= tx_data;
      end

      assign tx_storage[entry] = tx_word;
    end
  endgenerate

  always_ff @(posedge pat_clk or negedge pat_reset_n) begin
    if (!pat_reset_n) begin
      tx_write_binary <= 4'd0;
      tx_write_gray   <= 4'd0;
    end else begin
      tx_write_binary <= tx_write_binary_next;
      tx_write_gray   <= binary_to_gray(tx_write_binary_next);
    end
  end

  // ---------------------------------------------------------------------------
  // Response FIFO and output register, host side
  // ---------------------------------------------------------------------------

  logic [3:0]  tx_read_binary;
  logic [3:0]  tx_read_binary_next;
  logic [3:0]  tx_write_gray_host;
  logic        tx_fifo_ready;
  logic        tx_output_free;
  logic        tx_take_fifo;
  logic        tx_take_pad;
  logic        tx_take_abort;
  logic [15:0] tx_remaining;
  logic        tx_recover;
  logic [QUEUE_BITS:0] abort_count;

  pseq_sync #(.STAGES(4), .WIDTH(4)) u_tx_write_sync (
    .clk   (host_clk),
    .rst_n (port_reset_n),
    .d     (tx_write_gray),
    .q     (tx_write_gray_host)
  );

  assign tx_accept      = host_tx_valid & host_tx_ready;
  assign tx_is_header   = (tx_remaining == 16'd0);
  assign tx_fifo_ready  = (tx_write_gray_host != tx_read_gray);
  assign tx_output_free = !host_tx_valid | host_tx_ready;

  // Recovery loads only into an empty output register, so tx_remaining and
  // the queue front always describe the next word to make.
  assign tx_take_fifo   = host_running & !tx_recover & tx_output_free & tx_fifo_ready;
  assign tx_take_pad    = host_running & tx_recover & !host_tx_valid & (tx_remaining != 16'd0);
  assign tx_take_abort  = host_running & tx_recover & !host_tx_valid & tx_is_header & (abort_count != '0);

  assign tx_read_binary_next = host_running ? tx_read_binary + {3'd0, tx_take_fifo} : 4'd0;

  always_ff @(posedge host_clk or negedge port_reset_n) begin
    if (!port_reset_n) begin
      tx_read_binary <= 4'd0;
      tx_read_gray   <= 4'd0;
      host_tx_valid  <= 1'b0;
      host_tx_data   <= 64'd0;
    end else begin
      tx_read_binary <= tx_read_binary_next;
      tx_read_gray   <= binary_to_gray(tx_read_binary_next);
      if (tx_take_fifo) begin
        host_tx_valid <= 1'b1;
        host_tx_data  <= tx_storage[tx_read_binary[2:0]];
      end else if (tx_take_pad) begin
        host_tx_valid <= 1'b1;
        host_tx_data  <= PAD_WORD;
      end else if (tx_take_abort) begin
        host_tx_valid <= 1'b1;
        host_tx_data  <= {queue_front, 16'd0, 24'd0, STATUS_ABORTED};
      end else if (host_tx_ready) begin
        host_tx_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Response framing and recovery
  // ---------------------------------------------------------------------------

  // A flush freezes the queue, so every entry present then belongs to a
  // request that was forwarded and will now never be answered by the engine.
  always_ff @(posedge host_clk or negedge host_reset_n) begin
    if (!host_reset_n) begin
      tx_remaining <= 16'd0;
      tx_recover   <= 1'b0;
      abort_count  <= '0;
    end else begin
      if (tx_accept) begin
        if (tx_is_header)
          tx_remaining <= host_tx_data[47:32];
        else
          tx_remaining <= tx_remaining - 16'd1;
      end

      if (!host_running) begin
        tx_recover  <= 1'b1;
        abort_count <= queue_count;
      end else if (tx_recover) begin
        if (tx_accept && tx_is_header)
          abort_count <= abort_count - 1'b1;
        if (!host_tx_valid && tx_is_header && abort_count == '0)
          tx_recover <= 1'b0;
      end
    end
  end

endmodule
