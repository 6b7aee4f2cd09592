# ============================================================================
# rtl.patch    Idle host bus holds host_tx_data[0] low
# ============================================================================
#
# Test of the metal-only change stage, applied by make to a copy of rtl/.
# From the second host_clk cycle with host_tx_valid low, host_tx_data[0] is
# held low. The output register keeps its name, so only the port is renamed.

--- a/rtl/pseq.sv
+++ b/rtl/pseq.sv
@@ -91,7 +91,7 @@
     .host_rx_data  (host_rx_data),
     .host_tx_valid (host_tx_valid),
     .host_tx_ready (host_tx_ready),
-    .host_tx_data  (host_tx_data),
+    .host_tx_word  (host_tx_data),
     .rx_valid      (rx_valid),
     .rx_data       (rx_data),
     .rx_header     (rx_header),
--- a/rtl/pseq_host_link.sv
+++ b/rtl/pseq_host_link.sv
@@ -15,7 +15,7 @@
   input  logic [63:0] host_rx_data,
   output logic        host_tx_valid,
   input  logic        host_tx_ready,
-  output logic [63:0] host_tx_data,
+  output logic [63:0] host_tx_word,
 
   output logic        rx_valid,
   output logic [63:0] rx_data,
@@ -457,6 +457,8 @@
   // Response FIFO and output register, host side
   // ---------------------------------------------------------------------------
 
+  logic [63:0] host_tx_data;
+  logic        host_tx_valid_last;
   logic [3:0]  tx_read_binary;
   logic [3:0]  tx_read_binary_next;
   logic [3:0]  tx_write_gray_host;
@@ -513,6 +515,16 @@
     end
   end
 
+  // Bit 0 of the idle bus is held low from the second idle cycle on.
+  always_ff @(posedge host_clk or negedge port_reset_n) begin
+    if (!port_reset_n)
+      host_tx_valid_last <= 1'b0;
+    else
+      host_tx_valid_last <= host_tx_valid;
+  end
+
+  assign host_tx_word = {host_tx_data[63:1], host_tx_data[0] & (host_tx_valid | host_tx_valid_last)};
+
   // ---------------------------------------------------------------------------
   // Response framing and recovery
   // ---------------------------------------------------------------------------
