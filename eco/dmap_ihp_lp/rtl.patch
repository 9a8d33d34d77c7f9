diff -ru a/rtl/dmap_apb.sv b/rtl/dmap_apb.sv
--- a/rtl/dmap_apb.sv
+++ b/rtl/dmap_apb.sv
@@ -19,6 +19,7 @@
     // core side, clk
     input  logic        clk,
     input  logic        clear,
+    input  logic        scan_en,
     input  logic [31:0] cfg_rdata,
     input  logic        cfg_error,
     output logic        cfg_access,
@@ -48,6 +49,7 @@
     logic [31:0] hold_wdata;
     logic [31:0] read_data;
     logic        read_error;
+    logic        read_clk;
 
     // ------------------------------------------------------------------------
     // APB side
@@ -177,13 +179,20 @@
     assign cfg_address = hold_address;
     assign cfg_wdata   = hold_wdata;
 
+    dmap_clock_gate #(
+        .LOAD (33)
+    ) u_read_gate (
+        .clk         (clk),
+        .enable      (cfg_access),
+        .test_enable (scan_en),
+        .gclk        (read_clk)
+    );
+
     // Read data and error have no reset, so a core reset after the access
     // cannot turn them into a clean 0.
-    always_ff @(posedge clk) begin
-        if (cfg_access) begin
-            read_data  <= cfg_rdata;
-            read_error <= cfg_error;
-        end
+    always_ff @(posedge read_clk) begin
+        read_data  <= cfg_rdata;
+        read_error <= cfg_error;
     end
 
 endmodule
diff -ru a/rtl/dmap_config.sv b/rtl/dmap_config.sv
--- a/rtl/dmap_config.sv
+++ b/rtl/dmap_config.sv
@@ -7,6 +7,7 @@
 (
     input  logic        clk,
     input  logic        clear,
+    input  logic        scan_en,
 
     // register access
     input  logic        cfg_access,
@@ -182,7 +183,21 @@
     // Shadow tables
     // ------------------------------------------------------------------------
 
-    always_ff @(posedge clk) begin
+    localparam int SHADOW_LOAD = 12 + 8 + 1 + 2 * 2 * 12 + 2 * 3 * 12 + 16 * 4 + 32 * 5;
+
+    logic shadow_clk;
+
+    // open for a clear or an accepted write to any table
+    dmap_clock_gate #(
+        .LOAD (SHADOW_LOAD)
+    ) u_shadow_gate (
+        .clk         (clk),
+        .enable      (clear | (write_enable & shadow)),
+        .test_enable (scan_en),
+        .gclk        (shadow_clk)
+    );
+
+    always_ff @(posedge shadow_clk) begin
         if (clear) begin
             shadow_noise_scale <= DEFAULT_NOISE_SCALE;
             shadow_llr_scale   <= DEFAULT_LLR_SCALE;
@@ -197,7 +212,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge shadow_clk) begin
         for (int ring = 0; ring < 2; ring++) begin
             if (clear) begin
                 shadow_radius16[ring] <= DEFAULT_RADIUS_16[ring];
@@ -211,7 +226,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge shadow_clk) begin
         for (int ring = 0; ring < 3; ring++) begin
             if (clear) begin
                 shadow_radius32[ring] <= DEFAULT_RADIUS_32[ring];
@@ -225,7 +240,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge shadow_clk) begin
         for (int point = 0; point < 16; point++) begin
             if (clear)
                 shadow_label16[point] <= DEFAULT_LABEL_16[point][3:0];
@@ -234,7 +249,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge shadow_clk) begin
         for (int point = 0; point < 32; point++) begin
             if (clear)
                 shadow_label32[point] <= DEFAULT_LABEL_32[point];
diff -ru a/rtl/dmap_core.sv b/rtl/dmap_core.sv
--- a/rtl/dmap_core.sv
+++ b/rtl/dmap_core.sv
@@ -137,6 +137,7 @@
         .pslverr         (pslverr),
         .clk             (clk),
         .clear           (clear),
+        .scan_en         (scan_en),
         .cfg_rdata       (cfg_rdata),
         .cfg_error       (cfg_error),
         .cfg_access      (cfg_access),
@@ -148,6 +149,7 @@
     dmap_config u_config (
         .clk                (clk),
         .clear              (clear),
+        .scan_en            (scan_en),
         .cfg_access         (cfg_access),
         .cfg_write          (cfg_write),
         .cfg_address        (cfg_address),
@@ -362,6 +364,7 @@
             ) u_unit (
                 .clk              (clk),
                 .clear            (clear),
+                .scan_en          (scan_en),
                 .stage_clk        (stage_clk),
                 .issue_valid      (issue_valid),
                 .issue_fold       (issue_fold),
diff -ru a/rtl/dmap_llr.sv b/rtl/dmap_llr.sv
--- a/rtl/dmap_llr.sv
+++ b/rtl/dmap_llr.sv
@@ -94,12 +94,17 @@
     logic [7:0] scale;
     logic       active_negate;
     logic       negate;
+    logic       scale_clk;
 
-    always_ff @(posedge clk) begin
+    dmap_clock_gate #(.LOAD(9)) u_scale_gate (
+        .clk(clk), .enable(clear | (ml_valid & ml_flag)), .test_enable(scan_en), .gclk(scale_clk)
+    );
+
+    always_ff @(posedge scale_clk) begin
         if (clear) begin
             active_scale  <= DEFAULT_LLR_SCALE;
             active_negate <= 1'b0;
