diff -ru a/tb/dmap_tb.sv b/tb/dmap_tb.sv
--- a/tb/dmap_tb.sv
+++ b/tb/dmap_tb.sv
@@ -50,6 +50,7 @@
 
     localparam int SYMBOLS       = 1024;
     localparam int WRITES        = 60;
+    localparam int SHADOWS       = WRITES + 1;    // the table registers, then LLR_FORMAT
     localparam int SETS          = 5;
     localparam int SET_DEFAULT   = 0;
     localparam int SET_ALTERNATE = 1;
@@ -57,6 +58,7 @@
     localparam int SET_SATURATE  = 3;
     localparam int SET_EMPTY     = 4;
     localparam int SET_UNKNOWN   = -1;
+    localparam int NEGATED       = SETS;    // added to a set: the same tables with NEGATE set
 
     localparam logic [11:0] REG_ID          = 12'h000;
     localparam logic [11:0] REG_CTRL        = 12'h004;
@@ -64,10 +66,15 @@
     localparam logic [11:0] REG_OVERRUNS    = 12'h00C;
     localparam logic [11:0] REG_NOISE_SCALE = 12'h010;
     localparam logic [11:0] REG_LLR_SCALE   = 12'h014;
+    localparam logic [11:0] REG_LLR_FORMAT  = 12'h018;
     localparam logic [31:0] ID_VALUE        = 32'h444D_4150;
 
     string set_name [SETS] = '{"default", "alternate", "half", "saturate", "empty"};
 
+    // Sets whose words with NEGATE set come from the model. The bench
+    // negates the words of the others itself.
+    bit negated_case [SETS] = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b0};
+
     // ========================================================================
     // Design
     // ========================================================================
@@ -209,10 +216,17 @@
 
     logic [47:0] symbols  [SYMBOLS];
     logic [31:0] expected [SETS * SYMBOLS];
+    logic [31:0] expected_negated [SETS * SYMBOLS];
     logic [43:0] writes   [SETS * WRITES];
     int          index16  [$];
     int          index32  [$];
 
+    // Two's complement of each LLR; frame start and modulation pass
+    function automatic logic [31:0] negate_word(logic [31:0] word);
+        for (int k = 0; k < 5; k++) word[6 * k +: 6] = -word[6 * k +: 6];
+        return word;
+    endfunction
+
     task automatic load_cases();
         string folder = "tests/cases";
         void'($value$plusargs("cases=%s", folder));
@@ -231,6 +245,22 @@
         for (int set = 0; set < SETS; set++)
             if (writes[set * WRITES][43:32] !== REG_NOISE_SCALE)
                 fail($sformatf("tables of set %s did not load", set_name[set]));
+
+        // words with NEGATE set, which carry the symbol's frame start and modulation
+        for (int set = 0; set < SETS; set++) begin
+            if (!negated_case[set]) begin
+                for (int index = 0; index < SYMBOLS; index++)
+                    expected_negated[set * SYMBOLS + index] = negate_word(expected[set * SYMBOLS + index]);
+                continue;
+            end
+            $readmemh({folder, "/expect_", set_name[set], "_negated.hex"}, expected_negated,
+                      set * SYMBOLS, set * SYMBOLS + SYMBOLS - 1);
+            for (int index = 0; index < SYMBOLS; index++)
+                if (expected_negated[set * SYMBOLS + index][31:30] !== symbols[index][47:46]) begin
+                    fail($sformatf("words of set %s with NEGATE set did not load", set_name[set]));
+                    break;
+                end
+        end
     endtask
 
     function automatic logic [47:0] symbol_word(int index, bit frame);
@@ -241,11 +271,18 @@
 
     // The frame-start bit only passes through, so any symbol can carry it
     function automatic logic [31:0] expected_word(int set, int index, bit frame);
-        logic [31:0] word = expected[set * SYMBOLS + index];
+        logic [31:0] word = set < NEGATED ? expected[set * SYMBOLS + index]
+                                          : expected_negated[(set - NEGATED) * SYMBOLS + index];
         word[30] = frame;
         return word;
     endfunction
 
+    function automatic string set_label(int set);
+        if (set == SET_UNKNOWN) return "unknown";
+        if (set >= NEGATED)     return {set_name[set - NEGATED], " negated"};
+        return set_name[set];
+    endfunction
+
     function automatic int fold(bit modulation);
         return modulation ? FOLD32 : FOLD16;
     endfunction
@@ -299,13 +336,14 @@
 
     logic [31:0] shadow_model [1024];
     logic [31:0] reset_model  [1024];
