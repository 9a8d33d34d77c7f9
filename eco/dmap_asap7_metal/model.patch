--- a/model/dmap_model.py
+++ b/model/dmap_model.py
@@ -34,7 +34,7 @@
 METRIC_MAX      = (1 << (METRIC_BITS - 1)) - 1
 LLR_SCALE_BITS  = 8
 LLR_SHIFT       = 6
-LLR_LIMIT       = 31
+LLR_LIMIT       = 30
 LLR_COUNT       = 5
 FINE_LIMIT      = 256
 
