Drain bound for every frame: testbench runs "stop" and "rate" and the gaps
of the rate run

The last bin of every frame must leave at most 4,096 + 256 cycles after that
frame's own last sample, whether the input stops or goes on. "stop" plays
exactly the ticks of each of frames 0 to 2 with a long pause after each.
Frames 0 and 1 pause for 20 to 60 cycles every 33 ticks, so that the
pauses fall after every slot phase in several windows, and after the first
and last windows of each frame. Frame 2 plays trains of 28 to 30 cycle
pauses after one phase of consecutive windows. "rate" plays the workload
input at full rate through frame 0, at half rate on random cycles through
frame 1, in irregular bursts through frame 2 and at a quarter rate after
it, with tests/cases/rate_gaps.hex from tests/gen_cases.py.
Both compare the bins with the model and forbid any bin after the last
frame. They share the run of drain and gaps, so the bench keeps its twelve
runs.

diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -67,7 +67,7 @@
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload",
-      "+test=drain,gaps",
+      "+test=drain,stop,gaps,rate",
       "+test=core_reset",
       "+test=ring_reset",
       "+test=regs",
diff --git a/tb/chan_tb.sv b/tb/chan_tb.sv
--- a/tb/chan_tb.sv
+++ b/tb/chan_tb.sv
@@ -671,6 +671,136 @@ module chan_tb;
     core_cycles(2 * FRAME);
   endtask
 