-    logic [11:0] table_address [WRITES];
+    logic [11:0] table_address [SHADOWS];
     int          shadow_set = SET_DEFAULT;
 
     function automatic logic [31:0] table_mask(logic [11:0] address);
         if (address[1:0] != 2'b00)                     return '0;
         if (address == REG_NOISE_SCALE)                return 32'hFFF;
         if (address == REG_LLR_SCALE)                  return 32'hFF;
+        if (address == REG_LLR_FORMAT)                 return 32'h1;
         if (address >= 12'h040 && address <= 12'h04C) return 32'hFFF;
         if (address >= 12'h050 && address <= 12'h058) return 32'hFFF;
         if (address >= 12'h060 && address <= 12'h068) return 32'hFFF;
@@ -323,7 +361,7 @@
             bit same = 1'b1;
             for (int k = 0; k < WRITES; k++)
                 if (shadow_model[table_address[k] >> 2] !== writes[set * WRITES + k][31:0]) same = 1'b0;
-            if (same) return set;
+            if (same) return set + (shadow_model[REG_LLR_FORMAT >> 2][0] ? NEGATED : 0);
         end
         return SET_UNKNOWN;
     endfunction
@@ -339,6 +377,9 @@
             table_address[k] = writes[SET_DEFAULT * WRITES + k][43:32];
             reset_model[table_address[k] >> 2] = writes[SET_DEFAULT * WRITES + k][31:0];
         end
+
+        // random picks take the first WRITES, so none sets NEGATE
+        table_address[WRITES] = REG_LLR_FORMAT;
         shadow_model = reset_model;
         shadow_set   = SET_DEFAULT;
     endtask
@@ -504,13 +545,13 @@
                 flag_out();
             end else if (entry.must) begin
                 fail($sformatf("%s is the first frame start after the COMMIT answer: expected %08h (%s), got %08h",
-                               name, new_word, set_name[entry.new_set], word));
+                               name, new_word, set_label(entry.new_set), word));
             end else begin
                 check_word({name, " before the commit"}, word, old_word);
             end
         end else begin
             if (entry.set != SET_UNKNOWN)
