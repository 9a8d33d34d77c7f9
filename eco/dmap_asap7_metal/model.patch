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
 
@@ -261,20 +261,34 @@
     return metrics
 
 
-def demap(word, tables, negate=0):
+def best_metrics(word, tables):
     symbol = unpack_symbol(word)
     modulation = symbol["modulation"]
     bits = LABEL_BITS[modulation]
     metrics = point_metrics(word, tables)
-    out = 0
+    bests = []
     for k in range(LLR_COUNT):
         best = [METRIC_MIN, METRIC_MIN]
         if k < bits:
             for point, value in enumerate(metrics):
                 bit = (tables["label"][modulation][point] >> (bits - 1 - k)) & 1
                 best[bit] = max(best[bit], value)
+        bests.append(best)
+    return bests
+
+
+def demap(word, tables, negate=0):
+    symbol = unpack_symbol(word)
+    out = 0
+    for k, best in enumerate(best_metrics(word, tables)):
         out |= wrap(llr(best[0], best[1], tables["llr_scale"], negate), 6) << (6 * k)
-    return out | symbol["frame_start"] << 30 | modulation << 31
+    return out | symbol["frame_start"] << 30 | symbol["modulation"] << 31
+
+
+# Magnitude of each LLR after rounding, before the limit
+def rounded_magnitudes(word, tables):
+    product = [(best[0] - best[1]) * tables["llr_scale"] for best in best_metrics(word, tables)]
+    return [(abs(value) + (1 << (LLR_SHIFT - 1))) >> LLR_SHIFT for value in product]
 
 
 # -----------------------------------------------------------------------------
@@ -358,6 +372,13 @@
     empty = default_tables()
     empty["label"] = {0: [v & 0b0111 for v in empty["label"][0]], 1: [v & 0b11011 for v in empty["label"][1]]}
     sets["empty"] = empty
+
+    # Between them, these scales take every LLR of the case symbols to
+    # rounded magnitudes 29, 30, 31 and over 31, in both signs.
+    for name, scale in (("limit_low", 9), ("limit_high", 39)):
+        limit = default_tables()
+        limit["llr_scale"] = scale
+        sets[name] = limit
     return sets
 
 
@@ -403,6 +424,11 @@
         (folder / f"tables_{name}.hex").write_text(
             header + "".join(f"{address:03x}_{value:08x}\n" for address, value in table_writes(tables)))
 
+        # LLR 4 first, as in the output word
+        (folder / f"rounded_{name}.hex").write_text(
+            header + "".join("_".join(f"{value:04x}" for value in reversed(rounded_magnitudes(w, tables))) + "\n"
+                             for w in words))
+
     # the same words with LLR_FORMAT.NEGATE set
     for name in negated:
         (folder / f"expect_{name}_negated.hex").write_text(
@@ -414,7 +440,7 @@
     parser.add_argument("--package", type=pathlib.Path, help="write the RTL table package")
     parser.add_argument("--cases", type=pathlib.Path, help="write the testbench cases into this folder")
     parser.add_argument("--negate", nargs="+", default=[], metavar="SET",
-                        choices=["default", "alternate", "half", "saturate", "empty"],
+                        choices=["default", "alternate", "half", "saturate", "empty", "limit_low", "limit_high"],
                         help="with --cases, also write these sets' expected words with NEGATE set")
     args = parser.parse_args()
     if args.package:
