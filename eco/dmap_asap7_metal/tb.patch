--- a/tb/dmap_tb.sv
+++ b/tb/dmap_tb.sv
@@ -48,17 +48,20 @@
     // Cases and registers
     // ========================================================================
 
-    localparam int SYMBOLS       = 1024;
-    localparam int WRITES        = 60;
-    localparam int SHADOWS       = WRITES + 1;    // the table registers, then LLR_FORMAT
-    localparam int SETS          = 5;
-    localparam int SET_DEFAULT   = 0;
-    localparam int SET_ALTERNATE = 1;
-    localparam int SET_HALF      = 2;
-    localparam int SET_SATURATE  = 3;
-    localparam int SET_EMPTY     = 4;
-    localparam int SET_UNKNOWN   = -1;
-    localparam int NEGATED       = SETS;    // added to a set: the same tables with NEGATE set
+    localparam int SYMBOLS        = 1024;
+    localparam int WRITES         = 60;
+    localparam int SHADOWS        = WRITES + 1;    // the table registers, then LLR_FORMAT
+    localparam int SETS           = 7;
+    localparam int SET_DEFAULT    = 0;
+    localparam int SET_ALTERNATE  = 1;
+    localparam int SET_HALF       = 2;
+    localparam int SET_SATURATE   = 3;
+    localparam int SET_EMPTY      = 4;
+    localparam int SET_LIMIT_LOW  = 5;
+    localparam int SET_LIMIT_HIGH = 6;
+    localparam int SET_UNKNOWN    = -1;
+    localparam int NEGATED        = SETS;    // added to a set: the same tables with NEGATE set
+    localparam int LLR_LIMIT      = 30;
 
     localparam logic [11:0] REG_ID          = 12'h000;
     localparam logic [11:0] REG_CTRL        = 12'h004;
@@ -69,11 +72,11 @@
     localparam logic [11:0] REG_LLR_FORMAT  = 12'h018;
     localparam logic [31:0] ID_VALUE        = 32'h444D_4150;
 
-    string set_name [SETS] = '{"default", "alternate", "half", "saturate", "empty"};
+    string set_name [SETS] = '{"default", "alternate", "half", "saturate", "empty", "limit_low", "limit_high"};
 
     // Sets whose words with NEGATE set come from the model. The bench
     // negates the words of the others itself.
-    bit negated_case [SETS] = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b0};
+    bit negated_case [SETS] = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1};
 
     // ========================================================================
     // Design
@@ -218,6 +221,7 @@
     logic [31:0] expected [SETS * SYMBOLS];
     logic [31:0] expected_negated [SETS * SYMBOLS];
     logic [43:0] writes   [SETS * WRITES];
+    logic [79:0] rounded  [SETS * SYMBOLS];    // unlimited magnitude of each LLR, 16 bits each
     int          index16  [$];
     int          index32  [$];
 
@@ -236,6 +240,8 @@
                       set * SYMBOLS, set * SYMBOLS + SYMBOLS - 1);
             $readmemh({folder, "/tables_", set_name[set], ".hex"}, writes,
                       set * WRITES, set * WRITES + WRITES - 1);
+            $readmemh({folder, "/rounded_", set_name[set], ".hex"}, rounded,
+                      set * SYMBOLS, set * SYMBOLS + SYMBOLS - 1);
         end
         for (int index = 0; index < SYMBOLS; index++) begin
             if ($isunknown(symbols[index])) fail($sformatf("symbol %0d did not load", index));
@@ -246,6 +252,24 @@
             if (writes[set * WRITES][43:32] !== REG_NOISE_SCALE)
                 fail($sformatf("tables of set %s did not load", set_name[set]));
 
+        // each expected LLR is its rounded magnitude, limited to 30, with a sign
+        for (int set = 0; set < SETS; set++)
+            for (int index = 0; index < SYMBOLS; index++) begin
+                logic [79:0] magnitudes = rounded[set * SYMBOLS + index];
+                logic [31:0] word       = expected[set * SYMBOLS + index];
+                if ($isunknown(magnitudes)) begin
+                    fail($sformatf("rounded magnitudes of set %s did not load", set_name[set]));
+                    break;
+                end
+                for (int k = 0; k < 5; k++) begin
+                    int         magnitude = magnitudes[16 * k +: 16];
+                    logic [5:0] limited   = 6'(magnitude < LLR_LIMIT ? magnitude : LLR_LIMIT);
+                    if (word[6 * k +: 6] !== limited && word[6 * k +: 6] !== -limited)
+                        fail($sformatf("LLR %0d of symbol %0d under set %s is %0d, but its rounded magnitude is %0d",
+                                       k, index, set_name[set], $signed(word[6 * k +: 6]), magnitude));
+                end
+            end
+
         // words with NEGATE set, which carry the symbol's frame start and modulation
         for (int set = 0; set < SETS; set++) begin
             if (!negated_case[set]) begin
@@ -277,6 +301,19 @@
         return word;
     endfunction
 