-                check_word($sformatf("%s under set %s", name, set_name[entry.set]), word,
+                check_word($sformatf("%s under set %s", name, set_label(entry.set)), word,
                            expected_word(entry.set, entry.index, entry.frame));
             if (entry.flagged) flag_out();
         end
@@ -893,15 +934,15 @@
 
     // Writes only the registers that differ from the model
     task automatic load_set(int set, bit all = 1'b0);
-        for (int k = 0; k < WRITES; k++) begin
-            logic [43:0] write = writes[set * WRITES + k];
-            if (all || shadow_model[write[43:32] >> 2] !== write[31:0]) reg_write(write[43:32], write[31:0]);
+        for (int k = 0; k < SHADOWS; k++) begin
+            logic [31:0] value = k < WRITES ? writes[(set % NEGATED) * WRITES + k][31:0] : 32'(set >= NEGATED);
+            if (all || shadow_model[table_address[k] >> 2] !== value) reg_write(table_address[k], value);
         end
-        if (shadow_set != set) fail($sformatf("shadow tables are not set %s after loading it", set_name[set]));
+        if (shadow_set != set) fail($sformatf("shadow tables are not set %s after loading it", set_label(set)));
     endtask
 
     task automatic read_all_tables();
-        for (int k = 0; k < WRITES; k++) read_expect(table_address[k]);
+        for (int k = 0; k < SHADOWS; k++) read_expect(table_address[k]);
     endtask
 
     // Arms a commit; a frame start in flight meanwhile may or may not take it
@@ -937,6 +978,14 @@
         commit(result);
     endtask
 
+    // Both copies of NEGATE, through a commit that the traffic's next frame start takes
+    task automatic commit_negate(bit negate);
+        reg_write(REG_LLR_FORMAT, 32'(negate));
+        commit_and_wait();
+        traffic_frames = FRAMES_NEXT;
+        wait (commit_phase == C_IDLE);
+    endtask
+
     // ========================================================================
     // Resets
     // ========================================================================
@@ -1066,12 +1115,10 @@
     // Test: workload
     // ========================================================================
 
-    task automatic test_workload();
-        int burst = 0;
+    task automatic workload_pass(inout int burst);
         int taken16 = 0;
         int taken32 = 0;
         bit modulation;
-        start_up();
 
         // file order, mixed
         for (int index = 0; index < SYMBOLS; index++) send(index, symbols[index][46]);
@@ -1098,6 +1145,22 @@
         // no drop at the full rate
         read_expect(REG_STATUS);
         read_expect(REG_OVERRUNS);
+    endtask
+
+    task automatic test_workload();
+        int burst = 0;
+        start_up();
+
+        // the second pass with NEGATE set, from a flagged symbol on
+        for (int pass = 0; pass < 2; pass++) begin
+            if (pass == 1) begin
+                load_set(SET_DEFAULT + NEGATED);
+                commit_and_wait();
+                send(pick_index(-1, 1), 1'b1);
+            end
+            workload_pass(burst);
+        end
+        read_expect(REG_LLR_FORMAT);
 
         figures = 1'b1;
         if (worst_spacing[0] != real'(FOLD16) || worst_spacing[1] != real'(FOLD32))
@@ -1253,8 +1316,8 @@
     endtask
 
     task automatic test_commit();
-        int order [8] = '{SET_ALTERNATE, SET_HALF, SET_SATURATE, SET_EMPTY,
-                          SET_DEFAULT, SET_ALTERNATE, SET_EMPTY, SET_DEFAULT};
+        int order [8] = '{SET_ALTERNATE, SET_HALF + NEGATED, SET_SATURATE, SET_EMPTY + NEGATED,
+                          SET_DEFAULT + NEGATED, SET_ALTERNATE, SET_EMPTY + NEGATED, SET_DEFAULT};
         int total_refusals = 0;
         start_up();
         start_traffic(FRAMES_NONE, 2, 0);
@@ -1282,6 +1345,7 @@
                     // a second COMMIT and shadow writes are refused while pending
                     reg_write(REG_CTRL, 32'h1);
                     reg_write(REG_LLR_SCALE, 32'h5A);
+                    reg_write(REG_LLR_FORMAT, 32'h1);
                     read_expect(REG_STATUS);
                     read_expect(REG_CTRL);
                     read_expect(table_address[$urandom_range(WRITES - 1, 0)]);
@@ -1297,11 +1361,29 @@
             total_refusals += refusals;
             read_expect(address);
             read_expect(REG_STATUS);
-            reg_write(address, writes[order[step] * WRITES + k_of(address)][31:0]);
+            reg_write(address, writes[(order[step] % NEGATED) * WRITES + k_of(address)][31:0]);
             if (shadow_set != order[step]) fail("bench left the shadow tables off the set");
         end
         stop_traffic();
         drain();
+
+        // NEGATE on and off at a flagged symbol of each modulation in mid-stream
+        for (int step = 0; step < 4; step++) begin
+            bit modulation = step / 2;
+            bit negate     = step % 2 == 0;
+            load_set(negate ? SET_DEFAULT + NEGATED : SET_DEFAULT);
+            commit_and_wait();
+            reg_write(REG_LLR_FORMAT, 32'(!negate));
+            read_expect(REG_LLR_FORMAT);
+            for (int k = 0; k < 16; k++) send(pick_index(-1, 0), 1'b0);
+            send(pick_index(modulation, 1), 1'b1);
+            for (int k = 0; k < 16; k++) begin
+                bit frame = $urandom_range(3, 0) == 0;
+                send(pick_index(-1, frame), frame);
+            end
+            wait (commit_phase == C_IDLE);
+        end
+        drain();
         read_expect(REG_STATUS);
         read_expect(REG_OVERRUNS);
         $display("commit: %0d commits, %0d refused retries", commits, total_refusals);
@@ -1336,8 +1418,9 @@
             logic [31:0] data;
             real         asserted;
 
-            // state to be cleared: drops, shadow writes, an armed commit
+            // state to be cleared: NEGATE in both copies, drops, shadow writes, an armed commit
             start_traffic(FRAMES_NONE, 1, 15);
+            commit_negate(1'b1);
             reg_write(address, ~shadow_model[address >> 2]);
             if (trial % 2 == 1) commit_and_wait();
             value = ~shadow_model[address >> 2];
@@ -1387,6 +1470,7 @@
             read_expect(REG_STATUS);
             read_expect(REG_OVERRUNS);
             read_expect(REG_ID);
+            read_expect(REG_LLR_FORMAT);
             if (trial == 0 || trial == 5) begin
                 read_all_tables();
                 read_expect(REG_CTRL);
@@ -1442,6 +1526,7 @@
     task automatic test_reset_apb();
         start_up();
         start_traffic(FRAMES_NONE, 1, 10);
+        commit_negate(1'b1);
         for (int trial = 0; trial < 12; trial++) begin
             apb_t        result;
             int          kind = trial % 3;      // write, read, COMMIT
@@ -1451,7 +1536,7 @@
             int          offset = trial / 3;
 
             if (kind == 2) begin
-                load_set(trial % 2 == 0 ? SET_ALTERNATE : SET_HALF);
+                load_set((trial % 2 == 0 ? SET_ALTERNATE : SET_HALF) + NEGATED);
                 traffic_frames = FRAMES_NONE;
             end
 
@@ -1485,11 +1570,12 @@
                 read_expect(REG_STATUS);
             end
 
-            // the core kept its drops and tables
+            // the core kept its drops, tables and NEGATE
             traffic_early = 0;
             idle(20);
             read_expect(REG_STATUS);
             read_expect(REG_OVERRUNS);
+            read_expect(REG_LLR_FORMAT);
             traffic_early = 10;
         end
         stop_traffic();
@@ -1879,7 +1965,12 @@
     // ========================================================================
 
     task automatic test_extreme();
-        int order [SETS] = '{SET_DEFAULT, SET_EMPTY, SET_HALF, SET_SATURATE, SET_ALTERNATE};
+        int order [2 * SETS] = '{SET_DEFAULT, SET_EMPTY, SET_HALF, SET_SATURATE, SET_ALTERNATE,
+                                 SET_SATURATE + NEGATED, SET_EMPTY + NEGATED, SET_HALF + NEGATED,
+                                 SET_ALTERNATE + NEGATED, SET_DEFAULT + NEGATED};
+        int saturated = 0;
+        int zero      = 0;
+        int unused    = 0;
         start_up();
         foreach (order[step]) begin
             int set = order[step];
@@ -1889,11 +1980,28 @@
             end
             for (int index = 0; index < SYMBOLS; index++)
                 send(index, index == 0 && commit_phase == C_ARMED ? 1'b1 : 1'b0);
-            if (active_set != set) fail($sformatf("bench did not reach set %s", set_name[set]));
+            if (active_set != set) fail($sformatf("bench did not reach set %s", set_label(set)));
         end
         drain();
         read_expect(REG_STATUS);
         read_expect(REG_OVERRUNS);
+
+        // saturated and zero LLRs were among the words checked with NEGATE set
+        foreach (order[step]) begin
+            if (order[step] < NEGATED) continue;
+            for (int index = 0; index < SYMBOLS; index++) begin
+                logic [31:0] word = expected_word(order[step], index, 1'b0);
+                for (int k = 0; k < 5; k++) begin
+                    logic [5:0] value = word[6 * k +: 6];
+                    if (k == 4 && !word[31]) unused += value == 0;
+                    else if (value == 6'h21 || value == 6'h1F) saturated++;
+                    else if (value == 0) zero++;
+                end
+            end
+        end
+        $display("extreme: with NEGATE set, %0d saturated LLRs, %0d zero LLRs and %0d zero LLR 4 of 16APSK checked",
+                 saturated, zero, unused);
+        if (saturated == 0 || zero == 0 || unused == 0) fail("cases hold no saturated or zero LLR with NEGATE set");
     endtask
 
     // ========================================================================
@@ -1908,7 +2016,7 @@
         read_expect(REG_STATUS);
         read_expect(REG_OVERRUNS);
         read_all_tables();
-        for (int k = 0; k < WRITES; k++) begin
+        for (int k = 0; k < SHADOWS; k++) begin
             logic [11:0] address = table_address[k];
             reg_write(address, ~reset_model[address >> 2]);
             read_expect(address);
@@ -1918,11 +2026,11 @@
     endtask
 
     task automatic test_registers();
-        logic [11:0] unmapped [] = '{12'h018, 12'h01C, 12'h020, 12'h03C, 12'h05C, 12'h06C, 12'h070,
+        logic [11:0] unmapped [] = '{12'h01C, 12'h020, 12'h03C, 12'h05C, 12'h06C, 12'h070,
                                      12'h0FC, 12'h140, 12'h17C, 12'h200, 12'h210, 12'h244, 12'h410,
                                      12'h800, 12'h810, 12'h904, 12'hFFC};
         logic [11:0] misaligned [] = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h00A, 12'h011, 12'h016,
-                                       12'h043, 12'h101, 12'h182, 12'h1FF};
+                                       12'h019, 12'h043, 12'h101, 12'h182, 12'h1FF};
         start_up();
 
         walk_register_map();
@@ -1957,6 +2065,7 @@
             if (k % 7 == 0) reg_write(table_address[k], ~shadow_model[table_address[k] >> 2]);
         reg_write(REG_NOISE_SCALE, 32'h123);
         reg_write(REG_LLR_SCALE, 32'h45);
+        reg_write(REG_LLR_FORMAT, 32'h1);
         read_all_tables();
         send(pick_index(-1, 1), 1'b1);
         for (int k = 0; k < 20; k++) send(pick_index(-1, 0), 1'b0);
@@ -2024,7 +2133,7 @@
         // register map, back to back
         walk_register_map();
         reg_write(REG_ID, 32'h0);
-        reg_write(12'h018, $urandom);
+        reg_write(12'h01C, $urandom);
         reg_write(12'h043, $urandom);
         read_expect(12'h200);
         read_expect(REG_ID);