+  // ===========================================================================
+  // stop: the input stops exactly after the last sample of each of frames 0
+  // to 2, with pauses of 20 to 60 cycles after every slot phase in frames 0
+  // and 1 and pause trains in frame 2 (DR-1, DR-15)
+  // ===========================================================================
+  // The bound counts from the frame's own last sample, so no tick after it
+  // is played.
+  localparam int STOP_FRAMES = 3;
+  localparam int TRAIN_FRAME = 2;
+
+  // Pauses fall 33 ticks apart, so that the slot phase after which they
+  // fall steps through all 64 in every 64 pauses and each phase recurs in
+  // several windows with another length. A few more fall after the first
+  // and last windows of each frame.
+  localparam int PAUSE_STRIDE    = 33;
+  localparam int PAUSE_SHORTEST  = 20;
+  localparam int PAUSE_LENGTHS   = 41;
+  localparam int FRAME_PAUSES [4] = '{0, 63, 64, FRAME - 64};
+
+  // Pause trains that leave the level-4 pointer waiting at a visit: 28 to
+  // 30 cycles after the same phase (63 to 4) of 11 consecutive windows,
+  // with a longer pause 40 ticks before every fourth.
+  localparam int WINDOW          = 64;
+  localparam int TRAIN_WINDOWS   = 11;
+  localparam int TRAIN_SHORTEST  = 28;
+  localparam int TRAIN_LEAD      = 40;
+  localparam int LEAD_SHORTEST   = 34;
+  localparam int LEAD_LENGTHS    = 27;
+
+  function automatic void check_frame_drain(input int frame, input int sample_cycle, input string what);
+    int latency;
+    int arrived;
+    if (u_bins.frames_done <= frame) begin
+      arrived = u_bins.index - frame * FRAME;
+      fail($sformatf("%s: frame %0d has %0d of %0d bins %0d cycles after its last sample", what, frame,
+                     (arrived < 0) ? 0 : arrived, FRAME, u_bins.cycle - sample_cycle));
+      return;
+    end
+    latency = u_bins.frame_end[frame] - sample_cycle;
+    $display("%s: frame %0d last bin %0d cycles after its last sample", what, frame, latency);
+    if (latency > FRAME + DRAIN_ALLOWANCE)
+      fail($sformatf("%s: frame %0d left %0d cycles after its last sample, over %0d", what, frame, latency,
+                     FRAME + DRAIN_ALLOWANCE));
+  endfunction
+
+  task automatic test_stop();
+    int last_sample;
+    int tick;
+
+    power_on();
+    u_source.gap_before.delete();
+    u_source.wrong_before.delete();
+    u_source.load(case_file("base_input.hex"), base_ticks);
+    u_bins.load(0, bins_file, base_frames);
+    u_bins.restart(STOP_FRAMES);
+
+    // Pauses after ticks
+    for (int pause = 0; PAUSE_STRIDE * pause + 1 < TRAIN_FRAME * FRAME; pause++)
+      u_source.gap_before[PAUSE_STRIDE * pause + 1] = PAUSE_SHORTEST + (17 * pause) % PAUSE_LENGTHS;
+    for (int frame = 0; frame < TRAIN_FRAME; frame++)
+      foreach (FRAME_PAUSES[i])
+        u_source.gap_before[frame * FRAME + FRAME_PAUSES[i] + 1] = PAUSE_SHORTEST + 10 * i;
+
+    // Pause trains
+    for (int window = 1; window < FRAME / WINDOW; window++) begin
+      tick = TRAIN_FRAME * FRAME + WINDOW * window + (WINDOW - 1 + window / TRAIN_WINDOWS) % WINDOW + 1;
+      u_source.gap_before[tick] = TRAIN_SHORTEST + window % 3;
+      if (window % 4 == 1)
+        u_source.gap_before[tick - TRAIN_LEAD] = LEAD_SHORTEST + (7 * window) % LEAD_LENGTHS;
+    end
+
+    // Each frame's own ticks, then a pause in which the whole frame must
+    // leave and nothing after it
+    for (int frame = 0; frame < STOP_FRAMES; frame++) begin
+      u_bins.forbid = 0;
+      u_source.play(frame * FRAME, (frame + 1) * FRAME - 1);
+      last_sample = u_source.last_cycle;
+      while (u_bins.frames_done <= frame && u_bins.cycle - last_sample < FRAME + 4 * DRAIN_ALLOWANCE)
+        @(posedge core_clk);
+      check_frame_drain(frame, last_sample, "stop");
+      u_bins.forbid = 1;
+      core_cycles(2 * FRAME);
+    end
+    expect_read(A_STATUS, 8'(base_status), 8'h07, `__LINE__);
+    u_ring.sync();
+
+    // The gaps test that follows in the same run adds its own.
+    u_source.gap_before.delete();
+  endtask
+
+  // ===========================================================================
+  // rate: the input goes on after each frame, at half rate on random cycles
+  // after frame 0, in irregular bursts after frame 1 and at a quarter rate
+  // after frame 2 (DR-15)
+  // ===========================================================================
+  logic [15:0] rate_gaps [32768];
+
+  task automatic test_rate();
+    int last_sample [$];
+
+    power_on();
+    u_source.gap_before.delete();
+    u_source.wrong_before.delete();
+    $readmemh(case_file("rate_gaps.hex"), rate_gaps, 0, base_ticks - 1);
+    for (int tick = 0; tick < base_ticks; tick++)
+      if (rate_gaps[tick] != 0) u_source.gap_before[tick] = rate_gaps[tick];
+    u_source.load(case_file("base_input.hex"), base_ticks);
+    u_bins.load(0, bins_file, base_frames);
+    u_bins.restart(base_frames);
+    fork
+      u_source.play(0, base_ticks - 1);
+    join_none
+
+    // Cycle of each frame's last sample, taken as the play passes it
+    wait (u_source.busy);
+    for (int frame = 0; frame < base_frames; frame++) begin
+      wait (u_source.played >= (frame + 1) * FRAME);
+      last_sample.push_back(u_source.last_cycle);
+    end
+    wait (!u_source.busy);
+    wait_frames(base_frames, FRAME + 4 * DRAIN_ALLOWANCE, "rate");
+    foreach (last_sample[frame]) check_frame_drain(frame, last_sample[frame], "rate");
+
+    // The input stopped inside frame 3, so nothing more may leave.
+    u_bins.forbid = 1;
+    core_cycles(2 * FRAME);
+    expect_read(A_STATUS, 8'(base_status), 8'h07, `__LINE__);
+    u_ring.sync();
+  endtask
+
   // ===========================================================================
   // gaps: gaps of 1 to 16 cycles at every slot phase (DR-1), wrong tags and
   // lost samples (DR-4)
@@ -1356,8 +1486,8 @@ module chan_tb;
   // one simulation, each from its own power-on.
   function automatic bit known_test(input string name);
     return name == "regs" || name == "mbist" || name == "mbist_fault" || name == "workload" ||
