diff -ru a/rtl/dmap_config.sv b/rtl/dmap_config.sv
--- a/rtl/dmap_config.sv
+++ b/rtl/dmap_config.sv
@@ -25,6 +25,7 @@
     output logic        commit_armed,
     output logic [11:0] shadow_noise_scale,
     output logic [7:0]  shadow_llr_scale,
+    output logic        shadow_llr_negate,
     output logic [11:0] shadow_radius16 [2],
     output logic [11:0] shadow_radius32 [3],
     output logic [11:0] shadow_offset16 [2],
@@ -45,6 +46,7 @@
     localparam logic [9:0]  WORD_OVERRUNS = 10'd3;
     localparam logic [9:0]  WORD_NOISE    = 10'd4;
     localparam logic [9:0]  WORD_LLR      = 10'd5;
+    localparam logic [9:0]  WORD_FORMAT   = 10'd6;
     localparam logic [9:0]  WORD_RADIUS16 = 10'd16;
     localparam logic [9:0]  WORD_OFFSET16 = 10'd18;
     localparam logic [9:0]  WORD_RADIUS32 = 10'd20;
@@ -63,6 +65,7 @@
     logic        select_status;
     logic        select_noise;
     logic        select_llr;
+    logic        select_format;
     logic        select_radius16;
     logic        select_offset16;
     logic        select_radius32;
@@ -84,6 +87,7 @@
     assign select_status   = word == WORD_STATUS;
     assign select_noise    = word == WORD_NOISE;
     assign select_llr      = word == WORD_LLR;
+    assign select_format   = word == WORD_FORMAT;
     assign select_radius16 = word[9:1] == WORD_RADIUS16[9:1];
     assign select_offset16 = word[9:1] == WORD_OFFSET16[9:1];
     assign select_radius32 = word[9:2] == WORD_RADIUS32[9:2] && word[1:0] != 2'd3;
@@ -92,7 +96,7 @@
     assign select_label32  = word[9:5] == 5'd3;
 
     assign read_only = word == WORD_ID || word == WORD_OVERRUNS;
-    assign shadow    = select_noise | select_llr | select_radius16 | select_offset16
+    assign shadow    = select_noise | select_llr | select_format | select_radius16 | select_offset16
                      | select_radius32 | select_offset32 | select_label16 | select_label32;
     assign mapped    = shadow | read_only | select_ctrl | select_status;
 
@@ -115,6 +119,8 @@
             cfg_rdata[11:0] = shadow_noise_scale;
         else if (select_llr)
             cfg_rdata[7:0] = shadow_llr_scale;
+        else if (select_format)
+            cfg_rdata[0] = shadow_llr_negate;
         else if (select_status)
             cfg_rdata[1:0] = {overrun_flag, commit_pending};
         else if (word == WORD_OVERRUNS)
@@ -180,11 +186,14 @@
         if (clear) begin
             shadow_noise_scale <= DEFAULT_NOISE_SCALE;
             shadow_llr_scale   <= DEFAULT_LLR_SCALE;
+            shadow_llr_negate  <= 1'b0;
         end else begin
             if (write_enable && select_noise)
                 shadow_noise_scale <= cfg_wdata[11:0];
             if (write_enable && select_llr)
                 shadow_llr_scale <= cfg_wdata[7:0];
+            if (write_enable && select_format)
+                shadow_llr_negate <= cfg_wdata[0];
         end
     end
 
diff -ru a/rtl/dmap_core.sv b/rtl/dmap_core.sv
--- a/rtl/dmap_core.sv
+++ b/rtl/dmap_core.sv
@@ -115,6 +115,7 @@
 
     logic [11:0] shadow_noise_scale;
     logic [7:0]  shadow_llr_scale;
+    logic        shadow_llr_negate;
     logic [11:0] shadow_radius16 [2];
     logic [11:0] shadow_radius32 [3];
     logic [11:0] shadow_offset16 [2];
@@ -159,6 +160,7 @@
         .commit_armed       (commit_armed),
         .shadow_noise_scale (shadow_noise_scale),
         .shadow_llr_scale   (shadow_llr_scale),
+        .shadow_llr_negate  (shadow_llr_negate),
         .shadow_radius16    (shadow_radius16),
         .shadow_radius32    (shadow_radius32),
         .shadow_offset16    (shadow_offset16),
@@ -475,6 +477,7 @@
         .ml_modulation    (ml_modulation),
         .ml_flag          (ml_flag),
         .shadow_llr_scale (shadow_llr_scale),
+        .shadow_llr_negate(shadow_llr_negate),
         .m_axis_tvalid    (m_axis_tvalid),
         .m_axis_tdata     (m_axis_tdata),
         .commit_done      (commit_done)
diff -ru a/rtl/dmap_llr.sv b/rtl/dmap_llr.sv
--- a/rtl/dmap_llr.sv
+++ b/rtl/dmap_llr.sv
@@ -17,6 +17,7 @@
     input  logic        ml_modulation,
     input  logic        ml_flag,
     input  logic [7:0]  shadow_llr_scale,
+    input  logic        shadow_llr_negate,
     output logic        m_axis_tvalid,
     output logic [31:0] m_axis_tdata,
     output logic        commit_done
@@ -91,18 +92,25 @@
     // stage register ignores the product while ml_valid is low.
     logic [7:0] active_scale;
     logic [7:0] scale;
+    logic       active_negate;
+    logic       negate;
 
     always_ff @(posedge clk) begin
-        if (clear)
-            active_scale <= DEFAULT_LLR_SCALE;
-        else if (ml_valid && ml_flag)
-            active_scale <= shadow_llr_scale;
+        if (clear) begin
+            active_scale  <= DEFAULT_LLR_SCALE;
+            active_negate <= 1'b0;
+        end else if (ml_valid && ml_flag) begin
+            active_scale  <= shadow_llr_scale;
+            active_negate <= shadow_llr_negate;
+        end
     end
 
     if (CUT[0]) begin : g_registered_scale
-        assign scale = active_scale;
+        assign scale  = active_scale;
+        assign negate = active_negate;
     end else begin : g_bypassed_scale
-        assign scale = ml_flag ? shadow_llr_scale : active_scale;
+        assign scale  = ml_flag ? shadow_llr_scale : active_scale;
+        assign negate = ml_flag ? shadow_llr_negate : active_negate;
     end
 
     // ------------------------------------------------------------------------
@@ -134,9 +142,10 @@
 
         assign product = magnitude_q[13:0] * scale;
 
-        // the five lowest product bits cannot change the rounded value
+        // the five lowest product bits cannot change the rounded value, and
+        // NEGATE flips the sign beside them
         dmap_pipe #(.WIDTH(18), .ENABLE(CUT[1])) u_product (
-            .clk(gclk[PRODUCT_STAGE]), .clear(clear), .d({magnitude_q[14], product[21:5]}), .q(product_q)
+            .clk(gclk[PRODUCT_STAGE]), .clear(clear), .d({magnitude_q[14] ^ negate, product[21:5]}), .q(product_q)
         );
 
         // half away from zero on the magnitude, then limit and sign
