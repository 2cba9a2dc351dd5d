--- a/rtl/ope_readout.sv
+++ b/rtl/ope_readout.sv
@@ -84,15 +84,20 @@
   // Shift
   // ---------------------------------------------------------------------------
 
-  // Rounding half up after an arithmetic shift by s adds bit s-1 of the
-  // unshifted value, which the mask selects (none for s = 0).
+  // Rounding half to even after an arithmetic shift by s adds bit s-1 of the
+  // unshifted value only when a lower bit or bit s is also set, so a tie goes
+  // to the even neighbour (nothing is added for s = 0).
   logic             shift_valid;
   logic [27:0]      round_mask;
+  logic [27:0]      sticky_mask;
+  logic [27:0]      even_mask;
   logic [7:0][27:0] component;
   logic [7:0][27:0] shifted;
   logic [7:0]       round_bit;
 
-  assign round_mask = 28'(29'd1 << head_shift) >> 1;
+  assign round_mask  = 28'(29'd1 << head_shift) >> 1;
+  assign sticky_mask = 28'((29'd1 << head_shift) - 29'd1) >> 1;
+  assign even_mask   = 28'(29'd1 << head_shift);
 
   for (genvar position = 0; position < 4; position++) begin : g_component
     assign component[2*position]   = block_real[position];
@@ -111,7 +116,7 @@
     always_ff @(posedge clk) begin
       if (take) begin
         shifted[index]   <= 28'(signed'(component[index]) >>> head_shift);
-        round_bit[index] <= |(component[index] & round_mask);
+        round_bit[index] <= |(component[index] & round_mask) && |(component[index] & (sticky_mask | even_mask));
       end
     end
   end
