--- a/rtl/dmap_llr.sv
+++ b/rtl/dmap_llr.sv
@@ -148,9 +148,11 @@
             .clk(gclk[PRODUCT_STAGE]), .clear(clear), .d({magnitude_q[14] ^ negate, product[21:5]}), .q(product_q)
         );
 
-        // half away from zero on the magnitude, then limit and sign
+        // half away from zero on the magnitude, then limit and sign. The
+        // decoder keeps magnitude 31 for bits that it knows, so channel LLRs
+        // stop at 30.
         assign rounded = 16'(({1'b0, product_q[16:0]} + 18'd1) >> 1);
-        assign limited = (rounded > 16'd31) ? 5'd31 : rounded[4:0];
+        assign limited = (rounded > 16'd29) ? 5'd30 : rounded[4:0];
         assign llr[k]  = product_q[17] ? -{1'b0, limited} : {1'b0, limited};
     end
 
