diff -ru a/model/dmap_model.py b/model/dmap_model.py
--- a/model/dmap_model.py
+++ b/model/dmap_model.py
@@ -150,6 +150,7 @@
 REG_OVERRUNS    = 0x00C
 REG_NOISE_SCALE = 0x010
 REG_LLR_SCALE   = 0x014
+REG_LLR_FORMAT  = 0x018
 REG_RADIUS      = {0: 0x040, 1: 0x050}
 REG_OFFSET      = {0: 0x048, 1: 0x060}
 REG_LABEL       = {0: 0x100, 1: 0x180}
@@ -222,10 +223,11 @@
     return saturate(e + root - correction(root), METRIC_MIN, METRIC_MAX)
 
 
-def llr(best0, best1, scale):
+def llr(best0, best1, scale, negate=0):
     product = (best0 - best1) * scale
     rounded = (abs(product) + (1 << (LLR_SHIFT - 1))) >> LLR_SHIFT
-    return saturate(rounded if product >= 0 else -rounded, -LLR_LIMIT, LLR_LIMIT)
+    value = saturate(rounded if product >= 0 else -rounded, -LLR_LIMIT, LLR_LIMIT)
+    return -value if negate else value
 
 
 def unpack_symbol(word):
@@ -259,7 +261,7 @@
     return metrics
 
 
-def demap(word, tables):
+def demap(word, tables, negate=0):
     symbol = unpack_symbol(word)
     modulation = symbol["modulation"]
     bits = LABEL_BITS[modulation]
@@ -271,7 +273,7 @@
             for point, value in enumerate(metrics):
                 bit = (tables["label"][modulation][point] >> (bits - 1 - k)) & 1
                 best[bit] = max(best[bit], value)
-        out |= wrap(llr(best[0], best[1], tables["llr_scale"]), 6) << (6 * k)
+        out |= wrap(llr(best[0], best[1], tables["llr_scale"], negate), 6) << (6 * k)
     return out | symbol["frame_start"] << 30 | modulation << 31
 
 
@@ -388,7 +390,7 @@
     return words
 
 
-def write_cases(folder, seed=2026, count=1024):
+def write_cases(folder, seed=2026, count=1024, negated=()):
     rng = np.random.default_rng(seed)
     sets = case_tables(rng)
     words = extreme_symbols()
@@ -401,16 +403,24 @@
         (folder / f"tables_{name}.hex").write_text(
             header + "".join(f"{address:03x}_{value:08x}\n" for address, value in table_writes(tables)))
 
+    # the same words with LLR_FORMAT.NEGATE set
+    for name in negated:
+        (folder / f"expect_{name}_negated.hex").write_text(
+            header + "".join(f"{demap(w, sets[name], negate=1):08x}\n" for w in words))
+
 
 def main():
     parser = argparse.ArgumentParser(description="Reference model of the demapper")
     parser.add_argument("--package", type=pathlib.Path, help="write the RTL table package")
     parser.add_argument("--cases", type=pathlib.Path, help="write the testbench cases into this folder")
+    parser.add_argument("--negate", nargs="+", default=[], metavar="SET",
+                        choices=["default", "alternate", "half", "saturate", "empty"],
+                        help="with --cases, also write these sets' expected words with NEGATE set")
     args = parser.parse_args()
     if args.package:
         write_package(args.package)
     if args.cases:
-        write_cases(args.cases)
+        write_cases(args.cases, negated=args.negate)
 
 
 if __name__ == "__main__":
