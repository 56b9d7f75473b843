Symmetric requantization: testbench run "symmetric" and its cases

tests/gen_cases.py writes symmetric_*.hex and clip_*.hex from the model, and
chan_tb.sv gains the run "symmetric". +cases names the folder of the case
files, so that a copy of the sources can run from the project root.

The bench may hold twelve runs, so the drain and gaps tests share one run,
"+test=drain,gaps": +test takes a comma-separated list, and each test runs
in full from its own power-on, as it did in a run of its own. drain runs
first, because gaps leaves its gap and wrong-tag entries in the sample
source.

diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -67,8 +67,7 @@
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload",
-      "+test=gaps",
-      "+test=drain",
+      "+test=drain,gaps",
       "+test=core_reset",
       "+test=ring_reset",
       "+test=regs",
@@ -77,7 +76,8 @@
       "+test=mbist_fault +mbist_fault=u_engine_a.g_state[4] +mbist_fault_addr=31 +mbist_fault_bit=45 +mbist_fault_value=0 +fault_index=4",
       "+test=mbist_fault +mbist_fault=u_macro +mbist_fault_kind=bridge +mbist_fault_addr=16 +mbist_fault_odd=u_engine_a +mbist_fault_addr_odd=17 +mbist_fault_bit=20 +fault_bits=3ffff",
       "+test=bist_traffic",
-      "+test=fft_scaling"
+      "+test=fft_scaling",
+      "+test=symmetric"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/tb/chan_tb.sv b/tb/chan_tb.sv
--- a/tb/chan_tb.sv
+++ b/tb/chan_tb.sv
@@ -158,9 +158,16 @@ module chan_tb;
   int        window_tick;
   logic[7:0] shifts [3];
   string     bins_file;
+  string     cases;
+
+  // +cases names the folder of the case files, relative to the project root.
+  function automatic string case_file(input string name);
+    return {cases, "/", name};
+  endfunction
 
   task automatic load_cases();
-    $readmemh("tests/cases/params.hex", params);
+    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
+    $readmemh(case_file("params.hex"), params);
     taps            = params[0];
     base_ticks      = params[1];
     base_frames     = params[2];
@@ -174,7 +181,7 @@ module chan_tb;
     hot_status      = params[10];
     window_tick     = params[12];
     for (int i = 0; i < 3; i++) shifts[i] = params[13 + i][7:0];
-    if (!$value$plusargs("bins=%s", bins_file)) bins_file = "tests/cases/base_bins.hex";
+    if (!$value$plusargs("bins=%s", bins_file)) bins_file = case_file("base_bins.hex");
   endtask
 
   // Input ticks after which frames 0 .. frames-1 are all in the corner turn
@@ -187,7 +194,7 @@ module chan_tb;
   // ===========================================================================
   int    errors;
   string test;
-  bit    started;
+  string test_list;
 
   function automatic void fail(string text);
     errors++;
@@ -208,7 +215,7 @@ module chan_tb;
     $display("errors: bench %0d, ring %0d, bins %0d, source %0d", errors, u_ring.errors, u_bins.errors,
              u_source.errors);
     if (total == 0) $display("BENCH PASS");
-    else            $display("BENCH FAIL %s with %0d errors", test, total);
+    else            $display("BENCH FAIL %s with %0d errors", test_list, total);
     $finish;
   endtask
 
@@ -232,6 +239,7 @@ module chan_tb;
 
   // Both resets at once, then wait for the core to answer over the ring.
   task automatic power_on();
+    u_bins.hold_check = 0;
     core_rst_n = 1'b0;
     ring_rst_n = 1'b0;
     core_cycles(20);
@@ -491,7 +499,7 @@ module chan_tb;
     // Saturation from the splits alone: full-scale input with every gain 0
     for (int i = 0; i < 64; i++) expect_write(A_GAIN + 8'(i), 8'h00, OK, `__LINE__);
     u_ring.sync();
-    u_source.load("tests/cases/hot_input.hex", hot_ticks);
+    u_source.load(case_file("hot_input.hex"), hot_ticks);
     u_source.play(0, 1023);
     core_cycles(200);
     expect_read(A_STATUS, 8'h02, 8'h07, `__LINE__);
@@ -571,7 +579,7 @@ module chan_tb;
     expect_write(A_GAIN + 8'd33, 8'h40, OK, `__LINE__);
     expect_write(A_FFT_SHIFT, 8'h00, OK, `__LINE__);
     u_ring.sync();
-    u_source.load("tests/cases/base_input.hex", base_ticks);
+    u_source.load(case_file("base_input.hex"), base_ticks);
     u_bins.load(0, bins_file, base_frames);
     u_bins.restart(1);
     u_source.play(0, frame_ticks(1) - 1);
@@ -619,7 +627,7 @@ module chan_tb;
     int cycles;
 
     power_on();
-    u_source.load("tests/cases/base_input.hex", base_ticks);
+    u_source.load(case_file("base_input.hex"), base_ticks);
     u_bins.load(0, bins_file, base_frames);
     u_bins.restart(workload_frames);
     fork
