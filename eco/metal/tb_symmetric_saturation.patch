--- a/tb/ope_cluster_tb.sv
+++ b/tb/ope_cluster_tb.sv
@@ -891,6 +891,7 @@
   bit     result_hold          = 1'b0;
   int     idle_cycles          = 0;
   bit     result_flush_done    = 1'b0;
+  int     result_words_wrong   = 0;
 
   initial begin : result_checker
     result_beat_t expected;
@@ -953,6 +954,15 @@
             fail($sformatf("result beat %0d of tag %0d: seen 0x%064h last %0d, expected 0x%064h last %0d",
                            results_seen, expected.tag, result_data, result_last,
                            expected.data, expected.last));
+            for (int word = 0; word < 16; word++) begin
+              if (result_data[16*word +: 16] !== expected.data[16*word +: 16]) begin
+                result_words_wrong++;
+                if (result_words_wrong <= 30) begin
+                  $display("  word %0d of the beat: seen %0d, expected %0d", word,
+                           signed'(result_data[16*word +: 16]), signed'(expected.data[16*word +: 16]));
+                end
+              end
+            end
           end
           if (expected.last) begin
             batches_done++;
@@ -1324,7 +1334,8 @@
   endtask
 
   // Readout table of the specification, section 2.4, with the results of
-  // round half to even. For s > 0 the inputs are multiples of h = 2^(s-1).
+  // round half to even and symmetric saturation. For s > 0 the inputs are
+  // multiples of h = 2^(s-1).
   task automatic table_cases(int shift);
     longint h;
     case_values.delete();
@@ -1337,10 +1348,10 @@
       add_case(-12345, -12345);
       add_case(32767, 32767);
       add_case(32768, 32767);
