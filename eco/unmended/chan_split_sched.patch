The split schedule as it was before the level pointers: the reverse of every
change to rtl/chan_split_sched.sv since ebc6386, generated with
  git diff HEAD ebc6386 -- rtl/chan_split_sched.sv
at the commit that last changed that file, and applied by
eco/make_source.py --unmended-schedule. The bench's stop and rate tests must
fail on it.

diff --git a/rtl/chan_split_sched.sv b/rtl/chan_split_sched.sv
index 9a03cb0..fd19353 100644
--- a/rtl/chan_split_sched.sv
+++ b/rtl/chan_split_sched.sv
@@ -101,145 +101,7 @@ module chan_split_sched
   end
 
   // ---------------------------------------------------------------------------
-  // Level-1 visits
-  // ---------------------------------------------------------------------------
-  logic       level1_fire;
-  logic [1:0] level1_stream;
-
-  assign level1_fire   = tick && !A_LEVEL_UPPER[slot_q] && (int'(period_q) >= int'(A_FIRST_PERIOD[slot_q]));
-  assign level1_stream = 2'(A_STREAM[slot_q]);
-
-  // ---------------------------------------------------------------------------
-  // Level pointers
-  // ---------------------------------------------------------------------------
-  // Levels 2, 3 and 4 each walk the slot table with a pointer of their own,
-  // which moves with the tick position or, while an engine slot is free, runs
-  // ahead of it, one slot a cycle and only to a visit whose operands have
-  // landed. Visits owed to samples already taken therefore complete without
-  // further input, and each level still issues its visits in table order.
-  // A pointer that is level with the tick position issues exactly the static
-  // schedule, so continuous input sees no change.
-  localparam int LEVEL2 = 0;
-  localparam int LEVEL3 = 1;
-  localparam int LEVEL4 = 2;
-
-  typedef struct packed {
-    logic       visit;
-    logic       window;
-    logic [1:0] stream;
-    logic [2:0] path;
-    logic [5:0] edge_index;
-  } pointer_entry_t;
-
-  // The table entry of a pointer's slot is kept in flops and loaded with the
-  // next slot's entry as the pointer moves, to keep the table decode out of
-  // the run decision.
-  function automatic pointer_entry_t table_entry(int level, logic [5:0] slot, logic [PERIOD_BITS-1:0] period);
-    pointer_entry_t entry;
-    entry = '0;
-    if (level == LEVEL3) begin
-      entry.visit      = A_LEVEL_UPPER[slot] && (int'(period) >= int'(A_FIRST_PERIOD[slot]));
-      entry.stream     = 2'(A_STREAM[slot]);
-      entry.path       = 3'(A_PATH[slot]);
-      entry.edge_index = 6'(LEVEL3_EDGE_BASE) + 6'({entry.stream, entry.path[1:0]});
-    end else begin
-      entry.stream = 2'(B_STREAM[slot]);
-      entry.path   = 3'(B_PATH[slot]);
-      if (level == LEVEL2) begin
-        entry.visit      = !B_LEVEL_UPPER[slot] && (int'(period) >= int'(B_FIRST_PERIOD[slot]));
-        entry.edge_index = 6'({entry.stream, entry.path[0]});
-      end else begin
-        entry.visit      = B_LEVEL_UPPER[slot] && (int'(period) >= int'(B_FIRST_PERIOD[slot]));
-        entry.window     = (int'(slot) == WINDOW_FIRST_SLOT) && (int'(period) >= WINDOW_FIRST_PERIOD);
-        entry.edge_index = 6'(LEVEL4_EDGE_BASE) + 6'({entry.stream, entry.path});
-      end
-    end
-    return entry;
-  endfunction
-
-  logic [5:0]             pointer_slot_q   [3];
-  logic [PERIOD_BITS-1:0] pointer_period_q [3];
-  logic [5:0]             next_slot        [3];
-  logic [PERIOD_BITS-1:0] next_period      [3];
-  pointer_entry_t         pointer_q        [3];
-  logic [6:0]             pointer_ahead_q  [3];
-  logic                   level_with_tick  [3];
-  logic                   pointer_ready    [3];
-  logic                   pointer_run      [3];
-  logic                   pointer_move     [3];
-  logic                   level_fire       [3];
-  logic [1:0]             occupancy_q      [EDGES];
-  logic                   edge_read        [EDGES];
-
-  // Ahead of the tick position a visit also needs its two operands landed,
-  // with no read of its edge still pending, and a level that feeds another
-  // stays behind that level's pointer, so that no FIFO takes a sample before
-  // the slot in which the table has its oldest one read. Readiness is kept
-  // in flops, computed from the occupancy and reads of the cycle before.
-  // The reset term changes no register, since each is reset in those
-  // cycles; it keeps the run decision known in a four-state run of the
-  // synthesized netlist.
-  logic edge_ready_q [EDGES];
-  logic a_busy;
-  logic b_busy;
-
-  always_comb begin
-    for (int level = 0; level < 3; level++) begin
-      level_with_tick[level] = pointer_ahead_q[level] == '0;
-      pointer_ready[level]   = edge_ready_q[pointer_q[level].edge_index];
-    end
-    pointer_ready[LEVEL2] = pointer_ready[LEVEL2] && pointer_ahead_q[LEVEL3] > pointer_ahead_q[LEVEL2];
-    pointer_ready[LEVEL3] = pointer_ready[LEVEL3] && pointer_ahead_q[LEVEL4] > pointer_ahead_q[LEVEL3];
-
-    a_busy = level1_fire || (tick && level_with_tick[LEVEL3] && pointer_q[LEVEL3].visit);
-    b_busy = tick && ((level_with_tick[LEVEL2] && pointer_q[LEVEL2].visit)
-                   || (level_with_tick[LEVEL4] && pointer_q[LEVEL4].visit));
-
-    pointer_run[LEVEL4] = !reset_q && !restart && !(tick && level_with_tick[LEVEL4]) && pointer_ahead_q[LEVEL4] != '1
-                       && (!pointer_q[LEVEL4].visit || (pointer_ready[LEVEL4] && !b_busy));
-    pointer_run[LEVEL3] = !reset_q && !restart && !(tick && level_with_tick[LEVEL3]) && pointer_ahead_q[LEVEL3] != '1
-                       && (!pointer_q[LEVEL3].visit || (pointer_ready[LEVEL3] && !a_busy));
-    pointer_run[LEVEL2] = !reset_q && !restart && !(tick && level_with_tick[LEVEL2]) && pointer_ahead_q[LEVEL2] != '1
-                       && (!pointer_q[LEVEL2].visit || (pointer_ready[LEVEL2] && !b_busy
-                                                        && !(pointer_run[LEVEL4] && pointer_q[LEVEL4].visit)));
-
-    for (int level = 0; level < 3; level++) begin
-      pointer_move[level] = (tick && level_with_tick[level]) || pointer_run[level];
-      level_fire[level]   = pointer_move[level] && pointer_q[level].visit;
-      next_slot[level]    = pointer_slot_q[level] + 6'd1;
-      next_period[level]  = pointer_period_q[level];
-      if (pointer_slot_q[level] == 6'd63 && int'(pointer_period_q[level]) != PERIOD_LIMIT) begin
-        next_period[level] = pointer_period_q[level] + 1'b1;
-      end
-    end
-  end
-
-  always_ff @(posedge clk) begin
-    if (reset_q) begin
-      for (int level = 0; level < 3; level++) begin
-        pointer_slot_q[level]   <= '0;
-        pointer_period_q[level] <= '0;
-        pointer_q[level]        <= table_entry(level, '0, '0);
-        pointer_ahead_q[level]  <= '0;
-      end
-    end else begin
-      for (int level = 0; level < 3; level++) begin
-        if (pointer_move[level]) begin
-          pointer_slot_q[level]   <= next_slot[level];
-          pointer_period_q[level] <= next_period[level];
-          pointer_q[level]        <= table_entry(level, next_slot[level], next_period[level]);
-        end
-        if (pointer_run[level] && !tick) begin
-          pointer_ahead_q[level] <= pointer_ahead_q[level] + 7'd1;
-        end else if (tick && !pointer_run[level] && !level_with_tick[level]) begin
-          pointer_ahead_q[level] <= pointer_ahead_q[level] - 7'd1;
-        end
-      end
-    end
-  end
-
-  // ---------------------------------------------------------------------------
-  // Engine issue
+  // Slot tables
   // ---------------------------------------------------------------------------
   logic       a_upper;
   logic [1:0] a_stream;