+    // Checked LLRs by modulation, NEGATE, sign, and rounded magnitude 29, 30, 31 or over 31
+    int limit_hits [2][2][2][4];
+
+    function automatic void note_limits(int set, int index);
+        logic [79:0] magnitudes = rounded[(set % NEGATED) * SYMBOLS + index];
+        logic [31:0] word       = expected_word(set, index, 1'b0);
+        for (int k = 0; k < 5; k++) begin
+            int magnitude = magnitudes[16 * k +: 16];
+            if (magnitude >= 29)
+                limit_hits[word[31]][set >= NEGATED][word[6 * k + 5]][magnitude > 31 ? 3 : magnitude - 29]++;
+        end
+    endfunction
+
     function automatic string set_label(int set);
         if (set == SET_UNKNOWN) return "unknown";
         if (set >= NEGATED)     return {set_name[set - NEGATED], " negated"};
@@ -521,6 +558,12 @@
                           modulation_name(entry.modulation), entry.load);
         held_word = word;
 
+        // magnitude 31 belongs to the decoder's known bits
+        for (int k = 0; k < 5; k++)
+            if (word[6 * k +: 6] == 6'h1F || word[6 * k +: 6] == 6'h21)
+                fail($sformatf("LLR %0d of %s is %0d, outside -%0d to +%0d: %08h", k, name,
+                               $signed(word[6 * k +: 6]), LLR_LIMIT, LLR_LIMIT, word));
+
         // latency
         delay = int'(cycle - entry.load);
         if (delay != latency(entry.modulation))
@@ -550,9 +593,11 @@
                 check_word({name, " before the commit"}, word, old_word);
             end
         end else begin
-            if (entry.set != SET_UNKNOWN)
+            if (entry.set != SET_UNKNOWN) begin
                 check_word($sformatf("%s under set %s", name, set_label(entry.set)), word,
                            expected_word(entry.set, entry.index, entry.frame));
+                note_limits(entry.set, entry.index);
+            end
             if (entry.flagged) flag_out();
         end
 
@@ -1965,9 +2010,9 @@
     // ========================================================================
 
     task automatic test_extreme();
-        int order [2 * SETS] = '{SET_DEFAULT, SET_EMPTY, SET_HALF, SET_SATURATE, SET_ALTERNATE,
-                                 SET_SATURATE + NEGATED, SET_EMPTY + NEGATED, SET_HALF + NEGATED,
-                                 SET_ALTERNATE + NEGATED, SET_DEFAULT + NEGATED};
+        int order [10] = '{SET_DEFAULT, SET_EMPTY, SET_HALF, SET_SATURATE, SET_ALTERNATE,
+                           SET_SATURATE + NEGATED, SET_EMPTY + NEGATED, SET_HALF + NEGATED,
+                           SET_ALTERNATE + NEGATED, SET_DEFAULT + NEGATED};
         int saturated = 0;
         int zero      = 0;
         int unused    = 0;
@@ -1994,7 +2039,7 @@
                 for (int k = 0; k < 5; k++) begin
                     logic [5:0] value = word[6 * k +: 6];
                     if (k == 4 && !word[31]) unused += value == 0;
-                    else if (value == 6'h21 || value == 6'h1F) saturated++;
+                    else if (value == 6'(-LLR_LIMIT) || value == 6'(LLR_LIMIT)) saturated++;
                     else if (value == 0) zero++;
                 end
             end
@@ -2005,6 +2050,45 @@
     endtask
 
     // ========================================================================
+    // Test: LLR limit
+    // ========================================================================
+
+    task automatic test_limit();
+        int    order [4]     = '{SET_LIMIT_LOW, SET_LIMIT_LOW + NEGATED, SET_LIMIT_HIGH + NEGATED, SET_LIMIT_HIGH};
+        string magnitude [4] = '{"29", "30", "31", "over 31"};
+        int    missing       = 0;
+        start_up();
+        foreach (order[step]) begin
+            int set = order[step];
+            load_set(set);
+            commit_and_wait();
+            for (int index = 0; index < SYMBOLS; index++)
+                send(index, index == 0 && commit_phase == C_ARMED ? 1'b1 : 1'b0);
+            if (active_set != set) fail($sformatf("bench did not reach set %s", set_label(set)));
+        end
+        drain();
+        read_expect(REG_STATUS);
+        read_expect(REG_OVERRUNS);
+
+        // every rounded magnitude from 29 up, in both signs, modulations and NEGATE settings
+        for (int modulation = 0; modulation < 2; modulation++)
+            for (int negate = 0; negate < 2; negate++)
+                for (int sign = 0; sign < 2; sign++) begin
+                    int hits [4] = limit_hits[modulation][negate][sign];
+                    $display("limit: %s, NEGATE %0d, %s LLRs from rounded magnitude 29, 30, 31, over 31: %0d, %0d, %0d, %0d",
+                             modulation_name(1'(modulation)), negate, sign ? "negative" : "positive",
+                             hits[0], hits[1], hits[2], hits[3]);
+                    foreach (hits[k])
+                        if (hits[k] == 0) begin
+                            $display("limit: no %s LLR from rounded magnitude %s checked for %s with NEGATE %0d",
+                                     sign ? "negative" : "positive", magnitude[k], modulation_name(1'(modulation)), negate);
+                            missing++;
+                        end
+                end
+        if (missing != 0) fail($sformatf("%0d of 32 limit cases never checked", missing));
+    endtask
+
+    // ========================================================================
     // Test: register map
     // ========================================================================
 
@@ -2224,6 +2308,7 @@
             "reset_request": test_reset_request();
             "reset_wait":    test_reset_wait();
             "extreme":       test_extreme();
+            "limit":         test_limit();
             "registers":     test_registers();
             "apb_fast":      test_apb_fast();
             default:         fail($sformatf("unknown test %s", test_name));