-        end else if (ml_valid && ml_flag) begin
+        end else begin
             active_scale  <= shadow_llr_scale;
             active_negate <= shadow_llr_negate;
         end
diff -ru a/rtl/dmap_metric_unit.sv b/rtl/dmap_metric_unit.sv
--- a/rtl/dmap_metric_unit.sv
+++ b/rtl/dmap_metric_unit.sv
@@ -12,6 +12,7 @@
 ) (
     input  logic              clk,
     input  logic              clear,
+    input  logic              scan_en,
     input  logic [STAGES-1:0] stage_clk,
     input  logic              issue_valid,
     input  logic [1:0]        issue_fold,
@@ -120,11 +121,38 @@
             ring_map[slot] = 2'(slot_ring(slot));
     endfunction
 
+    // flops of the slot tables
+    function automatic int table_load();
+        table_load = 0;
+        for (int slot = 0; slot < 8; slot++) begin
+            if (slot_member(slot)) begin
+                table_load += (slot < 4) ? 4 : 5;
+                if (slot_base(slot) < 0)
+                    table_load += 12;
+                else if (slot_split(slot) < 11)
+                    table_load += 11 - slot_split(slot);
+            end
+        end
+    endfunction
+
     localparam logic [7:0]      SLOT_MEMBER = member_map();
     localparam logic [7:0][1:0] SLOT_RING   = ring_map();
+    localparam int              TABLE_LOAD  = table_load();
 
     logic [11:0] slot_angle [8];
     logic [4:0]  slot_label [8];
+    logic        table_clk;
+
+    // The gate opens only for a clear or a swap, so the table registers
+    // need no load enable of their own.
+    dmap_clock_gate #(
+        .LOAD (TABLE_LOAD)
+    ) u_table_gate (
+        .clk         (clk),
+        .enable      (clear | swap),
+        .test_enable (scan_en),
+        .gclk        (table_clk)
+    );
 
     // Two points of one ring differ by a constant step. The second keeps only
     // the bits above the lowest bit of that step in a register, takes the
@@ -145,10 +173,10 @@
             if (slot < 4) begin : g_point16
                 logic [3:0] label;
 
-                always_ff @(posedge clk) begin
+                always_ff @(posedge table_clk) begin
                     if (clear)
                         label <= DEFAULT_LABEL_16[POINT][3:0];
-                    else if (swap)
+                    else
                         label <= shadow_label16[POINT];
                 end
 
@@ -157,10 +185,10 @@
             end else begin : g_point32
                 logic [4:0] label;
 
-                always_ff @(posedge clk) begin
+                always_ff @(posedge table_clk) begin
                     if (clear)
                         label <= DEFAULT_LABEL_32[POINT];
-                    else if (swap)
+                    else
                         label <= shadow_label32[POINT];
                 end
 
@@ -171,10 +199,10 @@
             if (BASE < 0) begin : g_angle
                 logic [11:0] angle;
 
-                always_ff @(posedge clk) begin
+                always_ff @(posedge table_clk) begin
                     if (clear)
                         angle <= DEFAULT_ANGLE;
-                    else if (swap)
+                    else
                         angle <= load_angle;
                 end
 
@@ -193,10 +221,10 @@
                 if (SPLIT < 11) begin : g_high
                     logic [11:SPLIT+1] high;
 
-                    always_ff @(posedge clk) begin
+                    always_ff @(posedge table_clk) begin
                         if (clear)
                             high <= DEFAULT_ANGLE[11:SPLIT+1];
-                        else if (swap)
+                        else
                             high <= load_angle[11:SPLIT+1];
                     end
 
diff -ru a/rtl/dmap_ring_terms.sv b/rtl/dmap_ring_terms.sv
--- a/rtl/dmap_ring_terms.sv
+++ b/rtl/dmap_ring_terms.sv
@@ -33,6 +33,7 @@
     // the 13x24 products take a stage of their own on ASAP7
     localparam bit SPLIT = (PROFILE == 0);
 
+    localparam int ACTIVE_LOAD  = 12 + 2 * 12 + 3 * 12;
     localparam int GAIN_LOAD    = 3 * 24 + 3 * 12 + 13 + 12 + 12 + 2;
     localparam int PRODUCT_LOAD = 3 * 17 + 3 * 15 + 12 + 12 + 2;
     localparam int CLAMP_LOAD   = 3 * 12 + 3 * 13 + 12 + 24 + 12 + 2;
@@ -53,17 +54,27 @@
     logic [11:0] radius16_active [2];
     logic [11:0] radius32_active [3];
     logic        take;
+    logic        active_clock;
 
     assign take = fe_valid && fe_flag;
 
-    always_ff @(posedge clk) begin
+    dmap_clock_gate #(
+        .LOAD (ACTIVE_LOAD)
+    ) u_active_gate (
+        .clk         (clk),
+        .enable      (clear | take),
+        .test_enable (scan_en),
+        .gclk        (active_clock)
+    );
+
+    always_ff @(posedge active_clock) begin
         if (clear) begin
             noise_active <= DEFAULT_NOISE_SCALE;
             for (int ring = 0; ring < 2; ring++)
                 radius16_active[ring] <= DEFAULT_RADIUS_16[ring];
             for (int ring = 0; ring < 3; ring++)
                 radius32_active[ring] <= DEFAULT_RADIUS_32[ring];
-        end else if (take) begin
+        end else begin
             noise_active <= shadow_noise_scale;
             for (int ring = 0; ring < 2; ring++)
                 radius16_active[ring] <= shadow_radius16[ring];
