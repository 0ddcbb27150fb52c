diff -ru a/model/check_hand.py b/model/check_hand.py
--- a/model/check_hand.py
+++ b/model/check_hand.py
@@ -6,7 +6,7 @@
 import gpm_model as gpm
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
-FIELDS = ("tag", "cost", "x", "y")
+FIELDS = ("tag", "cost", "x", "y", "clamped")
 
 
 def read_expected(path):
@@ -15,16 +15,16 @@
         for number, line in enumerate(source, 1):
             if not line.strip() or line.startswith("#"):
                 continue
-            parts = line.split(None, 6)
+            parts = line.split(None, 7)
             try:
-                job, partition, tag, cost, x, y = (int(value) for value in parts[:6])
+                job, partition, tag, cost, x, y, clamped = (int(value) for value in parts[:7])
             except ValueError:
                 raise SystemExit("%s:%d: cannot read %r" % (path, number, line.rstrip()))
-            if len(parts) < 7:
+            if len(parts) < 8:
                 raise SystemExit("%s:%d: no reason given" % (path, number))
             if (job, partition) in expected:
                 raise SystemExit("%s:%d: job %d partition %d given twice" % (path, number, job, partition))
-            expected[(job, partition)] = {"tag": tag, "cost": cost, "x": x, "y": y}
+            expected[(job, partition)] = {"tag": tag, "cost": cost, "x": x, "y": y, "clamped": clamped}
     return expected
 
 
@@ -49,8 +49,8 @@
             else:
                 problems += ["%s %d, hand %d" % (name, got[name], want[name])
                              for name in FIELDS if got[name] != want[name]]
-            if got["partition"] != partition or got["bit63"]:
-                problems.append("partition bit %d, bit 63 %d" % (got["partition"], got["bit63"]))
+            if got["partition"] != partition:
+                problems.append("partition bit %d" % got["partition"])
             if words[partition] != committed[index][partition]:
                 problems.append("res.hex holds %016x" % committed[index][partition])
             if problems:
diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -203,6 +203,30 @@
                     grid(width, height, lambda x, y: 4), pictures)
 
 
+CLAMP_JOBS = (
+    # size, starts, weights other than 4 as (x, y, weight)
+    ((8, 8), ((3, -6), (-10, 5)), ((0, 0, 12),)),
+    ((8, 8), ((-2, 9), (14, -3)), ((0, 0, 8), (7, 7, 8))),
+    ((8, 8), ((21, 4), (-5, -18)), ((7, 7, 9),)),
+    ((8, 8), ((-7, -1), (6, 11)), ((1, 0, 15), (2, 0, 9))),
+    ((8, 8), ((0, 12), (-16, 0)), ((0, 0, 8), (3, 0, 8))),
+    ((8, 8), ((9, -9), (2, 2)), ()),
+    ((64, 64), ((-26, 15), (30, -11)), ((1, 32, 9), (34, 45, 11))),
+    ((8, 8), ((4, -4), (-1, 7)), ((7, 7, 8),)),
+    ((8, 8), ((-12, -8), (8, 13)), ()),
+)
+
+
+def spot_job(tag, size, starts, spots):
+    """Flat 500 against flat 512 and 520, so every candidate ties and the start wins."""
+    width, height = size
+    weights = grid(width, height, lambda x, y: 4)
+    for x, y, weight in spots:
+        weights[y][x] = weight
+    return make_job(width, height, tag, starts, grid(width, height, lambda x, y: 500), weights,
+                    [flat(512), flat(520)])
+
+
 def hand_set():
     jobs = []
 
@@ -239,6 +263,10 @@
     # every start phase, then the largest window
     for size, start0, start1, shift_x, shift_y in PHASE_JOBS:
         jobs.append(band_job(len(jobs), size, (start0, start1), shift_x, shift_y))
+
+    # clamp flag cases, some clean ones with weights of exactly 8
+    for size, starts, spots in CLAMP_JOBS:
+        jobs.append(spot_job(len(jobs), size, starts, spots))
     return jobs
 
 
diff -ru a/model/gpm_model.py b/model/gpm_model.py
--- a/model/gpm_model.py
+++ b/model/gpm_model.py
@@ -74,6 +74,10 @@
     return sum(1 for row in weights for w in row if w > 8)
 
 
+def clamp_flag(weights):
+    return 1 if clamp_count(weights) else 0
+
+
 # INTERPOLATION
 
 class Interpolator:
@@ -187,7 +191,7 @@
                                         partition_weights(job.weights, partition),
                                         job.starts[partition], job.width, job.height, trace)
         sx, sy = job.starts[partition]
-        words.append(result_word(cost, sx + ox, sy + oy, job.tag, partition))
+        words.append(result_word(cost, sx + ox, sy + oy, job.tag, partition, clamp_flag(job.weights)))
         if traces is not None:
             traces.append(trace)
     return words
@@ -195,10 +199,10 @@
 
 # WORD FORMATS
 
-def result_word(cost, vx, vy, tag, partition):
+def result_word(cost, vx, vy, tag, partition, clamped):
     assert 0 <= cost < 1 << COST_BITS
     return (cost | (vx & 0xFFFF) << 26 | (vy & 0xFFFF) << 42
-            | (tag & 0xF) << 58 | (partition & 1) << 62)
+            | (tag & 0xF) << 58 | (partition & 1) << 62 | (clamped & 1) << 63)
 
 
 def parse_result(word):
@@ -208,7 +212,7 @@
         "y": signed(word >> 42, 16),
         "tag": word >> 58 & 0xF,
         "partition": word >> 62 & 1,
-        "bit63": word >> 63 & 1,
+        "clamped": word >> 63 & 1,
     }
 
 
@@ -375,9 +379,9 @@
             fields = parse_result(got[partition])
             status = "ok" if got[partition] == words[partition] else "MISMATCH %016x" % words[partition]
             failures += status != "ok"
-            print("job %2d part %d %2dx%-2d cost %8d vector (%6d, %6d) %s"
+            print("job %2d part %d %2dx%-2d cost %8d vector (%6d, %6d) clamped %d %s"
                   % (index, partition, job.width, job.height, fields["cost"],
-                     fields["x"], fields["y"], status))
+                     fields["x"], fields["y"], fields["clamped"], status))
         if traces is not None:
             for partition, trace in enumerate(traces):
                 for item in trace:
