diff -ru a/tb/tarija_gpm_tb.sv b/tb/tarija_gpm_tb.sv
--- a/tb/tarija_gpm_tb.sv
+++ b/tb/tarija_gpm_tb.sv
@@ -11,6 +11,9 @@
   localparam int CycleLimit = 4000000;
   localparam int RingReplyLimit = 40;   // ring cycles from the last byte sent
 
+  // The patched copy runs from the project's root like the released bench, so it names its own case folder.
+  localparam string CaseFolder = "build/eco1/tests/cases/";
+
   localparam logic [63:0]  JobFill = 64'hdead_beef_0bad_f00d;
   localparam logic [63:0]  OrgFill = 64'hff00_0000_0000_0000;
   localparam logic [255:0] RefFill = {4{64'hf000_0000_0000_0000}};
@@ -103,6 +106,8 @@
   endfunction
 
   int results_checked = 0;
+  int clamp_flag_set_checks = 0;
+  int clamp_flag_clear_checks = 0;
   int result_stability_checks = 0;
   int core_reset_checks = 0;
   int ring_reset_checks = 0;
@@ -176,6 +181,8 @@
   int org_length [0:MaxJobs];
   int window_length [0:MaxJobs];
   int clamp_count [0:MaxJobs];
+  int clamp_first_beat [0:MaxJobs];
+  int clamp_last_beat [0:MaxJobs];
 
   function automatic int cu_width(input logic [63:0] job);
     return 8 << job[1:0];
@@ -202,7 +209,7 @@
     int ref_total;
     logic [63:0] expected_result;
 
-    folder = {"tests/cases/", name, "/"};
+    folder = {CaseFolder, name, "/"};
     count_words[0] = '1;
     count_words[1] = '1;
     for (int i = 0; i <= MaxJobs; i++)
@@ -250,6 +257,8 @@
     end
     for (int k = 0; k < job_count; k++) begin
       clamp_count[k] = 0;
+      clamp_first_beat[k] = -1;
+      clamp_last_beat[k] = -1;
       for (int b = 0; b < org_length[k]; b++) begin
         logic [63:0] beat;
         beat = org_words[org_first[k] + b];
@@ -258,8 +267,12 @@
           return;
         end
         for (int s = 0; s < 4; s++)
-          if (beat[40 + 4 * s +: 4] > 4'd8)
+          if (beat[40 + 4 * s +: 4] > 4'd8) begin
             clamp_count[k]++;
+            if (clamp_first_beat[k] < 0)
+              clamp_first_beat[k] = b;
+            clamp_last_beat[k] = b;
+          end
       end
     end
 
@@ -282,8 +295,10 @@
     end
     for (int r = 0; r < 2 * job_count; r++) begin
       expected_result = result_words[r];
-      if (expected_result[63] || expected_result[62] != r[0] || expected_result[61:58] != job_words[r / 2][7:4]) begin
-        fail($sformatf("%sres.hex result %0d is missing or does not match its job's tag and partition", folder, r));
+      if (expected_result[63] != (clamp_count[r / 2] > 0) || expected_result[62] != r[0]
+          || expected_result[61:58] != job_words[r / 2][7:4]) begin
+        fail($sformatf("%sres.hex result %0d is missing or does not match its job's tag, partition and weights above 8",
+                       folder, r));
         return;
       end
     end
@@ -291,6 +306,30 @@
     $display("case set %s: %0d jobs, %0d original beats, %0d reference beats", name, job_count, org_total, ref_total);
   endtask
 
+  // CLAMP FLAG CASES
+
+  // The hand set must hold a clamp in only the first beat of an original, in only the last beat,
+  // in only the second half of a 64x64 original, and a job without one right after a clamped job.
+  task automatic check_clamp_cases();
+    bit first_beat = 1'b0;
+    bit last_beat = 1'b0;
+    bit second_half = 1'b0;
+    bit clean_after = 1'b0;
+    for (int k = 0; k < job_count; k++) begin
+      if (clamp_count[k] > 0 && clamp_last_beat[k] == 0)
+        first_beat = 1'b1;
+      if (clamp_count[k] > 0 && clamp_first_beat[k] == org_length[k] - 1)
+        last_beat = 1'b1;
+      if (clamp_count[k] > 0 && org_length[k] == 1024 && clamp_first_beat[k] >= 512)
+        second_half = 1'b1;
+      if (k > 0 && clamp_count[k - 1] > 0 && clamp_count[k] == 0)
+        clean_after = 1'b1;
+    end
+    if (!first_beat || !last_beat || !second_half || !clean_after)
+      fail($sformatf("set %s lacks clamp flag cases: first beat only %b, last beat only %b, second half of 64x64 only %b, clean after clamped %b",
+                     set_name, first_beat, last_beat, second_half, clean_after));
+  endtask
+
   // SEND ORDER
 
   // Every stream follows the same list of jobs, and a core reset sends it again from the first
@@ -302,6 +341,8 @@
   int ref_limit = 0;
   bit sources_on = 1'b0;
   int idle_permille = 0;      // stream gaps, zero for none
+  int org_pause_position = -1;  // the original source stops at this job's org_pause_beat
+  int org_pause_beat = 0;
   bit junk_data = 1'b0;       // random data on idle streams
 
   // RESET TRACKING
@@ -412,9 +453,16 @@
           job = send_order[position];
           expected = result_words[2 * job + (result_index & 1)];
           results_checked++;
+          if (clamp_count[job] > 0)
+            clamp_flag_set_checks++;
+          else
+            clamp_flag_clear_checks++;
           if (res_data[62] != result_index[0] || res_data[61:58] != job_words[job][7:4])
             fail($sformatf("result order: job %0d partition %0d expected (tag %h), received tag %h partition %0d",
                            job, result_index & 1, job_words[job][7:4], res_data[61:58], res_data[62]));
+          else if (res_data[63] !== (clamp_count[job] > 0))
+            fail($sformatf("job %0d partition %0d: clamp flag (bit 63) is %b, the job has %0d weights above 8",
+                           job, result_index & 1, res_data[63], clamp_count[job]));
           else if (res_data != expected)
             fail($sformatf("job %0d partition %0d: expected %h (cost %0d x %0d y %0d), received %h (cost %0d x %0d y %0d)",
                            job, result_index & 1,
@@ -529,7 +577,7 @@
 
   // The issue group of the sequencer may step while its issue register is empty, and stops once
   // it holds a row. It is therefore checked only while iss_valid is high.
-  wire [665:0] sequencer_issue_registers = {
+  wire [668:0] sequencer_issue_registers = {
     dut.u_seq.p1_act, dut.u_seq.p1_ox, dut.u_seq.p1_oy, dut.u_seq.p1_rank, dut.u_seq.p1_xsel,
     dut.u_seq.p1_fx, dut.u_seq.p1_fy, dut.u_seq.p1_iy, dut.u_seq.p1_part, dut.u_seq.p1_first,
     dut.u_seq.p1_last, dut.u_seq.p1_final,
@@ -545,17 +593,19 @@
     dut.u_seq.iss_part_last, dut.u_seq.iss_emit0, dut.u_seq.iss_emit1,
     dut.u_seq.job_wcode, dut.u_seq.job_hcode, dut.u_seq.job_tag, dut.u_seq.job_sx0,
     dut.u_seq.job_sy0, dut.u_seq.job_sx1, dut.u_seq.job_sy1, dut.u_seq.job_half, dut.u_seq.job_big,
+    dut.u_seq.job_clamp,
     dut.u_seq.plan_cx, dut.u_seq.plan_cy,
     dut.u_seq.state, dut.u_seq.have_desc, dut.u_seq.settle, dut.u_seq.plan_part,
     dut.u_seq.plan_stage, dut.u_seq.plan_k0,
     dut.u_seq.queue[0], dut.u_seq.queue[1], dut.u_seq.queue_wr
   };
 
-  wire [204:0] sequencer_compare_registers = {
+  wire [205:0] sequencer_compare_registers = {
     dut.u_seq.c1_valid, dut.u_seq.result_pending, dut.u_seq.queue_rd,
     dut.u_seq.c1_first, dut.u_seq.c1_last, dut.u_seq.c1_final, dut.u_seq.c1_key,
     dut.u_seq.inc_cost, dut.u_seq.inc_rank, dut.u_seq.best_ox, dut.u_seq.best_oy,
-    dut.u_seq.result_part, dut.u_seq.result_tag, dut.u_seq.result_sx, dut.u_seq.result_sy
+    dut.u_seq.result_clamp, dut.u_seq.result_part, dut.u_seq.result_tag, dut.u_seq.result_sx,
+    dut.u_seq.result_sy
   };
 
   wire [830:0] loader_read_registers = {
@@ -640,8 +690,8 @@
   int  issue_freeze_cycles = 0;
   int  freeze_holds = 0;
 
-  logic [665:0]  sequencer_issue_frozen;
-  logic [204:0]  sequencer_compare_frozen;
+  logic [668:0]  sequencer_issue_frozen;
+  logic [205:0]  sequencer_compare_frozen;
   logic [830:0]  loader_read_frozen;
   logic [1534:0] lane_frozen [0:FreezeLanes-1];
 
@@ -759,7 +809,8 @@
     gap_step(value, idle_permille, gap, idle, gap);
     if (org_valid && !fire && rst_n) begin
       // keep valid and data until the transfer
-    end else if (armed && sources_on && position < org_limit && position < order_length && !idle) begin
+    end else if (armed && sources_on && position < org_limit && position < order_length && !idle
+                 && (position != org_pause_position || beat < org_pause_beat)) begin
       org_valid <= 1'b1;
       org_data <= org_words[org_first[send_order[position]] + beat];
     end else begin
@@ -1188,6 +1239,7 @@
       $display("checks: %0d results, %0d stalled results, %0d core reset, %0d ring reset, %0d ring cycles, %0d ring frames, %0d registers, %0d job accept off",
                results_checked, result_stability_checks, core_reset_checks, ring_reset_checks,
                ring_latency_checks, ring_frames_checked, register_checks, job_block_checks);
+      $display("clamp flag: %0d results with it set, %0d with it clear", clamp_flag_set_checks, clamp_flag_clear_checks);
       if (failures == 0)
         $display("BENCH PASS");
       else
@@ -1250,8 +1302,23 @@
 
   task automatic test_core_reset();
     int mark;
+    int clamp_position;
     if (order_length < 8)
       fail("the core reset test needs at least eight jobs");
+
+    // clamped job, clamped in its first beat only, between a clamped job and two clean ones
+    clamp_position = -1;
+    for (int p = 1; p + 2 < order_length; p++)
+      if (clamp_position < 0 && clamp_count[p - 1] > 0 && clamp_count[p] > 0 && clamp_last_beat[p] == 0
+          && org_length[p] > 1 && clamp_count[p + 1] == 0 && clamp_count[p + 2] == 0
+          && org_length[p - 1] <= 256 && org_length[p + 1] <= 256 && org_length[p + 2] <= 256)
+        clamp_position = p;
+    if (clamp_position < 0) begin
+      fail("the core reset test needs two small clamped jobs, the second clamped in its first beat only, then two small clean jobs");
+      return;
+    end
+    org_pause_position = clamp_position;
+    org_pause_beat = 1;
     junk_data = 1'b1;
     job_limit = order_length;
     org_limit = order_length;
@@ -1319,6 +1386,23 @@
     ring_write(AddrCtrl, 32'h1);
     wait_job_ready(mark, 60, "after job accept was written back");
 
+    // Reset in mid-search of a clamped job, while the next clamped job's original has stopped after
+    // its first beat. The two clean jobs are sent first after release, so a flag left from either shows.
+    wait_results(2 * clamp_position - 2);
+    expect_register(AddrClamps, clamps_from(restart_position) - clamps_from(clamp_position + 1),
+                    "a clamped original stopped after its first beat");
+    if (result_index > 2 * clamp_position - 1 || org_position != clamp_position || org_beat != 1)
+      fail($sformatf("clamp reset: came at result %0d and original beat %0d of job %0d, planned before result %0d and at beat 1 of job %0d",
+                     result_index, org_beat, org_position, 2 * clamp_position, clamp_position));
+    core_reset_assert();
+    org_pause_position = -1;
+    send_order[clamp_position - 1] = clamp_position + 1;
+    send_order[clamp_position] = clamp_position + 2;
+    send_order[clamp_position + 1] = clamp_position - 1;
+    send_order[clamp_position + 2] = clamp_position;
+    repeat (3) @(posedge clk);
+    core_reset_release();
+
     wait_results(2 * order_length);
     finish_traffic();
     ring_wait(20);
@@ -1326,8 +1410,8 @@
     expect_register(AddrClamps, clamps_from(restart_position), "clamps since the last core reset");
     expect_register(AddrStatus, clamps_from(restart_position) > 0 ? StatusWeightError : 32'h0, "idle");
     expect_register(AddrCtrl, 32'h1, "job accept on");
-    if (core_resets != 5)
-      fail($sformatf("%0d core resets applied, five planned", core_resets));
+    if (core_resets != 6)
+      fail($sformatf("%0d core resets applied, six planned", core_resets));
   endtask
 
   // One ring reset while the core works, after a given number of CTRL writes ending in 0.
@@ -1684,6 +1768,8 @@
     $display("test %s, set %s, seed %0d, clk period %0.3f ns", test_name, set_name, seed, period_ns);
 
     load_case_set(set_name);
+    if (set_name == "hand")
+      check_clamp_cases();
     order_length = job_count;
     for (int k = 0; k < job_count; k++)
       send_order[k] = k;