@@ -251,31 +113,33 @@ module chan_split_sched
   logic       b_fire;
 
   always_comb begin
-    a_fire   = level1_fire || level_fire[LEVEL3];
-    a_upper  = !level1_fire;
-    a_stream = level1_fire ? level1_stream : pointer_q[LEVEL3].stream;
-    a_path   = level1_fire ? 3'd0 : pointer_q[LEVEL3].path;
-    b_fire   = level_fire[LEVEL2] || level_fire[LEVEL4];
-    b_upper  = level_fire[LEVEL4];
-    b_stream = level_fire[LEVEL4] ? pointer_q[LEVEL4].stream : pointer_q[LEVEL2].stream;
-    b_path   = level_fire[LEVEL4] ? pointer_q[LEVEL4].path : pointer_q[LEVEL2].path;
+    a_upper  = 1'(A_LEVEL_UPPER[slot_q]);
+    a_stream = 2'(A_STREAM[slot_q]);
+    a_path   = 3'(A_PATH[slot_q]);
+    a_fire   = tick && (int'(period_q) >= int'(A_FIRST_PERIOD[slot_q]));
+    b_upper  = 1'(B_LEVEL_UPPER[slot_q]);
+    b_stream = 2'(B_STREAM[slot_q]);
+    b_path   = 3'(B_PATH[slot_q]);
+    b_fire   = tick && (int'(period_q) >= int'(B_FIRST_PERIOD[slot_q]));
   end
 
   // ---------------------------------------------------------------------------
   // Level-4 window count
   // ---------------------------------------------------------------------------
