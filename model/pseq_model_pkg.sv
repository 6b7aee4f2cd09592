// ============================================================================
// pseq_model_pkg.sv    Reference model of playback and compare
// ============================================================================

package pseq_model_pkg;

  localparam bit [1:0] MODE_KEEP     = 2'd0;
  localparam bit [1:0] MODE_INDEX    = 2'd1;
  localparam bit [1:0] MODE_TOGGLE   = 2'd2;

  localparam int       MEMORY_WORDS  = 4096;
  localparam int       FIFO_WORDS    = 8;
  localparam int       ALIGNER_BYTES = 24;
  localparam int       LOG_ENTRIES   = 512;
  localparam int       OUTPUT_STAGES = 3;
  localparam int       BURST_SLACK   = 41;

  function automatic int burst_slack();
    return BURST_SLACK;
  endfunction

  // ==========================================================================
  // Pattern builder
  // ==========================================================================

  class pseq_pattern;

    bit [7:0] bytes[$];
    int       lengths[$];
    int       counts[$];

    function void add_vector(bit [1:0] mode[8], bit [7:0] payload[8]);
      bit [23:0] header;
      int        first;

      first  = bytes.size();
      header = '0;
      foreach (mode[g])
        header[2*g+2 +: 2] = mode[g];
      for (int i = 0; i < 3; i++)
        bytes.push_back(header[8*i +: 8]);
      foreach (mode[g])
        if (mode[g] != MODE_KEEP)
          bytes.push_back(payload[g]);
      lengths.push_back(bytes.size() - first);
      counts.push_back(1);
    endfunction

    function void add_toggle_all();
      bit [1:0] mode[8];
      bit [7:0] payload[8];

      foreach (mode[g]) begin
        mode[g]    = MODE_TOGGLE;
        payload[g] = 8'hFF;
      end
      add_vector(mode, payload);
    endfunction

    function void add_index_all(bit [7:0] index[8]);
      bit [1:0] mode[8];

      foreach (mode[g])
        mode[g] = MODE_INDEX;
      add_vector(mode, index);
    endfunction

    // Groups 0 to length-4 toggle pin 0 of their group, the rest are kept.
    function void add_sized_vector(int length);
      bit [1:0] mode[8];
      bit [7:0] payload[8];

      foreach (mode[g]) begin
        mode[g]    = (g < length - 3) ? MODE_TOGGLE : MODE_KEEP;
        payload[g] = 8'h01;
      end
      add_vector(mode, payload);
    endfunction

    function void add_repeat(int n);
      bit [23:0] count;

      count = n[23:0];
      bytes.push_back(8'h01);
      for (int i = 0; i < 3; i++)
        bytes.push_back(count[8*i +: 8]);
      lengths.push_back(4);
      counts.push_back(n);
    endfunction

    function void add_end();
      bytes.push_back(8'h02);
      lengths.push_back(1);
      counts.push_back(0);
    endfunction

    function void add_raw(bit [7:0] b);
      bytes.push_back(b);
    endfunction

    function int num_bytes();
      return bytes.size();
    endfunction

    function int num_words();
      return (bytes.size() + 7) / 8;
    endfunction

    function bit [63:0] word(int i);
      bit [63:0] w;

      w = '0;
      for (int b = 0; b < 8; b++)
        if (8*i + b < bytes.size())
          w[8*b +: 8] = bytes[8*i + b];
      return w;
    endfunction

    function int record_length(int k);
      return lengths[k];
    endfunction

    function int num_records();
      return lengths.size();
    endfunction

    // Vector records of the given lengths, with a negative entry -n standing
    // for a repeat record of n vectors.
    function void add_records(int records[$]);
      foreach (records[i])
        if (records[i] < 0)
          add_repeat(-records[i]);
        else
          add_sized_vector(records[i]);
    endfunction

    // Largest excess over 8 bytes a vector of any run of consecutive vectors,
    // counted from the first vector. Raw bytes are not counted.
    function int max_excess();
      int carry;
      int excess;

      carry  = 0;
      excess = -8;
      foreach (lengths[k]) begin
        if (counts[k] == 0)
          continue;
        carry  = ((carry > 0) ? carry : 0) + lengths[k] - 8;
        excess = (carry > excess) ? carry : excess;
        for (int j = 1; j < counts[k] && carry > 0; j++)
          carry = carry - 8;
      end
      return excess;
    endfunction

  endclass

  // ==========================================================================
  // Sequencer model
  // ==========================================================================

  typedef enum {HEAD_INCOMPLETE, HEAD_VECTOR, HEAD_REPEAT, HEAD_END, HEAD_ERROR} head_kind_e;

  class pseq_model;

    int          depth;

    // memories and bank ownership
    bit [63:0]   vector_memory[MEMORY_WORDS];
    bit [31:0]   dictionary[8][256];
    bit [3:0]    armed_banks;
    bit          rejected;

    // status after each step
    int          cycle;
    bit          running;
    bit          prefilled;
    bit          launched;
    bit          stalled;
    bit [255:0]  state;
    int          vectors;
    int          stalls;
    bit          ended;
    bit          stopped;
    bit          underrun;
    bit          format_error;
    int          first_vector_cycle;
    bit [255:0]  start_state;

    // output pipeline, cycle-exact
    bit [255:0]  pe_vector;
    bit          pe_valid;
    bit          stage_valid[OUTPUT_STAGES];
    bit [255:0]  stage_state[OUTPUT_STAGES];

    // fetch, prefetch FIFO and aligner
    bit [11:0]   fetch_address;
    bit [63:0]   fifo[$];
    bit          flight_valid[2];
    bit [63:0]   flight_word[2];
    bit [7:0]    aligner[$];
    int          repeat_left;
    bit [1:0]    saved_mode[8];
    bit [7:0]    saved_payload[8];

    // compare side
    int          round_trip;
    bit [15:0]   fail_counters[64];
    bit [95:0]   fail_log[$];
    bit [31:0]   log_overflow;
    int          compare_count;

    function new(int depth = 12);
      this.depth = depth;
      foreach (vector_memory[a])
        vector_memory[a] = '0;
      foreach (dictionary[g, i])
        dictionary[g][i] = '0;
      reset();
    endfunction

    // ------------------------------------------------------------------------
    // Pattern-domain reset
    // ------------------------------------------------------------------------

    // Memory contents survive a reset, everything else returns to zero.
    function void reset();
      armed_banks        = '0;
      rejected           = 0;
      cycle              = -1;
      running            = 0;
      prefilled          = 0;
      launched           = 0;
      stalled            = 0;
      state              = '0;
      start_state        = '0;
      vectors            = 0;
      stalls             = 0;
      ended              = 0;
      stopped            = 0;
      underrun           = 0;
      format_error       = 0;
      first_vector_cycle = -1;
      pe_vector          = '0;
      pe_valid           = 0;
      foreach (stage_valid[s]) begin
        stage_valid[s] = 0;
        stage_state[s] = '0;
      end
      fetch_address = '0;
      flush();
      round_trip    = 4;
      compare_count = 0;
      clear(1, 1);
    endfunction

    // ------------------------------------------------------------------------
    // Memories
    // ------------------------------------------------------------------------

    function void write_vector_word(int addr, bit [63:0] w);
      bit [11:0] address;

      address  = addr[11:0];
      rejected = armed_banks[address[11:10]];
      if (!rejected)
        vector_memory[address] = w;
    endfunction

    function void write_dict(int group, int index, bit [31:0] entry);
      rejected = running;
      if (!rejected)
        dictionary[group][index[7:0]] = entry;
    endfunction

    function void load_pattern(pseq_pattern pattern, int addr);
      for (int i = 0; i < pattern.num_words(); i++)
        write_vector_word((addr + i) % MEMORY_WORDS, pattern.word(i));
    endfunction

    // Between cycles. An ARM in the cycle of a player's disarm goes through
    // step_with_arm().
    function void arm(bit [3:0] mask);
      rejected    = 0;
      armed_banks = armed_banks | mask;
    endfunction

    function void disarm(bit [3:0] mask);
      rejected = running;
      if (!rejected)
        armed_banks = armed_banks & ~mask;
    endfunction

    function bit [3:0] armed();
      return armed_banks;
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    // Returns 1 when the START is accepted.
    function bit start(int addr);
      bit [11:0] address;

      address  = addr[11:0];
      rejected = running || !armed_banks[address[11:10]];
      if (rejected)
        return 0;

      flush();
      fetch_address      = address;
      running            = 1;
      prefilled          = 0;
      ended              = 0;
      stopped            = 0;
      underrun           = 0;
      format_error       = 0;
      vectors            = 0;
      stalls             = 0;
      first_vector_cycle = -1;
      cycle              = -1;
      compare_count      = 0;
      start_state        = state;
      return 1;
    endfunction

    function void stop();
      rejected = 0;
      if (!running)
        return;
      halt();
      stopped = 1;
    endfunction

    function void set_round_trip(int value);
      rejected = running || value < 1 || value > depth;
      if (!rejected)
        round_trip = value;
    endfunction

    function bit [63:0] status();
      bit [63:0] s;

      s       = '0;
      s[0]    = running;
      s[7:4]  = armed_banks;
      s[8]    = ended;
      s[9]    = stopped;
      s[10]   = underrun;
      s[11]   = format_error;
      return s;
    endfunction

    // ------------------------------------------------------------------------
    // One pattern clock cycle
    // ------------------------------------------------------------------------

    function void step();
      step_with_arm(4'b0000);
    endfunction

    // One cycle in which an ARM write with this mask reaches the armed
    // register. It sets only banks that are unarmed at the start of the cycle,
    // so a disarm by the player in the same cycle wins.
    //
    // The player clears armed_banks directly instead of a disarm mask that is
    // cleared here, because Verilator 5.046 reads back a member assigned in
    // this method even after a called method has changed it.
    function void step_with_arm(bit [3:0] arm_set);
      bit [3:0] armed_start;

      cycle++;
      launched    = 0;
      stalled     = 0;
      armed_start = armed_banks;
      if (running)
        playback_cycle();
      armed_banks = armed_banks | (arm_set & ~armed_start);
      shift_output();
    endfunction

    function void playback_cycle();
      int         fifo_count;
      int         in_flight;
      bit [1:0]   bank;
      bit         bank_ready;
      bit         issue;
      head_kind_e kind;
      int         length;
      int         count;

      // registered values at the start of the cycle
      fifo_count = fifo.size();
      in_flight  = int'(flight_valid[0]) + int'(flight_valid[1]);
      bank       = fetch_address[11:10];
      bank_ready = armed_banks[bank];
      issue      = bank_ready && (fifo_count + in_flight < FIFO_WORDS);

      // The first record waits for a full FIFO, or for fetching to stop at an
      // unarmed bank with no read in flight. The gate stays open once it has
      // opened, so that the burst slack holds from the first vector.
      if (!prefilled)
        prefilled = (fifo_count == FIFO_WORDS) || (!bank_ready && in_flight == 0);

      // parser
      if (prefilled) begin
        if (repeat_left > 0) begin
          make_vector();
          repeat_left--;
        end
        else begin
          decode_head(kind, length, count);
          case (kind)
            HEAD_VECTOR: begin
              for (int g = 0; g < 8; g++)
                saved_mode[g] = header_mode(g);
              load_payload();
              consume(length);
              make_vector();
            end
            HEAD_REPEAT: begin
              consume(4);
              make_vector();
              repeat_left = count - 1;
            end
            HEAD_END: begin
              halt();
              ended = 1;
            end
            HEAD_ERROR: begin
              halt();
              format_error = 1;
            end
            default: begin
              // Starved only when nothing is left to arrive, because words in
              // the FIFO or in flight still resolve the stall.
              if (vectors > 0 && !bank_ready && fifo_count == 0 && in_flight == 0) begin
                halt();
                underrun = 1;
              end
              else if (vectors > 0) begin
                stalled = 1;
                stalls++;
              end
            end
          endcase
        end
      end

      // A stop in this cycle has already flushed the fetch side.
      if (running)
        fetch_cycle(fifo_count, bank, issue);
    endfunction

    function void fetch_cycle(int fifo_count, bit [1:0] bank, bit issue);
      int words;

      // aligner refill
      words = fifo_count;
      if (words > 2)
        words = 2;
      if (words > (ALIGNER_BYTES - aligner.size()) / 8)
        words = (ALIGNER_BYTES - aligner.size()) / 8;
      repeat (words) begin
        bit [63:0] w;
        w = fifo.pop_front();
        for (int b = 0; b < 8; b++)
          aligner.push_back(w[8*b +: 8]);
      end

      // read data into the FIFO, then issue
      if (flight_valid[1])
        fifo.push_back(flight_word[1]);
      flight_valid[1] = flight_valid[0];
      flight_word[1]  = flight_word[0];
      flight_valid[0] = issue;
      if (issue) begin
        flight_word[0] = vector_memory[fetch_address];
        if (fetch_address[9:0] == 10'd1023)
          armed_banks[bank] = 0;
        fetch_address = fetch_address + 12'd1;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Record parser
    // ------------------------------------------------------------------------

    // A format error is taken as soon as the bytes that show it are in the
    // aligner, without waiting for the rest of the record.
    function void decode_head(output head_kind_e kind, output int length, output int count);
      bit [23:0] header;

      kind   = HEAD_INCOMPLETE;
      length = 0;
      count  = 0;
      if (aligner.size() == 0)
        return;

      case (aligner[0][1:0])
        2'd0: begin
          if (aligner.size() < 3)
            return;
          header = {aligner[2], aligner[1], aligner[0]};
          if (header[23:18] != 0) begin
            kind = HEAD_ERROR;
            return;
          end
          length = 3;
          for (int g = 0; g < 8; g++) begin
            if (header[2*g+2 +: 2] == 2'd3) begin
              kind = HEAD_ERROR;
              return;
            end
            if (header[2*g+2 +: 2] != MODE_KEEP)
              length++;
          end
          if (aligner.size() >= length)
            kind = HEAD_VECTOR;
        end
        2'd1: begin
          if (aligner[0][7:2] != 0) begin
            kind = HEAD_ERROR;
            return;
          end
          if (aligner.size() < 4)
            return;
          count = int'({aligner[3], aligner[2], aligner[1]});
          kind  = (count == 0) ? HEAD_ERROR : HEAD_REPEAT;
          length = 4;
        end
        2'd2: begin
          kind   = (aligner[0] == 8'h02) ? HEAD_END : HEAD_ERROR;
          length = 1;
        end
        default:
          kind = HEAD_ERROR;
      endcase
    endfunction

    function bit [1:0] header_mode(int g);
      bit [23:0] header;

      header = {aligner[2], aligner[1], aligner[0]};
      return header[2*g+2 +: 2];
    endfunction

    function void load_payload();
      int position;

      position = 3;
      for (int g = 0; g < 8; g++) begin
        saved_payload[g] = 8'h00;
        if (saved_mode[g] != MODE_KEEP) begin
          saved_payload[g] = aligner[position];
          position++;
        end
      end
    endfunction

    function void consume(int length);
      repeat (length)
        void'(aligner.pop_front());
    endfunction

    // ------------------------------------------------------------------------
    // State update
    // ------------------------------------------------------------------------

    function void make_vector();
      for (int g = 0; g < 8; g++) begin
        bit [31:0] group_state;

        group_state = state[32*g +: 32];
        case (saved_mode[g])
          MODE_INDEX:
            group_state = dictionary[g][saved_payload[g]];
          MODE_TOGGLE:
            for (int i = 0; i < 8; i++)
              if (saved_payload[g][i]) begin
                group_state[4*i+1] = ~group_state[4*i+1];
                group_state[4*i+3] = ~group_state[4*i+3];
              end
          default: ;
        endcase
        state[32*g +: 32] = group_state;
      end

      if (vectors == 0)
        first_vector_cycle = cycle;
      vectors++;
      launched = 1;
    endfunction

    function void shift_output();
      pe_valid = stage_valid[OUTPUT_STAGES-1];
      if (pe_valid)
        pe_vector = stage_state[OUTPUT_STAGES-1];
      for (int s = OUTPUT_STAGES - 1; s > 0; s--) begin
        stage_valid[s] = stage_valid[s-1];
        stage_state[s] = stage_state[s-1];
      end
      stage_valid[0] = launched;
      stage_state[0] = state;
    endfunction

    // ------------------------------------------------------------------------
    // Stop and flush
    // ------------------------------------------------------------------------

    function void halt();
      running     = 0;
      armed_banks = '0;
      flush();
    endfunction

    function void flush();
      fifo.delete();
      aligner.delete();
      flight_valid[0] = 0;
      flight_valid[1] = 0;
      flight_word[0]  = '0;
      flight_word[1]  = '0;
      repeat_left     = 0;
      foreach (saved_mode[g]) begin
        saved_mode[g]    = MODE_KEEP;
        saved_payload[g] = 8'h00;
      end
    endfunction

    function int fifo_words();
      return fifo.size();
    endfunction

    function int aligner_bytes();
      return aligner.size();
    endfunction

    // ------------------------------------------------------------------------
    // Whole pattern
    // ------------------------------------------------------------------------

    // Stream element i is on pe_vector during cycle first_vector_cycle + 4 + i.
    // Returns the cycles stepped.
    function int run_to_end(int max_cycles, ref bit [255:0] stream[$]);
      int last;
      int cycles;

      stream.delete();
      last   = 0;
      cycles = 0;
      for (int i = 0; i < max_cycles && running; i++) begin
        step();
        cycles++;
        if (first_vector_cycle >= 0)
          stream.push_back(state);
        if (launched)
          last = stream.size();
      end
      while (stream.size() > last)
        void'(stream.pop_back());
      if (!running)
        repeat (OUTPUT_STAGES + 1) begin
          step();
          cycles++;
        end
      return cycles;
    endfunction

    // Index of the first stream element that differs from the state at START,
    // or -1 when the pattern never changes pe_vector.
    function int first_change(ref bit [255:0] stream[$]);
      foreach (stream[i])
        if (stream[i] != start_state)
          return i;
      return -1;
    endfunction

    // ------------------------------------------------------------------------
    // Compare side
    // ------------------------------------------------------------------------

    function bit [127:0] expect_of(bit [255:0] v);
      bit [127:0] e;

      for (int p = 0; p < 64; p++)
        e[2*p +: 2] = {v[4*p+3], v[4*p+2]};
      return e;
    endfunction

    function bit [63:0] fails(bit [255:0] v, bit [127:0] compare);
      bit [63:0] mask;

      for (int p = 0; p < 64; p++)
        mask[p] = v[4*p+2] && (v[4*p+3] ? !compare[2*p] : !compare[2*p+1]);
      return mask;
    endfunction

    function void compare_vector(bit [255:0] v, bit [127:0] compare);
      bit [63:0] mask;

      mask = fails(v, compare);
      for (int p = 0; p < 64; p++)
        if (mask[p] && fail_counters[p] != 16'hFFFF)
          fail_counters[p]++;
      if (mask != 0)
        log_push(compare_count, mask);
      compare_count++;
    endfunction

    function void log_push(int vector_number, bit [63:0] mask);
      if (fail_log.size() < LOG_ENTRIES)
        fail_log.push_back({mask, vector_number[31:0]});
      else if (log_overflow != 32'hFFFF_FFFF)
        log_overflow++;
    endfunction

    function bit log_pop(output bit [31:0] vector_number, output bit [63:0] mask);
      bit [95:0] entry;

      vector_number = '0;
      mask          = '0;
      if (fail_log.size() == 0)
        return 0;
      entry         = fail_log.pop_front();
      vector_number = entry[31:0];
      mask          = entry[95:32];
      return 1;
    endfunction

    function int log_count();
      return fail_log.size();
    endfunction

    function void clear(bit counters, bit log);
      if (counters)
        foreach (fail_counters[p])
          fail_counters[p] = '0;
      if (log) begin
        fail_log.delete();
        log_overflow = '0;
      end
    endfunction

    function bit [63:0] fail_count_word(int k);
      bit [63:0] w;

      for (int j = 0; j < 4; j++)
        w[16*j +: 16] = fail_counters[4*k + j];
      return w;
    endfunction

  endclass

  // ==========================================================================
  // Burst stalls
  // ==========================================================================

  // The burst starts offset bytes into a word. A leading record and a repeat
  // long enough to fill the FIFO place it there, so offset 0 starts the burst
  // with a full 24-byte aligner and offset 7 with 17 bytes. In lengths, an
  // entry -n is a repeat record of n vectors.
  function automatic int burst_stalls(int lengths[$], int offset = 0);
    pseq_model   model;
    pseq_pattern pattern;
    bit [255:0]  stream[$];
    int          lead;

    lead    = (offset + 4) % 8;
    lead    = (lead < 3) ? lead + 8 : lead;
    pattern = new();
    pattern.add_sized_vector(lead);
    pattern.add_repeat(40);
    pattern.add_records(lengths);
    pattern.add_end();

    model = new();
    model.load_pattern(pattern, 0);
    model.arm(4'b0001);
    void'(model.start(0));
    void'(model.run_to_end(2000 + 20 * lengths.size(), stream));
    return model.stalls;
  endfunction

  // Stall cycles of a pattern made of these records alone, from START.
  function automatic int start_stalls(int lengths[$]);
    pseq_model   model;
    pseq_pattern pattern;
    bit [255:0]  stream[$];

    pattern = new();
    pattern.add_records(lengths);
    pattern.add_end();

    model = new();
    model.load_pattern(pattern, 0);
    model.arm(4'b0001);
    void'(model.start(0));
    void'(model.run_to_end(2000 + 20 * lengths.size(), stream));
    return model.stalls;
  endfunction

  function automatic int burst_excess(int lengths[$]);
    pseq_pattern pattern;

    pattern = new();
    pattern.add_records(lengths);
    return pattern.max_excess();
  endfunction

  // Fills an empty pattern with a burst of exactly 8n + excess bytes (39 to
  // 42) at the tightest start, and returns its stall cycles in armed memory.
  // Thirteen 11-byte records and one of excess - 31 bytes follow a long
  // repeat at byte 7 of a word, where the aligner holds only 17 bytes.
  // Sixteen 8-byte records at the full rate close the burst. Returns -1 for
  // an excess out of range.
  function automatic int slack_burst(pseq_pattern pattern, int excess);
    pseq_model  model;
    bit [255:0] stream[$];

    if (excess < 39 || excess > 42)
      return -1;

    pattern.add_sized_vector(11);
    pattern.add_repeat(40);
    repeat (13)
      pattern.add_sized_vector(11);
    pattern.add_sized_vector(excess - 31);
    repeat (16)
      pattern.add_sized_vector(8);
    pattern.add_repeat(20);
    pattern.add_end();

    model = new();
    model.load_pattern(pattern, 0);
    model.arm(4'b0001);
    void'(model.start(0));
    void'(model.run_to_end(1000, stream));
    return model.stalls;
  endfunction

  // ==========================================================================
  // Exhaustive search for the burst slack
  // ==========================================================================

  // The fetch and aligner timing depends only on record lengths, so the search
  // walks a state graph of counts (aligner bytes, FIFO words, reads in flight,
  // pending record, running excess, prefill) instead of byte streams. Every
  // sequence of vector records of 3 to 11 bytes and repeat records of any
  // count is covered at once. A repeat is its 4-byte record followed by
  // zero-byte continuations.
  class pseq_burst_search;

    int         smallest_stalling;
    int         largest_clean;
    int         stall_witness[$];
    int         clean_witness[$];

    int         parent[int];
    int         taken[int];

    typedef struct {
      int occ;        // aligner bytes
      int fifo;       // FIFO words
      int flight;     // bit 0 issued last cycle, bit 1 the cycle before
      int pending;    // length of the record at byte 0
      int repeating;  // that record is a repeat record or continues one
      int carry;      // excess of the worst run ending here, at least 0
      int begun;      // a vector has been made
      int primed;     // prefill gate open
    } probe_t;

    // record codes
    localparam int CODE_WAIT     = 0;
    localparam int CODE_REPEAT   = 10;
    localparam int CODE_CONTINUE = 11;

    static function int encode(probe_t p);
      return (((((((p.occ * 9 + p.fifo) * 4 + p.flight) * 12 + p.pending) * 2 + p.repeating)
               * 128 + p.carry) * 2 + p.begun) * 2 + p.primed);
    endfunction

    static function probe_t decode(int key);
      probe_t p;

      p.primed    = key % 2;    key = key / 2;
      p.begun     = key % 2;    key = key / 2;
      p.carry     = key % 128;  key = key / 128;
      p.repeating = key % 2;    key = key / 2;
      p.pending   = key % 12;   key = key / 12;
      p.flight    = key % 4;    key = key / 4;
      p.fifo      = key % 9;    key = key / 9;
      p.occ       = key;
      return p;
    endfunction

    // Codes 1 to 9 are vector records of 3 to 11 bytes. A continuation may
    // only follow a repeat record or another continuation.
    static function bit choose(ref probe_t p, input int code, input bit after_repeat);
      if (code == CODE_CONTINUE && !after_repeat)
        return 0;
      p.repeating = int'(code >= CODE_REPEAT);
      case (code)
        CODE_REPEAT:   p.pending = 4;
        CODE_CONTINUE: p.pending = 0;
        default:       p.pending = code + 2;
      endcase
      return 1;
    endfunction

    static function int code_of(probe_t p);
      if (p.repeating == 0)
        return p.pending - 2;
      return (p.pending == 0) ? CODE_CONTINUE : CODE_REPEAT;
    endfunction

    // Record codes back to lengths, with -n for a repeat of n vectors.
    static function void to_lengths(int codes[$], ref int lengths[$]);
      lengths.delete();
      foreach (codes[i])
        case (codes[i])
          CODE_REPEAT:   lengths.push_back(-1);
          CODE_CONTINUE: lengths[lengths.size() - 1]--;
          default:       lengths.push_back(codes[i] + 2);
        endcase
    endfunction

    // One cycle with the same rules as pseq_model. Returns 1 when the pending
    // record is consumed, 0 when it waits; stall is set when that wait counts.
    static function bit advance(ref probe_t p, output bit stall);
      bit issue;
      bit consumed;
      int words;

      if (p.primed == 0)
        p.primed = int'(p.fifo == FIFO_WORDS);
      issue    = p.fifo + p.flight / 2 + p.flight % 2 < FIFO_WORDS;
      consumed = p.primed != 0 && p.pending <= p.occ;
      stall    = !consumed && p.begun != 0;
      if (consumed) begin
        p.occ   -= p.pending;
        p.carry  = p.carry + p.pending - 8;
        p.carry  = (p.carry > 0) ? p.carry : 0;
        p.begun  = 1;
      end

      words = p.fifo;
      if (words > 2)
        words = 2;
      if (words > (ALIGNER_BYTES - p.occ) / 8)
        words = (ALIGNER_BYTES - p.occ) / 8;
      p.occ  += 8 * words;
      p.fifo -= words;

      if (p.flight >= 2)
        p.fifo++;
      p.flight = 2 * (p.flight % 2) + int'(issue);
      return consumed;
    endfunction

    static function probe_t after_repeat(int offset);
      probe_t p;

      p.occ       = ALIGNER_BYTES - offset;
      p.fifo      = FIFO_WORDS;
      p.flight    = 0;
      p.pending   = 0;
      p.repeating = 1;
      p.carry     = 0;
      p.begun     = 1;
      p.primed    = 1;
      return p;
    endfunction

    static function probe_t pattern_start();
      probe_t p;

      p.occ       = 0;
      p.fifo      = 0;
      p.flight    = 0;
      p.pending   = 0;
      p.repeating = 0;
      p.carry     = 0;
      p.begun     = 0;
      p.primed    = 0;
      return p;
    endfunction

    // State at the start of the cycle in which the prefill gate opens, from
    // START into armed memory. cycles is that cycle's number.
    static function probe_t prefilled(output int cycles);
      probe_t p;
      bit     stall;

      p         = pattern_start();
      p.pending = 99;
      cycles    = 0;
      while (p.fifo != FIFO_WORDS) begin
        void'(advance(p, stall));
        cycles++;
      end
      p.pending = 0;
      p.primed  = 1;
      return p;
    endfunction

    // Stall cycles of one record sequence, for checking against pseq_model.
    static function int probe_run(probe_t start, int lengths[$]);
      probe_t p;
      bit     stall;
      int     stalls;
      int     pending[$];

      foreach (lengths[i])
        if (lengths[i] < 0) begin
          pending.push_back(4);
          repeat (-lengths[i] - 1)
            pending.push_back(0);
        end
        else
          pending.push_back(lengths[i]);

      p      = start;
      stalls = 0;
      foreach (pending[i]) begin
        p.pending = pending[i];
        while (!advance(p, stall))
          stalls += stall;
      end
      return stalls;
    endfunction

    static function int probe_stalls(int lengths[$], int offset);
      return probe_run(after_repeat(offset), lengths);
    endfunction

    static function int probe_start_stalls(int lengths[$]);
      return probe_run(pattern_start(), lengths);
    endfunction

    // Path from the first record to key, as record lengths.
    function void trace(int key, int last_code, ref int witness[$]);
      int codes[$];

      codes.push_back(last_code);
      while (parent[key] != -1) begin
        if (taken[key] != CODE_WAIT)
          codes.push_front(taken[key]);
        key = parent[key];
      end
      to_lengths(codes, witness);
    endfunction

    function void seed(probe_t start, int limit, ref int frontier[$]);
      probe_t p;
      int     key;

      parent.delete();
      taken.delete();
      for (int code = 1; code <= CODE_CONTINUE; code++) begin
        p = start;
        if (!choose(p, code, start.repeating != 0))
          continue;
        if (p.carry + p.pending - 8 > limit)
          continue;
        key = encode(p);
        if (!parent.exists(key)) begin
          parent[key] = -1;
          frontier.push_back(key);
        end
      end
    endfunction

    // Successors of a state whose record was consumed, within the limit.
    function void expand(int key, probe_t p, probe_t q, int limit, ref int frontier[$]);
      int next_key;

      for (int code = 1; code <= CODE_CONTINUE; code++) begin
        if (!choose(q, code, p.repeating != 0))
          continue;
        if (q.carry + q.pending - 8 > limit)
          continue;
        next_key = encode(q);
        if (!parent.exists(next_key)) begin
          parent[next_key] = key;
          taken[next_key]  = code_of(p);
          frontier.push_back(next_key);
        end
      end
    endfunction

    function void wait_on(int key, probe_t q, ref int frontier[$]);
      int next_key;

      next_key = encode(q);
      if (!parent.exists(next_key)) begin
        parent[next_key] = key;
        taken[next_key]  = CODE_WAIT;
        frontier.push_back(next_key);
      end
    endfunction

    // Breadth-first search over sequences whose every run stays within 8n +
    // limit. Returns 1 when one of them stalls, and keeps its record lengths.
    function bit stall_reachable(probe_t start, int limit, ref int witness[$]);
      int     frontier[$];
      int     key;
      probe_t p;
      probe_t q;
      bit     stall;

      witness.delete();
      seed(start, limit, frontier);
      while (frontier.size() > 0) begin
        key = frontier.pop_front();
        p   = decode(key);
        q   = p;
        if (advance(q, stall))
          expand(key, p, q, limit, frontier);
        else if (stall) begin
          trace(key, code_of(p), witness);
          return 1;
        end
        else
          wait_on(key, q, frontier);
      end
      return 0;
    endfunction

    // The smallest excess that can stall is one more than the largest limit
    // under which nothing stalls. The largest clean excess is the largest
    // excess that some sequence reaches without a stall.
    function void run(probe_t start);
      smallest_stalling = -1;
      for (int limit = 0; limit < 100; limit++)
        if (stall_reachable(start, limit, stall_witness)) begin
          smallest_stalling = limit;
          break;
        end
      largest_clean = largest_clean_excess(start, clean_witness);
    endfunction

    function int largest_clean_excess(probe_t start, ref int witness[$]);
      int     frontier[$];
      int     key;
      int     best;
      int     best_key;
      probe_t p;
      probe_t q;
      bit     stall;

      witness.delete();
      best     = -8;
      best_key = -1;
      seed(start, 127, frontier);
      while (frontier.size() > 0) begin
        key = frontier.pop_front();
        p   = decode(key);
        q   = p;
        if (advance(q, stall)) begin
          if (p.carry + p.pending - 8 > best) begin
            best     = p.carry + p.pending - 8;
            best_key = key;
          end
          expand(key, p, q, 127, frontier);
        end
        else if (!stall)
          wait_on(key, q, frontier);
      end

      trace(best_key, code_of(decode(best_key)), witness);
      return best;
    endfunction

  endclass

  // ==========================================================================
  // Fail capture of the power workload
  // ==========================================================================

  localparam real PATTERN_PERIOD_NS = 10.0;
  localparam real HOST_PERIOD_NS    = 16.0;

  typedef logic [63:0] mismatch_plan_t[int];

  // Mismatches on every pin in vectors 3, 7, 11 and so on. A pin fails only
  // where its compare enable is set in that vector.
  function automatic mismatch_plan_t workload_mismatch_plan(int vectors);
    mismatch_plan_t plan;

    for (int number = 3; number < vectors; number += 4)
      plan[number] = '1;
    return plan;
  endfunction

  // Largest number of records held while READ_LOG drains the log during
  // playback. The record of vector n is written at n pattern cycles. One
  // request of chunk records is out at a time, and overhead host cycles pass
  // from the end of one response to the header of the next. Response words
  // leave at words_per_cycle a host cycle. finish_ns is when the last record
  // has been read.
  function automatic int log_drain_peak(mismatch_plan_t plan, int chunk, real overhead,
                                        real words_per_cycle, output real finish_ns);
    real arrival[$];
    real word_ns;
    real now;
    int  written;
    int  popped;
    int  records;
    int  peak;

    foreach (plan[number])
      arrival.push_back(PATTERN_PERIOD_NS * number);
    word_ns = HOST_PERIOD_NS / words_per_cycle;
    now     = 0.0;
    written = 0;
    popped  = 0;
    peak    = 0;
    while (popped < arrival.size()) begin
      now += overhead * HOST_PERIOD_NS;
      while (written < arrival.size() && arrival[written] <= now)
        written++;
      peak    = (written - popped > peak) ? written - popped : peak;
      records = (written - popped < chunk) ? written - popped : chunk;
      now    += word_ns;
      repeat (records) begin
        now += 2.0 * word_ns;
        while (written < arrival.size() && arrival[written] <= now)
          written++;
        peak = (written - popped > peak) ? written - popped : peak;
        popped++;
      end
    end
    finish_ns = now;
    return peak;
  endfunction

endpackage