@@ -645,7 +653,7 @@ module chan_tb;
     int latency;
 
     power_on();
-    u_source.load("tests/cases/base_input.hex", base_ticks);
+    u_source.load(case_file("base_input.hex"), base_ticks);
     u_bins.load(0, bins_file, base_frames);
     u_bins.restart(short_frames);
     u_source.play(0, short_ticks - 1);
@@ -672,7 +680,7 @@ module chan_tb;
     int tick;
 
     power_on();
-    u_source.load("tests/cases/base_input.hex", base_ticks);
+    u_source.load(case_file("base_input.hex"), base_ticks);
     u_bins.load(0, bins_file, base_frames);
     u_bins.restart(short_frames);
 
@@ -731,7 +739,7 @@ module chan_tb;
     int         phase_resets;
 
     power_on();
-    u_source.load("tests/cases/base_input.hex", base_ticks);
+    u_source.load(case_file("base_input.hex"), base_ticks);
     u_bins.load(0, bins_file, base_frames);
     u_bins.restart(1);
     fork
@@ -923,14 +931,14 @@ module chan_tb;
     run_t       run;
 
     power_on();
-    $readmemh("tests/cases/hot_regs.hex", hot_gains);
+    $readmemh(case_file("hot_regs.hex"), hot_gains);
     for (int i = 0; i < 64; i++) expect_write(A_GAIN + 8'(i), hot_gains[i], OK, `__LINE__);
     expect_write(A_FFT_SHIFT, shifts[0], OK, `__LINE__);
     u_ring.sync();
     gain10 = hot_gains[10];
 
-    u_source.load("tests/cases/hot_input.hex", hot_ticks);
-    u_bins.load(0, "tests/cases/hot_bins_0.hex", hot_frames);
+    u_source.load(case_file("hot_input.hex"), hot_ticks);
+    u_bins.load(0, case_file("hot_bins_0.hex"), hot_frames);
     u_bins.restart(2);
     fork
       u_source.play(0, hot_ticks - 1);
@@ -1068,7 +1076,7 @@ module chan_tb;
     logic [7:0] rdata;
 
     power_on();
-    u_source.load("tests/cases/base_input.hex", base_ticks);
+    u_source.load(case_file("base_input.hex"), base_ticks);
     u_bins.load(0, bins_file, base_frames);
     u_bins.restart(1);
     fork
@@ -1129,18 +1137,18 @@ module chan_tb;
     int         group;
 
     power_on();
-    $readmemh("tests/cases/hot_regs.hex", hot_gains);
-    $readmemh("tests/cases/hot_overflow_0.hex", hot_overflow, 0, 191);
-    $readmemh("tests/cases/hot_overflow_1.hex", hot_overflow, 192, 383);
-    $readmemh("tests/cases/hot_overflow_2.hex", hot_overflow, 384, 575);
+    $readmemh(case_file("hot_regs.hex"), hot_gains);
+    $readmemh(case_file("hot_overflow_0.hex"), hot_overflow, 0, 191);
+    $readmemh(case_file("hot_overflow_1.hex"), hot_overflow, 192, 383);
+    $readmemh(case_file("hot_overflow_2.hex"), hot_overflow, 384, 575);
     for (int i = 0; i < 64; i++) expect_write(A_GAIN + 8'(i), hot_gains[i], OK, `__LINE__);
     expect_write(A_FFT_SHIFT, shifts[0], OK, `__LINE__);
     u_ring.sync();
 
-    u_source.load("tests/cases/hot_input.hex", hot_ticks);
-    u_bins.load(0, "tests/cases/hot_bins_0.hex", hot_frames);
-    u_bins.load(1, "tests/cases/hot_bins_1.hex", hot_frames);
-    u_bins.load(2, "tests/cases/hot_bins_2.hex", hot_frames);
+    u_source.load(case_file("hot_input.hex"), hot_ticks);
+    u_bins.load(0, case_file("hot_bins_0.hex"), hot_frames);
+    u_bins.load(1, case_file("hot_bins_1.hex"), hot_frames);
+    u_bins.load(2, case_file("hot_bins_2.hex"), hot_frames);
     u_bins.restart(hot_frames);
     fork
       u_source.play(0, hot_ticks - 1);
@@ -1194,103 +1202,210 @@ module chan_tb;
   endtask
 
   // ===========================================================================
-  // Run selection
+  // symmetric: the requantizer never gives -128. An isolated -128 on each lane,
+  // -129 to -127 and 127 to 128 on every lane with split saturation and input
+  // gaps, a gain change at a frame boundary, and core resets while every lane
+  // of a parent clips (ER-3)
   // ===========================================================================
-  initial begin
-    errors     = 0;
-    started    = 0;
-    core_rst_n = 1'b0;
-    ring_rst_n = 1'b0;
-    if (!$value$plusargs("test=%s", test)) test = "workload";
-    load_cases();
-    $display("test %s, core clock %0.3f ns, ring clock 8 ns", test, period_ns);
-    if (test != "regs" && test != "mbist" && test != "mbist_fault" && test != "workload" &&
-        test != "drain" && test != "gaps" && test != "core_reset" && test != "ring_reset" &&
-        test != "bist_traffic" && test != "fft_scaling") begin
-      fail($sformatf("unknown test %s", test));
-      finish_bench();
-    end
-    started = 1;
-  end
+  // Segment order as tests/gen_cases.py writes it
+  localparam int SEGMENTS     = 6;
+  localparam int PLAN_DEPTH   = 1024;
+  localparam int PAUSE_CYCLES = 64;
+
+  logic [31:0] plan [PLAN_DEPTH];
+  logic [7:0]  symmetric_gains [128];
+  int          plan_index;
+
+  function automatic int next_plan();
+    plan_index++;
+    return plan[plan_index - 1];
+  endfunction
 
-  initial begin : run_regs
-    wait (started);
-    if (test == "regs") begin
-      test_regs();
-      finish_bench();
-    end
-  end
+  // Saturation alone is judged, because the FFT may overflow in any frame.
+  // The bit is then cleared, so the next segment starts from zero.
+  task automatic check_saturation(input logic expected, input string what);
+    logic [7:0] status;
+    logic [7:0] value;
+    u_ring.access(8'h00, READ, A_STATUS, 8'h00, status, value);
+    if (status !== OK)
+      fail($sformatf("%s: STATUS read answered %02h", what, status));
+    else if (value[1] !== expected)
+      fail($sformatf("%s: STATUS[1] %0d, expected %0d", what, value[1], expected));
+    expect_write(A_STATUS, 8'h02, OK, `__LINE__);
+    expect_read(A_STATUS, 8'h00, 8'h02, `__LINE__);
+    u_ring.sync();
+  endtask
 
-  initial begin : run_mbist
-    wait (started);
-    if (test == "mbist") begin
-      test_mbist();
-      finish_bench();
-    end
-  end
+  task automatic test_symmetric();
+    string      names [SEGMENTS];
+    int         ticks;
+    int         frames;
+    int         ends [SEGMENTS];
+    logic       expected [SEGMENTS];
+    int         gain_segment;
+    logic [7:0] final_status;
+    int         gaps;
+    int         first;
+    int         clip_ticks;
+    int         resets;
+    int         reset_ticks [8];
+    int         pairs;
+    int         pair_address [16];
+    logic [7:0] pair_gain [16];
+    logic [7:0] clip_status;
+    logic [7:0] status;
+    logic [7:0] value;
 
-  initial begin : run_mbist_fault
-    wait (started);
-    if (test == "mbist_fault") begin
-      test_mbist_fault();
-      finish_bench();
+    // Plan
+    names = '{"-127, level 2 beyond range", "-128 on lo I", "-128 on lo Q", "-128 on hi I", "-128 on hi Q",
+              "codes after the gain change"};
+    $readmemh(case_file("symmetric_plan.hex"), plan);
+    $readmemh(case_file("symmetric_regs.hex"), symmetric_gains);
+    plan_index = 0;
+    ticks      = next_plan();
+    frames     = next_plan();
+    if (next_plan() != SEGMENTS) begin
+      fail("symmetric_plan.hex does not hold the expected segments");
+      return;
     end
-  end
-
-  initial begin : run_workload
-    wait (started);
-    if (test == "workload") begin
-      test_workload();
-      finish_bench();
+    foreach (ends[s]) ends[s] = next_plan();
+    foreach (expected[s]) expected[s] = next_plan() & 1;
+    gain_segment = next_plan();
+    final_status = 8'(next_plan());
+    gaps         = next_plan();
+    for (int i = 0; i < gaps; i++) u_source.gap_before[plan[plan_index + i]] = plan[plan_index + gaps + i];
+    plan_index += 2 * gaps;
+    clip_ticks = next_plan();
+    resets     = next_plan();
+    for (int r = 0; r < resets; r++) reset_ticks[r] = next_plan();
+    pairs = next_plan();
+    for (int i = 0; i < pairs; i++) pair_address[i] = next_plan();
+    for (int i = 0; i < pairs; i++) pair_gain[i] = 8'(next_plan());
+    clip_status = 8'(next_plan());
+    if (plan_index > PLAN_DEPTH || resets > 8 || pairs > 16) begin
+      fail("symmetric_plan.hex does not fit the bench");
+      return;
     end
-  end
 
-  initial begin : run_drain
-    wait (started);
-    if (test == "drain") begin
-      test_drain();
-      finish_bench();
+    // Segments, each ended by a pause in the input and a STATUS read. The
+    // new gains are written in the pause before frame 2 reaches the
+    // requantizer, so frame 1 keeps the old ones.
+    power_on();
+    for (int i = 0; i < 64; i++) expect_write(A_GAIN + 8'(i), symmetric_gains[i], OK, `__LINE__);
+    u_ring.sync();
+    u_source.load(case_file("symmetric_input.hex"), ticks);
+    u_bins.load(0, case_file("symmetric_bins.hex"), frames);
+    u_bins.restart(frames);
+    first = 0;
+    for (int s = 0; s < SEGMENTS; s++) begin
+      u_source.play(first, ends[s] - 1);
+      first = ends[s];
+      core_cycles(PAUSE_CYCLES);
+      check_saturation(expected[s], $sformatf("segment %0d (%s)", s, names[s]));
+      if (s == gain_segment) begin
+        for (int i = 0; i < 64; i++)
+          if (symmetric_gains[64 + i] != symmetric_gains[i])
+            expect_write(A_GAIN + 8'(i), symmetric_gains[64 + i], OK, `__LINE__);
+        u_ring.sync();
+      end
     end
-  end
-
-  initial begin : run_gaps
-    wait (started);
-    if (test == "gaps") begin
-      test_gaps();
-      finish_bench();
+    wait_frames(frames, 3 * FRAME, "symmetric");
+    expect_read(A_STATUS, final_status, 8'h07, `__LINE__);
+    u_ring.sync();
+    u_source.gap_before.delete();
+
+    // Core resets in mid-traffic while the lo and hi children of one parent
+    // in every stream clip on all four lanes. No frame completes before a
+    // reset, and the reset leaves STATUS clear.
+    u_source.load(case_file("clip_input.hex"), clip_ticks);
+    u_bins.load(0, case_file("clip_bins.hex"), 1);
+    for (int r = 0; r < resets; r++) begin
+      for (int i = 0; i < pairs; i++) expect_write(A_GAIN + 8'(pair_address[i]), pair_gain[i], OK, `__LINE__);
+      u_ring.sync();
+      u_bins.forbid = 1;
+      fork
+        u_source.play(0, clip_ticks - 1);
+      join_none
+      wait (u_source.busy);
+      wait (u_source.played >= reset_ticks[r]);
+      @(negedge core_clk);
+      core_rst_n = 1'b0;
+      u_bins.hold_check = 0;
+      core_cycles(RESET_EDGES + 16);
+      u_source.halt();
+      core_rst_n = 1'b1;
+      wait_ready(10, $sformatf("core reset %0d with every lane clipping", r));
+      u_bins.hold_check = 1;
+      u_ring.access(8'h00, READ, A_STATUS, 8'h00, status, value);
+      if (status !== OK || value[2:0] !== 3'b000)
+        fail($sformatf("core reset %0d at input tick %0d: STATUS read answered %02h with %02h, expected 01 with 00",
+                       r, reset_ticks[r], status, value));
     end
-  end
 
-  initial begin : run_core_reset
-    wait (started);
-    if (test == "core_reset") begin
-      test_core_reset();
-      finish_bench();
-    end
-  end
+    // The first frame after the last reset, at the reset gains, equals the
+    // model from zero.
+    check_partial_frames("first frame after the resets");
+    expect_read(A_STATUS, clip_status, 8'h02, `__LINE__);
+    u_ring.sync();
+  endtask
 
-  initial begin : run_ring_reset
-    wait (started);
-    if (test == "ring_reset") begin
-      test_ring_reset();
-      finish_bench();
-    end
-  end
+  // ===========================================================================
+  // Run selection
+  // ===========================================================================
+  // +test names one test, or several separated by commas that run in turn in
+  // one simulation, each from its own power-on.
+  function automatic bit known_test(input string name);
+    return name == "regs" || name == "mbist" || name == "mbist_fault" || name == "workload" ||
+           name == "drain" || name == "gaps" || name == "core_reset" || name == "ring_reset" ||
+           name == "bist_traffic" || name == "fft_scaling" || name == "symmetric";
+  endfunction
 
-  initial begin : run_bist_traffic
-    wait (started);
-    if (test == "bist_traffic") begin
-      test_bist_traffic();
-      finish_bench();
-    end
-  end
+  task automatic run_test(input string name);
+    test = name;
+    case (name)
+      "regs":         test_regs();
+      "mbist":        test_mbist();
+      "mbist_fault":  test_mbist_fault();
+      "workload":     test_workload();
+      "drain":        test_drain();
+      "gaps":         test_gaps();
+      "core_reset":   test_core_reset();
+      "ring_reset":   test_ring_reset();
+      "bist_traffic": test_bist_traffic();
+      "fft_scaling":  test_fft_scaling();
+      "symmetric":    test_symmetric();
+      default:        fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  initial begin
+    string tests [$];
+    int    first;
+    errors     = 0;
+    core_rst_n = 1'b0;
+    ring_rst_n = 1'b0;
+    if (!$value$plusargs("test=%s", test_list)) test_list = "workload";
+    test = test_list;
+    load_cases();
+    $display("test %s, core clock %0.3f ns, ring clock 8 ns", test_list, period_ns);
+
+    first = 0;
+    for (int i = 0; i <= test_list.len(); i++)
+      if (i == test_list.len() || test_list[i] == ",") begin
+        tests.push_back(test_list.substr(first, i - 1));
+        first = i + 1;
+      end
+    foreach (tests[i])
+      if (!known_test(tests[i])) begin
+        fail($sformatf("unknown test %s", tests[i]));
+        finish_bench();
+      end
 
-  initial begin : run_fft_scaling
-    wait (started);
-    if (test == "fft_scaling") begin
-      test_fft_scaling();
-      finish_bench();
+    foreach (tests[i]) begin
+      if (tests.size() > 1) $display("test %s", tests[i]);
+      run_test(tests[i]);
     end
+    finish_bench();
   end
 
 endmodule
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -7,6 +7,7 @@
 # tests/cases/bad/base_bins.hex has one expected bin changed: a run with
 # +bins=tests/cases/bad/base_bins.hex must fail.
 
+import itertools
 import os
 import sys
 
@@ -127,6 +128,356 @@ def status_bits(status):
     return (int(status["saturation"]) << 1) | (int(status["fft_overflow"]) << 2)
 
 
+# -----------------------------------------------------------------------------
+# Symmetric requantization run
+# -----------------------------------------------------------------------------
+
+# A level-4 sample is in the requantizer at most one window (108 ticks) after
+# its last input tick. Every saturation event stands this far clear of the
+# pause that ends its segment, so that STATUS read in the pause is exact.
+EVENT_MARGIN = 320
+SYMMETRIC_LENGTH = 3099
+CLIP_LENGTH = 1819
+
+# Designated lane of each -128 segment: (name, stream, path, component, peak)
+EXACT_LANES = (
+    ("lo I", 0, 2, 0, 38),
+    ("lo Q", 2, 4, 1, 64),
+    ("hi I", 3, 9, 0, 90),
+    ("hi Q", 0, 13, 1, 114),
+)
+EXACT_WIDTH = 160
+
+# Subbands that sweep through -129 .. -127 and 127 .. 128 in frame 2, after
+# the gain change: one lo and one hi path
+CODE_SUBBANDS = ((3, 6), (2, 11))
+
+# Two subbands under one level-2 branch of stream 1
+LEVEL2_PATHS = (4, 7)
+LEVEL2_AMPLITUDE = 120
+
+# A lo and a hi subband that reach -127 on I and Q without a clip, in the
+# same segment as the level-2 branch
+EDGE_SUBBANDS = ((2, 10), (2, 13))
+
+# Level-3 parents whose lo and hi children clip together, one per stream, and
+# resets spread over the 64-tick slot cycle
+RESET_PAIRS = ((0, 10), (1, 4), (2, 2), (3, 12))
+RESET_TICKS = (1600, 1617, 1634, 1651)
+
+
+def centre_tone(length, path, envelope, angle):
+    """Tone at the centre of a subband; its level-4 samples alternate in sign."""
+    frequency = chan_model.channel_frequency(path, 32)
+    return envelope * np.exp(1j * (2 * np.pi * frequency * np.arange(length) + angle))
+
+
+def hann(length, centre, width):
+    sample = np.arange(length)
+    envelope = np.zeros(length)
+    inside = np.abs(sample - centre) < width / 2
+    envelope[inside] = 0.5 + 0.5 * np.cos(2 * np.pi * (sample[inside] - centre) / width)
+    return envelope
+
+
+def level4_angle(length, path):
+    """Phase that a centre tone of phase 0 has at level 4 (even samples)."""
+    probe = centre_tone(length, path, np.full(length, 200.0), 0.0)
+    re, im = quantize(probe[None, :])
+    sub_re, sub_im, _ = chan_model.subbands(re, im, chan_model.coefficients(TAPS))
+    value = sub_re[0, path, 40] + 1j * sub_im[0, path, 40]
+    return float(np.angle(value))
+
+
+def aimed_tone(length, path, envelope, angle):
+    """Centre tone whose even level-4 samples point at angle."""
+    return centre_tone(length, path, envelope, angle - level4_angle(length, path))
+
+
+def shifted(x, gain):
+    return (np.asarray(x, dtype=np.int64) * gain + 128) >> 8
+
+
+def input_tick(stream, sample):
+    return 4 * np.asarray(sample) + stream
+
+
+def split_events(re, im):
+    """Last input tick of every split output at the 10-bit bounds, as (stream, tick) pairs."""
+    coef = chan_model.coefficients(TAPS)
+    events = []
+    branches = [(re, im)]
+    for level in range(1, 5):
+        children = []
+        for branch_re, branch_im in branches:
+            lo_re, lo_im, hi_re, hi_im, _ = chan_model.split(branch_re, branch_im, coef)
+            for part in (lo_re, lo_im, hi_re, hi_im):
+                stream, index = np.nonzero((part >= 511) | (part <= -512))
+                events += list(zip(stream, input_tick(stream, (index + 1) * (1 << level) - 1)))
+            children += [(lo_re, lo_im), (hi_re, hi_im)]
+        branches = children
+    return events
+
+
+def requant_events(sub_re, sub_im, gain_schedule, symmetric=True):
+    """(stream, tick, lane) of every requantizer clip, lane 0..3 = lo I, lo Q, hi I, hi Q."""
+    low = -128 if symmetric else -129
+    events = []
+    for frame, gains in enumerate(gain_schedule):
+        window = slice(frame * 64, (frame + 1) * 64)
+        for stream in range(STREAMS):
+            for path in range(16):
+                gain = int(gains[16 * stream + path])
+                for component, values in enumerate((sub_re[stream, path, window], sub_im[stream, path, window])):
+                    level = shifted(values, gain)
+                    for index in np.nonzero((level <= low) | (level >= 128))[0]:
+                        sample = 16 * (frame * 64 + index) + 15
+                        events.append((stream, int(input_tick(stream, sample)), 2 * (path & 1) + component))
+    return events
+
+
+def segment_of(tick, ends):
+    """Segment whose pauses enclose the event with its margin, or None."""
+    start = 0
+    for index, end in enumerate(ends):
+        if start <= tick and tick + EVENT_MARGIN <= end:
+            return index
+        start = end
+    return None
+
+
+def code_coverage(sub_re, sub_im, gain_schedule, frame):
+    """Requantizer values -129 .. -127, 127, 128 seen on each lane in one frame."""
+    wanted = {-129, -128, -127, 127, 128}
+    seen = [set() for _ in range(4)]
+    window = slice(frame * 64, (frame + 1) * 64)
+    gains = gain_schedule[frame]
+    for stream in range(STREAMS):
+        for path in range(16):
+            for component, values in enumerate((sub_re[stream, path, window], sub_im[stream, path, window])):
+                level = set(int(v) for v in shifted(values, int(gains[16 * stream + path])))
+                seen[2 * (path & 1) + component] |= level & wanted
+    return [len(lane) == len(wanted) for lane in seen]
+
+
+def edge_gain(re, im):
+    """Gain at which I and Q both reach -127 and neither clips."""
+    for gain in range(255, 0, -1):
+        level_re = shifted(re, gain)
+        level_im = shifted(im, gain)
+        if level_re.min() == -127 and level_im.min() == -127 and max(level_re.max(), level_im.max()) <= 127:
+            return gain
+    return None
+
+
+def edge_bursts():
+    """Amplitude, angle and gain of each edge burst, found together because they share a stream."""
+    coef = chan_model.coefficients(TAPS)
+    candidates = list(itertools.product(range(190, 232, 3), (0.0, 0.02, -0.02, 0.04, -0.04), (0, 1)))
+    edges = [None] * len(EDGE_SUBBANDS)
+
+    def levels(chosen):
+        signal = sum(edge_signal(path, amplitude, angle)
+                     for (_, path), (amplitude, angle, _) in zip(EDGE_SUBBANDS, chosen) if amplitude)
+        re, im = quantize(np.asarray(signal)[None])
+        sub_re, sub_im, _ = chan_model.subbands(re, im, coef)
+        return [edge_gain(sub_re[0, path, :40], sub_im[0, path, :40]) for _, path in EDGE_SUBBANDS]
+
+    for _ in range(4):
+        for index in range(len(edges)):
+            for amplitude, offset, flip in candidates:
+                trial = [edge or (0, 0.0, None) for edge in edges]
+                trial[index] = (amplitude, np.pi / 4 + offset + np.pi * flip, None)
+                gain = levels(trial)[index]
+                if gain is not None:
+                    edges[index] = trial[index][:2] + (gain,)
+                    break
+            else:
+                raise SystemExit("gen_cases: no burst brings %s to -127" % (EDGE_SUBBANDS[index],))
+        if levels(edges) == [edge[2] for edge in edges]:
+            return edges
+    raise SystemExit("gen_cases: the edge bursts do not settle")
+
+
+def edge_signal(path, amplitude, angle):
+    length = SYMMETRIC_LENGTH
+    return aimed_tone(length, path, amplitude * hann(length, 16 * 14, EXACT_WIDTH), angle)
+
+
+def exact_gain(values, component_values):
+    """Gain at which the most negative value gives -128 and nothing reaches +128 or -129."""
+    for gain in range(255, 0, -1):
+        level = shifted(values, gain)
+        other = shifted(component_values, gain)
+        if level.min() == -128 and level.max() <= 127 and -128 < other.min() and other.max() <= 127:
+            return gain
+    return None
+
+
+def symmetric_streams(flips, edges):
+    length = SYMMETRIC_LENGTH
+    streams = np.zeros((STREAMS, length), dtype=complex)
+    sample = np.arange(length)
+
+    # Level-2 branch beyond the 8-bit range, its subbands inside it, and
+    # subbands at the new lower bound
+    for path in LEVEL2_PATHS:
+        streams[1] += aimed_tone(length, path, LEVEL2_AMPLITUDE * hann(length, 16 * 14, 192), 0.0)
+    for (stream, path), (amplitude, angle, _) in zip(EDGE_SUBBANDS, edges):
+        streams[stream] += edge_signal(path, amplitude, angle)
+
+    # One isolated burst for each lane, turned by half a turn where that puts
+    # the larger of the two middle samples on the negative side
+    for (_, stream, path, component, peak), flip in zip(EXACT_LANES, flips):
+        angle = (0.0 if component == 0 else np.pi / 2) + np.pi * flip
+        streams[stream] += aimed_tone(length, path, 200 * hann(length, 16 * peak, EXACT_WIDTH), angle)
+
+    # Sweeps for the codes: a low level from the end of the first segment
+    # through frame 1, then a ramp across the clipping level in frame 2, slow
+    # enough that samples of one sign step by less than a code, and a fade
+    # before its end. Level 4 lags the input by about 6 samples.
+    ramp = np.interp(sample, [16 * 30, 16 * 40, 16 * 122, 16 * 124, 16 * 127, 16 * 167, 16 * 171, 16 * 175],
+                     [0, 100, 100, 118, 124, 140, 60, 0])
+    for stream, path in CODE_SUBBANDS:
+        streams[stream] += aimed_tone(length, path, ramp * np.sqrt(2) * 256 / 255, np.pi / 4)
+
+    # Full-scale square wave in stream 0 through frame 2 saturates the splits
+    # while every lane clips.
+    frequency = chan_model.channel_frequency(5, 20)
+    square = 511 * (np.sign(np.cos(2 * np.pi * frequency * sample)) +
+                    1j * np.sign(np.sin(2 * np.pi * frequency * sample)))
+    burst = (sample >= 2160) & (sample < 2780)
+    streams[0] = np.where(burst, square, streams[0])
+    return quantize(streams)
+
+
+def clip_streams():
+    length = CLIP_LENGTH
+    streams = np.zeros((STREAMS, length), dtype=complex)
+    envelope = np.interp(np.arange(length), [0, 200], [0, 200])
+    for stream, parent in RESET_PAIRS:
+        for path in (parent, parent + 1):
+            streams[stream] += aimed_tone(length, path, envelope, np.pi / 4)
+    return quantize(streams)
+
+
+def symmetric_cases(table):
+    coef = chan_model.coefficients(TAPS)
+    frames = 3
+    ticks = ticks_for_frames(table, frames)
+    assert ticks <= 4 * SYMMETRIC_LENGTH
+
+    # Each exact lane takes the burst sign and gain that give -128 alone.
+    edges = edge_bursts()
+    flips = [0] * len(EXACT_LANES)
+    # Stream 1 is at full gain, so its level-2 branch exceeds the range under
+    # whichever of its gains the requantizer applies.
+    first_gains = np.full(64, chan_model.RESET_GAIN)
+    first_gains[16:32] = 255
+    for (stream, path), (_, _, gain) in zip(EDGE_SUBBANDS, edges):
+        first_gains[16 * stream + path] = gain
+    for index, (name, stream, path, component, _) in enumerate(EXACT_LANES):
+        for flip in (0, 1):
+            flips[index] = flip
+            re, im = symmetric_streams(flips, edges)
+            sub_re, sub_im, _ = chan_model.subbands(re, im, coef)
+            parts = (sub_re[stream, path, :128], sub_im[stream, path, :128])
+            gain = exact_gain(parts[component], parts[1 - component])
+            if gain is not None:
+                break
+        else:
+            raise SystemExit("gen_cases: no burst gives an isolated -128 on %s" % name)
+        first_gains[16 * stream + path] = gain
+
+    # Gain change at the frame-2 boundary: the code subbands to full gain
+    second_gains = first_gains.copy()
+    for stream, path in CODE_SUBBANDS:
+        second_gains[16 * stream + path] = 255
+    gain_schedule = np.array([first_gains, first_gains, second_gains])
+    result, status = chan_model.channelize(re, im, gains=gain_schedule, taps=TAPS)
+
+    # Segments end where the input pauses for a STATUS read.
+    ends = [64 * 26, 64 * 52, 64 * 78, 64 * 104, 64 * 128, ticks]
+    gain_segment = 4
+    names = ["-127, level 2 beyond range"] + ["-128 on %s" % lane[0] for lane in EXACT_LANES] + ["codes"]
+    expected = [0] * len(ends)
+    for events, kind in ((requant_events(sub_re, sub_im, gain_schedule), "requantizer"),
+                         (split_events(re, im), "split")):
+        for stream, tick, *lane in events:
+            segment = segment_of(tick, ends)
+            if segment is None:
+                raise SystemExit("gen_cases: %s event of stream %d at tick %d is too close to a pause"
+                                 % (kind, stream, tick))
+            expected[segment] = 1
+    assert bool(any(expected)) == status["saturation"]
+
+    # What each segment must contain
+    frozen = requant_events(sub_re, sub_im, gain_schedule, symmetric=False)
+    latest = requant_events(sub_re, sub_im, gain_schedule)
+    for index, (name, stream, path, component, _) in enumerate(EXACT_LANES, start=1):
+        lanes = {lane for _, tick, lane in latest if segment_of(tick, ends) == index}
+        old = [event for event in frozen if segment_of(event[1], ends) == index]
+        assert lanes == {2 * (path & 1) + component} and not old, (name, lanes, old)
+    assert expected[0] == 0 and expected[-1] == 1
+    for stream, path in EDGE_SUBBANDS:
+        gain = int(first_gains[16 * stream + path])
+        for values in (sub_re[stream, path, :26], sub_im[stream, path, :26]):
+            assert shifted(values, gain).min() == -127, (stream, path)
+    assert all(code_coverage(sub_re, sub_im, gain_schedule, 2)), code_coverage(sub_re, sub_im, gain_schedule, 2)
+    assert not any(code_coverage(sub_re, sub_im, gain_schedule, 1))
+    level2_re, level2_im, _ = chan_model.subbands(re, im, coef, levels=2)
+    branch = LEVEL2_PATHS[0] >> 2
+    level2_low = int(min(level2_re[1, branch, :100].min(), level2_im[1, branch, :100].min()))
+    assert shifted(level2_low, 255) <= -128
+
+    # Split saturation and requantizer clips share at least 16 blocks of 64
+    # ticks, so that they meet in single cycles for any pipeline delay.
+    split_ticks = {tick // 64 for _, tick in split_events(re, im)}
+    clip_ticks = {tick // 64 for _, tick, _ in latest if tick >= ends[gain_segment]}
+    overlap = sorted(split_ticks & clip_ticks)
+    assert len(overlap) >= 16
+
+    # Input gaps across every segment, so that valid is low between results
+    gaps = [(tick, 1 + (tick // 41) % 5) for tick in range(120, ticks - 200, 41)]
+
+    plan = [ticks, frames, len(ends)] + ends + expected + [gain_segment, status_bits(status) & 0x4]
+    plan += [len(gaps)] + [tick for tick, _ in gaps] + [length for _, length in gaps]
+
+    # Core resets while the lo and hi children of one parent in every stream
+    # clip, then the first frame from zero at the reset gains
+    clip_re, clip_im = clip_streams()
+    clip_ticks_total = 4 * CLIP_LENGTH
+    clip_sub_re, clip_sub_im, _ = chan_model.subbands(clip_re, clip_im, coef)
+    reset_gains = [(16 * stream + path, 255) for stream, parent in RESET_PAIRS for path in (parent, parent + 1)]
+    for stream, parent in RESET_PAIRS:
+        for path in (parent, parent + 1):
+            for values in (clip_sub_re[stream, path, 60:100], clip_sub_im[stream, path, 60:100]):
+                assert shifted(values[::2], 255).max() <= -129 or shifted(values[1::2], 255).max() <= -129
+    clip_result, clip_status = chan_model.channelize(clip_re, clip_im, taps=TAPS)
+    clip_events = requant_events(clip_sub_re, clip_sub_im, [np.full(64, chan_model.RESET_GAIN)])
+    assert not clip_events and not split_events(clip_re, clip_im)
+    plan += [clip_ticks_total, len(RESET_TICKS)] + list(RESET_TICKS)
+    plan += [len(reset_gains)] + [address for address, _ in reset_gains] + [value for _, value in reset_gains]
+    plan += [int(clip_status["saturation"]) << 1]
+
+    registers = list(first_gains) + list(second_gains)
+    write(CASES, "symmetric_plan.hex", "Segments, gaps and resets of the symmetric run",
+          ["%08x" % value for value in plan])
+    write(CASES, "symmetric_regs.hex", "Gains before and after the frame-2 change", ["%02x" % g for g in registers])
+    write(CASES, "symmetric_input.hex", "Requantizer corners, input ticks",
+          ["%05x" % w for w in port_words(re, im, ticks)])
+    write(CASES, "symmetric_bins.hex", "Requantizer corners, bins", bin_lines(result))
+    write(CASES, "clip_input.hex", "Clipping on every lane, input ticks",
+          ["%05x" % w for w in port_words(clip_re, clip_im, clip_ticks_total)])
+    write(CASES, "clip_bins.hex", "Clipping on every lane, first frame at the reset gains", bin_lines(clip_result[:1]))
+
+    print("symmetric: %d ticks, segments %s end at %s, STATUS[1] %s" % (ticks, names, ends, expected))
+    print("  exact gains %s, edge gains %s, split saturation with clips in %d blocks of 64 ticks, %d gaps"
+          % ([int(first_gains[16 * s + p]) for _, s, p, _, _ in EXACT_LANES], [edge[2] for edge in edges],
+             len(overlap), len(gaps)))
+    print("  level-2 low %d, resets at ticks %s" % (level2_low, list(RESET_TICKS)))
+
+
 def main():
     table = sched_table.build_table()
     rng = np.random.default_rng(20240611)
@@ -198,6 +549,8 @@ def main():
     os.makedirs(os.path.join(CASES, "bad"), exist_ok=True)
     write(os.path.join(CASES, "bad"), "base_bins.hex", "Workload bins with one wrong", lines)
 
+    symmetric_cases(table)
+
     print("ticks %d (%d frames), short run %d ticks, window tick %d"
           % (ticks, frames, short_ticks, params[12]))
     print("base status %s, hot status %s" % (base_status, hex(hot_status)))
