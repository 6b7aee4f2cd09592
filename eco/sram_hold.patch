diff -ruN a/rtl/pseq.sv b/rtl/pseq.sv
--- a/rtl/pseq.sv
+++ b/rtl/pseq.sv
@@ -39,6 +39,7 @@
   // --------------------------------------------------------------------------
 
   logic test_mode;
+  logic sram_hold;
   logic pat_rst_sync_n;
 
   pseq_reset_sync u_pat_reset (
@@ -191,6 +192,7 @@
   pseq_vector_memory u_vector_memory (
     .clk           (pat_clk),
     .rst_n         (pat_rst_sync_n),
+    .sram_hold     (sram_hold),
     .vm_wr_valid   (vm_wr_valid),
     .vm_wr_addr    (vm_wr_addr),
     .vm_wr_data    (vm_wr_data),
@@ -260,6 +262,7 @@
     ) u_dict_group (
       .clk           (pat_clk),
       .rst_n         (pat_rst_sync_n),
+      .sram_hold     (sram_hold),
       .cmd_valid     (cmd_valid[group]),
       .cmd_mode      (cmd_mode[2*group +: 2]),
       .cmd_payload   (cmd_payload[8*group +: 8]),
@@ -349,6 +352,7 @@
   pseq_fail_log u_fail_log (
     .clk          (pat_clk),
     .rst_n        (pat_rst_sync_n),
+    .sram_hold    (sram_hold),
     .fail_valid   (fail_valid),
     .fail_mask    (fail_mask),
     .fail_vector  (fail_vector),
@@ -426,7 +430,9 @@
     .tap_tms   (tap_tms),
     .tap_tdi   (tap_tdi),
     .tap_tdo   (tap_tdo),
+    .scan_en   (scan_en),
     .test_mode (test_mode),
+    .sram_hold (sram_hold),
     .mbist_req (mbist_req),
     .bist_done (bist_done),
     .bist_pass (bist_pass),
diff -ruN a/rtl/pseq_dict_group.sv b/rtl/pseq_dict_group.sv
--- a/rtl/pseq_dict_group.sv
+++ b/rtl/pseq_dict_group.sv
@@ -7,6 +7,7 @@
 ) (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        sram_hold,
 
   input  logic        cmd_valid,
   input  logic [1:0]  cmd_mode,
@@ -47,6 +48,7 @@
 
   pseq_sram_256x32 u_sram (
     .clk       (clk),
+    .sram_hold (sram_hold),
     .men       (dict_read || dict_write),
     .wen       (dict_write),
     .ren       (dict_read),
diff -ruN a/rtl/pseq_fail_log.sv b/rtl/pseq_fail_log.sv
--- a/rtl/pseq_fail_log.sv
+++ b/rtl/pseq_fail_log.sv
@@ -5,6 +5,7 @@
 module pseq_fail_log (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        sram_hold,
 
   input  logic        fail_valid,
   input  logic [63:0] fail_mask,
@@ -121,6 +122,7 @@
     for (slice = 0; slice < 3; slice++) begin : g_slice
       pseq_sram_2p_512x32 u_sram (
         .clk         (clk),
+        .sram_hold   (sram_hold),
         .a_men       (write_fire),
         .a_wen       (write_fire),
         .a_ren       (1'b0),
diff -ruN a/rtl/pseq_sram_1024x64.sv b/rtl/pseq_sram_1024x64.sv
--- a/rtl/pseq_sram_1024x64.sv
+++ b/rtl/pseq_sram_1024x64.sv
@@ -4,6 +4,7 @@
 
 module pseq_sram_1024x64 (
   input  logic        clk,
+  input  logic        sram_hold,
   input  logic        men,
   input  logic        wen,
   input  logic        ren,
@@ -18,22 +19,27 @@
   input  logic [63:0] bist_din
 );
 
+  // Scan shift holds every port idle
+  logic port_on;
+
+  assign port_on = !sram_hold;
+
   // Every write is a full word, and the delay select must stay at 1.
   RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (men),
-    .A_WEN       (wen),
-    .A_REN       (ren),
+    .A_MEN       (men && port_on),
+    .A_WEN       (wen && port_on),
+    .A_REN       (ren && port_on),
     .A_ADDR      (addr),
     .A_DIN       (din),
     .A_DLY       (1'b1),
     .A_DOUT      (dout),
     .A_BM        ({64{1'b1}}),
     .A_BIST_CLK  (clk),
-    .A_BIST_EN   (bist_en),
-    .A_BIST_MEN  (bist_men),
-    .A_BIST_WEN  (bist_wen),
-    .A_BIST_REN  (bist_ren),
+    .A_BIST_EN   (bist_en && port_on),
+    .A_BIST_MEN  (bist_men && port_on),
+    .A_BIST_WEN  (bist_wen && port_on),
+    .A_BIST_REN  (bist_ren && port_on),
     .A_BIST_ADDR (bist_addr),
     .A_BIST_DIN  (bist_din),
     .A_BIST_BM   ({64{1'b1}})
diff -ruN a/rtl/pseq_sram_256x32.sv b/rtl/pseq_sram_256x32.sv
--- a/rtl/pseq_sram_256x32.sv
+++ b/rtl/pseq_sram_256x32.sv
@@ -4,6 +4,7 @@
 
 module pseq_sram_256x32 (
   input  logic        clk,
+  input  logic        sram_hold,
   input  logic        men,
   input  logic        wen,
   input  logic        ren,
@@ -18,22 +19,27 @@
   input  logic [31:0] bist_din
 );
 
+  // Scan shift holds every port idle
+  logic port_on;
+
+  assign port_on = !sram_hold;
+
   // Every write is a full word, and the delay select must stay at 1.
   RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (men),
-    .A_WEN       (wen),
-    .A_REN       (ren),
+    .A_MEN       (men && port_on),
+    .A_WEN       (wen && port_on),
+    .A_REN       (ren && port_on),
     .A_ADDR      (addr),
     .A_DIN       (din),
     .A_DLY       (1'b1),
     .A_DOUT      (dout),
     .A_BM        ({32{1'b1}}),
     .A_BIST_CLK  (clk),
-    .A_BIST_EN   (bist_en),
-    .A_BIST_MEN  (bist_men),
-    .A_BIST_WEN  (bist_wen),
-    .A_BIST_REN  (bist_ren),
+    .A_BIST_EN   (bist_en && port_on),
+    .A_BIST_MEN  (bist_men && port_on),
+    .A_BIST_WEN  (bist_wen && port_on),
+    .A_BIST_REN  (bist_ren && port_on),
     .A_BIST_ADDR (bist_addr),
     .A_BIST_DIN  (bist_din),
     .A_BIST_BM   ({32{1'b1}})
diff -ruN a/rtl/pseq_sram_2p_512x32.sv b/rtl/pseq_sram_2p_512x32.sv
--- a/rtl/pseq_sram_2p_512x32.sv
+++ b/rtl/pseq_sram_2p_512x32.sv
@@ -4,6 +4,7 @@
 
 module pseq_sram_2p_512x32 (
   input  logic        clk,
+  input  logic        sram_hold,
 
   input  logic        a_men,
   input  logic        a_wen,
@@ -34,41 +35,46 @@
   input  logic [31:0] b_bist_din
 );
 
+  // Scan shift holds every port idle
+  logic port_on;
+
+  assign port_on = !sram_hold;
+
   // Both ports and both BIST clocks run on the pattern clock. Byte masks
   // are tied because every write is a full word, and the delay selects
   // must stay at 1.
   RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (a_men),
-    .A_WEN       (a_wen),
-    .A_REN       (a_ren),
+    .A_MEN       (a_men && port_on),
+    .A_WEN       (a_wen && port_on),
+    .A_REN       (a_ren && port_on),
     .A_ADDR      (a_addr),
     .A_DIN       (a_din),
     .A_DLY       (1'b1),
     .A_DOUT      (a_dout),
     .A_BM        ({32{1'b1}}),
     .A_BIST_CLK  (clk),
-    .A_BIST_EN   (a_bist_en),
-    .A_BIST_MEN  (a_bist_men),
-    .A_BIST_WEN  (a_bist_wen),
-    .A_BIST_REN  (a_bist_ren),
+    .A_BIST_EN   (a_bist_en && port_on),
+    .A_BIST_MEN  (a_bist_men && port_on),
+    .A_BIST_WEN  (a_bist_wen && port_on),
+    .A_BIST_REN  (a_bist_ren && port_on),
     .A_BIST_ADDR (a_bist_addr),
     .A_BIST_DIN  (a_bist_din),
     .A_BIST_BM   ({32{1'b1}}),
     .B_CLK       (clk),
-    .B_MEN       (b_men),
-    .B_WEN       (b_wen),
-    .B_REN       (b_ren),
+    .B_MEN       (b_men && port_on),
+    .B_WEN       (b_wen && port_on),
+    .B_REN       (b_ren && port_on),
     .B_ADDR      (b_addr),
     .B_DIN       (b_din),
     .B_DLY       (1'b1),
     .B_DOUT      (b_dout),
     .B_BM        ({32{1'b1}}),
     .B_BIST_CLK  (clk),
-    .B_BIST_EN   (b_bist_en),
-    .B_BIST_MEN  (b_bist_men),
-    .B_BIST_WEN  (b_bist_wen),
-    .B_BIST_REN  (b_bist_ren),
+    .B_BIST_EN   (b_bist_en && port_on),
+    .B_BIST_MEN  (b_bist_men && port_on),
+    .B_BIST_WEN  (b_bist_wen && port_on),
+    .B_BIST_REN  (b_bist_ren && port_on),
     .B_BIST_ADDR (b_bist_addr),
     .B_BIST_DIN  (b_bist_din),
     .B_BIST_BM   ({32{1'b1}})
diff -ruN a/rtl/pseq_tap.sv b/rtl/pseq_tap.sv
--- a/rtl/pseq_tap.sv
+++ b/rtl/pseq_tap.sv
@@ -8,7 +8,9 @@
     input  logic        tap_tms,
     input  logic        tap_tdi,
     output logic        tap_tdo,
+    input  logic        scan_en,
     output logic        test_mode,
+    output logic        sram_hold,
     output logic        mbist_req,
     input  logic        bist_done,
     input  logic        bist_pass,
@@ -109,6 +111,10 @@
         end
     end
 
+    // Every SRAM port is held idle while SCAN_MODE shifts the chains, because
+    // the enables come from scan flops and would follow the shifted data.
+    assign sram_hold = test_mode && scan_en;
+
     // ------------------------------------------------------------------------
     // BIST request
     // ------------------------------------------------------------------------
diff -ruN a/rtl/pseq_vector_memory.sv b/rtl/pseq_vector_memory.sv
--- a/rtl/pseq_vector_memory.sv
+++ b/rtl/pseq_vector_memory.sv
@@ -5,6 +5,7 @@
 module pseq_vector_memory (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         sram_hold,
 
   input  logic         vm_wr_valid,
   input  logic [11:0]  vm_wr_addr,
@@ -63,6 +64,7 @@
 
       pseq_sram_1024x64 u_sram (
         .clk       (clk),
+        .sram_hold (sram_hold),
         .men       (bank_read[bank] || bank_write[bank]),
         .wen       (bank_write[bank]),
         .ren       (bank_read[bank]),
