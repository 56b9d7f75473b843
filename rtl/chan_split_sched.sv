// =============================================================================
// chan_split_sched.sv          Split schedule and half-pair buffers
// =============================================================================

module chan_split_sched
  import chan_pkg::*;
  import chan_sched_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        scan_en,
  input  logic        tick,
  input  logic [19:0] sample,
  output logic        a_issue,
  output logic [5:0]  a_issue_addr,
  output logic [39:0] a_issue_data,
  output visit_tag_t  a_issue_tag,
  input  logic        a_result,
  input  logic [39:0] a_result_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  visit_tag_t  a_result_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        b_issue,
  output logic [5:0]  b_issue_addr,
  output logic [39:0] b_issue_data,
  output visit_tag_t  b_issue_tag,
  input  logic        b_result,
  input  logic [39:0] b_result_data,
  input  visit_tag_t  b_result_tag,
  output logic        sub_valid,
  output logic [39:0] sub_data,
  output visit_tag_t  sub_tag
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  // Parents 0..3 are level 1, 4..11 level 2 and 12..27 level 3. Parent P
  // feeds edges 2P (lo) and 2P+1 (hi), so edges 0..7 lead to level 2,
  // 8..23 to level 3 and 24..55 to level 4, each in branch order.
  localparam int PARENTS            = 28;
  localparam int EDGES              = 56;
  localparam int ENTRIES            = 3;
  localparam int LEVEL2_PARENT_BASE = 4;
  localparam int LEVEL3_PARENT_BASE = 12;
  localparam int LEVEL3_EDGE_BASE   = 8;
  localparam int LEVEL4_EDGE_BASE   = 24;

  function automatic int last_first_period();
    int last;
    last = WINDOW_FIRST_PERIOD;
    for (int slot = 0; slot < 64; slot++) begin
      if (int'(A_FIRST_PERIOD[slot]) > last) begin
        last = int'(A_FIRST_PERIOD[slot]);
      end
      if (int'(B_FIRST_PERIOD[slot]) > last) begin
        last = int'(B_FIRST_PERIOD[slot]);
      end
    end
    return last;
  endfunction

  function automatic int bits_for(int value);
    int bits;
    bits = 1;
    while ((1 << bits) <= value) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int PERIOD_LIMIT = last_first_period();
  localparam int PERIOD_BITS  = bits_for(PERIOD_LIMIT);

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= !rst_n || restart;
  end

  // ---------------------------------------------------------------------------
  // Tick position
  // ---------------------------------------------------------------------------
  logic [5:0]             slot_q;
  logic [PERIOD_BITS-1:0] period_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      slot_q   <= '0;
      period_q <= '0;
    end else if (tick) begin
      slot_q <= slot_q + 6'd1;
      if (slot_q == 6'd63 && int'(period_q) != PERIOD_LIMIT) begin
        period_q <= period_q + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Level-1 visits
  // ---------------------------------------------------------------------------
  logic       level1_fire;
  logic [1:0] level1_stream;

  assign level1_fire   = tick && !A_LEVEL_UPPER[slot_q] && (int'(period_q) >= int'(A_FIRST_PERIOD[slot_q]));
  assign level1_stream = 2'(A_STREAM[slot_q]);

  // ---------------------------------------------------------------------------
  // Level pointers
  // ---------------------------------------------------------------------------
  // Levels 2, 3 and 4 each walk the slot table with a pointer of their own,
  // which moves with the tick position or, while an engine slot is free, runs
  // ahead of it, one slot a cycle and only to a visit whose operands have
  // landed. Visits owed to samples already taken therefore complete without
  // further input, and each level still issues its visits in table order.
  // A pointer that is level with the tick position issues exactly the static
  // schedule, so continuous input sees no change.
  localparam int LEVEL2 = 0;
  localparam int LEVEL3 = 1;
  localparam int LEVEL4 = 2;

  typedef struct packed {
    logic       visit;
    logic       window;
    logic [1:0] stream;
    logic [2:0] path;
    logic [5:0] edge_index;
  } pointer_entry_t;

  // The table entry of a pointer's slot is kept in flops and loaded with the
  // next slot's entry as the pointer moves, to keep the table decode out of
  // the run decision.
  function automatic pointer_entry_t table_entry(int level, logic [5:0] slot, logic [PERIOD_BITS-1:0] period);
    pointer_entry_t entry;
    entry = '0;
    if (level == LEVEL3) begin
      entry.visit      = A_LEVEL_UPPER[slot] && (int'(period) >= int'(A_FIRST_PERIOD[slot]));
      entry.stream     = 2'(A_STREAM[slot]);
      entry.path       = 3'(A_PATH[slot]);
      entry.edge_index = 6'(LEVEL3_EDGE_BASE) + 6'({entry.stream, entry.path[1:0]});
    end else begin
      entry.stream = 2'(B_STREAM[slot]);
      entry.path   = 3'(B_PATH[slot]);
      if (level == LEVEL2) begin
        entry.visit      = !B_LEVEL_UPPER[slot] && (int'(period) >= int'(B_FIRST_PERIOD[slot]));
        entry.edge_index = 6'({entry.stream, entry.path[0]});
      end else begin
        entry.visit      = B_LEVEL_UPPER[slot] && (int'(period) >= int'(B_FIRST_PERIOD[slot]));
        entry.window     = (int'(slot) == WINDOW_FIRST_SLOT) && (int'(period) >= WINDOW_FIRST_PERIOD);
        entry.edge_index = 6'(LEVEL4_EDGE_BASE) + 6'({entry.stream, entry.path});
      end
    end
    return entry;
  endfunction

  logic [5:0]             pointer_slot_q   [3];
  logic [PERIOD_BITS-1:0] pointer_period_q [3];
  logic [5:0]             next_slot        [3];
  logic [PERIOD_BITS-1:0] next_period      [3];
  pointer_entry_t         pointer_q        [3];
  logic [6:0]             pointer_ahead_q  [3];
  logic                   level_with_tick  [3];
  logic                   pointer_ready    [3];
  logic                   pointer_run      [3];
  logic                   pointer_move     [3];
  logic                   level_fire       [3];
  logic [1:0]             occupancy_q      [EDGES];
  logic                   edge_read        [EDGES];

  // Ahead of the tick position a visit also needs its two operands landed,
  // with no read of its edge still pending, and a level that feeds another
  // stays behind that level's pointer, so that no FIFO takes a sample before
  // the slot in which the table has its oldest one read. Readiness is kept
  // in flops, computed from the occupancy and reads of the cycle before.
  // The reset term changes no register, since each is reset in those
  // cycles; it keeps the run decision known in a four-state run of the
  // synthesized netlist.
  logic edge_ready_q [EDGES];
  logic a_busy;
  logic b_busy;

  always_comb begin
    for (int level = 0; level < 3; level++) begin
      level_with_tick[level] = pointer_ahead_q[level] == '0;
      pointer_ready[level]   = edge_ready_q[pointer_q[level].edge_index];
    end
    pointer_ready[LEVEL2] = pointer_ready[LEVEL2] && pointer_ahead_q[LEVEL3] > pointer_ahead_q[LEVEL2];
    pointer_ready[LEVEL3] = pointer_ready[LEVEL3] && pointer_ahead_q[LEVEL4] > pointer_ahead_q[LEVEL3];

    a_busy = level1_fire || (tick && level_with_tick[LEVEL3] && pointer_q[LEVEL3].visit);
    b_busy = tick && ((level_with_tick[LEVEL2] && pointer_q[LEVEL2].visit)
                   || (level_with_tick[LEVEL4] && pointer_q[LEVEL4].visit));

    pointer_run[LEVEL4] = !reset_q && !restart && !(tick && level_with_tick[LEVEL4]) && pointer_ahead_q[LEVEL4] != '1
                       && (!pointer_q[LEVEL4].visit || (pointer_ready[LEVEL4] && !b_busy));
    pointer_run[LEVEL3] = !reset_q && !restart && !(tick && level_with_tick[LEVEL3]) && pointer_ahead_q[LEVEL3] != '1
                       && (!pointer_q[LEVEL3].visit || (pointer_ready[LEVEL3] && !a_busy));
    pointer_run[LEVEL2] = !reset_q && !restart && !(tick && level_with_tick[LEVEL2]) && pointer_ahead_q[LEVEL2] != '1
                       && (!pointer_q[LEVEL2].visit || (pointer_ready[LEVEL2] && !b_busy
                                                        && !(pointer_run[LEVEL4] && pointer_q[LEVEL4].visit)));

    for (int level = 0; level < 3; level++) begin
      pointer_move[level] = (tick && level_with_tick[level]) || pointer_run[level];
      level_fire[level]   = pointer_move[level] && pointer_q[level].visit;
      next_slot[level]    = pointer_slot_q[level] + 6'd1;
      next_period[level]  = pointer_period_q[level];
      if (pointer_slot_q[level] == 6'd63 && int'(pointer_period_q[level]) != PERIOD_LIMIT) begin
        next_period[level] = pointer_period_q[level] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      for (int level = 0; level < 3; level++) begin
        pointer_slot_q[level]   <= '0;
        pointer_period_q[level] <= '0;
        pointer_q[level]        <= table_entry(level, '0, '0);
        pointer_ahead_q[level]  <= '0;
      end
    end else begin
      for (int level = 0; level < 3; level++) begin
        if (pointer_move[level]) begin
          pointer_slot_q[level]   <= next_slot[level];
          pointer_period_q[level] <= next_period[level];
          pointer_q[level]        <= table_entry(level, next_slot[level], next_period[level]);
        end
        if (pointer_run[level] && !tick) begin
          pointer_ahead_q[level] <= pointer_ahead_q[level] + 7'd1;
        end else if (tick && !pointer_run[level] && !level_with_tick[level]) begin
          pointer_ahead_q[level] <= pointer_ahead_q[level] - 7'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Engine issue
  // ---------------------------------------------------------------------------
  logic       a_upper;
  logic [1:0] a_stream;
  logic [2:0] a_path;
  logic       a_fire;
  logic       b_upper;
  logic [1:0] b_stream;
  logic [2:0] b_path;
  logic       b_fire;

  always_comb begin
    a_fire   = level1_fire || level_fire[LEVEL3];
    a_upper  = !level1_fire;
    a_stream = level1_fire ? level1_stream : pointer_q[LEVEL3].stream;
    a_path   = level1_fire ? 3'd0 : pointer_q[LEVEL3].path;
    b_fire   = level_fire[LEVEL2] || level_fire[LEVEL4];
    b_upper  = level_fire[LEVEL4];
    b_stream = level_fire[LEVEL4] ? pointer_q[LEVEL4].stream : pointer_q[LEVEL2].stream;
    b_path   = level_fire[LEVEL4] ? pointer_q[LEVEL4].path : pointer_q[LEVEL2].path;
  end

  // ---------------------------------------------------------------------------
  // Level-4 window count
  // ---------------------------------------------------------------------------
  // The level-4 pointer's visit takes the next window number when its slot
  // opens a window, whether or not it issues in this cycle.
  logic [6:0] window_index_q;
  logic [6:0] window_index;

  assign window_index = pointer_q[LEVEL4].window ? window_index_q + 7'd1 : window_index_q;

  // The count rests at all ones, so that the first window is number 0.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      window_index_q <= '1;
    end else if (pointer_move[LEVEL4]) begin
      window_index_q <= window_index;
    end
  end

  // ---------------------------------------------------------------------------
  // Level-1 pairs
  // ---------------------------------------------------------------------------
  logic [19:0] held_even_q [4];
  logic [39:0] level1_pair_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      for (int s = 0; s < 4; s++) begin
        held_even_q[s] <= '0;
      end
    end else if (tick && !slot_q[2]) begin
      held_even_q[slot_q[1:0]] <= sample;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      level1_pair_q <= '0;
    end else if (level1_fire) begin
      level1_pair_q <= {held_even_q[level1_stream], sample};
    end
  end

  // ---------------------------------------------------------------------------
  // Issue registers
  // ---------------------------------------------------------------------------
  logic        level3_read_q [16];
  logic        level2_read_q [8];
  logic        level4_read_q [32];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      a_issue      <= 1'b0;
      a_issue_addr <= '0;
      a_issue_tag  <= '0;
      b_issue      <= 1'b0;
      b_issue_addr <= '0;
      b_issue_tag  <= '0;
    end else begin
      a_issue <= a_fire;
      b_issue <= b_fire;
      if (a_fire) begin
        a_issue_addr              <= a_upper ? 6'(4 + 4 * a_stream + a_path[1:0]) : 6'(a_stream);
        a_issue_tag.window_first  <= 1'b0;
        a_issue_tag.upper         <= a_upper;
        a_issue_tag.stream        <= a_stream;
        a_issue_tag.path          <= a_path;
        a_issue_tag.index         <= '0;
      end
      if (b_fire) begin
        b_issue_addr              <= b_upper ? 6'(8 + 8 * b_stream + b_path) : 6'(2 * b_stream + b_path[0]);
        b_issue_tag.window_first  <= b_upper && pointer_q[LEVEL4].window;
        b_issue_tag.upper         <= b_upper;
        b_issue_tag.stream        <= b_stream;
        b_issue_tag.path          <= b_path;
        b_issue_tag.index         <= window_index;
      end
    end
  end

  logic edge_read_next [EDGES];

  always_comb begin
    for (int e = 0; e < LEVEL3_EDGE_BASE; e++) begin
      edge_read_next[e] = level_fire[LEVEL2] && pointer_q[LEVEL2].edge_index == 6'(e);
    end
    for (int e = LEVEL3_EDGE_BASE; e < LEVEL4_EDGE_BASE; e++) begin
      edge_read_next[e] = level_fire[LEVEL3] && pointer_q[LEVEL3].edge_index == 6'(e);
    end
    for (int e = LEVEL4_EDGE_BASE; e < EDGES; e++) begin
      edge_read_next[e] = level_fire[LEVEL4] && pointer_q[LEVEL4].edge_index == 6'(e);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      for (int i = 0; i < 16; i++) begin
        level3_read_q[i] <= 1'b0;
      end
      for (int i = 0; i < 8; i++) begin
        level2_read_q[i] <= 1'b0;
      end
      for (int i = 0; i < 32; i++) begin
        level4_read_q[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < 16; i++) begin
        level3_read_q[i] <= edge_read_next[LEVEL3_EDGE_BASE + i];
      end
      for (int i = 0; i < 8; i++) begin
        level2_read_q[i] <= edge_read_next[i];
      end
      for (int i = 0; i < 32; i++) begin
        level4_read_q[i] <= edge_read_next[LEVEL4_EDGE_BASE + i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Landing
  // ---------------------------------------------------------------------------
  logic        land [PARENTS];
  logic [39:0] land_data [PARENTS];

  always_comb begin
    for (int p = 0; p < LEVEL2_PARENT_BASE; p++) begin
      land[p]      = a_result && !a_result_tag.upper && (a_result_tag.stream == 2'(p));
      land_data[p] = a_result_data;
    end
    for (int p = LEVEL2_PARENT_BASE; p < LEVEL3_PARENT_BASE; p++) begin
      land[p]      = b_result
                  && !b_result_tag.upper
                  && ({b_result_tag.stream, b_result_tag.path[0]} == 3'(p - LEVEL2_PARENT_BASE));
      land_data[p] = b_result_data;
    end
    for (int p = LEVEL3_PARENT_BASE; p < PARENTS; p++) begin
      land[p]      = a_result
                  && a_result_tag.upper
                  && ({a_result_tag.stream, a_result_tag.path[1:0]} == 4'(p - LEVEL3_PARENT_BASE));
      land_data[p] = a_result_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Half-pair buffers
  // ---------------------------------------------------------------------------
  // Pointers are one-hot over the three entries. Both children of a parent
  // land together, so they share the write pointer and the entry clock.
  logic [2:0]  write_pointer_q [PARENTS];
  logic [2:0]  read_pointer_q [EDGES];
  logic [19:0] entry [EDGES][ENTRIES];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      for (int p = 0; p < PARENTS; p++) begin
        write_pointer_q[p] <= 3'b001;
      end
    end else begin
      for (int p = 0; p < PARENTS; p++) begin
        if (land[p]) begin
          write_pointer_q[p] <= {write_pointer_q[p][1:0], write_pointer_q[p][2]};
        end
      end
    end
  end

  for (genvar p = 0; p < PARENTS; p++) begin : g_parent
    for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
      logic        entry_clk;
      logic [19:0] lo_q;
      logic [19:0] hi_q;

      chan_clock_gate u_gate (
        .clk     (clk),
        .enable  (land[p] && write_pointer_q[p][k]),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      // Entries have no reset, to save a gate on each of the 3,360 bits. The
      // pointers start empty, and no visit reads an entry before it has been
      // written.
      always_ff @(posedge entry_clk) begin
        lo_q <= land_data[p][39:20];
        hi_q <= land_data[p][19:0];
      end

      assign entry[2 * p][k]     = lo_q;
      assign entry[2 * p + 1][k] = hi_q;
    end
  end

  always_comb begin
    for (int e = 0; e < LEVEL3_EDGE_BASE; e++) begin
      edge_read[e] = level2_read_q[e];
    end
    for (int e = LEVEL3_EDGE_BASE; e < LEVEL4_EDGE_BASE; e++) begin
      edge_read[e] = level3_read_q[e - LEVEL3_EDGE_BASE];
    end
    for (int e = LEVEL4_EDGE_BASE; e < EDGES; e++) begin
      edge_read[e] = level4_read_q[e - LEVEL4_EDGE_BASE];
    end
  end

  // A visit takes two entries, so the read pointer steps by two (back by one).
  always_ff @(posedge clk) begin
    if (reset_q) begin
      for (int e = 0; e < EDGES; e++) begin
        read_pointer_q[e] <= 3'b001;
      end
    end else begin
      for (int e = 0; e < EDGES; e++) begin
        if (edge_read[e]) begin
          read_pointer_q[e] <= {read_pointer_q[e][0], read_pointer_q[e][2:1]};
        end
      end
    end
  end

  // Occupancy and readiness
  logic [1:0] occupancy_next [EDGES];

  always_comb begin
    for (int e = 0; e < EDGES; e++) begin
      occupancy_next[e] = occupancy_q[e] + {1'b0, land[e / 2]} - {edge_read[e], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      for (int e = 0; e < EDGES; e++) begin
        occupancy_q[e]  <= '0;
        edge_ready_q[e] <= 1'b0;
      end
    end else begin
      for (int e = 0; e < EDGES; e++) begin
        assert (!edge_read[e] || occupancy_q[e] >= 2'd2);
        assert (!land[e / 2] || edge_read[e] || occupancy_q[e] != 2'd3);
        occupancy_q[e]  <= occupancy_next[e];
        edge_ready_q[e] <= occupancy_next[e] >= 2'd2 && !edge_read_next[e];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Operands
  // ---------------------------------------------------------------------------
  // Read in the issue cycle itself, so that a result landing at the end of
  // the cycle before can be used. The edge is selected first and its two
  // oldest entries after, by the edge's own read pointer.
  logic [19:0] a_entry [ENTRIES];
  logic [19:0] b_entry [ENTRIES];
  logic [2:0]  a_pointer;
  logic [2:0]  b_pointer;
  logic [39:0] a_pair;
  logic [39:0] b_pair;

  always_comb begin
    a_pointer = '0;
    b_pointer = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      a_entry[k] = '0;
      b_entry[k] = '0;
    end
    for (int e = LEVEL3_EDGE_BASE; e < LEVEL4_EDGE_BASE; e++) begin
      if (edge_read[e]) begin
        a_pointer = a_pointer | read_pointer_q[e];
        for (int k = 0; k < ENTRIES; k++) begin
          a_entry[k] = a_entry[k] | entry[e][k];
        end
      end
    end
    for (int e = 0; e < EDGES; e++) begin
      if (edge_read[e] && (e < LEVEL3_EDGE_BASE || e >= LEVEL4_EDGE_BASE)) begin
        b_pointer = b_pointer | read_pointer_q[e];
        for (int k = 0; k < ENTRIES; k++) begin
          b_entry[k] = b_entry[k] | entry[e][k];
        end
      end
    end
  end

  always_comb begin
    a_pair = '0;
    b_pair = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      if (a_pointer[k]) begin
        a_pair = a_pair | {a_entry[k], a_entry[(k + 1) % ENTRIES]};
      end
      if (b_pointer[k]) begin
        b_pair = b_pair | {b_entry[k], b_entry[(k + 1) % ENTRIES]};
      end
    end
  end

  assign a_issue_data = a_issue_tag.upper ? a_pair : level1_pair_q;
  assign b_issue_data = b_pair;

  // ---------------------------------------------------------------------------
  // Level-4 results
  // ---------------------------------------------------------------------------
  assign sub_valid = b_result && b_result_tag.upper;
  assign sub_data  = b_result_data;
  assign sub_tag   = b_result_tag;

endmodule