-           name == "drain" || name == "gaps" || name == "core_reset" || name == "ring_reset" ||
-           name == "bist_traffic" || name == "fft_scaling" || name == "symmetric";
+           name == "drain" || name == "stop" || name == "gaps" || name == "rate" || name == "core_reset" ||
+           name == "ring_reset" || name == "bist_traffic" || name == "fft_scaling" || name == "symmetric";
   endfunction
 
   task automatic run_test(input string name);
@@ -1368,7 +1498,9 @@ module chan_tb;
       "mbist_fault":  test_mbist_fault();
       "workload":     test_workload();
       "drain":        test_drain();
+      "stop":         test_stop();
       "gaps":         test_gaps();
+      "rate":         test_rate();
       "core_reset":   test_core_reset();
       "ring_reset":   test_ring_reset();
       "bist_traffic": test_bist_traffic();
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -478,6 +478,52 @@ def symmetric_cases(table):
     print("  level-2 low %d, resets at ticks %s" % (level2_low, list(RESET_TICKS)))
 
 
+# -----------------------------------------------------------------------------
+# Input rate run
+# -----------------------------------------------------------------------------
+
+# Frame 0 at full rate, then a pattern after each frame's last sample: half
+# rate on random cycles through frame 1, irregular bursts through frame 2, a
+# quarter rate on random cycles after it to the end of the workload input.
+RATE_SEED = 7
+
+# Pause lengths of the bursts in turn: of every 16 pauses, 12 short, 3 medium
+# and 1 long
+PAUSES = (((1, 33),) * 3 + ((33, 400),)) * 3 + ((1, 33),) * 3 + ((300, 900),)
+
+
+def random_rate_gaps(rng, count, rate):
+    """Idle cycles before each tick when every cycle carries a sample with probability rate."""
+    return rng.geometric(rate, count) - 1
+
+
+def burst_gaps(rng, count):
+    """Bursts of 1 to 64 ticks, each after a pause of a few cycles, some of hundreds."""
+    gaps = np.zeros(count, dtype=np.int64)
+    tick = 0
+    for low, high in itertools.cycle(PAUSES):
+        if tick >= count:
+            return gaps
+        gaps[tick] = rng.integers(low, high)
+        tick += int(rng.integers(1, 65))
+
+
+def rate_cases(ticks):
+    assert ticks > 3 * FRAME_TICKS
+    rng = np.random.default_rng(RATE_SEED)
+    gaps = np.zeros(ticks, dtype=np.int64)
+    gaps[FRAME_TICKS:2 * FRAME_TICKS] = random_rate_gaps(rng, FRAME_TICKS, 0.5)
+    gaps[2 * FRAME_TICKS:3 * FRAME_TICKS] = burst_gaps(rng, FRAME_TICKS)
+    gaps[3 * FRAME_TICKS:] = random_rate_gaps(rng, ticks - 3 * FRAME_TICKS, 0.25)
+    assert gaps.max() < 1 << 16
+    write(CASES, "rate_gaps.hex", "Idle cycles before each input tick of the rate run", ["%04x" % g for g in gaps])
+
+    segments = ((FRAME_TICKS, 2 * FRAME_TICKS), (2 * FRAME_TICKS, 3 * FRAME_TICKS), (3 * FRAME_TICKS, ticks))
+    rates = ["%.3f" % ((end - start) / (end - start + gaps[start:end].sum())) for start, end in segments]
+    print("rate: %d ticks in %d cycles, samples per cycle after frames 0, 1, 2: %s"
+          % (ticks, ticks + int(gaps.sum()), ", ".join(rates)))
+
+
 def main():
     table = sched_table.build_table()
     rng = np.random.default_rng(20240611)
@@ -550,6 +596,7 @@ def main():
     write(os.path.join(CASES, "bad"), "base_bins.hex", "Workload bins with one wrong", lines)
 
     symmetric_cases(table)
+    rate_cases(ticks)
 
     print("ticks %d (%d frames), short run %d ticks, window tick %d"
           % (ticks, frames, short_ticks, params[12]))
