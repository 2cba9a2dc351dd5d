--- a/rtl/ope_readout.sv
+++ b/rtl/ope_readout.sv
@@ -160,6 +160,24 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Symmetric limit
+  // ---------------------------------------------------------------------------
+
+  // A component of -32768 enters the FIFO as -32767, with bit 0 set. The gates
+  // sit between final_data and the FIFO, where the routed tile has the most
+  // setup slack, so final_data keeps the value of the rounding stage.
+  logic [7:0][15:0] symmetric;
+
+  for (genvar index = 0; index < 8; index++) begin : g_symmetric
+    logic [15:0] word;
+    logic        lowest;
+
+    assign word             = final_data[16*index +: 16];
+    assign lowest           = word[15] && (word[14:0] == 15'd0);
+    assign symmetric[index] = {word[15:1], word[0] || lowest};
+  end
+
+  // ---------------------------------------------------------------------------
   // Result FIFO
   // ---------------------------------------------------------------------------
 
@@ -174,7 +192,7 @@
     .rst_n     (rst_n),
     .in_valid  (final_valid),
     .in_ready  (unused_fifo_ready),
-    .in_data   (final_data),
+    .in_data   (symmetric),
     .out_valid (fifo_valid),
     .out_ready (result_ready && rst_n),
     .out_data  (result_data)
