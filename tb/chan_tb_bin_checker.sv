// =============================================================================
// chan_tb_bin_checker.sv          Bin comparison against expected frames
// =============================================================================

module chan_tb_bin_checker (
  input  logic        core_clk,
  input  logic [11:0] bin_re,
  input  logic [11:0] bin_im,
  input  logic [11:0] bin_chan,
  input  logic        bin_valid
);

  localparam int FRAME    = 4096;
  localparam int GROUP    = 64;
  localparam int FRAMES   = 3;
  localparam int BINS     = FRAMES * FRAME;
  localparam int GROUPS   = BINS / GROUP;
  localparam int VERSIONS = 3;

  // Expected bins in output order, one line each: {chan, re, im}. Version v
  // is the whole sequence under the v-th register setting; the bins may move
  // from one version to a later one only at a 64-bin group boundary.
  logic [35:0] expected [VERSIONS * BINS];
  int          versions;
  int          frames_loaded;

  int errors;
  int cycle;

  // Comparison state
  bit          enable;
  bit          forbid;
  int          index;
  int          limit_frames;
  int          frames_done;
  int          version;
  int          ignored;
  int          first_cycle;
  int          frame_start   [FRAMES];
  int          frame_end     [FRAMES];
  int          group_version [GROUPS];
  realtime     group_time    [GROUPS];
  int          switch_group  [VERSIONS];
  int          forbid_hits;
  bit          hold_check;
  logic [35:0] last_fields;
  int          hold_hits;
  logic [35:0] group_bins    [GROUP];
  int          group_cycle;
  realtime     group_start;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("BENCH FAIL bins @%0t: %s", $realtime, text);
  endfunction

  initial begin
    errors        = 0;
    cycle         = 0;
    enable        = 0;
    forbid        = 0;
    index         = 0;
    limit_frames  = 0;
    frames_done   = 0;
    version       = 0;
    ignored       = 0;
    first_cycle   = -1;
    forbid_hits   = 0;
    hold_check    = 0;
    hold_hits     = 0;
    frames_loaded = 0;
    versions      = 1;
  end

  task automatic load(input int slot, input string file, input int frames);
    $readmemh(file, expected, slot * BINS, slot * BINS + frames * FRAME - 1);
    frames_loaded = frames;
    if (slot + 1 > versions) versions = slot + 1;
  endtask

  // Start again at frame 0 of version 0. A frame cut by a reset or by BIST
  // is dropped.
  function automatic void restart(input int frames);
    if (index % FRAME != 0)
      $display("bins: frame %0d cut after %0d bins", index / FRAME, index % FRAME);
    index        = 0;
    frames_done  = 0;
    version      = 0;
    limit_frames = frames;
    first_cycle  = -1;
    enable       = 1;
    forbid       = 0;
    for (int v = 0; v < VERSIONS; v++) switch_group[v] = (v == 0) ? 0 : -1;
  endfunction

  function automatic string describe(input logic [11:0] chan);
    return $sformatf("stream %0d path %0d bin %0d", chan[11:10], chan[9:6], chan[5:0]);
  endfunction

  // A finished group is taken by the current version or by a later one.
  function automatic void judge_group();
    int group;
    int chosen;
    int first_wrong;
    group  = index / GROUP - 1;
    chosen = -1;
    for (int v = version; v < versions && chosen < 0; v++) begin
      bit same;
      same = 1;
      for (int i = 0; i < GROUP; i++)
        if (group_bins[i] !== expected[v * BINS + group * GROUP + i]) same = 0;
      if (same) chosen = v;
    end
    if (chosen < 0) begin
      first_wrong = 0;
      while (first_wrong < GROUP - 1 && group_bins[first_wrong] === expected[version * BINS + group * GROUP + first_wrong])
        first_wrong++;
      begin
        logic [35:0] got;
        logic [35:0] want;
        got  = group_bins[first_wrong];
        want = expected[version * BINS + group * GROUP + first_wrong];
        fail($sformatf("frame %0d bin %0d: got %s re %0d im %0d, expected %s re %0d im %0d",
                       group / GROUP, (group % GROUP) * GROUP + first_wrong, describe(got[35:24]),
                       $signed(got[23:12]), $signed(got[11:0]), describe(want[35:24]),
                       $signed(want[23:12]), $signed(want[11:0])));
      end
      chosen = version;
    end else if (chosen != version) begin
      for (int v = version + 1; v <= chosen; v++) switch_group[v] = group;
      $display("bins: version %0d from frame %0d group %0d", chosen, group / GROUP, group % GROUP);
      version = chosen;
    end
    group_version[group] = chosen;
    group_time[group]    = group_start;
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (bin_valid !== 1'b0 && bin_valid !== 1'b1 && !forbid)
      fail("bin_valid is unknown");

    // The bin fields hold their last value while bin_valid is low.
    if (hold_check && bin_valid === 1'b0 && {bin_chan, bin_re, bin_im} !== last_fields) begin
      hold_hits++;
      if (hold_hits <= 3)
        fail($sformatf("bin fields changed from %09h to %09h with bin_valid low", last_fields,
                       {bin_chan, bin_re, bin_im}));
    end
    last_fields = {bin_chan, bin_re, bin_im};
    if (bin_valid === 1'b1) begin
      if (forbid) begin
        forbid_hits++;
        if (forbid_hits <= 3) fail($sformatf("bin_valid high while no bin may leave (%s)", describe(bin_chan)));
      end else if (!enable || index >= limit_frames * FRAME) begin
        ignored++;
      end else if (index >= frames_loaded * FRAME) begin
        fail("more bins than expected frames");
        index++;
      end else begin
        if (index == 0) first_cycle = cycle;
        if (index % FRAME == 0) frame_start[index / FRAME] = cycle;
        if (index % GROUP == 0) group_start = $realtime;
        group_bins[index % GROUP] = {bin_chan, bin_re, bin_im};
        index++;
        if (index % GROUP == 0) judge_group();
        if (index % FRAME == 0) begin
          frame_end[index / FRAME - 1] = cycle;
          frames_done = index / FRAME;
          $display("bins: frame %0d checked, cycles %0d to %0d", frames_done - 1,
                   frame_start[frames_done - 1], cycle);
        end
      end
    end
  end

endmodule
