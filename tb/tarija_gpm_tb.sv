`timescale 1ns/1ps

module tarija_gpm_tb;

  // LIMITS

  localparam int MaxJobs = 64;
  localparam int MaxOrgBeats = 32768;
  localparam int MaxRefBeats = 32768;
  localparam int StallLimit = 150000;   // clk cycles without any transfer
  localparam int CycleLimit = 4000000;
  localparam int RingReplyLimit = 40;   // ring cycles from the last byte sent

  localparam logic [63:0]  JobFill = 64'hdead_beef_0bad_f00d;
  localparam logic [63:0]  OrgFill = 64'hff00_0000_0000_0000;
  localparam logic [255:0] RefFill = {4{64'hf000_0000_0000_0000}};
  localparam logic [63:0]  ResultFill = 64'hffff_ffff_ffff_ffff;

  localparam logic [3:0] AddrCtrl = 4'h0;
  localparam logic [3:0] AddrStatus = 4'h1;
  localparam logic [3:0] AddrJobs = 4'h2;
  localparam logic [3:0] AddrHolds = 4'h3;
  localparam logic [3:0] AddrClamps = 4'h4;

  localparam logic [31:0] StatusBusy = 32'h1;
  localparam logic [31:0] StatusCoreReset = 32'h2;
  localparam logic [31:0] StatusWeightError = 32'h4;

  // PORTS

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  logic         job_valid = 1'b0;
  logic         job_ready;
  logic [63:0]  job_data = '0;
  logic         org_valid = 1'b0;
  logic         org_ready;
  logic [63:0]  org_data = '0;
  logic         ref_valid = 1'b0;
  logic         ref_ready;
  logic [255:0] ref_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [63:0]  res_data;

  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;

  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  tarija_gpm dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_data       (job_data),
    .org_valid      (org_valid),
    .org_ready      (org_ready),
    .org_data       (org_data),
    .ref_valid      (ref_valid),
    .ref_ready      (ref_ready),
    .ref_data       (ref_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN OPTIONS

  string test_name = "workload";
  string set_name = "";
  int    seed = 1;
  real   period_ns = 0.842;
  bit    configured = 1'b0;

  // FAILURES AND CHECK COUNTS

  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (failures >= 5)
      $finish;
  endfunction

  int results_checked = 0;
  int result_stability_checks = 0;
  int core_reset_checks = 0;
  int ring_reset_checks = 0;
  int unknown_checks = 0;
  int ring_latency_checks = 0;
  int ring_frames_checked = 0;
  int register_checks = 0;
  int job_block_checks = 0;
  int ref_beats_in_hold = 0;
  int long_holds = 0;
  int aimed_holds = 0;
  int ready_low_total = 0;
  int core_resets = 0;
  int ring_resets = 0;

  // CLOCKS

  initial begin
    wait (configured);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts at an odd offset so that its edges drift across the core clock's.
  initial begin
    #3.719;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // RANDOM NUMBERS

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Idle decision of a stream source: an idle cycle at idle_permille, and now and then a long gap.
  function automatic void gap_step(input logic [31:0] random_value, input int idle_permille,
                                   input int gap_left, output bit idle, output int next_gap_left);
    int draw;
    draw = int'(random_value[15:0]) % 1000;
    next_gap_left = gap_left;
    idle = 1'b0;
    if (idle_permille == 0) begin
      next_gap_left = 0;
    end else if (gap_left > 0) begin
      idle = 1'b1;
      next_gap_left = gap_left - 1;
    end else if (draw < 3) begin
      idle = 1'b1;
      next_gap_left = 20 + int'(random_value[31:24]);
    end else if (draw < idle_permille) begin
      idle = 1'b1;
    end
  endfunction

  // CASE SET

  logic [31:0]  count_words [0:1];
  logic [63:0]  job_words [0:MaxJobs];
  logic [63:0]  org_words [0:MaxOrgBeats];
  logic [255:0] ref_words [0:MaxRefBeats];
  logic [63:0]  result_words [0:2*MaxJobs];

  int job_count = 0;
  int org_first [0:MaxJobs];
  int ref_first [0:MaxJobs];
  int org_length [0:MaxJobs];
  int window_length [0:MaxJobs];
  int clamp_count [0:MaxJobs];

  function automatic int cu_width(input logic [63:0] job);
    return 8 << job[1:0];
  endfunction

  function automatic int cu_height(input logic [63:0] job);
    return 8 << job[3:2];
  endfunction

  function automatic int window_beats(input logic [63:0] job);
    int words_per_row;
    words_per_row = (cu_width(job) + 13 + 5) / 6;
    return (words_per_row * (cu_height(job) + 13) + 3) / 4;
  endfunction

  // Search length of one partition at four lanes, used only to aim back-pressure.
  function automatic int partition_cycles(input logic [63:0] job);
    return 11 * (cu_width(job) / 4) * (cu_height(job) + 8) + 40;
  endfunction

  task automatic load_case_set(input string name);
    string folder;
    int org_total;
    int ref_total;
    logic [63:0] expected_result;

    folder = {"tests/cases/", name, "/"};
    count_words[0] = '1;
    count_words[1] = '1;
    for (int i = 0; i <= MaxJobs; i++)
      job_words[i] = JobFill;
    for (int i = 0; i <= MaxOrgBeats; i++)
      org_words[i] = OrgFill;
    for (int i = 0; i <= MaxRefBeats; i++)
      ref_words[i] = RefFill;
    for (int i = 0; i <= 2 * MaxJobs; i++)
      result_words[i] = ResultFill;

    $readmemh({folder, "count.hex"}, count_words);
    if (count_words[0] == '1 || count_words[1] != '1 || count_words[0] < 1 || count_words[0] > MaxJobs) begin
      fail($sformatf("%scount.hex is missing or does not hold one job count from 1 to %0d", folder, MaxJobs));
      return;
    end
    job_count = int'(count_words[0]);

    $readmemh({folder, "jobs.hex"}, job_words);
    if (job_words[job_count - 1] == JobFill || job_words[job_count] != JobFill) begin
      fail($sformatf("%sjobs.hex does not hold exactly %0d descriptors", folder, job_count));
      return;
    end

    org_total = 0;
    ref_total = 0;
    for (int k = 0; k < job_count; k++) begin
      org_first[k] = org_total;
      org_length[k] = cu_width(job_words[k]) * cu_height(job_words[k]) / 4;
      org_total += org_length[k];
      ref_first[k] = ref_total;
      window_length[k] = window_beats(job_words[k]);
      ref_total += 2 * window_length[k];
    end
    if (org_total > MaxOrgBeats || ref_total > MaxRefBeats) begin
      fail($sformatf("set %s needs %0d original and %0d reference beats, more than the bench holds",
                     name, org_total, ref_total));
      return;
    end

    $readmemh({folder, "org.hex"}, org_words);
    if (org_words[org_total] != OrgFill) begin
      fail($sformatf("%sorg.hex holds more than %0d beats", folder, org_total));
      return;
    end
    for (int k = 0; k < job_count; k++) begin
      clamp_count[k] = 0;
      for (int b = 0; b < org_length[k]; b++) begin
        logic [63:0] beat;
        beat = org_words[org_first[k] + b];
        if (beat[63:56] != 8'h00) begin
          fail($sformatf("%sorg.hex beat %0d is missing or has bits [63:56] set", folder, org_first[k] + b));
          return;
        end
        for (int s = 0; s < 4; s++)
          if (beat[40 + 4 * s +: 4] > 4'd8)
            clamp_count[k]++;
      end
    end

    $readmemh({folder, "ref.hex"}, ref_words);
    if (ref_words[ref_total] != RefFill) begin
      fail($sformatf("%sref.hex holds more than %0d beats", folder, ref_total));
      return;
    end
    for (int b = 0; b < ref_total; b++)
      for (int w = 0; w < 4; w++)
        if (ref_words[b][64 * w + 60 +: 4] != 4'h0) begin
          fail($sformatf("%sref.hex beat %0d is missing or has a word with bits [63:60] set", folder, b));
          return;
        end

    $readmemh({folder, "res.hex"}, result_words);
    if (result_words[2 * job_count] != ResultFill) begin
      fail($sformatf("%sres.hex holds more than %0d results", folder, 2 * job_count));
      return;
    end
    for (int r = 0; r < 2 * job_count; r++) begin
      expected_result = result_words[r];
      if (expected_result[63] || expected_result[62] != r[0] || expected_result[61:58] != job_words[r / 2][7:4]) begin
        fail($sformatf("%sres.hex result %0d is missing or does not match its job's tag and partition", folder, r));
        return;
      end
    end

    $display("case set %s: %0d jobs, %0d original beats, %0d reference beats", name, job_count, org_total, ref_total);
  endtask

  // SEND ORDER

  // Every stream follows the same list of jobs, and a core reset sends it again from the first
  // job whose results did not both arrive.
  int send_order [0:MaxJobs-1];
  int order_length = 0;
  int job_limit = 0;          // jobs that the sources may offer, per stream
  int org_limit = 0;
  int ref_limit = 0;
  bit sources_on = 1'b0;
  int idle_permille = 0;      // stream gaps, zero for none
  bit junk_data = 1'b0;       // random data on idle streams

  // RESET TRACKING

  bit armed = 1'b0;           // set once the first core reset has reached the registers
  bit ring_armed = 1'b0;
  int core_release_edges = 0;
  int ring_release_edges = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n)
      core_release_edges <= 0;
    else if (core_release_edges < 1000)
      core_release_edges <= core_release_edges + 1;
    if (cycle > CycleLimit) begin
      fail($sformatf("watchdog: run exceeds %0d clk cycles", CycleLimit));
      $finish;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_release_edges <= 0;
    else if (ring_release_edges < 1000)
      ring_release_edges <= ring_release_edges + 1;
  end

  // Two edges after release the reset synchronizer still holds the logic in reset.
  wire core_in_reset = !rst_n || core_release_edges < 2;
  wire ring_in_reset = !ring_rst_n || ring_release_edges < 2;

  always @(posedge clk) begin
    if (armed && core_in_reset) begin
      core_reset_checks++;
      if (job_ready || org_ready || ref_ready || res_valid)
        fail($sformatf("core reset: job_ready %b org_ready %b ref_ready %b res_valid %b, all must be low",
                       job_ready, org_ready, ref_ready, res_valid));
    end
    if (armed && !core_in_reset) begin
      unknown_checks++;
      if ($isunknown({job_ready, org_ready, ref_ready, res_valid}))
        fail("a ready or valid output is unknown after reset release");
    end
  end

  always @(posedge ring_clk) begin
    if (ring_armed && ring_in_reset) begin
      ring_reset_checks++;
      if (ring_out_valid)
        fail("ring reset: ring_out_valid must be low");
    end
    if (ring_armed && !ring_in_reset && $isunknown(ring_out_valid))
      fail("ring_out_valid is unknown after reset release");
  end

  // SOURCE STATE

  int job_position = 0;
  int org_position = 0;
  int org_beat = 0;
  int ref_position = 0;
  int ref_beat = 0;
  int jobs_accepted = 0;
  int job_transfer_cycle = 0;
  int org_transfer_cycle = 0;
  int ref_transfer_cycle = 0;
  int job_gap = 0;
  int org_gap = 0;
  int ref_gap = 0;
  logic [31:0] job_random = 32'h1;
  logic [31:0] org_random = 32'h1;
  logic [31:0] ref_random = 32'h1;

  // RESULT SINK

  int  result_index = 0;      // results received, counted along the send order
  int  restart_position = 0;  // first job sent again after the last core reset
  int  jobs_since_reset = 0;
  int  last_result_cycle = 0;
  int  final_result_cycle [0:MaxJobs-1];
  bit  result_stalled = 1'b0;
  logic [63:0] stalled_data = '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      result_index <= result_index & ~1;
      restart_position <= result_index >> 1;
      jobs_since_reset <= 0;
      result_stalled <= 1'b0;
    end else if (armed) begin
      if (result_stalled) begin
        result_stability_checks++;
        if (!res_valid)
          fail("res_valid fell before the result was taken");
        else if (res_data != stalled_data)
          fail($sformatf("res_data changed from %h to %h while res_ready was low", stalled_data, res_data));
      end
      if (res_valid && res_ready) begin
        int position;
        int job;
        logic [63:0] expected;
        position = result_index >> 1;
        if (position >= order_length) begin
          fail($sformatf("unexpected result %h after the last expected one", res_data));
        end else begin
          job = send_order[position];
          expected = result_words[2 * job + (result_index & 1)];
          results_checked++;
          if (res_data[62] != result_index[0] || res_data[61:58] != job_words[job][7:4])
            fail($sformatf("result order: job %0d partition %0d expected (tag %h), received tag %h partition %0d",
                           job, result_index & 1, job_words[job][7:4], res_data[61:58], res_data[62]));
          else if (res_data != expected)
            fail($sformatf("job %0d partition %0d: expected %h (cost %0d x %0d y %0d), received %h (cost %0d x %0d y %0d)",
                           job, result_index & 1,
                           expected, expected[25:0], $signed(expected[41:26]), $signed(expected[57:42]),
                           res_data, res_data[25:0], $signed(res_data[41:26]), $signed(res_data[57:42])));
          if (result_index[0]) begin
            final_result_cycle[position] <= cycle;
            jobs_since_reset <= jobs_since_reset + 1;
          end
        end
        result_index <= result_index + 1;
        last_result_cycle <= cycle;
      end
      result_stalled <= res_valid && !res_ready;
      stalled_data <= res_data;
    end
  end

  // RESULT READY

  int  ready_mode = 0;        // 0 always high, 1 random drops
  bit  ready_force_low = 1'b0;
  int  drop_left = 0;
  int  choppy_left = 0;       // cycles of res_ready drawn at random every cycle
  int  stall_target = 0;
  int  ref_stall_cycles = 0;
  int  low_cycles = 0;
  logic [31:0] ready_random = 32'h1;

  // Besides random drops, a long drop is aimed at the end of each partition: the reference
  // stream stalls while the window is searched, and the drop starts near the expected end.
  // Choppy stretches toggle the hold every few cycles, which is what makes a result meet a
  // low res_ready at all, because the search freezes within two cycles of a drop.
  always @(posedge clk) begin
    logic [31:0] value;
    int draw;
    int left;
    int choppy;
    bit chop_low;
    value = next_random(ready_random);
    draw = int'(value[13:0]) % 10000;
    left = drop_left;
    choppy = choppy_left;
    chop_low = 1'b0;

    if (ref_valid && !ref_ready)
      ref_stall_cycles <= ref_stall_cycles + 1;
    else
      ref_stall_cycles <= 0;

    if (ready_mode == 1) begin
      if (choppy > 0) begin
        choppy--;
        chop_low = value[16];
      end else if (draw >= 9985) begin
        choppy = 200 + int'(value[31:23]);
      end
      if (left > 0) begin
        left--;
      end else if (stall_target > 0 && ref_stall_cycles == stall_target) begin
        left = 50 + int'(value[31:23]) % 400;
        long_holds++;
        aimed_holds++;
      end else if (draw < 300) begin
        left = 1 + int'(value[31:30]) % 3;
      end else if (draw < 350) begin
        left = 4 + int'(value[31:26]) % 40;
      end else if (draw < 355) begin
        left = 100 + int'(value[31:22]) % 400;
        long_holds++;
      end
      if (ref_valid && !ref_ready && ref_stall_cycles == 0 && ref_position < order_length) begin
        int aim;
        aim = partition_cycles(job_words[send_order[ref_position]]) - 150 + int'(value[27:20]);
        stall_target <= aim > 1 ? aim : 1;
      end
    end else begin
      left = 0;
      choppy = 0;
    end

    if (!res_ready)
      ready_low_total++;
    if (!res_ready && low_cycles < 1000000)
      low_cycles <= low_cycles + 1;
    else if (res_ready)
      low_cycles <= 0;
    if (ref_valid && ref_ready && low_cycles >= 3)
      ref_beats_in_hold++;

    drop_left <= left;
    choppy_left <= choppy;
    ready_random <= value;
    res_ready <= !(ready_force_low || left > 0 || chop_low);
  end

`ifdef FREEZE_CHECK
  // FREEZE CHECK

  // Built only on RTL by scripts/freeze_check.sh, because it names registers inside the design,
  // which the netlists and signoff's flattened mutant builds do not keep. Registers and gate
  // enables are sampled at the falling edge, once the gated clocks have settled.
  localparam int FreezeLanes = 4;

  initial
    if ($bits(dut.lane_cost) != 26 * FreezeLanes)
      fail($sformatf("freeze: the check covers %0d lanes, the design has %0d", FreezeLanes, $bits(dut.lane_cost) / 26));

  wire hold_request = !res_ready || dut.u_seq.dry_req;

  // REGISTER GROUPS

  // The issue group of the sequencer may step while its issue register is empty, and stops once
  // it holds a row. It is therefore checked only while iss_valid is high.
  wire [665:0] sequencer_issue_registers = {
    dut.u_seq.p1_act, dut.u_seq.p1_ox, dut.u_seq.p1_oy, dut.u_seq.p1_rank, dut.u_seq.p1_xsel,
    dut.u_seq.p1_fx, dut.u_seq.p1_fy, dut.u_seq.p1_iy, dut.u_seq.p1_part, dut.u_seq.p1_first,
    dut.u_seq.p1_last, dut.u_seq.p1_final,
    dut.u_seq.cur_act, dut.u_seq.cur_ox, dut.u_seq.cur_oy, dut.u_seq.cur_rank, dut.u_seq.cur_cfg,
    dut.u_seq.cur_part, dut.u_seq.cur_first, dut.u_seq.cur_last, dut.u_seq.cur_final,
    dut.u_seq.cur_base, dut.u_seq.cur_row_last,
    dut.u_seq.row, dut.u_seq.strip_end, dut.u_seq.org_row, dut.u_seq.emit1_row, dut.u_seq.strip,
    dut.u_seq.last_strip, dut.u_seq.strip_word, dut.u_seq.strip_shift, dut.u_seq.word,
    dut.u_seq.org_word, dut.u_seq.next_strip_word,
    dut.u_seq.iss_ref_addr, dut.u_seq.iss_rot, dut.u_seq.iss_shift, dut.u_seq.iss_org_bank,
    dut.u_seq.iss_org_addr, dut.u_seq.iss_part, dut.u_seq.iss_cfg,
    dut.u_seq.iss_valid, dut.u_seq.iss_org_valid, dut.u_seq.iss_first, dut.u_seq.iss_last,
    dut.u_seq.iss_part_last, dut.u_seq.iss_emit0, dut.u_seq.iss_emit1,
    dut.u_seq.job_wcode, dut.u_seq.job_hcode, dut.u_seq.job_tag, dut.u_seq.job_sx0,
    dut.u_seq.job_sy0, dut.u_seq.job_sx1, dut.u_seq.job_sy1, dut.u_seq.job_half, dut.u_seq.job_big,
    dut.u_seq.plan_cx, dut.u_seq.plan_cy,
    dut.u_seq.state, dut.u_seq.have_desc, dut.u_seq.settle, dut.u_seq.plan_part,
    dut.u_seq.plan_stage, dut.u_seq.plan_k0,
    dut.u_seq.queue[0], dut.u_seq.queue[1], dut.u_seq.queue_wr
  };

  wire [204:0] sequencer_compare_registers = {
    dut.u_seq.c1_valid, dut.u_seq.result_pending, dut.u_seq.queue_rd,
    dut.u_seq.c1_first, dut.u_seq.c1_last, dut.u_seq.c1_final, dut.u_seq.c1_key,
    dut.u_seq.inc_cost, dut.u_seq.inc_rank, dut.u_seq.best_ox, dut.u_seq.best_oy,
    dut.u_seq.result_part, dut.u_seq.result_tag, dut.u_seq.result_sx, dut.u_seq.result_sy
  };

  wire [830:0] loader_read_registers = {
    dut.u_loader.s1_valid, dut.u_loader.s1_org_read, dut.u_loader.s1_rot, dut.u_loader.s1_shift,
    dut.u_loader.s1_org_bank, dut.u_loader.s1_part, dut.u_loader.s1_first, dut.u_loader.s1_last,
    dut.u_loader.s1_emit0, dut.u_loader.s1_emit1, dut.u_loader.s1_cfg,
    dut.u_loader.ref_rd0, dut.u_loader.ref_rd1, dut.u_loader.ref_rd2, dut.u_loader.ref_rd3,
    dut.u_loader.org_rd0, dut.u_loader.org_rd1, dut.u_loader.org_rd2, dut.u_loader.org_rd3,
    dut.u_loader.s2_valid, dut.u_loader.s2_rot, dut.u_loader.s2_shift, dut.u_loader.s2_org_bank,
    dut.u_loader.s2_part, dut.u_loader.s2_first, dut.u_loader.s2_last, dut.u_loader.s2_emit0,
    dut.u_loader.s2_emit1, dut.u_loader.s2_cfg,
    dut.u_loader.bc_valid, dut.u_loader.bc_first, dut.u_loader.bc_last, dut.u_loader.bc_emit0,
    dut.u_loader.bc_emit1, dut.u_loader.bc_cfg, dut.u_loader.bc_seg, dut.u_loader.bc_org,
    dut.u_loader.bc_wgt
  };

  // The read enables stand in for the SRAMs' own output registers, whose model drives unknown
  // data on every idle cycle.
  wire [15:0] frozen_enables = {
    dut.u_seq.u_compare_gate.en,
    dut.u_loader.u_cg_issue.en,
    dut.u_loader.u_cg_ref_rd0.en, dut.u_loader.u_cg_ref_rd1.en,
    dut.u_loader.u_cg_ref_rd2.en, dut.u_loader.u_cg_ref_rd3.en,
    dut.u_loader.u_cg_org_rd0.en, dut.u_loader.u_cg_org_rd1.en,
    dut.u_loader.u_cg_org_rd2.en, dut.u_loader.u_cg_org_rd3.en,
    dut.u_loader.u_cg_align.en,
    dut.u_loader.ref_read, dut.u_loader.org_read
  };

  wire [2*FreezeLanes-1:0]    lane_enables;
  wire [1534:0]               lane_registers [0:FreezeLanes-1];

  for (genvar lane = 0; lane < FreezeLanes; lane++) begin : g_lane_freeze
    wire [43:0]  select;
    wire [867:0] filters;

    for (genvar j = 0; j < 11; j++) begin : g_select
      assign select[4*j +: 4] = dut.g_lane[lane].u_lane.g_window[j].select_round;
    end

    for (genvar k = 0; k < 4; k++) begin : g_filter
      assign filters[217*k +: 217] = {
        dut.g_lane[lane].u_lane.g_hfilter[k].phase_x0,
        dut.g_lane[lane].u_lane.hsum1[k], dut.g_lane[lane].u_lane.hcarry1[k],
        dut.g_lane[lane].u_lane.g_column[k].mirror_y1, dut.g_lane[lane].u_lane.g_column[k].column2,
        dut.g_lane[lane].u_lane.g_vfilter[k].phase_y2,
        dut.g_lane[lane].u_lane.vsum3[k], dut.g_lane[lane].u_lane.vcarry3[k]
      };
    end

    assign lane_enables[2*lane +: 2] = {dut.g_lane[lane].u_lane.u_gate_ctrl.en,
                                        dut.g_lane[lane].u_lane.u_gate_data.en};

    assign lane_registers[lane] = {
      dut.g_lane[lane].u_lane.last_q, dut.g_lane[lane].u_lane.act_q,
      dut.g_lane[lane].u_lane.cfg_round, select,
      dut.g_lane[lane].u_lane.window0, dut.g_lane[lane].u_lane.orgw0,
      dut.g_lane[lane].u_lane.first0, dut.g_lane[lane].u_lane.emit0_0,
      dut.g_lane[lane].u_lane.emit1_0,
      dut.g_lane[lane].u_lane.orgw_prev, dut.g_lane[lane].u_lane.orgw1,
      dut.g_lane[lane].u_lane.mirror_x1, dut.g_lane[lane].u_lane.phase_y1,
      dut.g_lane[lane].u_lane.first1, dut.g_lane[lane].u_lane.emit1,
      dut.g_lane[lane].u_lane.orgw2, dut.g_lane[lane].u_lane.first2, dut.g_lane[lane].u_lane.emit2,
      dut.g_lane[lane].u_lane.orgw3, dut.g_lane[lane].u_lane.first3, dut.g_lane[lane].u_lane.emit3,
      dut.g_lane[lane].u_lane.pred4, dut.g_lane[lane].u_lane.orgw4,
      dut.g_lane[lane].u_lane.first4, dut.g_lane[lane].u_lane.emit4,
      dut.g_lane[lane].u_lane.diff5, dut.g_lane[lane].u_lane.wgt5,
      dut.g_lane[lane].u_lane.first5, dut.g_lane[lane].u_lane.emit5,
      dut.g_lane[lane].u_lane.wsum6, dut.g_lane[lane].u_lane.first6, dut.g_lane[lane].u_lane.emit6,
      dut.g_lane[lane].u_lane.total, filters
    };
  end

  // WINDOW AND COMPARE

  int  hold_edges = 0;          // rising edges in a row that sampled the request
  bit  request_sampled = 1'b0;  // what the next rising edge samples
  bit  frozen = 1'b0;           // the edge ahead must leave the frozen groups as they are
  bit  issue_frozen = 1'b0;     // the same for the sequencer's issue group
  int  frozen_edges = 0;        // edges checked since the freeze edge
  int  freeze_cycles = 0;
  int  issue_freeze_cycles = 0;
  int  freeze_holds = 0;

  logic [665:0]  sequencer_issue_frozen;
  logic [204:0]  sequencer_compare_frozen;
  logic [830:0]  loader_read_frozen;
  logic [1534:0] lane_frozen [0:FreezeLanes-1];

  always @(negedge clk) begin
    bit window;

    if (frozen) begin
      frozen_edges++;
      freeze_cycles++;
      if (sequencer_compare_registers !== sequencer_compare_frozen)
        fail($sformatf("freeze: sequencer compare registers changed at edge %0d after the freeze edge", frozen_edges));
      if (loader_read_registers !== loader_read_frozen)
        fail($sformatf("freeze: loader read-side registers changed at edge %0d after the freeze edge", frozen_edges));
      for (int lane = 0; lane < FreezeLanes; lane++)
        if (lane_registers[lane] !== lane_frozen[lane])
          fail($sformatf("freeze: lane %0d registers changed at edge %0d after the freeze edge", lane, frozen_edges));
    end
    if (issue_frozen) begin
      issue_freeze_cycles++;
      if (sequencer_issue_registers !== sequencer_issue_frozen)
        fail($sformatf("freeze: sequencer issue registers changed at edge %0d after the freeze edge", frozen_edges));
    end

    hold_edges = request_sampled ? hold_edges + 1 : 0;
    window = armed && dut.srst === 1'b0 && hold_edges >= 2;

    if (window) begin
      if (frozen_enables !== '0)
        fail($sformatf("freeze: loader or compare enables are %b, %0d edges into a hold", frozen_enables, hold_edges));
      if (lane_enables !== '0)
        fail($sformatf("freeze: lane gate enables are %b, %0d edges into a hold", lane_enables, hold_edges));
      if (dut.u_seq.iss_valid && dut.u_seq.u_issue_gate.en !== 1'b0)
        fail($sformatf("freeze: issue gate enabled with a row issued, %0d edges into a hold", hold_edges));
    end

    // snapshots at the freeze edge, and for the issue group at the edge where it took its row
    if (window && !frozen) begin
      freeze_holds++;
      frozen_edges = 0;
      sequencer_compare_frozen = sequencer_compare_registers;
      loader_read_frozen = loader_read_registers;
      for (int lane = 0; lane < FreezeLanes; lane++)
        lane_frozen[lane] = lane_registers[lane];
    end
    if (window && !issue_frozen)
      sequencer_issue_frozen = sequencer_issue_registers;

    frozen = window;
    issue_frozen = window && dut.u_seq.iss_valid;
    request_sampled = hold_request && dut.srst === 1'b0;
  end

`endif

  // STREAM SOURCES

  always @(posedge clk) begin
    logic [31:0] value;
    bit fire;
    bit idle;
    int position;
    int gap;
    value = next_random(job_random);
    fire = job_valid && job_ready;
    position = job_position;
    gap = job_gap;
    if (!rst_n) begin
      position = result_index >> 1;
      fire = 1'b0;
    end else if (fire) begin
      position++;
      jobs_accepted <= jobs_accepted + 1;
      job_transfer_cycle <= cycle;
    end
    gap_step(value, idle_permille, gap, idle, gap);
    if (job_valid && !fire && rst_n) begin
      // keep valid and data until the transfer
    end else if (armed && sources_on && position < job_limit && position < order_length && !idle) begin
      job_valid <= 1'b1;
      job_data <= job_words[send_order[position]];
    end else begin
      job_valid <= 1'b0;
      if (junk_data)
        job_data <= {value, next_random(value)};
    end
    job_position <= position;
    job_gap <= gap;
    job_random <= value;
  end

  always @(posedge clk) begin
    logic [31:0] value;
    bit fire;
    bit idle;
    int position;
    int beat;
    int gap;
    value = next_random(org_random);
    fire = org_valid && org_ready;
    position = org_position;
    beat = org_beat;
    gap = org_gap;
    if (!rst_n) begin
      position = result_index >> 1;
      beat = 0;
      fire = 1'b0;
    end else if (fire) begin
      beat++;
      if (beat == org_length[send_order[position]]) begin
        position++;
        beat = 0;
      end
      org_transfer_cycle <= cycle;
    end
    gap_step(value, idle_permille, gap, idle, gap);
    if (org_valid && !fire && rst_n) begin
      // keep valid and data until the transfer
    end else if (armed && sources_on && position < org_limit && position < order_length && !idle) begin
      org_valid <= 1'b1;
      org_data <= org_words[org_first[send_order[position]] + beat];
    end else begin
      org_valid <= 1'b0;
      if (junk_data)
        org_data <= {value, next_random(value)};
    end
    org_position <= position;
    org_beat <= beat;
    org_gap <= gap;
    org_random <= value;
  end

  always @(posedge clk) begin
    logic [31:0] value;
    bit fire;
    bit idle;
    int position;
    int beat;
    int gap;
    value = next_random(ref_random);
    fire = ref_valid && ref_ready;
    position = ref_position;
    beat = ref_beat;
    gap = ref_gap;
    if (!rst_n) begin
      position = result_index >> 1;
      beat = 0;
      fire = 1'b0;
    end else if (fire) begin
      beat++;
      if (beat == 2 * window_length[send_order[position]]) begin
        position++;
        beat = 0;
      end
      ref_transfer_cycle <= cycle;
    end
    gap_step(value, idle_permille, gap, idle, gap);
    if (ref_valid && !fire && rst_n) begin
      // keep valid and data until the transfer
    end else if (armed && sources_on && position < ref_limit && position < order_length && !idle) begin
      ref_valid <= 1'b1;
      ref_data <= ref_words[ref_first[send_order[position]] + beat];
    end else begin
      ref_valid <= 1'b0;
      if (junk_data)
        ref_data <= {4{value, next_random(value)}};
    end
    ref_position <= position;
    ref_beat <= beat;
    ref_gap <= gap;
    ref_random <= value;
  end

  // STALL WATCHDOG

  int results_goal = 0;

  always @(posedge clk) begin
    int last;
    last = last_result_cycle;
    if (job_transfer_cycle > last)
      last = job_transfer_cycle;
    if (org_transfer_cycle > last)
      last = org_transfer_cycle;
    if (ref_transfer_cycle > last)
      last = ref_transfer_cycle;
    if (armed && result_index < results_goal && cycle - last > StallLimit) begin
      fail($sformatf("watchdog: no transfer for %0d clk cycles with %0d of %0d results received",
                     StallLimit, result_index, results_goal));
      $finish;
    end
  end

  // Job accept off: no descriptor may be taken while the bench expects job_ready low.
  bit job_ready_must_be_low = 1'b0;

  always @(posedge clk) begin
    if (job_ready_must_be_low && armed) begin
      job_block_checks++;
      if (job_ready)
        fail("job_ready is high while job accept is off or not yet sent after a core reset");
    end
  end

  // RING MASTER

  logic [8:0] ring_send_queue [$];      // {valid, byte}, one entry per ring cycle
  logic [47:0] ring_reply_queue [$];    // frames returned by the second node, byte 0 lowest
  int ring_short_replies = 0;
  logic [31:0] ring_random = 32'h1;

  always @(posedge ring_clk) begin
    logic [31:0] value;
    logic [8:0] item;
    value = next_random(ring_random);
    if (ring_send_queue.size() > 0) begin
      item = ring_send_queue.pop_front();
      ring_in_valid <= item[8];
      if (item[8] || junk_data)
        ring_in_data <= item[8] ? item[7:0] : value[7:0];
    end else begin
      ring_in_valid <= 1'b0;
      if (junk_data)
        ring_in_data <= value[7:0];
    end
    ring_random <= value;
  end

  // SECOND NODE MODEL

  // The node after this one on the ring, following the same frame rules.
  logic [31:0] node_registers [0:15];
  int          node_writes = 0;
  int          node_position = 0;
  bit          node_service = 1'b0;
  bit          node_write = 1'b0;
  logic [3:0]  node_address = '0;
  logic [31:0] node_write_data = '0;
  logic        node_out_valid = 1'b0;
  logic [7:0]  node_out_data = '0;

  initial
    for (int i = 0; i < 16; i++)
      node_registers[i] = 32'h5a00_0000 | i;

  always @(posedge ring_clk) begin
    logic [7:0] data;
    logic [7:0] out;
    data = ring_out_data;
    out = data;
    if (ring_out_valid) begin
      case (node_position)
        0: begin
          node_service = !data[7] && data[6:0] == 7'd0;
          if (node_service)
            out = data | 8'h80;
          else if (!data[7])
            out = data - 8'd1;
        end
        1: begin
          node_write = data[7];
          node_address = data[3:0];
        end
        default: begin
          if (node_service && node_write) begin
            node_write_data[8 * (node_position - 2) +: 8] = data;
            if (node_position == 5) begin
              node_registers[node_address] = node_write_data;
              node_writes++;
            end
          end else if (node_service) begin
            out = node_registers[node_address][8 * (node_position - 2) +: 8];
          end
        end
      endcase
      node_position = node_position == 5 ? 0 : node_position + 1;
    end else begin
      node_position = 0;
    end
    node_out_valid <= ring_out_valid;
    node_out_data <= out;
  end

  // RING RECEIVER

  logic [47:0] reply_bytes = '0;
  int          reply_position = 0;

  always @(posedge ring_clk) begin
    if (node_out_valid) begin
      reply_bytes[8 * reply_position +: 8] = node_out_data;
      if (reply_position == 5) begin
        ring_reply_queue.push_back(reply_bytes);
        reply_position = 0;
      end else begin
        reply_position++;
      end
    end else begin
      if (reply_position != 0)
        ring_short_replies++;
      reply_position = 0;
    end
  end

  // RING NODE MONITOR

  // Each byte leaves one ring cycle after it enters, with the hop count and acknowledge bit
  // changed by the frame rules. Bytes are compared once the whole frame has passed, because
  // the bytes of a short frame are exempt.
  bit          expect_valid = 1'b0;
  logic [7:0]  expect_byte = '0;
  bit          expect_checked = 1'b0;
  int          monitor_position = 0;
  bit          monitor_service = 1'b0;
  bit          monitor_write = 1'b0;
  int          frame_position = 0;
  logic [47:0] frame_expected = '0;
  logic [47:0] frame_seen = '0;
  logic [5:0]  frame_checked = '0;

  always @(posedge ring_clk) begin
    if (ring_armed && !ring_in_reset) begin
      ring_latency_checks++;
      if (ring_out_valid !== expect_valid)
        fail($sformatf("ring: ring_out_valid is %b one ring cycle after an input byte valid %b",
                       ring_out_valid, expect_valid));
      if (expect_valid && ring_out_valid) begin
        frame_expected[8 * frame_position +: 8] = expect_byte;
        frame_seen[8 * frame_position +: 8] = ring_out_data;
        frame_checked[frame_position] = expect_checked;
        if (frame_position == 5) begin
          ring_frames_checked++;
          for (int b = 0; b < 6; b++)
            if (frame_checked[b] && frame_seen[8 * b +: 8] != frame_expected[8 * b +: 8])
              fail($sformatf("ring: frame byte %0d left as %h, expected %h (frame in %h, out %h)",
                             b, frame_seen[8 * b +: 8], frame_expected[8 * b +: 8],
                             frame_expected, frame_seen));
        end
      end
    end

    expect_valid = 1'b0;
    expect_checked = 1'b0;
    if (ring_in_reset) begin
      monitor_position = 0;
    end else if (ring_in_valid) begin
      expect_valid = 1'b1;
      expect_checked = 1'b1;
      expect_byte = ring_in_data;
      case (monitor_position)
        0: begin
          monitor_service = !ring_in_data[7] && ring_in_data[6:0] == 7'd0;
          if (monitor_service)
            expect_byte = ring_in_data | 8'h80;
          else if (!ring_in_data[7])
            expect_byte = ring_in_data - 8'd1;
        end
        1: monitor_write = ring_in_data[7];
        default: expect_checked = !(monitor_service && !monitor_write);
      endcase
      frame_position = monitor_position;
      monitor_position = monitor_position == 5 ? 0 : monitor_position + 1;
    end else begin
      monitor_position = 0;
    end
  end

  // RING ACCESS

  task automatic ring_push_frame(input logic [7:0] head, input bit write, input logic [3:0] address,
                                 input logic [31:0] data, input int length);
    logic [47:0] frame;
    frame = {data, write, 3'b000, address, head};
    for (int b = 0; b < length; b++)
      ring_send_queue.push_back({1'b1, frame[8 * b +: 8]});
  endtask

  task automatic ring_push_gap(input int cycles);
    for (int i = 0; i < cycles; i++)
      ring_send_queue.push_back(9'h000);
  endtask

  task automatic ring_wait_reply(output logic [47:0] reply);
    int waited;
    waited = 0;
    while (ring_send_queue.size() > 0)
      @(posedge ring_clk);
    while (ring_reply_queue.size() == 0 && waited < RingReplyLimit) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_reply_queue.size() == 0) begin
      fail("ring: no frame came back around the ring");
      reply = '0;
    end else begin
      reply = ring_reply_queue.pop_front();
    end
  endtask

  // A whole frame from head byte to reply, pushed between ring edges.
  task automatic ring_frame(input logic [7:0] head, input bit write, input logic [3:0] address,
                            input logic [31:0] data, output logic [47:0] reply);
    @(negedge ring_clk);
    ring_push_frame(head, write, address, data, 6);
    ring_push_gap(1);
    ring_wait_reply(reply);
  endtask

  task automatic ring_read(input logic [3:0] address, output logic [31:0] data);
    logic [47:0] reply;
    ring_frame(8'h00, 1'b0, address, 32'h0, reply);
    if (reply[7:0] != 8'h80 || reply[15:8] != {4'h0, address})
      fail($sformatf("ring: read of address %h came back with header %h %h, expected 80 %h",
                     address, reply[7:0], reply[15:8], {4'h0, address}));
    data = reply[47:16];
  endtask

  task automatic ring_write(input logic [3:0] address, input logic [31:0] data);
    logic [47:0] reply;
    ring_frame(8'h00, 1'b1, address, data, reply);
    if (reply != {data, 4'h8, address, 8'h80})
      fail($sformatf("ring: write of %h to address %h came back as %h", data, address, reply));
  endtask

  task automatic expect_register(input logic [3:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ring_read(address, data);
    register_checks++;
    if (data != expected)
      fail($sformatf("register %h (%s): read %h, expected %h", address, what, data, expected));
  endtask

  task automatic ring_wait(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // CORE-SIDE HELPERS

  task automatic clk_wait(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_results(input int count);
    while (result_index < count && failures == 0)
      @(posedge clk);
    if (failures > 0) begin
      conclude();
      forever @(posedge clk);
    end
  endtask

  // job_ready can rise and fall again while a ring frame is still on its way back, so the
  // wait counts high cycles from a mark taken before the action that should raise it.
  int job_ready_cycles = 0;

  always @(posedge clk)
    if (armed && job_ready)
      job_ready_cycles++;

  task automatic wait_job_ready(input int mark, input int ring_cycles, input string what);
    int limit;
    limit = int'(ring_cycles * 10.0 / period_ns);
    for (int i = 0; i < limit && job_ready_cycles <= mark; i++)
      @(posedge clk);
    register_checks++;
    if (job_ready_cycles <= mark)
      fail($sformatf("job_ready did not rise within %0d ring cycles %s", ring_cycles, what));
  endtask

  // Reset edges fall between clock edges, well away from either.
  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    core_resets++;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(input int cycles);
    core_reset_assert();
    repeat (cycles - 1) @(posedge clk);
    core_reset_release();
  endtask

  // Run the current send order to its end with every check running.
  task automatic stream_all();
    job_limit = order_length;
    org_limit = order_length;
    ref_limit = order_length;
    results_goal = 2 * order_length;
    sources_on = 1'b1;
    wait_results(2 * order_length);
  endtask

  task automatic finish_traffic();
    clk_wait(300);
    if (res_valid)
      fail("res_valid is high after the last expected result");
    if (job_position != order_length || org_position != order_length || ref_position != order_length)
      fail($sformatf("beats left unsent at the end: jobs at %0d, original at %0d beat %0d, reference at %0d beat %0d of %0d jobs",
                     job_position, org_position, org_beat, ref_position, ref_beat, order_length));
  endtask

  function automatic int clamps_from(input int position);
    int total;
    total = 0;
    for (int p = position; p < order_length; p++)
      total += clamp_count[send_order[p]];
    return total;
  endfunction

  // VERDICT

  bit concluded = 1'b0;

  task automatic conclude();
    if (!concluded) begin
      concluded = 1'b1;
      // every check must have run
      if ((result_index != 2 * order_length || results_checked < result_index) && failures == 0)
        fail($sformatf("%0d results received in order and %0d checked, %0d expected",
                       result_index, results_checked, 2 * order_length));
      if (core_reset_checks == 0 || ring_reset_checks == 0 || unknown_checks == 0 || ring_latency_checks == 0)
        fail("a reset or protocol check never ran");
      if ((test_name == "core_reset" || test_name == "ring_reset" || test_name == "ring") && register_checks == 0)
        fail("no register was checked");
      if ((test_name == "core_reset" || test_name == "ring_reset" || test_name == "ring") && job_block_checks == 0)
        fail("job_ready was never checked with job accept off");
      if (test_name == "ring_reset" && ring_resets == 0)
        fail("no ring reset was applied");

`ifdef FREEZE_CHECK
      if (freeze_cycles == 0)
        fail("freeze: no cycle of a hold was checked");
      $display("freeze: %0d cycles checked in %0d holds, %0d of those cycles with a row issued",
               freeze_cycles, freeze_holds, issue_freeze_cycles);
`endif
      $display("stimulus: %0d cycles of res_ready low, %0d long drops (%0d aimed at a partition end), %0d reference beats taken during a drop",
               ready_low_total, long_holds, aimed_holds, ref_beats_in_hold);
      $display("checks: %0d results, %0d stalled results, %0d core reset, %0d ring reset, %0d ring cycles, %0d ring frames, %0d registers, %0d job accept off",
               results_checked, result_stability_checks, core_reset_checks, ring_reset_checks,
               ring_latency_checks, ring_frames_checked, register_checks, job_block_checks);
      if (failures == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL with %0d failures", failures);
      $finish;
    end
  endtask

  // TESTS

  task automatic test_workload();
    int interval;
    int largest;
    for (int k = 0; k < job_count; k++)
      if (job_words[k][3:0] != 4'b1010 || job_words[k][9:8] == 2'b00 || job_words[k][23:22] == 2'b00
          || job_words[k][37:36] == 2'b00 || job_words[k][51:50] == 2'b00)
        fail($sformatf("workload job %0d is not a 32x32 CU with fractional start vectors", k));
    if (job_count < 3)
      fail("the workload needs at least three jobs for a steady interval");
    stream_all();
    finish_traffic();
    largest = 0;
    for (int p = 2; p < order_length; p++) begin
      interval = final_result_cycle[p] - final_result_cycle[p - 1];
      if (interval > largest)
        largest = interval;
    end
    if (largest <= 0)
      fail("no steady interval was measured");
    $display("FIGURE cu32_cycles %0d", largest);
  endtask

  task automatic test_random();
    idle_permille = 150 + seed * 37 % 200;
    junk_data = 1'b1;
    ready_mode = 1;
    stream_all();
    ready_mode = 0;
    finish_traffic();
    if (result_stability_checks == 0 || long_holds == 0 || ref_beats_in_hold == 0)
      fail($sformatf("back-pressure did not happen as planned: %0d stalled cycles, %0d long drops, %0d reference beats taken during a drop",
                     result_stability_checks, long_holds, ref_beats_in_hold));
  endtask

  // The next job's original is held back until the job before has returned its first result.
  task automatic test_big();
    job_limit = order_length;
    ref_limit = order_length;
    org_limit = 1;
    results_goal = 2 * order_length;
    sources_on = 1'b1;
    for (int p = 1; p < order_length; p++) begin
      wait_results(2 * p - 1);
      clk_wait(200);
      org_limit = p + 1;
    end
    wait_results(2 * order_length);
    finish_traffic();
  endtask

  task automatic test_core_reset();
    int mark;
    if (order_length < 8)
      fail("the core reset test needs at least eight jobs");
    junk_data = 1'b1;
    job_limit = order_length;
    org_limit = order_length;
    ref_limit = order_length;
    results_goal = 2 * order_length;
    sources_on = 1'b1;

    // long reset in mid-search, with the registers read and job accept written during it
    wait_results(1);
    clk_wait(40);
    core_reset_assert();
    ring_wait(12);
    expect_register(AddrStatus, StatusCoreReset, "core in reset");
    expect_register(AddrJobs, 32'h0, "during core reset");
    expect_register(AddrHolds, 32'h0, "during core reset");
    expect_register(AddrClamps, 32'h0, "during core reset");
    ring_write(AddrCtrl, 32'h0);
    expect_register(AddrCtrl, 32'h0, "written during core reset");
    ring_wait(10);
    core_reset_release();
    @(negedge clk);
    job_ready_must_be_low = 1'b1;
    ring_wait(60);
    job_ready_must_be_low = 1'b0;
    mark = job_ready_cycles;
    ring_write(AddrCtrl, 32'h1);
    wait_job_ready(mark, 60, "after job accept was written back");

    // two-cycle reset in mid-traffic
    mark = result_index;
    wait_results(mark + 3);
    clk_wait(30);
    core_reset_pulse(2);

    // reset while res_ready holds the search
    mark = result_index;
    wait_results(mark + 1);
    clk_wait(100);
    @(negedge clk);
    ready_force_low = 1'b1;
    clk_wait(60);
    core_reset_pulse(8);
    clk_wait(20);
    @(negedge clk);
    ready_force_low = 1'b0;

    // three-cycle reset
    mark = result_index;
    wait_results(mark + 2);
    clk_wait(10);
    core_reset_pulse(3);

    // reset with job accept off: job_ready stays low until accept is written back
    mark = result_index;
    wait_results(mark + 1);
    ring_write(AddrCtrl, 32'h0);
    expect_register(AddrCtrl, 32'h0, "job accept off");
    clk_wait(50);
    core_reset_pulse(20);
    @(negedge clk);
    job_ready_must_be_low = 1'b1;
    ring_wait(150);
    job_ready_must_be_low = 1'b0;
    mark = job_ready_cycles;
    ring_write(AddrCtrl, 32'h1);
    wait_job_ready(mark, 60, "after job accept was written back");

    wait_results(2 * order_length);
    finish_traffic();
    ring_wait(20);
    expect_register(AddrJobs, jobs_since_reset, "jobs since the last core reset");
    expect_register(AddrClamps, clamps_from(restart_position), "clamps since the last core reset");
    expect_register(AddrStatus, clamps_from(restart_position) > 0 ? StatusWeightError : 32'h0, "idle");
    expect_register(AddrCtrl, 32'h1, "job accept on");
    if (core_resets != 5)
      fail($sformatf("%0d core resets applied, five planned", core_resets));
  endtask

  // One ring reset while the core works, after a given number of CTRL writes ending in 0.
  task automatic ring_reset_round(input int writes);
    int accepted;
    int mark;
    logic [47:0] reply;

    // With at most one job in flight the queue has room, so job_ready must follow job accept.
    job_limit = job_position;
    while (jobs_accepted - result_index / 2 > 1 && failures == 0)
      @(posedge clk);

    // job accept off, then a ring reset in the middle of a frame
    for (int w = 1; w < writes; w++)
      ring_write(AddrCtrl, 32'h1);
    ring_write(AddrCtrl, 32'h0);
    expect_register(AddrCtrl, 32'h0, "job accept off");
    ring_wait(20);
    @(negedge clk);
    job_ready_must_be_low = 1'b1;
    job_limit = order_length;
    accepted = jobs_accepted;
    ring_wait(40);
    @(negedge ring_clk);
    ring_push_frame(8'h00, 1'b0, AddrStatus, 32'h0, 6);
    ring_wait(3);
    #2.3;
    ring_rst_n = 1'b0;
    ring_resets++;
    ring_wait(4);
    @(negedge ring_clk);
    ring_push_frame(8'h00, 1'b1, AddrCtrl, 32'h0, 6);
    ring_wait(14);
    ring_reply_queue.delete();

    // The first byte meets the first edge at which the two-flop synchronizer has released.
    @(posedge ring_clk);
    #3.1;
    mark = job_ready_cycles;
    ring_rst_n = 1'b1;
    job_ready_must_be_low = 1'b0;
    if (jobs_accepted != accepted)
      fail("a job was accepted while job accept was off");
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_push_frame(8'h00, 1'b0, AddrCtrl, 32'h0, 6);
    ring_wait_reply(reply);
    register_checks++;
    if (reply != {32'h1, 8'h00, 8'h80})
      fail($sformatf("first frame after ring reset: came back as %h, expected CTRL 1 with acknowledge", reply));
    wait_job_ready(mark, 100, "after the ring reset restored job accept");
  endtask

  // Two rounds, so that the control handshake meets the ring reset in both of its phases.
  task automatic test_ring_reset();
    idle_permille = 100;
    junk_data = 1'b1;
    ready_mode = 1;
    job_limit = order_length;
    org_limit = order_length;
    ref_limit = order_length;
    results_goal = 2 * order_length;
    sources_on = 1'b1;
    wait_results(2);
    ring_reset_round(1);
    wait_results(result_index + 2);
    ring_reset_round(2);

    wait_results(2 * order_length);
    ready_mode = 0;
    finish_traffic();
    ring_wait(20);
    expect_register(AddrJobs, order_length, "jobs across a ring reset");
    expect_register(AddrClamps, clamps_from(0), "clamps across a ring reset");
    expect_register(AddrStatus, clamps_from(0) > 0 ? StatusWeightError : 32'h0, "idle");
    if (ring_resets != 2)
      fail($sformatf("%0d ring resets applied, two planned", ring_resets));
  endtask

  task automatic ring_job(input int position, input int hold_cycles);
    job_limit = position + 1;
    org_limit = position + 1;
    ref_limit = position + 1;
    results_goal = 2 * (position + 1);
    while (jobs_accepted < position + 1)
      @(posedge clk);
    if (hold_cycles > 0) begin
      clk_wait(200);
      @(negedge clk);
      ready_force_low = 1'b1;
      ring_wait(10);
      expect_register(AddrStatus, StatusBusy, "busy during a job");
      while (low_cycles < hold_cycles)
        @(posedge clk);
      @(negedge clk);
      ready_force_low = 1'b0;
    end
    wait_results(2 * (position + 1));
    clk_wait(100);
    ring_wait(20);
  endtask

  task automatic test_ring();
    logic [31:0] holds;
    logic [47:0] reply;
    int clean_job;
    int clamp_job;
    int other_job;
    int clamps;
    int short_replies;

    // jobs: one without clamped weights, one with, then another
    clean_job = -1;
    clamp_job = -1;
    other_job = -1;
    for (int k = 0; k < job_count; k++)
      if (clamp_count[k] == 0 && clean_job < 0 && org_length[k] <= 256)
        clean_job = k;
    for (int k = 0; k < job_count; k++)
      if (clamp_count[k] > 0 && clamp_job < 0)
        clamp_job = k;
    for (int k = 0; k < job_count; k++)
      if (k != clean_job && k != clamp_job && other_job < 0 && org_length[k] <= 256)
        other_job = k;
    if (clean_job < 0 || clamp_job < 0 || other_job < 0) begin
      fail("the ring test needs a small job without weights above 8, one with, and another small job");
      return;
    end
    junk_data = 1'b1;
    send_order[0] = clean_job;
    send_order[1] = clamp_job;
    send_order[2] = other_job;
    order_length = 3;
    job_limit = 0;
    org_limit = 0;
    ref_limit = 0;
    sources_on = 1'b1;

    // reset values and unknown addresses
    ring_wait(20);
    expect_register(AddrCtrl, 32'h1, "reset value");
    expect_register(AddrStatus, 32'h0, "reset value");
    expect_register(AddrJobs, 32'h0, "reset value");
    expect_register(AddrHolds, 32'h0, "reset value");
    expect_register(AddrClamps, 32'h0, "reset value");
    for (int address = 5; address < 16; address++) begin
      expect_register(address[3:0], 32'h0, "unknown address");
      ring_write(address[3:0], 32'hffff_ffff);
      expect_register(address[3:0], 32'h0, "unknown address after a write");
    end

    // read-only registers ignore writes
    for (int address = 1; address < 5; address++)
      ring_write(address[3:0], 32'hffff_ffff);
    ring_wait(10);
    expect_register(AddrStatus, 32'h0, "after a write");
    expect_register(AddrJobs, 32'h0, "after a write");
    expect_register(AddrHolds, 32'h0, "after a write");
    expect_register(AddrClamps, 32'h0, "after a write");

    // two writes in quick succession: the core takes the last value
    @(negedge ring_clk);
    ring_push_frame(8'h00, 1'b1, AddrCtrl, 32'h0, 6);
    ring_push_frame(8'h00, 1'b1, AddrCtrl, 32'h1, 6);
    ring_push_gap(1);
    ring_wait_reply(reply);
    ring_wait_reply(reply);
    ring_wait(20);
    register_checks++;
    if (!job_ready)
      fail("job_ready is low after job accept was written 0 and then 1 in quick succession");
    @(negedge ring_clk);
    ring_push_frame(8'h00, 1'b1, AddrCtrl, 32'h1, 6);
    ring_push_frame(8'h00, 1'b1, AddrCtrl, 32'h0, 6);
    ring_push_gap(1);
    ring_wait_reply(reply);
    ring_wait_reply(reply);
    ring_wait(20);
    register_checks++;
    if (job_ready)
      fail("job_ready is high after job accept was written 1 and then 0 in quick succession");
    expect_register(AddrCtrl, 32'h0, "last of two quick writes");

    // job accept off holds back an offered job
    ring_write(AddrCtrl, 32'hffff_fffe);
    expect_register(AddrCtrl, 32'h0, "all bits but job accept written");
    ring_wait(20);
    @(negedge clk);
    job_ready_must_be_low = 1'b1;
    job_limit = 1;
    org_limit = 1;
    ref_limit = 1;
    ring_wait(60);
    job_ready_must_be_low = 1'b0;
    if (jobs_accepted != 0)
      fail("a job was accepted while job accept was off");
    ring_write(AddrCtrl, 32'hffff_ffff);
    expect_register(AddrCtrl, 32'h1, "all bits written");

    // first job, with a long hold while it runs
    ring_job(0, 1500);
    expect_register(AddrStatus, 32'h0, "idle after a job");
    expect_register(AddrJobs, 32'h1, "one job completed");
    expect_register(AddrClamps, 32'h0, "no weight above 8 yet");
    ring_read(AddrHolds, holds);
    register_checks++;
    if (holds < 1500)
      fail($sformatf("HOLDS is %0d after 1500 cycles of res_ready low", holds));

    // idle: HOLDS stands still, then counts exactly the cycles of res_ready low
    ring_wait(40);
    expect_register(AddrHolds, holds, "unchanged while idle");
    @(negedge clk);
    ready_force_low = 1'b1;
    clk_wait(40);
    @(negedge clk);
    ready_force_low = 1'b0;
    ring_wait(20);
    expect_register(AddrHolds, holds + 40, "after 40 idle cycles of res_ready low");

    // second job, with weights above 8
    ring_job(1, 0);
    clamps = clamp_count[clamp_job];
    expect_register(AddrStatus, StatusWeightError, "weight error after a clamp");
    expect_register(AddrJobs, 32'h2, "two jobs completed");
    expect_register(AddrClamps, clamps, "weights above 8 sent");

    // third job, the error stays
    ring_job(2, 0);
    clamps += clamp_count[other_job];
    expect_register(AddrStatus, StatusWeightError, "weight error is sticky");
    expect_register(AddrJobs, 32'h3, "three jobs completed");
    expect_register(AddrClamps, clamps, "weights above 8 sent");

    // second node: this node decrements and passes, the model services
    ring_frame(8'h01, 1'b1, AddrCtrl, 32'h0, reply);
    register_checks++;
    if (reply != {32'h0, 8'h80, 8'h80} || node_registers[0] != 32'h0 || node_writes != 1)
      fail($sformatf("write to the second node came back as %h, its register 0 is %h after %0d writes",
                     reply, node_registers[0], node_writes));
    expect_register(AddrCtrl, 32'h1, "a write for the second node passes");
    ring_frame(8'h01, 1'b0, 4'h7, 32'h0, reply);
    register_checks++;
    if (reply != {32'h5a00_0007, 8'h07, 8'h80})
      fail($sformatf("read of the second node came back as %h", reply));

    // frames this node serves are not served again downstream
    ring_write(AddrCtrl, 32'h1);
    register_checks++;
    if (node_registers[0] != 32'h0 || node_writes != 1)
      fail("the second node saw a frame that this node had already served");

    // a frame for a third node comes back unserved, an acknowledged one unchanged
    ring_frame(8'h02, 1'b1, AddrCtrl, 32'h0, reply);
    register_checks++;
    if (reply != {32'h0, 8'h80, 8'h00})
      fail($sformatf("frame with hop count 2 came back as %h", reply));
    ring_frame(8'h85, 1'b1, AddrCtrl, 32'h0, reply);
    register_checks++;
    if (reply != {32'h0, 8'h80, 8'h85})
      fail($sformatf("acknowledged frame came back as %h", reply));
    ring_frame(8'h7f, 1'b0, AddrJobs, 32'hcafe_f00d, reply);
    register_checks++;
    if (reply != {32'hcafe_f00d, 8'h02, 8'h7d})
      fail($sformatf("frame with hop count 127 came back as %h", reply));
    expect_register(AddrCtrl, 32'h1, "frames for other nodes leave CTRL");

    // back-to-back frames with no gap
    @(negedge ring_clk);
    ring_push_frame(8'h00, 1'b0, AddrJobs, 32'h0, 6);
    ring_push_frame(8'h00, 1'b0, AddrCtrl, 32'h0, 6);
    ring_push_frame(8'h01, 1'b0, 4'h3, 32'h0, 6);
    ring_push_gap(1);
    ring_wait_reply(reply);
    register_checks++;
    if (reply != {32'h3, 8'h02, 8'h80})
      fail($sformatf("first of three back-to-back frames came back as %h", reply));
    ring_wait_reply(reply);
    register_checks++;
    if (reply != {32'h1, 8'h00, 8'h80})
      fail($sformatf("second of three back-to-back frames came back as %h", reply));
    ring_wait_reply(reply);
    register_checks++;
    if (reply != {32'h5a00_0003, 8'h03, 8'h80})
      fail($sformatf("third of three back-to-back frames came back as %h", reply));

    // a short write frame passes but is not performed, and the next byte starts a frame
    short_replies = ring_short_replies;
    @(negedge ring_clk);
    ring_push_frame(8'h00, 1'b1, AddrCtrl, 32'h0, 4);
    ring_push_gap(2);
    ring_wait(12);
    register_checks++;
    if (ring_short_replies != short_replies + 1 || ring_reply_queue.size() != 0)
      fail("a four-byte frame did not come back as one short frame");
    expect_register(AddrCtrl, 32'h1, "a short write frame is not performed");

    // A CTRL write moved across a core reset release one ring cycle at a time: the value
    // written last must reach the core however it meets the control-needed handshakes.
    for (int step = 0; step < 13; step++) begin
      logic [31:0] value;
      value = {31'h0, step[0]};
      core_reset_assert();
      ring_wait(3);
      @(negedge ring_clk);
      ring_push_frame(8'h00, 1'b1, AddrCtrl, value, 6);
      ring_push_gap(1);
      ring_wait(step);
      core_reset_release();
      ring_wait_reply(reply);
      ring_wait(30);
      register_checks++;
      if (job_ready != value[0])
        fail($sformatf("job_ready is %b after job accept %0d was written in a frame that began %0d ring cycles before a core reset release",
                       job_ready, value[0], step));
    end

    if (ring_frames_checked < 20 || ring_latency_checks < 100)
      fail($sformatf("only %0d ring frames checked at this node", ring_frames_checked));
    finish_traffic();
  endtask

  // MAIN

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.842;
    if (!$value$plusargs("set=%s", set_name)) begin
      if (test_name == "random")
        set_name = "random_a";
      else if (test_name == "core_reset")
        set_name = "hand";
      else if (test_name == "ring_reset")
        set_name = "random_b";
      else if (test_name == "ring")
        set_name = "random_a";
      else
        set_name = test_name;
    end
    job_random = 32'h1234_5678 ^ (seed * 32'h9e37_79b9);
    org_random = 32'h0bad_cafe ^ (seed * 32'h85eb_ca6b);
    ref_random = 32'h7777_1111 ^ (seed * 32'hc2b2_ae35);
    ready_random = 32'h2545_f491 ^ (seed * 32'h27d4_eb2f);
    ring_random = 32'h6a09_e667 ^ (seed * 32'h1656_67b1);
    if (period_ns < 0.1 || period_ns > 100.0) begin
      fail($sformatf("clk period %0f ns is out of range", period_ns));
      $finish;
    end
    $display("test %s, set %s, seed %0d, clk period %0.3f ns", test_name, set_name, seed, period_ns);

    load_case_set(set_name);
    order_length = job_count;
    for (int k = 0; k < job_count; k++)
      send_order[k] = k;
    configured = 1'b1;

    // power-up: both resets pulsed, the ring first
    #1.3;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    ring_armed = 1'b1;
    #2.1;
    ring_rst_n = 1'b1;
    repeat (2) @(posedge clk);
    armed = 1'b1;
    repeat (10) @(posedge clk);
    core_reset_release();
    wait_job_ready(0, 100, "after power-up");

    if (failures == 0) begin
      if (test_name == "workload")
        test_workload();
      else if (test_name == "ties" || test_name == "hand") begin
        stream_all();
        finish_traffic();
      end else if (test_name == "random")
        test_random();
      else if (test_name == "big")
        test_big();
      else if (test_name == "core_reset")
        test_core_reset();
      else if (test_name == "ring_reset")
        test_ring_reset();
      else if (test_name == "ring")
        test_ring();
      else
        fail($sformatf("unknown test %s", test_name));
    end

    conclude();
  end

endmodule