-      add_case(-32768, -32768);
-      add_case(-32769, -32768);
+      add_case(-32768, -32767);
+      add_case(-32769, -32767);
       add_case(longint'(1) <<< 24, 32767);
-      add_case(-(longint'(1) <<< 24), -32768);
+      add_case(-(longint'(1) <<< 24), -32767);
       return;
     end
     h = longint'(1) <<< (shift - 1);
@@ -1376,10 +1387,10 @@
       add_case(65535 * h, 32767);
       add_case(65536 * h, 32767);
       add_case(-65535 * h + 1, -32767);
-      add_case(-65535 * h, -32768);
-      add_case(-65536 * h, -32768);
-      add_case(-65537 * h, -32768);
-      add_case(-65537 * h - 1, -32768);
+      add_case(-65535 * h, -32767);
+      add_case(-65536 * h, -32767);
+      add_case(-65537 * h, -32767);
+      add_case(-65537 * h - 1, -32767);
     end
   endtask
 
@@ -1601,6 +1612,244 @@
   endtask
 
   // ==========================================================================
+  // Test: saturation
+  // ==========================================================================
+
+  // Eight terms reach -TERM_EXTREME to TERM_EXTREME in I. Q = ad + bc reaches
+  // only Q_LEAST at the low end, so Q takes that value in place of -TERM_EXTREME.
+  localparam longint TERM_EXTREME = (longint'(1) <<< 26) - (longint'(1) <<< 14);
+  localparam longint Q_LEAST      = -(longint'(1) <<< 26) + (longint'(1) <<< 15);
+
+  directed_product_t saturation_products  [4][$];
+  int                saturation_slots     [4][$];
+  logic [3:0]        saturation_positions [4][$];
+  int                saturation_cases  = 0;
+  int                saturation_groups = 0;
+
+  // Symmetric saturation table of the specification, section 2.5, and two
+  // ordinary values for each shift to mix into the blocks.
+  task automatic saturation_table(int shift);
+    longint h;
+    case_values.delete();
+    case_expected.delete();
+    if (shift == 0) begin
+      add_case(-32768, -32767);
+      add_case(-32769, -32767);
+      add_case(-TERM_EXTREME, -32767);
+      add_case(-32767, -32767);
+      add_case(-32766, -32766);
+      add_case(32767, 32767);
+      add_case(TERM_EXTREME, 32767);
+      add_case(12345, 12345);
+      add_case(-12345, -12345);
+      return;
+    end
+    h = longint'(1) <<< (shift - 1);
+
+    // low limit
+    add_case(-65536 * h, -32767);
+    add_case(-65535 * h, -32767);
+    add_case(-65537 * h, -32767);
+    add_case(-65537 * h - 1, -32767);
+    add_case(-65535 * h - 1, -32767);
+    add_case(-65535 * h + 1, -32767);
+    add_case(-65534 * h, -32767);
+    add_case(-65533 * h, -32766);
+    add_case(-TERM_EXTREME, -32767);
+
+    // high limit
+    add_case(65536 * h, 32767);
+    add_case(65535 * h, 32767);
+    add_case(65534 * h, 32767);
+
+    // ordinary values
+    add_case(3 * h, 2);
+    add_case(-6 * h, -3);
+  endtask
+
+  // An extreme takes all eight k slots with the same A and B = -2048 - 2048j,
+  // and fixes the other component of its element.
+  function automatic bit extreme_operand(input longint value_i, input longint value_q,
+                                         output logic [23:0] operand,
+                                         output longint sum_i, output longint sum_q);
+    sum_i = value_i;
+    sum_q = value_q;
+    if (value_i == TERM_EXTREME) begin
+      operand = {12'(2047), 12'(-2048)};
+      sum_q   = 16384;
+    end else if (value_i == -TERM_EXTREME) begin
+      operand = {12'(-2048), 12'(2047)};
+      sum_q   = 16384;
+    end else if (value_q == TERM_EXTREME) begin
+      operand = {12'(-2047), 12'(-2048)};
+      sum_i   = 16384;
+    end else if (value_q == Q_LEAST) begin
+      operand = {12'(2047), 12'(2047)};
+      sum_i   = 0;
+    end else begin
+      operand = '0;
+      return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  task automatic place_extreme(inout directed_product_t words, input int position,
+                               input logic [23:0] operand);
+    for (int k = 0; k < 8; k++) begin
+      words[k][24*(position / 2) +: 24]     = operand;
+      words[8 + k][24*(position % 2) +: 24] = {12'(-2048), 12'(-2048)};
+    end
+  endtask
+
+  // Puts one element into the first product of the tile that has its position
+  // free and enough k slots, or into a new product.
+  task automatic place_saturation(input int tile, input int position, input longint value_i,
+                                  input longint value_q);
+    directed_product_t empty;
+    directed_product_t words;
+    logic [23:0]       operand;
+    bit                extreme;
+    longint            expected_i;
+    longint            expected_q;
+    longint            sum_i;
+    longint            sum_q;
+    int                slots;
+    int                place;
+
+    empty   = '0;
+    extreme = extreme_operand(value_i, value_q, operand, expected_i, expected_q);
+    if (extreme) begin
+      slots = 8;
+    end else begin
+      split_element(value_i, value_q, slots);
+    end
+    if (slots > 8) begin
+      fail($sformatf("cannot build the case %0d, %0d", value_i, value_q));
+      finish_run();
+    end
+
+    place = -1;
+    for (int index = 0; index < saturation_products[tile].size() && place < 0; index++) begin
+      if (!saturation_positions[tile][index][position] &&
+          saturation_slots[tile][index] + slots <= 8) begin
+        place = index;
+      end
+    end
+    if (place < 0) begin
+      saturation_products[tile].push_back(empty);
+      saturation_slots[tile].push_back(0);
+      saturation_positions[tile].push_back(4'b0);
+      place = saturation_products[tile].size() - 1;
+    end
+
+    words = saturation_products[tile][place];
+    if (extreme) begin
+      place_extreme(words, position, operand);
+    end else begin
+      place_element(words, position, saturation_slots[tile][place], slots);
+    end
+    saturation_products[tile][place] = words;
+    saturation_slots[tile][place] += slots;
+    saturation_positions[tile][place][position] = 1'b1;
+
+    element_sum(words, position, sum_i, sum_q);
+    if (sum_i != expected_i || sum_q != expected_q) begin
+      fail($sformatf("directed element sums to %0d, %0d instead of %0d, %0d",
+                     sum_i, sum_q, expected_i, expected_q));
+    end
+  endtask
+
+  // Cases rotate over the positions and tiles as in the rounding test. An
+  // element that holds an extreme or needs more than eight k slots is split
+  // into an I element and a Q element at the same position of two products.
+  task automatic test_saturation();
+    logic [23:0] operand;
+    longint      value_i;
+    longint      value_q;
+    longint      unused_i;
+    longint      unused_q;
+    int          errors_before;
+    int          words_before;
+    int          slots;
+    int          count;
+    int          lane;
+    int          rounds;
+    int          pending_groups;
+    int          shift_groups;
+
+    errors_before = errors;
+    words_before  = result_words_wrong;
+    for (int shift = 0; shift <= 10; shift++) begin
+      saturation_table(shift);
+      rounds = case_values.size();
+      foreach (case_values[i]) begin
+        if (readout(case_values[i], shift) !== 16'(case_expected[i])) begin
+          fail($sformatf("reference readout of %0d at shift %0d is %0d, the table gives %0d",
+                         case_values[i], shift, signed'(readout(case_values[i], shift)),
+                         case_expected[i]));
+        end
+      end
+
+      pending_groups = 0;
+      shift_groups   = 0;
+      for (int round = 0; round < rounds; round++) begin
+
+        // products of each tile
+        for (int tile = 0; tile < 4; tile++) begin
+          saturation_products[tile].delete();
+          saturation_slots[tile].delete();
+          saturation_positions[tile].delete();
+          for (int position = 0; position < 4; position++) begin
+            lane    = 4 * tile + position;
+            value_i = case_values[(round + lane) % rounds];
+            value_q = case_values[(round + lane + rounds / 2) % rounds];
+            if (value_q == -TERM_EXTREME) begin
+              value_q = Q_LEAST;
+            end
+            split_element(value_i, value_q, slots);
+            if (slots > 8 || extreme_operand(value_i, 0, operand, unused_i, unused_q) ||
+                extreme_operand(0, value_q, operand, unused_i, unused_q)) begin
+              place_saturation(tile, position, value_i, 0);
+              place_saturation(tile, position, 0, value_q);
+            end else begin
+              place_saturation(tile, position, value_i, value_q);
+            end
+          end
+        end
+
+        // groups of the round, padded with zero products
+        count = 0;
+        for (int tile = 0; tile < 4; tile++) begin
+          count = (saturation_products[tile].size() > count) ? saturation_products[tile].size() : count;
+        end
+        for (int group = 0; group < count; group++) begin
+          for (int tile = 0; tile < 4; tile++) begin
+            for (int w = 0; w < 16; w++) begin
+              directed_words[tile].push_back((group < saturation_products[tile].size()) ?
+                                             saturation_products[tile][group][w] : 48'b0);
+            end
+          end
+        end
+        pending_groups += count;
+        shift_groups   += count;
+
+        if (pending_groups >= 128 || round == rounds - 1) begin
+          queue_spec(new_spec(2, 2, 8, shift, pending_groups, MODE_DIRECTED));
+          pending_groups = 0;
+        end
+      end
+      saturation_cases  += 32 * rounds;
+      saturation_groups += shift_groups;
+    end
+
+    wait_drained(200000);
+    check_idle();
+    $display("saturation test %s: %0d cases in %0d groups, %0d result words wrong",
+             (errors == errors_before) ? "PASS" : "FAIL", saturation_cases, saturation_groups,
+             result_words_wrong - words_before);
+  endtask
+
+  // ==========================================================================
   // Test: backpressure
   // ==========================================================================
 
@@ -2564,6 +2813,13 @@
         test_rounding();
         test_shapes();
       end
+      "saturation": begin
+        // This run also takes the rounding run's tests, so the metal-only ECO's
+        // bench can replace that run and stay at twelve.
+        test_saturation();
+        test_rounding();
+        test_shapes();
+      end
       "backpressure": test_backpressure();
       "errors":       test_errors();
       "links":        test_links();
--- a/tb/ope_ref_pkg.sv
+++ b/tb/ope_ref_pkg.sv
@@ -84,7 +84,7 @@
     return longint'(value);
   endfunction
 
-  // round half to even, then saturate to 16 bits
+  // round half to even, then saturate symmetrically to 16 bits
   function automatic logic [15:0] readout(longint value, int shift);
     longint rounded;
     longint remainder;
@@ -102,8 +102,8 @@
     if (rounded > 32767) begin
       rounded = 32767;
     end
-    if (rounded < -32768) begin
-      rounded = -32768;
+    if (rounded < -32767) begin
+      rounded = -32767;
     end
     return rounded[15:0];
   endfunction
