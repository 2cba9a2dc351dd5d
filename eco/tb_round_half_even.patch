--- a/tb/ope_ref_pkg.sv
+++ b/tb/ope_ref_pkg.sv
@@ -84,13 +84,20 @@
     return longint'(value);
   endfunction
 
-  // round half up, then saturate to 16 bits
+  // round half to even, then saturate to 16 bits
   function automatic logic [15:0] readout(longint value, int shift);
     longint rounded;
+    longint remainder;
+    longint half;
     if (shift == 0) begin
       rounded = value;
     end else begin
-      rounded = (value + (longint'(1) <<< (shift - 1))) >>> shift;
+      half      = longint'(1) <<< (shift - 1);
+      rounded   = value >>> shift;
+      remainder = value - (rounded <<< shift);
+      if (remainder > half || (remainder == half && rounded[0])) begin
+        rounded = rounded + 1;
+      end
     end
     if (rounded > 32767) begin
       rounded = 32767;
--- a/tb/ope_cluster_tb.sv
+++ b/tb/ope_cluster_tb.sv
@@ -268,6 +268,47 @@
   // Reference products
   // ==========================================================================
 
+  // Words of a batch in this mode come from the queue of their tile, in load order.
+  localparam int MODE_DIRECTED = 3;
+
+  logic [47:0] directed_words [4][$];
+
+  // Result beats that must carry values typed from the specification, in the
+  // order of their batches. Beat b of a 2x2 batch holds tiles 2b and 2b + 1.
+  string        required_names [$];
+  logic [255:0] required_data  [$];
+  int           required_pairs [$];
+  int           required_checked = 0;
+
+  task automatic check_required(logic [255:0] seen);
+    string        name;
+    logic [255:0] required;
+    int           pair;
+    int           index;
+    logic [15:0]  seen_value;
+    logic [15:0]  required_value;
+    string        element_names [4] = '{"c00", "c01", "c10", "c11"};
+    name     = required_names.pop_front();
+    required = required_data.pop_front();
+    pair     = required_pairs.pop_front();
+    for (int half = 0; half < 2; half++) begin
+      for (int position = 0; position < 4; position++) begin
+        for (int part = 0; part < 2; part++) begin
+          index          = 128 * half + 32 * position + 16 * part;
+          seen_value     = seen[index +: 16];
+          required_value = required[index +: 16];
+          required_checked++;
+          if (seen_value !== required_value) begin
+            fail($sformatf("%s: tile %0d %s.%s reads 0x%04h (%0d), required 0x%04h (%0d)",
+                           name, 2 * pair + half, element_names[position], part ? "Q" : "I",
+                           seen_value, signed'(seen_value), required_value,
+                           signed'(required_value)));
+          end
+        end
+      end
+    end
+  endtask
+
   function automatic logic [47:0] random_word(int mode);
     logic [47:0] word;
     int          value;
@@ -342,7 +383,11 @@
       // operand words
       for (int tile = 0; tile < 4; tile++) begin
         for (int w = 0; w < words; w++) begin
-          product_words[tile][w] = random_word(spec.mode);
+          if (spec.mode == MODE_DIRECTED) begin
+            product_words[tile][w] = directed_words[tile].pop_front();
+          end else begin
+            product_words[tile][w] = random_word(spec.mode);
+          end
           stored = secded_store(product_words[tile][w]);
           if (group == 0) begin
             stored = stored ^ inject_mask[tile][w];
@@ -945,6 +990,9 @@
                            results_seen, expected.tag, result_data, result_last,
                            expected.data, expected.last));
           end
+          if (required_data.size() > 0) begin
+            check_required(result_data);
+          end
           if (expected.last) begin
             batches_done++;
             last_done_tag = expected.tag;
@@ -1297,6 +1345,464 @@
   endtask
 
   // ==========================================================================
+  // Test: rounding
+  // ==========================================================================
+
+  typedef logic [15:0][47:0] directed_product_t;
+
+  longint case_values   [$];
+  longint case_expected [$];
+  longint element_a     [8];
+  longint element_b     [8];
+  int     rounding_cases  = 0;
+  int     rounding_groups = 0;
+
+  task automatic add_case(longint value, longint expected);
+    case_values.push_back(value);
+    case_expected.push_back(expected);
+  endtask
+
+  // Readout table of the specification, section 2.4, with the results of
+  // round half to even. For s > 0 the inputs are multiples of h = 2^(s-1).
+  task automatic table_cases(int shift);
+    longint h;
+    case_values.delete();
+    case_expected.delete();
+    if (shift == 0) begin
+      add_case(1, 1);
+      add_case(-1, -1);
+      add_case(3, 3);
+      add_case(12345, 12345);
+      add_case(-12345, -12345);
+      add_case(32767, 32767);
+      add_case(32768, 32767);
+      add_case(-32768, -32768);
+      add_case(-32769, -32768);
+      add_case(longint'(1) <<< 24, 32767);
+      add_case(-(longint'(1) <<< 24), -32768);
+      return;
+    end
+    h = longint'(1) <<< (shift - 1);
+
+    // ties
+    add_case(h, 0);
+    add_case(3 * h, 2);
+    add_case(5 * h, 2);
+    add_case(-h, 0);
+    add_case(-3 * h, -2);
+    add_case(-5 * h, -2);
+    add_case(253 * h, 126);
+    add_case(255 * h, 128);
+    add_case(-253 * h, -126);
+    add_case(-255 * h, -128);
+
+    // beside ties and exact
+    add_case(h - 1, 0);
+    add_case(h + 1, 1);
+    add_case(-h + 1, 0);
+    add_case(-h - 1, -1);
+    add_case(5 * h + 1, 3);
+    add_case(-5 * h - 1, -3);
+    add_case(6 * h, 3);
+    add_case(-6 * h, -3);
+
+    // saturation edges
+    if (shift <= 10) begin
+      add_case(65533 * h, 32766);
+      add_case(65533 * h + 1, 32767);
+      add_case(65534 * h, 32767);
+      add_case(65535 * h - 1, 32767);
+      add_case(65535 * h, 32767);
+      add_case(65536 * h, 32767);
+      add_case(-65535 * h + 1, -32767);
+      add_case(-65535 * h, -32768);
+      add_case(-65536 * h, -32768);
+      add_case(-65537 * h, -32768);
+      add_case(-65537 * h - 1, -32768);
+    end
+  endtask
+
+  function automatic longint even_toward_zero(longint value, longint limit);
+    longint result;
+    result = (value > limit) ? limit : (value < -limit) ? -limit : value;
+    if (result[0]) begin
+      result = (result > 0) ? result - 1 : result + 1;
+    end
+    return result;
+  endfunction
+
+  function automatic longint magnitude(longint value);
+    return (value < 0) ? -value : value;
+  endfunction
+
+  // Splits the target (I, Q) of one element into operand parts, one k slot
+  // each. Slot 0 holds the remainders, taken times B = 1. Every further slot
+  // holds A = (-(u+v)/2, (u-v)/2) times B = (-2048, -2048), which adds 2048 u
+  // to I and 2048 v to Q, so u + v must be even and |u| + |v| at most 4094.
+  task automatic split_element(input longint value_i, input longint value_q, output int slots);
+    longint units_i;
+    longint units_q;
+    longint step_i;
+    longint step_q;
+    longint total;
+    units_i      = (value_i + 1024) >>> 11;
+    units_q      = (value_q + 1024) >>> 11;
+    element_a[0] = value_i - 2048 * units_i;
+    element_b[0] = value_q - 2048 * units_q;
+    total        = units_i + units_q;
+    if (total[0]) begin
+      if (element_a[0] >= 0) begin
+        units_i      = units_i + 1;
+        element_a[0] = element_a[0] - 2048;
+      end else begin
+        units_i      = units_i - 1;
+        element_a[0] = element_a[0] + 2048;
+      end
+    end
+
+    slots = 1;
+    while (units_i != 0 || units_q != 0) begin
+      if (slots == 8) begin
+        slots = 9;
+        return;
+      end
+      if (magnitude(units_i) + magnitude(units_q) <= 4094) begin
+        step_i = units_i;
+        step_q = units_q;
+      end else if (magnitude(units_i) >= magnitude(units_q)) begin
+        step_q = even_toward_zero(units_q, 2046);
+        step_i = even_toward_zero(units_i, 4094 - magnitude(step_q));
+      end else begin
+        step_i = even_toward_zero(units_i, 2046);
+        step_q = even_toward_zero(units_q, 4094 - magnitude(step_i));
+      end
+      element_a[slots] = -(step_i + step_q) / 2;
+      element_b[slots] = (step_i - step_q) / 2;
+      units_i = units_i - step_i;
+      units_q = units_q - step_q;
+      slots++;
+    end
+  endtask
+
+  // Element (r, c) of a 2x2x8 product sums only the k slots in which both
+  // A[r][k] and B[k][c] are set.
+  task automatic place_element(inout directed_product_t words, input int position,
+                               input int first_slot, input int slots);
+    int r;
+    int c;
+    int k;
+    r = position / 2;
+    c = position % 2;
+    for (int j = 0; j < slots; j++) begin
+      k = first_slot + j;
+      words[k][24*r +: 24] = {12'(element_b[j]), 12'(element_a[j])};
+      if (j == 0) begin
+        words[8 + k][24*c +: 24] = {12'(0), 12'(1)};
+      end else begin
+        words[8 + k][24*c +: 24] = {12'(-2048), 12'(-2048)};
+      end
+    end
+  endtask
+
+  function automatic void element_sum(directed_product_t words, int position,
+                                      output longint sum_i, output longint sum_q);
+    longint a_i;
+    longint a_q;
+    longint b_i;
+    longint b_q;
+    sum_i = 0;
+    sum_q = 0;
+    for (int k = 0; k < 8; k++) begin
+      a_i = element_i(words[k], position / 2);
+      a_q = element_q(words[k], position / 2);
+      b_i = element_i(words[8 + k], position % 2);
+      b_q = element_q(words[8 + k], position % 2);
+      sum_i += a_i * b_i - a_q * b_q;
+      sum_q += a_i * b_q + a_q * b_i;
+    end
+  endfunction
+
+  // In each round, position p of tile t takes case round + 4t + p in I and the
+  // case half a table further on in Q. Over the rounds of a shift every
+  // component of every position and tile therefore takes every case once.
+  task automatic test_rounding();
+    directed_product_t products [4][$];
+    int                used_slots [4][$];
+    logic [3:0]        used_positions [4][$];
+    directed_product_t empty;
+    longint            value_i;
+    longint            value_q;
+    longint            sum_i;
+    longint            sum_q;
+    longint            request_i [2];
+    longint            request_q [2];
+    int                requests;
+    int                slots;
+    int                count;
+    int                lane;
+    int                place;
+    int                rounds;
+    int                pending_groups;
+    int                shift_groups;
+
+    empty = '0;
+    for (int shift = 0; shift <= 15; shift++) begin
+      table_cases(shift);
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
+          products[tile].delete();
+          used_slots[tile].delete();
+          used_positions[tile].delete();
+          for (int position = 0; position < 4; position++) begin
+            lane    = 4 * tile + position;
+            value_i = case_values[(round + lane) % rounds];
+            value_q = case_values[(round + lane + rounds / 2) % rounds];
+            split_element(value_i, value_q, slots);
+            requests = 1;
+            request_i[0] = value_i;
+            request_q[0] = value_q;
+            if (slots > 8) begin
+              requests = 2;
+              request_q[0] = 0;
+              request_i[1] = 0;
+              request_q[1] = value_q;
+            end
+            for (int part = 0; part < requests; part++) begin
+              split_element(request_i[part], request_q[part], slots);
+              if (slots > 8) begin
+                fail($sformatf("cannot build the case %0d, %0d", request_i[part], request_q[part]));
+                finish_run();
+              end
+              place = -1;
+              for (int index = 0; index < products[tile].size() && place < 0; index++) begin
+                if (!used_positions[tile][index][position] && used_slots[tile][index] + slots <= 8) begin
+                  place = index;
+                end
+              end
+              if (place < 0) begin
+                products[tile].push_back(empty);
+                used_slots[tile].push_back(0);
+                used_positions[tile].push_back(4'b0);
+                place = products[tile].size() - 1;
+              end
+              place_element(products[tile][place], position, used_slots[tile][place], slots);
+              used_slots[tile][place] += slots;
+              used_positions[tile][place][position] = 1'b1;
+              element_sum(products[tile][place], position, sum_i, sum_q);
+              if (sum_i != request_i[part] || sum_q != request_q[part]) begin
+                fail($sformatf("directed element sums to %0d, %0d instead of %0d, %0d",
+                               sum_i, sum_q, request_i[part], request_q[part]));
+              end
+            end
+          end
+        end
+
+        // groups of the round, padded with zero products
+        count = 0;
+        for (int tile = 0; tile < 4; tile++) begin
+          count = (products[tile].size() > count) ? products[tile].size() : count;
+        end
+        for (int group = 0; group < count; group++) begin
+          for (int tile = 0; tile < 4; tile++) begin
+            for (int w = 0; w < 16; w++) begin
+              directed_words[tile].push_back((group < products[tile].size()) ? products[tile][group][w] : 48'b0);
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
+      rounding_cases  += 32 * rounds;
+      rounding_groups += shift_groups;
+    end
+
+    wait_drained(200000);
+    check_idle();
+    $display("rounding test: %0d cases in %0d groups", rounding_cases, rounding_groups);
+  endtask
+
+  // ==========================================================================
+  // Test: full scale
+  // ==========================================================================
+
+  function automatic logic [23:0] complex_element(longint value_i, longint value_q);
+    return {12'(value_q), 12'(value_i)};
+  endfunction
+
+  // Splits a sum into eight or fewer terms x y of 12-bit operands and places
+  // x + xj in both rows of column word k and y in both columns of row word k,
+  // so every component of the block holds the sum.
+  function automatic directed_product_t uniform_product(longint sum);
+    directed_product_t words;
+    longint            rest;
+    longint            factor_a;
+    longint            factor_b;
+    words = '0;
+    rest  = sum;
+    for (int k = 0; k < 8 && rest != 0; k++) begin
+      if (rest >= -2048 && rest <= 2047) begin
+        factor_a = rest;
+        factor_b = 1;
+      end else begin
+        factor_a = (rest < 0) ? -2048 : 2047;
+        factor_b = rest / factor_a;
+        factor_b = (factor_b > 2047) ? 2047 : factor_b;
+      end
+      rest         = rest - factor_a * factor_b;
+      words[k]     = {2{complex_element(factor_a, factor_a)}};
+      words[8 + k] = {2{complex_element(factor_b, 0)}};
+    end
+    return words;
+  endfunction
+
+  int full_scale_batches = 0;
+
+  // One 2x2x8 batch of one group with the same words on every lane. The
+  // element sums (c00.I, c00.Q, c01.I, ... c11.Q) and the block are typed from
+  // the specification, and the reference readout must give that block too.
+  // A tag of 0 keeps the one that new_spec gives.
+  task automatic full_scale_batch(string name, int shift, int tag, directed_product_t words,
+                                  longint sums [8], logic [127:0] required);
+    batch_spec_t spec;
+    longint      sum_i;
+    longint      sum_q;
+    logic [15:0] reference;
+    string       element_names [4] = '{"c00", "c01", "c10", "c11"};
+    for (int position = 0; position < 4; position++) begin
+      element_sum(words, position, sum_i, sum_q);
+      if (sum_i != sums[2 * position] || sum_q != sums[2 * position + 1]) begin
+        fail($sformatf("%s: %s sums to %0d, %0d instead of %0d, %0d", name,
+                       element_names[position], sum_i, sum_q, sums[2 * position],
+                       sums[2 * position + 1]));
+      end
+      for (int part = 0; part < 2; part++) begin
+        reference = readout(part ? sum_q : sum_i, shift);
+        if (reference !== required[32 * position + 16 * part +: 16]) begin
+          fail($sformatf("%s: the reference readout of %s.%s is 0x%04h, required 0x%04h", name,
+                         element_names[position], part ? "Q" : "I", reference,
+                         required[32 * position + 16 * part +: 16]));
+        end
+      end
+    end
+
+    for (int tile = 0; tile < 4; tile++) begin
+      for (int w = 0; w < 16; w++) begin
+        directed_words[tile].push_back(words[w]);
+      end
+    end
+    for (int pair = 0; pair < 2; pair++) begin
+      required_names.push_back(name);
+      required_data.push_back({required, required});
+      required_pairs.push_back(pair);
+    end
+    spec = new_spec(2, 2, 8, shift, 1, MODE_DIRECTED);
+    if (tag > 0) begin
+      spec.tag = tag;
+    end
+    queue_spec(spec);
+    full_scale_batches++;
+  endtask
+
+  // Components at -32768, with the blocks that round half to even and then
+  // saturation give (specification, section 2.4).
+  task automatic test_full_scale();
+    directed_product_t words;
+    longint            sums [8];
+    longint            least_i;
+    longint            least_q;
+    longint            tie;
+
+    least_i = -(longint'(1) <<< 26) + (longint'(1) <<< 14);
+    least_q = -(longint'(1) <<< 26) + (longint'(1) <<< 15);
+
+    // both resets at their minimum
+    axi_align();
+    fork
+      core_reset_pulse(8);
+      axi_reset_pulse(4);
+    join
+    forget_core_state();
+    core_steps(20);
+
+    // A[0][k] = -2048 - 2048j and B[k][0] = 2047 - 2048j for every k, with
+    // A[1][0] = 16 and B[0][1] = -2048. The first batch is DESC_SHAPE 0x070
+    // and DESC_BATCH 0x0001, the second the same at s = 1.
+    words = '0;
+    for (int k = 0; k < 8; k++) begin
+      words[k][23:0]     = complex_element(-2048, -2048);
+      words[8 + k][23:0] = complex_element(2047, -2048);
+    end
+    words[0][47:24] = complex_element(16, 0);
+    words[8][47:24] = complex_element(-2048, 0);
+    sums = '{least_i, 16384, 4194304, 4194304, 32752, -32768, -32768, 0};
+    full_scale_batch("mixed block, s = 0", 0, 1, words, sums,
+                     128'h00008000_80007ff0_7fff7fff_40008000);
+    full_scale_batch("mixed block, s = 1", 1, 1, words, sums,
+                     128'h0000c000_c0003ff8_7fff7fff_20008000);
+
+    // exact -32768 in every component
+    words = '0;
+    words[0] = {2{complex_element(16, 0)}};
+    words[8] = {2{complex_element(-2048, -2048)}};
+    sums = '{default: -32768};
+    full_scale_batch("exact -32768, s = 0", 0, 0, words, sums,
+                     {4{32'h8000_8000}});
+
+    // least I: A = -2048 - 2048j, B = 2047 - 2048j in every slot
+    words = '0;
+    for (int k = 0; k < 8; k++) begin
+      words[k]     = {2{complex_element(-2048, -2048)}};
+      words[8 + k] = {2{complex_element(2047, -2048)}};
+    end
+    sums = '{least_i, 16384, least_i, 16384, least_i, 16384, least_i, 16384};
+    full_scale_batch("least I, s = 0", 0, 0, words, sums, {4{32'h4000_8000}});
+    full_scale_batch("least I, s = 1", 1, 0, words, sums, {4{32'h2000_8000}});
+
+    // least Q: A = -2048 - 2048j, B = 2047 + 2047j in every slot
+    for (int k = 0; k < 8; k++) begin
+      words[8 + k] = {2{complex_element(2047, 2047)}};
+    end
+    sums = '{0, least_q, 0, least_q, 0, least_q, 0, least_q};
+    full_scale_batch("least Q, s = 0", 0, 0, words, sums, {4{32'h8000_0000}});
+    full_scale_batch("least Q, s = 1", 1, 0, words, sums, {4{32'h8000_0000}});
+
+    // tie -65535h, q = -32768 even, in every component
+    for (int shift = 1; shift <= 9; shift += 4) begin
+      tie  = -65535 * (longint'(1) <<< (shift - 1));
+      sums = '{default: tie};
+      full_scale_batch($sformatf("tie -65535h, s = %0d", shift), shift, 0, uniform_product(tie),
+                       sums, {4{32'h8000_8000}});
+    end
+
+    wait_drained(20000);
+    if (required_data.size() != 0) begin
+      fail($sformatf("%0d result beats of the full-scale batches were not seen",
+                     required_data.size()));
+    end
+    check_idle();
+    $display("full-scale test: %0d batches, %0d components checked against required values",
+             full_scale_batches, required_checked);
+  endtask
+
+  // ==========================================================================
   // Test: backpressure
   // ==========================================================================
 
@@ -2255,6 +2761,16 @@
 
     case (test_name)
       "shapes":       test_shapes();
+      "full_scale": begin
+        // A bench keeps at most twelve runs, so this run also sweeps the shapes.
+        test_full_scale();
+        test_shapes();
+      end
+      "rounding": begin
+        // A bench keeps at most twelve runs, so this run also sweeps the shapes.
+        test_rounding();
+        test_shapes();
+      end
       "backpressure": test_backpressure();
       "errors":       test_errors();
       "links":        test_links();