-  // The level-4 pointer's visit takes the next window number when its slot
-  // opens a window, whether or not it issues in this cycle.
+  logic       window_start;
   logic [6:0] window_index_q;
   logic [6:0] window_index;
 
-  assign window_index = pointer_q[LEVEL4].window ? window_index_q + 7'd1 : window_index_q;
+  assign window_start = tick
+                     && (int'(slot_q) == WINDOW_FIRST_SLOT)
+                     && (int'(period_q) >= WINDOW_FIRST_PERIOD);
+  assign window_index = window_start ? window_index_q + 7'd1 : window_index_q;
 
   // The count rests at all ones, so that the first window is number 0.
   always_ff @(posedge clk) begin
     if (reset_q) begin
       window_index_q <= '1;
-    end else if (pointer_move[LEVEL4]) begin
+    end else begin
       window_index_q <= window_index;
     end
   end
@@ -299,8 +163,8 @@ module chan_split_sched
   always_ff @(posedge clk) begin
     if (reset_q) begin
       level1_pair_q <= '0;
-    end else if (level1_fire) begin
-      level1_pair_q <= {held_even_q[level1_stream], sample};
+    end else if (a_fire && !a_upper) begin
+      level1_pair_q <= {held_even_q[a_stream], sample};
     end
   end
 
@@ -322,17 +186,15 @@ module chan_split_sched
     end else begin
       a_issue <= a_fire;
       b_issue <= b_fire;
-      if (a_fire) begin
+      if (tick) begin
         a_issue_addr              <= a_upper ? 6'(4 + 4 * a_stream + a_path[1:0]) : 6'(a_stream);
         a_issue_tag.window_first  <= 1'b0;
         a_issue_tag.upper         <= a_upper;
         a_issue_tag.stream        <= a_stream;
         a_issue_tag.path          <= a_path;
         a_issue_tag.index         <= '0;
-      end
-      if (b_fire) begin
         b_issue_addr              <= b_upper ? 6'(8 + 8 * b_stream + b_path) : 6'(2 * b_stream + b_path[0]);
-        b_issue_tag.window_first  <= b_upper && pointer_q[LEVEL4].window;
+        b_issue_tag.window_first  <= window_start;
         b_issue_tag.upper         <= b_upper;
         b_issue_tag.stream        <= b_stream;
         b_issue_tag.path          <= b_path;
@@ -341,20 +203,6 @@ module chan_split_sched
     end
   end
 
-  logic edge_read_next [EDGES];
-
-  always_comb begin
-    for (int e = 0; e < LEVEL3_EDGE_BASE; e++) begin
-      edge_read_next[e] = level_fire[LEVEL2] && pointer_q[LEVEL2].edge_index == 6'(e);
-    end
-    for (int e = LEVEL3_EDGE_BASE; e < LEVEL4_EDGE_BASE; e++) begin
-      edge_read_next[e] = level_fire[LEVEL3] && pointer_q[LEVEL3].edge_index == 6'(e);
-    end
-    for (int e = LEVEL4_EDGE_BASE; e < EDGES; e++) begin
-      edge_read_next[e] = level_fire[LEVEL4] && pointer_q[LEVEL4].edge_index == 6'(e);
-    end
-  end
-
   always_ff @(posedge clk) begin
     if (reset_q) begin
       for (int i = 0; i < 16; i++) begin
@@ -368,13 +216,13 @@ module chan_split_sched
       end
     end else begin
       for (int i = 0; i < 16; i++) begin
-        level3_read_q[i] <= edge_read_next[LEVEL3_EDGE_BASE + i];
+        level3_read_q[i] <= a_fire && a_upper && ({a_stream, a_path[1:0]} == 4'(i));
       end
       for (int i = 0; i < 8; i++) begin
-        level2_read_q[i] <= edge_read_next[i];
+        level2_read_q[i] <= b_fire && !b_upper && ({b_stream, b_path[0]} == 3'(i));
       end
       for (int i = 0; i < 32; i++) begin
-        level4_read_q[i] <= edge_read_next[LEVEL4_EDGE_BASE + i];
+        level4_read_q[i] <= b_fire && b_upper && ({b_stream, b_path} == 5'(i));
       end
     end
   end
@@ -412,6 +260,7 @@ module chan_split_sched
   logic [2:0]  write_pointer_q [PARENTS];
   logic [2:0]  read_pointer_q [EDGES];
   logic [19:0] entry [EDGES][ENTRIES];
+  logic        edge_read [EDGES];
 
   always_ff @(posedge clk) begin
     if (reset_q) begin
@@ -480,27 +329,19 @@ module chan_split_sched
     end
   end
 
-  // Occupancy and readiness
-  logic [1:0] occupancy_next [EDGES];
-
-  always_comb begin
-    for (int e = 0; e < EDGES; e++) begin
-      occupancy_next[e] = occupancy_q[e] + {1'b0, land[e / 2]} - {edge_read[e], 1'b0};
-    end
-  end
+  // Occupancy, kept for the overflow and underflow checks
+  logic [1:0] occupancy_q [EDGES];
 
   always_ff @(posedge clk) begin
     if (reset_q) begin
       for (int e = 0; e < EDGES; e++) begin
-        occupancy_q[e]  <= '0;
-        edge_ready_q[e] <= 1'b0;
+        occupancy_q[e] <= '0;
       end
     end else begin
       for (int e = 0; e < EDGES; e++) begin
         assert (!edge_read[e] || occupancy_q[e] >= 2'd2);
         assert (!land[e / 2] || edge_read[e] || occupancy_q[e] != 2'd3);
-        occupancy_q[e]  <= occupancy_next[e];
-        edge_ready_q[e] <= occupancy_next[e] >= 2'd2 && !edge_read_next[e];
+        occupancy_q[e] <= occupancy_q[e] + {1'b0, land[e / 2]} - {edge_read[e], 1'b0};
       end
     end
   end
