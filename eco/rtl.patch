diff -ru a/rtl/gpm_loader.v b/rtl/gpm_loader.v
--- a/rtl/gpm_loader.v	2026-12-23 07:05:44.062627920 +0000
+++ b/rtl/gpm_loader.v	2026-12-23 07:05:44.258647338 +0000
@@ -25,6 +25,7 @@
   output wire                 ld_job_half,
   output wire                 ld_job_big,
   output wire                 ld_org_done,
+  output wire                 ld_job_clamp,
   output wire                 ld_win_done,
   input  wire                 sq_win_release,
   input  wire                 sq_job_release,
@@ -111,6 +112,21 @@
   assign clamp_add = org_write ? ({2'd0, weight_over[0]} + {2'd0, weight_over[1]} + {2'd0, weight_over[2]} + {2'd0, weight_over[3]}) : 3'd0;
   assign ob_pop = org_write;
 
+  // A record's clamp flag is cleared when the record is created and set by every clamped beat of its original
+  reg  [1:0]  rec_clamp;
+  wire        org_clamp = org_write & (|weight_over);
+
+  always @(posedge clk) begin
+    if (rec_create & !rec_tail)
+      rec_clamp[0] <= 1'b0;
+    else if (org_clamp & !org_slot)
+      rec_clamp[0] <= 1'b1;
+    if (rec_create & rec_tail)
+      rec_clamp[1] <= 1'b0;
+    else if (org_clamp & org_slot)
+      rec_clamp[1] <= 1'b1;
+  end
+
   // WINDOW WRITE
   // Beat k of a window writes address k of all four reference banks while the window buffer is empty.
   reg  [7:0]  win_count;
@@ -187,6 +203,7 @@
   assign ld_job_half = rec_half[rec_head];
   assign ld_job_big = rec_big[rec_head];
   assign ld_org_done = rec_org_done[rec_head];
+  assign ld_job_clamp = rec_clamp[rec_head];
   assign ld_win_done = win_full;
 
   // SRAM PORTS
diff -ru a/rtl/gpm_sequencer.v b/rtl/gpm_sequencer.v
--- a/rtl/gpm_sequencer.v	2026-12-23 07:05:44.062878530 +0000
+++ b/rtl/gpm_sequencer.v	2026-12-23 07:05:44.262167680 +0000
@@ -11,6 +11,7 @@
     input  wire                ld_job_half,
     input  wire                ld_job_big,
     input  wire                ld_org_done,
+    input  wire                ld_job_clamp,
     input  wire                ld_win_done,
     output wire                sq_win_release,
     output wire                sq_job_release,
@@ -60,7 +61,8 @@
     localparam Q_FIRST = Q_PART + 1;
     localparam Q_LAST  = Q_FIRST + 1;
     localparam Q_FINAL = Q_LAST + 1;
-    localparam Q_W     = Q_FINAL + 1;
+    localparam Q_CLAMP = Q_FINAL + 1;
+    localparam Q_W     = Q_CLAMP + 1;
 
     localparam [30:0] KEY_NONE = {31{1'b1}};
     localparam [5:0]  ROUND_STEP = LANES;
@@ -120,6 +122,7 @@
     reg  [13:0] job_sy1;
     reg         job_half;
     reg         job_big;
+    reg         job_clamp;          // a weight of the job was clamped
 
     reg  [3:0]  words_per_row;          // R
     reg  [4:0]  words_per_strip_row;    // W/4
@@ -473,6 +476,10 @@
             job_half <= ld_job_half;
             job_big <= ld_job_big;
         end
+        // The original is complete only once the search starts, so the clamp flag is read then
+        if (start && (state == S_JOB)) begin
+            job_clamp <= ld_job_clamp;
+        end
         if (start && (state == S_DRAIN)) begin
             plan_cx <= inc_ox;
             plan_cy <= inc_oy;
@@ -549,7 +556,7 @@
 
     always @(posedge issue_clk) begin
         if (queue_push) begin
-            queue[queue_wr[0]] <= {cur_final, cur_last, cur_first, cur_part, job_tag, cur_sy, cur_sx,
+            queue[queue_wr[0]] <= {job_clamp, cur_final, cur_last, cur_first, cur_part, job_tag, cur_sy, cur_sx,
                                    cur_rank, cur_oy, cur_ox, cur_act};
         end
     end
@@ -579,6 +586,7 @@
     reg  [4:0]          inc_rank;
     reg  [4:0]          best_ox;
     reg  [4:0]          best_oy;
+    reg                 result_clamp;
     reg                 result_part;
     reg  [3:0]          result_tag;
     reg  [13:0]         result_sx;
@@ -670,6 +678,7 @@
             inc_rank <= c1_last ? 5'd0 : new_key[4:0];
             best_ox <= new_ox;
             best_oy <= new_oy;
+            result_clamp <= head[Q_CLAMP];
             result_part <= head[Q_PART];
             result_tag <= head[Q_TAG+:4];
             result_sx <= head[Q_SX+:14];
@@ -687,7 +696,7 @@
     wire [15:0] result_y = {{2{result_sy[13]}}, result_sy} + {{11{best_oy[4]}}, best_oy};
 
     assign rq_push = result_pending & !hold_q2;
-    assign rq_data = {1'b0, result_part, result_tag, result_y, result_x, inc_cost};
+    assign rq_data = {result_clamp, result_part, result_tag, result_y, result_x, inc_cost};
 
     assign busy_seq = (state != S_JOB) | iss_valid | !queue_empty | c1_valid | result_pending;
 
diff -ru a/rtl/tarija_gpm.v b/rtl/tarija_gpm.v
--- a/rtl/tarija_gpm.v	2026-12-23 07:05:44.063167831 +0000
+++ b/rtl/tarija_gpm.v	2026-12-23 07:05:44.262962749 +0000
@@ -81,6 +81,7 @@
     wire                ld_job_half;
     wire                ld_job_big;
     wire                ld_org_done;
+    wire                ld_job_clamp;
     wire                ld_win_done;
     wire                sq_win_release;
     wire                sq_job_release;
@@ -179,6 +180,7 @@
         .ld_job_half    (ld_job_half),
         .ld_job_big     (ld_job_big),
         .ld_org_done    (ld_org_done),
+        .ld_job_clamp   (ld_job_clamp),
         .ld_win_done    (ld_win_done),
         .sq_win_release (sq_win_release),
         .sq_job_release (sq_job_release),
@@ -220,6 +222,7 @@
         .ld_job_half    (ld_job_half),
         .ld_job_big     (ld_job_big),
         .ld_org_done    (ld_org_done),
+        .ld_job_clamp   (ld_job_clamp),
         .ld_win_done    (ld_win_done),
         .sq_win_release (sq_win_release),
         .sq_job_release (sq_job_release),
