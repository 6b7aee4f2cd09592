--- a/tb/pseq_tb.sv
+++ b/tb/pseq_tb.sv
@@ -94,8 +94,8 @@
     .tg_edge_out   (tg_edge_out)
   );
 
-  assign scan_en = 1'b0;
-  assign scan_in = '0;
+  logic         scan_en_drive = 1'b0;
+  logic [15:0]  scan_in_drive = '0;
 
   // ==========================================================================
   // Port drivers
@@ -117,6 +117,8 @@
   logic [159:0] edge_drive       = '0;
 
   initial begin
+    scan_en       = 1'b0;
+    scan_in       = '0;
     pat_rst_n     = 1'b0;
     host_rst_n    = 1'b0;
     trst_n        = 1'b0;
@@ -137,6 +139,8 @@
     #(DRIVE_NS - RESET_NS);
     pe_compare = compare_drive;
     tg_edge_in = edge_drive;
+    scan_en    = scan_en_drive;
+    scan_in    = scan_in_drive;
   end
 
   always @(posedge host_clk) begin
@@ -676,6 +680,9 @@
     bit            inject_on;
     bit            inject_all;
     logic [63:0]   inject_table[int];
+    bit            respond_fail_all;
+    longint        last_scan_en_cycle = -100;
+    int            scan_edge_errors;
 
     bit            check_on;
     bit            check_aligned;
@@ -714,10 +721,17 @@
         launch = pat_cycle + 1 - round_trip;
         compare_drive = pin_response(launch_history[launch % 64], injection_for(launch),
                                   {$urandom, $urandom, $urandom, $urandom});
+        if (respond_fail_all) compare_drive = '0;
 
-        // edge bus, two cycles pin to pin
-        if (pat_cycle - last_pat_reset_cycle > 8 && tg_edge_out !== edge_history[(pat_cycle - 2) % 4])
-          fail($sformatf("tg_edge_out %h, expected %h", tg_edge_out, edge_history[(pat_cycle - 2) % 4]));
+        // edge bus, two cycles pin to pin. Stitched chains shift these flops
+        // while scan_en is high, so a mismatch then is only counted.
+        if (scan_en === 1'b1) last_scan_en_cycle = pat_cycle;
+        if (pat_cycle - last_pat_reset_cycle > 8 && tg_edge_out !== edge_history[(pat_cycle - 2) % 4]) begin
+          if (pat_cycle - last_scan_en_cycle <= 2)
+            scan_edge_errors++;
+          else
+            fail($sformatf("tg_edge_out %h, expected %h", tg_edge_out, edge_history[(pat_cycle - 2) % 4]));
+        end
         edge_drive = {$urandom, $urandom, $urandom, $urandom, $urandom};
         edge_history[pat_cycle % 4] = edge_drive;
 
@@ -2267,6 +2281,414 @@
     endtask
 
     // ==========================================================================
+    // Run: scan_hold
+    // ==========================================================================
+
+    function automatic logic [63:0] group_pins(input int group);
+      return 64'hFF << (8 * group);
+    endfunction
+
+    // Drive and compare enables one bit a pin, levels at random
+    function automatic logic [31:0] group_state(input logic [7:0] drive, input logic [7:0] compare);
+      logic [31:0] state;
+      for (int i = 0; i < 8; i++) begin
+        state[4*i]   = drive[i];
+        state[4*i+1] = 1'($urandom);
+        state[4*i+2] = compare[i];
+        state[4*i+3] = 1'($urandom);
+      end
+      return state;
+    endfunction
+
+    // The entries that the playback in the hold selects drive pins 1, 3, 4
+    // and 6 of each group and compare group 5, a mix that no other entry of
+    // the run has. A toggle leaves the enables alone, so only a dictionary
+    // read brings this mix to pe_vector.
+    localparam logic [7:0] HOLD_DRIVE = 8'h5A;
+
+    function automatic bit hold_mix(input logic [31:0] state, input int group);
+      for (int i = 0; i < 8; i++)
+        if (state[4*i] !== HOLD_DRIVE[i] || state[4*i+2] !== (group == 5)) return 1'b0;
+      return 1'b1;
+    endfunction
+
+    bit          hold_watch;
+    int          hold_mix_cycles;
+    logic [255:0] hold_mix_vector;
+
+    task automatic watch_hold_mix();
+      forever begin
+        @(negedge pat_clk);
+        if (hold_watch) begin
+          for (int group = 0; group < 8; group++) begin
+            if (hold_mix(pe_vector[32*group +: 32], group)) begin
+              if (hold_mix_cycles == 0) hold_mix_vector = pe_vector;
+              hold_mix_cycles++;
+              break;
+            end
+          end
+        end
+      end
+    endtask
+
+    // With every comparator return at 0, each compared pin fails whatever
+    // its expect level, so a vector's record is its compare enables.
+    function automatic void fail_all_records(output logic [95:0] records[$]);
+      records.delete();
+      for (int number = 0; number < last_stream.size(); number++) begin
+        logic [63:0] mask = compare_enables(last_stream[number]);
+        if (mask != 0) records.push_back({mask, 32'(number)});
+      end
+    endfunction
+
+    task automatic play_failing(input int address, input string what);
+      logic [95:0] records[$];
+      respond_fail_all = 1'b1;
+      model_run(address, 20000);
+      stream_begin(last_stream);
+      write_register(REG_START, 64'(address));
+      wait_idle();
+      wait_pat(16);
+      stream_end(what);
+      check_pattern_registers(what);
+      respond_fail_all = 1'b0;
+      fail_all_records(records);
+      count_fails(records, 1'b1);
+    endtask
+
+    // Reads every record the log holds and counts those whose failing pins
+    // are not exactly the given ones
+    task automatic drain_log_unlike(input logic [63:0] pins, output int held, output int unlike,
+                                    output logic [95:0] first_unlike);
+      logic [63:0] value;
+      logic [95:0] records[$];
+      unlike = 0;
+      first_unlike = 'x;
+      read_register(REG_LOG_STATUS, value);
+      held = int'(value[9:0]);
+      for (int left = held; left > 0; left -= 100) begin
+        read_log(100, records);
+        foreach (records[i]) begin
+          if (records[i][95:32] !== pins) begin
+            if (unlike == 0) first_unlike = records[i];
+            unlike++;
+          end
+        end
+      end
+    endtask
+
+    // Random scan_in on every cycle. Before stitching scan_out stays at 0,
+    // so a scan output that moves shows stitched chains.
+    task automatic shift_cycles(input int cycles, inout bit stitched);
+      for (int i = 0; i < cycles; i++) begin
+        @(negedge pat_clk);
+        scan_in_drive = 16'($urandom);
+        if (scan_out !== 16'h0) stitched = 1'b1;
+      end
+    endtask
+
+    task automatic hold_host_in_reset();
+      send_abort       = 1'b1;
+      host_rst_n_drive = 1'b0;
+      rx_valid_drive   = 1'b0;
+      wait_resets_applied();
+      drop_pending();
+    endtask
+
+    // From SCAN_MODE with scan_en high and the host side in reset, through
+    // both resets and a TAP reset, to functional mode with the link open
+    task automatic leave_shift_in_reset();
+      pat_rst_n_drive = 1'b0;
+      wait_resets_applied();
+      scan_en_drive = 1'b0;
+      scan_in_drive = '0;
+      tap_trst_pulse();
+      tap_moves("0");
+      #(reset_ns);
+      send_abort = 1'b0;
+      release_resets("");
+      forget_pattern_state();
+      wait_link_ready();
+    endtask
+
+    task automatic run_scan_hold();
+      pseq_pattern  fill = new();
+      pseq_pattern  hold_read = new();
+      pseq_pattern  keep = new();
+      pseq_pattern  keep_other = new();
+      pseq_pattern  capture = new();
+      pseq_pattern  functional = new();
+      bit   [7:0]   index[8];
+      logic [31:0]  entries[$];
+      logic [63:0]  words[$];
+      logic [95:0]  records[$];
+      logic [95:0]  first_unlike;
+      logic [63:0]  value;
+      logic [3:0]   captured;
+      host_response response;
+      bit           stitched = 1'b0;
+      int           right;
+      int           held;
+      int           unlike;
+
+      fork
+        watch_hold_mix();
+      join_none
+
+      // ------------------------------------------------------------------------
+      // Chains
+      // ------------------------------------------------------------------------
+
+      // Stitched chains shift every register, the host link's too, so the
+      // host side is held in reset while they are probed. Both resets stand
+      // before scan_en falls, so that no register leaves the shift in a
+      // state other than its reset state, and they are released in
+      // functional mode.
+      tap_moves("0");
+      tap_load_ir(IR_SCAN_MODE, captured);
+      hold_host_in_reset();
+      scan_en_drive = 1'b1;
+      shift_cycles(600, stitched);
+      leave_shift_in_reset();
+      if (stitched) $display("scan_hold: scan_out moved, so the chains are stitched and shift");
+      else $display("scan_hold: scan_out stayed at 0, so no chain is stitched");
+
+      // ------------------------------------------------------------------------
+      // Memories before the hold
+      // ------------------------------------------------------------------------
+
+      // Entry 10 compares group 2 and entry 11 group 3. Entries 96 to 103
+      // compare nothing, and 160 to 167 carry the hold mix.
+      for (int group = 0; group < 8; group++) begin
+        entries.delete();
+        entries.push_back(group_state(8'hFF, (group == 2) ? 8'hFF : 8'h00));
+        entries.push_back(group_state(8'hFF, (group == 3) ? 8'hFF : 8'h00));
+        load_dictionary(group, 10, entries);
+        entries.delete();
+        for (int i = 0; i < 8; i++) entries.push_back(group_state(8'hFF, 8'h00));
+        load_dictionary(group, 96, entries);
+        entries.delete();
+        for (int i = 0; i < 8; i++) entries.push_back(group_state(HOLD_DRIVE, (group == 5) ? 8'hFF : 8'h00));
+        load_dictionary(group, 160, entries);
+      end
+
+      // 524 vectors failing on group 2 and one on group 3 fill the log and
+      // overflow it. Zero words, which decode as all-keep vectors, follow.
+      foreach (index[g]) index[g] = 8'd10;
+      fill.add_index_all(index);
+      fill.add_repeat(523);
+      foreach (index[g]) index[g] = 8'd11;
+      fill.add_index_all(index);
+      fill.add_end();
+      place_pattern(fill, 100, 1'b0);
+      words.delete();
+      repeat (16) words.push_back(64'h0);
+      write_vector_memory(100 + fill.num_words(), words);
+
+      for (int vector = 0; vector < 40; vector++) begin
+        foreach (index[g]) index[g] = 8'(160 + (vector + g) % 8);
+        hold_read.add_index_all(index);
+      end
+      hold_read.add_end();
+      place_pattern(hold_read, 600, 1'b0);
+
+      for (int vector = 0; vector < 60; vector++) begin
+        foreach (index[g]) index[g] = 8'(96 + (3 * vector + g) % 8);
+        if (vector % 3 == 2) keep.add_toggle_all();
+        else keep.add_index_all(index);
+      end
+      keep.add_end();
+      place_pattern(keep, 2348, 1'b0);
+      keep_other.add_toggle_all();
+      keep_other.add_repeat(10);
+      for (int vector = 0; vector < 60; vector++) begin
+        foreach (index[g]) index[g] = 8'(96 + (vector + 5 * g) % 8);
+        keep_other.add_index_all(index);
+      end
+      keep_other.add_end();
+
+      arm_banks(banks_of(100, fill.num_words()));
+      play_failing(100, "log fill");
+      if (log_expected.size() != 512 || overflow_expected != 13)
+        fail($sformatf("bench: log fill expects %0d records and %0d overflows", log_expected.size(),
+                       overflow_expected));
+      check_fail_counters("log fill");
+      read_register(REG_LOG_STATUS, value);
+      check_equal("log fill: LOG_STATUS", value, {32'd13, 22'h0, 10'd512});
+      repeat (5) begin
+        read_log(100, records);
+        foreach (records[i]) begin
+          logic [95:0] expected = next_expected(log_expected);
+          if (records[i] !== expected)
+            fail($sformatf("log fill: fail record %h, expected %h", records[i], expected));
+        end
+      end
+
+      // ------------------------------------------------------------------------
+      // Hold: SCAN_MODE with scan_en high
+      // ------------------------------------------------------------------------
+
+      tap_load_ir(IR_SCAN_MODE, captured);
+      if (!stitched) begin
+        @(negedge pat_clk);
+        scan_en_drive = 1'b1;
+        hold_watch    = 1'b1;
+        shift_cycles(20, stitched);
+
+        // loads that must not land
+        pattern_words(keep_other, words);
+        load_vector_words(2348, words);
+        for (int group = 0; group < 8; group++) begin
+          words.delete();
+          for (int i = 0; i < 8; i++) words.push_back({32'h0, invert_levels(dictionary[group][96 + i])});
+          load_dict_words(group, 96, words);
+        end
+
+        // Records written before the hold, read in it. Only a record that
+        // was read from the macros before the hold can come back right.
+        read_log(12, records);
+        right = 0;
+        foreach (records[i])
+          if (i < log_expected.size() && records[i] === log_expected[i]) right++;
+        $display("scan_hold: READ_LOG in the hold returned %0d records, %0d of them right", records.size(),
+                 right);
+        if (right > 1)
+          fail($sformatf("scan_hold: READ_LOG in the hold read %0d of %0d records from the log", right,
+                         log_expected.size()));
+        log_expected.delete();
+
+        // A playback of entries never read before, failing on every pin.
+        // Whether STOP is accepted depends on how far the playback got.
+        respond_fail_all = 1'b1;
+        write_register(REG_ARM, 64'h1);
+        write_register(REG_START, 64'd600);
+        wait_pat(400);
+        words.delete();
+        words.push_back(64'h0);
+        host_call(OP_WRITE_REG, 1, {24'h0, REG_STOP}, words, response);
+        wait_idle();
+        wait_pat(16);
+        respond_fail_all = 1'b0;
+
+        @(negedge pat_clk);
+        scan_en_drive = 1'b0;
+        scan_in_drive = '0;
+        wait_pat(4);
+        hold_watch = 1'b0;
+        tap_trst_pulse();
+        tap_moves("0");
+
+        // Every entry of the log was written by the fill, so every record
+        // held must fail on group 2 alone.
+        drain_log_unlike(group_pins(2), held, unlike, first_unlike);
+        $display("scan_hold: after the hold the log holds %0d records, %0d of them from the hold", held,
+                 unlike);
+        if (unlike != 0)
+          fail($sformatf("scan_hold: %0d fail records written in the hold, the first %h", unlike,
+                         first_unlike));
+        pulse_pat_reset();
+        wait_link_ready();
+      end else begin
+        hold_host_in_reset();
+        scan_en_drive = 1'b1;
+        shift_cycles(1600, stitched);
+        leave_shift_in_reset();
+        $display("scan_hold: the shift went through %0d cycles with the host side in reset", 1600);
+      end
+
+      if (hold_mix_cycles != 0)
+        fail($sformatf("scan_hold: entries read in the hold reached pe_vector in %0d cycles, the first %h",
+                       hold_mix_cycles, hold_mix_vector));
+
+      // words and entries loaded before the hold are intact, and the
+      // entries selected in the hold play now
+      arm_banks(banks_of(2348, keep.num_words()));
+      play_pattern(2348, "loaded before the hold");
+      arm_banks(banks_of(600, hold_read.num_words()));
+      play_pattern(600, "played in the hold");
+      check_fail_counters("after the hold");
+      check_fail_log("after the hold");
+
+      // ------------------------------------------------------------------------
+      // Capture: SCAN_MODE with scan_en low
+      // ------------------------------------------------------------------------
+
+      tap_load_ir(IR_SCAN_MODE, captured);
+      for (int group = 0; group < 8; group++) begin
+        entries.delete();
+        for (int i = 0; i < 8; i++) entries.push_back(random_group_state(80));
+        load_dictionary(group, 200, entries);
+      end
+
+      // An 11-byte vector and three of 4 bytes, so playback never stalls
+      for (int vector = 0; vector < 120; vector++) begin
+        bit [1:0] mode[8];
+        bit [7:0] payload[8];
+        foreach (index[g]) index[g] = 8'(200 + $urandom_range(7));
+        if (vector % 4 == 0) begin
+          capture.add_index_all(index);
+        end else begin
+          foreach (mode[g]) begin
+            mode[g]    = MODE_KEEP;
+            payload[g] = 8'h0;
+          end
+          mode[vector % 8]    = MODE_TOGGLE;
+          payload[vector % 8] = 8'($urandom_range(255, 1));
+          capture.add_vector(mode, payload);
+        end
+      end
+      capture.add_end();
+      place_pattern(capture, 3272);
+      random_inject(120, 50);
+      play_pattern(3272, "capture");
+      inject_on = 1'b0;
+      check_fail_counters("capture");
+      check_fail_log("capture");
+      tap_trst_pulse();
+      tap_moves("0");
+
+      // ------------------------------------------------------------------------
+      // scan_en high outside SCAN_MODE
+      // ------------------------------------------------------------------------
+
+      // Stitched chains shift whenever scan_en is high, so this part runs
+      // only before stitching. scan_en is the test enable of every clock
+      // gate, so gated registers load on every cycle and the records no
+      // longer follow the model. Entry 208 compares all of group 6 and
+      // nothing else, so every record must still fail exactly there.
+      if (!stitched) begin
+        @(negedge pat_clk);
+        scan_en_drive = 1'b1;
+        for (int group = 0; group < 8; group++) begin
+          entries.delete();
+          entries.push_back(group_state(8'hFF, (group == 6) ? 8'hFF : 8'h00));
+          load_dictionary(group, 208, entries);
+        end
+        foreach (index[g]) index[g] = 8'd208;
+        functional.add_index_all(index);
+        repeat (60) functional.add_toggle_all();
+        functional.add_end();
+        place_pattern(functional, 1224);
+        play_failing(1224, "scan_en outside SCAN_MODE");
+        log_expected.delete();
+        drain_log_unlike(group_pins(6), held, unlike, first_unlike);
+        $display("scan_hold: scan_en high outside SCAN_MODE, %0d records held", held);
+        if (held == 0) fail("scan_hold: no fail record with scan_en high outside SCAN_MODE");
+        if (unlike != 0)
+          fail($sformatf("scan_hold: %0d records not failing on group 6 alone, the first %h", unlike,
+                         first_unlike));
+        @(negedge pat_clk);
+        scan_en_drive = 1'b0;
+        wait_pat(4);
+        clear_results();
+        if (scan_edge_errors != 0)
+          fail($sformatf("scan_hold: tg_edge_out wrong in %0d cycles with scan_en high", scan_edge_errors));
+      end else begin
+        $display("scan_hold: scan_en high outside SCAN_MODE left out, the chains are stitched");
+      end
+    endtask
+
+    // ==========================================================================
     // Random host traffic
     // ==========================================================================
 
@@ -2618,6 +3040,7 @@
       "resets":      run.run_resets();
       "compare":     run.run_compare();
       "tap":         run.run_tap();
+      "scan_hold":   run.run_scan_hold();
       default:       fail($sformatf("no test named %s", test_name));
     endcase
     run.wait_host(100);
