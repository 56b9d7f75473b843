// =============================================================================
// chan_tb.sv          Self-checking testbench of the channelizer slice
// =============================================================================

module chan_tb;

  import chan_tb_pkg::*;

  // ===========================================================================
  // Constants
  // ===========================================================================
  localparam int FRAME = 4096;

  localparam logic [7:0] A_ID          = 8'h00;
  localparam logic [7:0] A_TAPS        = 8'h01;
  localparam logic [7:0] A_FFT_SHIFT   = 8'h02;
  localparam logic [7:0] A_STATUS      = 8'h03;
  localparam logic [7:0] A_BIST_CTRL   = 8'h04;
  localparam logic [7:0] A_BIST_STATUS = 8'h05;
  localparam logic [7:0] A_BIST_FAIL0  = 8'h08;
  localparam logic [7:0] A_GAIN        = 8'h40;

  localparam logic [7:0] READ  = 8'h01;
  localparam logic [7:0] WRITE = 8'h02;

  localparam logic [7:0] OK       = 8'h01;
  localparam logic [7:0] NOTREADY = 8'h02;
  localparam logic [7:0] ERROR    = 8'h04;

  // ===========================================================================
  // Clocks and ports
  // ===========================================================================
  real     period_ns;
  realtime core_high;
  realtime core_low;
  realtime ring_half;

  logic        core_clk;
  logic        core_rst_n;
  logic [19:0] smp_data;
  logic [1:0]  smp_tag;
  logic        smp_valid;
  logic [11:0] bin_re;
  logic [11:0] bin_im;
  logic [11:0] bin_chan;
  logic        bin_valid;
  logic        ring_clk;
  logic        ring_rst_n;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        scan_en;
  logic        test_mode;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    core_high = $rtoi(period_ns * 500.0) / 1000.0;
    core_low  = period_ns - core_high;
    ring_half = 4.0;
    core_clk  = 1'b0;
    ring_clk  = 1'b0;
    scan_in   = '0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
  end

  initial begin
    #0.2;
    forever begin
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
      #(core_low);
    end
  end

  // The ring clock starts at an odd phase to the core clock.
  initial begin
    #3.217;
    forever begin
      ring_clk = 1'b1;
      #(ring_half);
      ring_clk = 1'b0;
      #(ring_half);
    end
  end

  // ===========================================================================
  // Design and bench units
  // ===========================================================================
  chan dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .smp_data       (smp_data),
    .smp_tag        (smp_tag),
    .smp_valid      (smp_valid),
    .bin_re         (bin_re),
    .bin_im         (bin_im),
    .bin_chan       (bin_chan),
    .bin_valid      (bin_valid),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  chan_tb_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  chan_tb_sample_source u_source (
    .core_clk  (core_clk),
    .smp_data  (smp_data),
    .smp_tag   (smp_tag),
    .smp_valid (smp_valid)
  );

  chan_tb_bin_checker u_bins (
    .core_clk  (core_clk),
    .bin_re    (bin_re),
    .bin_im    (bin_im),
    .bin_chan  (bin_chan),
    .bin_valid (bin_valid)
  );

  // ===========================================================================
  // Case data
  // ===========================================================================
  // Written by tests/gen_cases.py from the reference model
  logic [31:0] params [32];
  logic [7:0]  hot_gains [128];
  logic        hot_overflow [3 * 192];

  int        taps;
  int        base_ticks;
  int        base_frames;
  int        workload_ticks;
  int        workload_frames;
  int        short_ticks;
  int        short_frames;
  int        base_status;
  int        hot_ticks;
  int        hot_frames;
  int        hot_status;
  int        window_tick;
  logic[7:0] shifts [3];
  string     bins_file;

  task automatic load_cases();
    $readmemh("tests/cases/params.hex", params);
    taps            = params[0];
    base_ticks      = params[1];
    base_frames     = params[2];
    workload_ticks  = params[3];
    workload_frames = params[4];
    short_ticks     = params[5];
    short_frames    = params[6];
    base_status     = params[7];
    hot_ticks       = params[8];
    hot_frames      = params[9];
    hot_status      = params[10];
    window_tick     = params[12];
    for (int i = 0; i < 3; i++) shifts[i] = params[13 + i][7:0];
    if (!$value$plusargs("bins=%s", bins_file)) bins_file = "tests/cases/base_bins.hex";
  endtask

  // Input ticks after which frames 0 .. frames-1 are all in the corner turn
  function automatic int frame_ticks(input int frames);
    return window_tick + FRAME * frames;
  endfunction

  // ===========================================================================
  // Bench tasks
  // ===========================================================================
  int    errors;
  string test;
  bit    started;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("BENCH FAIL %s @%0t: %s", test, $realtime, text);
  endfunction

  task automatic core_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic ring_cycles(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic finish_bench();
    int total;
    total = errors + u_ring.errors + u_bins.errors + u_source.errors;
    $display("errors: bench %0d, ring %0d, bins %0d, source %0d", errors, u_ring.errors, u_bins.errors,
             u_source.errors);
    if (total == 0) $display("BENCH PASS");
    else            $display("BENCH FAIL %s with %0d errors", test, total);
    $finish;
  endtask

  // Posted accesses and the answers they must give (status FF: any)
  function automatic void expect_read(input logic [7:0] address, input logic [7:0] value,
                                      input logic [7:0] mask, input int line);
    void'(u_ring.post(8'h00, READ, address, 8'h00, OK, value, mask, line));
  endfunction

  function automatic void expect_write(input logic [7:0] address, input logic [7:0] value,
                                       input logic [7:0] status, input int line);
    void'(u_ring.post(8'h00, WRITE, address, value, status, 8'h00, 8'h00, line));
  endfunction

  task automatic wait_ready(input int max_packets, input string what);
    int packets;
    bit ready;
    u_ring.wait_ready(max_packets, packets, ready);
    if (!ready) fail($sformatf("%s: no ready", what));
  endtask

  // Both resets at once, then wait for the core to answer over the ring.
  task automatic power_on();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_cycles(20);
    ring_cycles(3);

    // Outputs are judged only once the resets have acted.
    u_bins.forbid = 1;
    u_ring.run_queue.delete();
    u_ring.quiet = 0;
    ring_rst_n = 1'b1;
    ring_cycles(6);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_ready(8, "power-on");
    u_bins.hold_check = 1;
  endtask

  task automatic wait_frames(input int frames, input int max_cycles, input string what);
    int waited;
    waited = 0;
    while (u_bins.frames_done < frames && waited < max_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    if (u_bins.frames_done < frames)
      fail($sformatf("%s: %0d of %0d frames after %0d cycles", what, u_bins.frames_done, frames, waited));
  endtask

  task automatic wait_bins(input int count, input int max_cycles, input string what);
    int waited;
    waited = 0;
    while (u_bins.index < count && waited < max_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    if (u_bins.index < count)
      fail($sformatf("%s: %0d of %0d bins after %0d cycles", what, u_bins.index, count, waited));
  endtask

  // Waits until the input is half-way through frame 1, so that a reset or
  // BIST then finds corner-turn half 1 partly written.
  task automatic wait_mid_frame(input string what);
    int tick;
    tick = frame_ticks(1) + FRAME / 2;

    // A play forked just before has not started yet.
    wait (u_source.busy);
    wait (u_source.played >= tick);
    $display("%s at input tick %0d, frame 1 in the corner turn from tick %0d to %0d", what, u_source.played,
             frame_ticks(1), frame_ticks(2));
    if (u_source.played > tick + FRAME / 8)
      fail($sformatf("%s only at input tick %0d, late in frame 1", what, u_source.played));
  endtask

  // A partial frame after a clean start: frame 0 and three quarters of
  // frame 1. Frame 0 is compared, and nothing may leave after it, because
  // half 1 is not full. A fill count that kept its value from before the
  // clean start would read half 1 early.
  localparam int PARTIAL_TICKS = 3 * FRAME / 4;

  task automatic check_partial_frames(input string what);
    u_bins.restart(1);
    u_source.play(0, frame_ticks(1) + PARTIAL_TICKS - 1);
    wait_frames(1, 2 * FRAME, what);
    u_bins.forbid = 1;
    core_cycles(FRAME / 8);
  endtask

  // Polls BIST_STATUS back to back until done or aborted. Returns the last
  // value and the core cycles from the start command to the answer that
  // showed the end, an upper bound on the BIST time.
  task automatic poll_bist(input realtime command_time, input int max_polls, input string what,
                           output logic [7:0] value, output int cycles);
    logic [7:0] status;
    realtime    answer_time;
    int         polls;
    polls       = 0;
    value       = 8'h00;
    answer_time = command_time;
    while (polls < max_polls && !value[0] && !value[3]) begin
      u_ring.access(8'h00, READ, A_BIST_STATUS, 8'h00, status, value);
      polls++;
      answer_time = u_ring.last_start_time + (RDATA + 2) * RING_PERIOD;
      if (status !== OK) begin
        fail($sformatf("%s: BIST_STATUS poll answered %02h", what, status));
        value = 8'h00;
      end
    end
    if (!value[0] && !value[3])
      fail($sformatf("%s: BIST not done after %0d polls (BIST_STATUS %02h)", what, polls, value));
    cycles = $rtoi((answer_time - command_time) / period_ns) + 1;
  endtask

  // Starts BIST and returns the time its command can first act: when the
  // slave takes byte 3.
  task automatic start_bist(input logic [7:0] hop, input string what, output realtime command_time);
    logic [7:0] status;
    logic [7:0] rdata;
    u_ring.access(hop, WRITE, A_BIST_CTRL, 8'h01, status, rdata);
    command_time = u_ring.last_start_time + 3 * RING_PERIOD;
    if (hop == 8'h00 && status !== OK)
      fail($sformatf("%s: BIST start answered %02h", what, status));
  endtask

  function automatic void expect_fail_bits(input logic [21:0] bits, input int line);
    expect_read(A_BIST_FAIL0,        bits[7:0],              8'hFF, line);
    expect_read(A_BIST_FAIL0 + 8'd1, bits[15:8],             8'hFF, line);
    expect_read(A_BIST_FAIL0 + 8'd2, {2'b00, bits[21:16]},   8'hFF, line);
  endfunction

  // ===========================================================================
  // Watchdog
  // ===========================================================================
  initial begin
    #170000.0;
    $display("BENCH FAIL watchdog: %s still running at %0t", test, $realtime);
    $finish;
  end

  // ===========================================================================
  // regs: register map, hop counts, broadcast, DR-11 and DR-13
  // ===========================================================================
  task automatic test_regs();
    logic [7:0] status;
    logic [7:0] data;
    logic [7:0] gain_value [64];
    logic [7:0] unmapped [10];
    logic [7:0] bad_command [4];
    int         commands;

    power_on();

    // Reset values
    expect_read(A_ID,          8'hC4,    8'hFF, `__LINE__);
    expect_read(A_TAPS,        8'(taps), 8'hFF, `__LINE__);
    expect_read(A_FFT_SHIFT,   8'h00,    8'hFF, `__LINE__);
    expect_read(A_STATUS,      8'h00,    8'hFF, `__LINE__);
    expect_read(A_BIST_CTRL,   8'h00,    8'hFF, `__LINE__);
    expect_read(A_BIST_STATUS, 8'h00,    8'hFF, `__LINE__);
    expect_fail_bits(22'h0, `__LINE__);
    for (int i = 0; i < 64; i++) expect_read(A_GAIN + 8'(i), 8'h40, 8'hFF, `__LINE__);

    // FFT_SHIFT, each write read back in the next packet (DR-13)
    expect_write(A_FFT_SHIFT, 8'h2A, OK, `__LINE__);
    expect_read(A_FFT_SHIFT, 8'h2A, 8'h3F, `__LINE__);
    expect_write(A_FFT_SHIFT, 8'h15, OK, `__LINE__);
    expect_read(A_FFT_SHIFT, 8'h15, 8'h3F, `__LINE__);
    expect_write(A_FFT_SHIFT, 8'hFF, OK, `__LINE__);
    expect_read(A_FFT_SHIFT, 8'h3F, 8'h3F, `__LINE__);
    expect_write(A_FFT_SHIFT, 8'h00, OK, `__LINE__);
    expect_read(A_FFT_SHIFT, 8'h00, 8'h3F, `__LINE__);

    // Every gain written, then read back; then its complement written and
    // read in the next packet (DR-13), so that every bit holds both values
    for (int i = 0; i < 64; i++) begin
      gain_value[i] = 8'(i * 37 + 11);
      expect_write(A_GAIN + 8'(i), gain_value[i], OK, `__LINE__);
    end
    for (int i = 0; i < 64; i++) expect_read(A_GAIN + 8'(i), gain_value[i], 8'hFF, `__LINE__);
    for (int i = 0; i < 64; i++) begin
      gain_value[i] = ~gain_value[i];
      expect_write(A_GAIN + 8'(i), gain_value[i], OK, `__LINE__);
      expect_read(A_GAIN + 8'(i), gain_value[i], 8'hFF, `__LINE__);
    end

    // Read-only registers answer error to a write and keep their value
    expect_write(A_ID, 8'h55, ERROR, `__LINE__);
    expect_write(A_TAPS, 8'h55, ERROR, `__LINE__);
    expect_write(A_BIST_STATUS, 8'hFF, ERROR, `__LINE__);
    for (int i = 0; i < 3; i++) expect_write(A_BIST_FAIL0 + 8'(i), 8'hFF, ERROR, `__LINE__);
    expect_read(A_ID, 8'hC4, 8'hFF, `__LINE__);
    expect_read(A_TAPS, 8'(taps), 8'hFF, `__LINE__);
    expect_read(A_BIST_STATUS, 8'h00, 8'hFF, `__LINE__);
    expect_fail_bits(22'h0, `__LINE__);

    // Unmapped addresses answer error to reads and writes
    unmapped = '{8'h06, 8'h07, 8'h0B, 8'h0F, 8'h10, 8'h20, 8'h3F, 8'h80, 8'hA5, 8'hFF};
    foreach (unmapped[i]) begin
      void'(u_ring.post(8'h00, READ, unmapped[i], 8'h00, ERROR, 8'h00, 8'h00, `__LINE__));
      expect_write(unmapped[i], 8'h5A, ERROR, `__LINE__);
    end

    // Bad commands answer error and execute nothing
    bad_command = '{8'h00, 8'h03, 8'h82, 8'hFF};
    foreach (bad_command[i])
      void'(u_ring.post(8'h00, bad_command[i], A_GAIN + 8'd1, 8'h99, ERROR, 8'h00, 8'h00, `__LINE__));
    expect_read(A_GAIN + 8'd1, gain_value[1], 8'hFF, `__LINE__);

    // BIST_CTRL reads 0; a zero write and an abort while idle change nothing
    expect_read(A_BIST_CTRL, 8'h00, 8'hFF, `__LINE__);
    expect_write(A_BIST_CTRL, 8'h00, OK, `__LINE__);
    expect_write(A_BIST_CTRL, 8'h02, OK, `__LINE__);
    expect_read(A_BIST_STATUS, 8'h00, 8'hFF, `__LINE__);

    // STATUS clears on a write of ones and stays clear without traffic
    expect_write(A_STATUS, 8'h07, OK, `__LINE__);
    expect_read(A_STATUS, 8'h00, 8'h07, `__LINE__);
    u_ring.sync();

    // Hop counts: forwarded with hop - 1 and not executed here
    commands = u_ring.next_commands;
    void'(u_ring.post(8'h01, WRITE, A_GAIN + 8'd5, 8'h11, 8'hFF, 8'h00, 8'h00, `__LINE__));
    void'(u_ring.post(8'h01, READ,  A_GAIN + 8'd5, 8'h00, 8'hFF, 8'h00, 8'h00, `__LINE__));
    u_ring.sync();
    if (u_ring.next_commands != commands + 2)
      fail("hop 01 packets did not reach the next slave with hop 00");
    else if (u_ring.next_last_cmd !== READ || u_ring.next_last_addr !== A_GAIN + 8'd5)
      fail("next slave saw the wrong command");
    void'(u_ring.post(8'h02, WRITE, A_GAIN + 8'd5, 8'h12, 8'hFF, 8'h00, 8'h00, `__LINE__));
    void'(u_ring.post_padded(8'h7F, WRITE, A_GAIN + 8'd5, 8'h13, 8'h33, `__LINE__));
    void'(u_ring.post(8'h80, WRITE, A_GAIN + 8'd5, 8'h14, 8'hFF, 8'h00, 8'h00, `__LINE__));
    void'(u_ring.post_padded(8'h9C, READ, A_ID, 8'h00, 8'h71, `__LINE__));
    void'(u_ring.post(8'hFE, WRITE, A_GAIN + 8'd5, 8'h15, 8'hFF, 8'h00, 8'h00, `__LINE__));
    expect_read(A_GAIN + 8'd5, gain_value[5], 8'hFF, `__LINE__);
    u_ring.sync();
    if (u_ring.next_commands != commands + 2) fail("served packets reached the next slave as commands");

    // Broadcasts execute only a BIST start, and leave the answer bytes alone
    void'(u_ring.post(8'hFF, WRITE, A_GAIN + 8'd6, 8'h16, 8'hFF, 8'h00, 8'h00, `__LINE__));
    void'(u_ring.post(8'hFF, WRITE, A_FFT_SHIFT, 8'h3F, 8'hFF, 8'h00, 8'h00, `__LINE__));
    void'(u_ring.post_padded(8'hFF, READ, A_ID, 8'h00, 8'h29, `__LINE__));
    void'(u_ring.post(8'hFF, WRITE, A_BIST_CTRL, 8'h02, 8'hFF, 8'h00, 8'h00, `__LINE__));
    expect_read(A_GAIN + 8'd6, gain_value[6], 8'hFF, `__LINE__);
    expect_read(A_FFT_SHIFT, 8'h00, 8'h3F, `__LINE__);
    expect_read(A_BIST_STATUS, 8'h00, 8'hFF, `__LINE__);

    // Pad bytes of a served packet come back unchanged
    void'(u_ring.post_padded(8'h00, WRITE, A_GAIN + 8'd7, 8'h17, 8'hC3, `__LINE__));
    void'(u_ring.post_padded(8'h00, READ, A_GAIN + 8'd7, 8'h00, 8'h6E, `__LINE__));
    gain_value[7] = 8'h17;
    expect_read(A_GAIN + 8'd7, 8'h17, 8'hFF, `__LINE__);
    u_ring.sync();

    // A run cut before byte 3 executes nothing
    begin
      logic [7:0] bytes [LENGTH];
      int         id;
      bytes    = '{default: 8'h00};
      bytes[1] = WRITE;
      bytes[2] = A_GAIN + 8'd8;
      bytes[3] = 8'h99;
      u_ring.quiet = 1;
      id = u_ring.post_raw(bytes, 3, `__LINE__);
      u_ring.result(id, status, data);
      ring_cycles(6);
      u_ring.run_queue.delete();
      u_ring.quiet = 0;
      expect_read(A_GAIN + 8'd8, gain_value[8], 8'hFF, `__LINE__);
    end

    // Every gain once more, and every pass/fail bit (DR-11)
    for (int i = 0; i < 64; i++) expect_read(A_GAIN + 8'(i), gain_value[i], 8'hFF, `__LINE__);
    expect_fail_bits(22'h0, `__LINE__);
    expect_read(A_STATUS, 8'h00, 8'h07, `__LINE__);
    u_ring.sync();

    // Saturation from the splits alone: full-scale input with every gain 0
    for (int i = 0; i < 64; i++) expect_write(A_GAIN + 8'(i), 8'h00, OK, `__LINE__);
    u_ring.sync();
    u_source.load("tests/cases/hot_input.hex", hot_ticks);
    u_source.play(0, 1023);
    core_cycles(200);
    expect_read(A_STATUS, 8'h02, 8'h07, `__LINE__);
    expect_write(A_STATUS, 8'h02, OK, `__LINE__);
    expect_read(A_STATUS, 8'h00, 8'h07, `__LINE__);
    u_ring.sync();
  endtask

  // ===========================================================================
  // mbist: every macro passes, start while running, abort and the clean
  // start after it (DR-7, DR-11)
  // ===========================================================================
  // The select settling and the clear pass take some 80 cycles after an
  // abort; a run that ignored it would still have over 3,000 to go.
  localparam int ABORT_ALLOWANCE = 1000;

  task automatic test_mbist();
    realtime    command_time;
    realtime    abort_time;
    realtime    unused;
    logic [7:0] status;
    logic [7:0] rdata;
    logic [7:0] value;
    int         cycles;
    int         cycles_again;
    int         cycles_abort;

    power_on();
    expect_write(A_GAIN + 8'd33, 8'h9E, OK, `__LINE__);
    expect_write(A_FFT_SHIFT, 8'h2B, OK, `__LINE__);
    u_ring.sync();

    // Full run, measured
    start_bist(8'h00, "mbist", command_time);
    poll_bist(command_time, 200, "mbist", value, cycles);
    $display("FIGURE mbist_cycles %0d", cycles);
    if (value !== 8'h01) fail($sformatf("BIST_STATUS after the run is %02h, expected 01", value));
    if (cycles > 12000) fail($sformatf("BIST took up to %0d cycles, over 12000", cycles));
    expect_fail_bits(22'h0, `__LINE__);

    // Registers survive a BIST run
    expect_read(A_GAIN + 8'd33, 8'h9E, 8'hFF, `__LINE__);
    expect_read(A_FFT_SHIFT, 8'h2B, 8'h3F, `__LINE__);
    u_ring.sync();

    // A start while running is ignored: the end does not move
    start_bist(8'h00, "mbist again", command_time);
    core_cycles(2000);
    start_bist(8'h00, "start while running", unused);
    poll_bist(command_time, 200, "mbist again", value, cycles_again);
    $display("mbist: second run ended within %0d cycles (first %0d)", cycles_again, cycles);
    if (value !== 8'h01) fail($sformatf("BIST_STATUS after the second run is %02h, expected 01", value));
    if (cycles_again > cycles + 500)
      fail($sformatf("start while running moved the end from %0d to %0d cycles", cycles, cycles_again));

    // Abort in mid-run: the run ends at once, aborted. Done is not judged.
    start_bist(8'h00, "mbist abort", command_time);
    core_cycles(1500);
    expect_read(A_BIST_STATUS, 8'h02, 8'hFF, `__LINE__);
    u_ring.sync();
    u_ring.access(8'h00, WRITE, A_BIST_CTRL, 8'h02, status, rdata);
    abort_time = u_ring.last_start_time + 3 * RING_PERIOD;
    if (status !== OK) fail($sformatf("BIST abort answered %02h", status));
    poll_bist(abort_time, 20, "mbist abort", value, cycles_abort);
    $display("mbist: aborted run ended within %0d cycles of the abort, BIST_STATUS %02h", cycles_abort, value);
    if (!value[3] || value[1] || value[2])
      fail($sformatf("BIST_STATUS after abort is %02h, expected aborted, not running, no fail", value));
    if (cycles_abort > ABORT_ALLOWANCE)
      fail($sformatf("BIST ended %0d cycles after the abort, over %0d (a full run takes %0d)", cycles_abort,
                     ABORT_ALLOWANCE, cycles));
    expect_fail_bits(22'h0, `__LINE__);
    expect_read(A_GAIN + 8'd33, 8'h9E, 8'hFF, `__LINE__);
    u_ring.sync();

    // The clean start ran after the abort: the first frame equals the model
    // from zero, although the march had filled the state words.
    expect_write(A_GAIN + 8'd33, 8'h40, OK, `__LINE__);
    expect_write(A_FFT_SHIFT, 8'h00, OK, `__LINE__);
    u_ring.sync();
    u_source.load("tests/cases/base_input.hex", base_ticks);
    u_bins.load(0, bins_file, base_frames);
    u_bins.restart(1);
    u_source.play(0, frame_ticks(1) - 1);
    wait_frames(1, 2 * FRAME, "first frame after the abort");
    u_bins.forbid = 1;

    // A full run after the abort
    start_bist(8'h00, "mbist after abort", command_time);
    poll_bist(command_time, 200, "mbist after abort", value, cycles_again);
    if (value !== 8'h01) fail($sformatf("BIST_STATUS after the run after abort is %02h", value));
    expect_fail_bits(22'h0, `__LINE__);
    u_ring.sync();
  endtask

  // ===========================================================================
  // mbist_fault: faulty macros, power-on start by broadcast (DR-7)
  // ===========================================================================
  task automatic test_mbist_fault();
    realtime     command_time;
    logic [7:0]  value;
    logic [21:0] fail_bits;
    int          cycles;
    int          macro;

    // One faulty macro by +fault_index, or several by +fault_bits (hex)
    if ($value$plusargs("fault_index=%d", macro)) begin
      fail_bits = 22'(1) << macro;
    end else if (!$value$plusargs("fault_bits=%h", fail_bits)) begin
      fail("no +fault_index or +fault_bits");
      return;
    end
    power_on();
    start_bist(8'hFF, "mbist_fault", command_time);
    poll_bist(command_time, 200, "mbist_fault", value, cycles);
    $display("mbist_fault: ended within %0d cycles, BIST_STATUS %02h", cycles, value);
    if (value !== 8'h05) fail($sformatf("BIST_STATUS is %02h, expected 05 (done, fail)", value));
    expect_fail_bits(fail_bits, `__LINE__);
    u_ring.sync();
  endtask

  // ===========================================================================
  // workload: three frames of continuous input, throughput (DR-1)
  // ===========================================================================
  task automatic test_workload();
    int cycles;

    power_on();
    u_source.load("tests/cases/base_input.hex", base_ticks);
    u_bins.load(0, bins_file, base_frames);
    u_bins.restart(workload_frames);
    fork
      u_source.play(0, workload_ticks - 1);
    join_none
    wait_frames(workload_frames, workload_ticks + 3 * FRAME, "workload");
    wait (!u_source.busy);
    if (u_bins.frames_done == workload_frames) begin
      cycles = u_bins.frame_end[workload_frames - 1] - u_bins.first_cycle + 1;
      $display("workload: %0d bins in %0d cycles from the first bin", workload_frames * FRAME, cycles);
      $display("FIGURE bins_per_cycle %0.4f", real'(workload_frames * FRAME) / real'(cycles));
    end
    expect_read(A_STATUS, 8'(base_status), 8'h07, `__LINE__);
    u_ring.sync();
  endtask

  // ===========================================================================
  // drain: the last frame leaves within one frame time (DR-15)
  // ===========================================================================
  localparam int DRAIN_ALLOWANCE = 256;

  task automatic test_drain();
    int latency;

    power_on();
    u_source.load("tests/cases/base_input.hex", base_ticks);
    u_bins.load(0, bins_file, base_frames);
    u_bins.restart(short_frames);
    u_source.play(0, short_ticks - 1);
    wait_frames(short_frames, FRAME + 4 * DRAIN_ALLOWANCE, "drain");
    if (u_bins.frames_done == short_frames) begin
      latency = u_bins.frame_end[short_frames - 1] - u_source.last_cycle;
      $display("drain: last bin %0d cycles after the last sample", latency);
      if (latency > FRAME + DRAIN_ALLOWANCE)
        fail($sformatf("last frame left %0d cycles after the input stopped, over %0d", latency,
                       FRAME + DRAIN_ALLOWANCE));
    end

    // Nothing more may leave.
    u_bins.forbid = 1;
    core_cycles(2 * FRAME);
  endtask

  // ===========================================================================
  // gaps: gaps of 1 to 16 cycles at every slot phase (DR-1), wrong tags and
  // lost samples (DR-4)
  // ===========================================================================
  task automatic test_gaps();
    int k;
    int tick;

    power_on();
    u_source.load("tests/cases/base_input.hex", base_ticks);
    u_bins.load(0, bins_file, base_frames);
    u_bins.restart(short_frames);

    for (int length = 1; length <= 16; length++)
      for (int phase = 0; phase < 8; phase++) begin
        k    = 8 * (length - 1) + phase;
        tick = 64 * k + 8 * ((3 * k + 1) % 8) + phase;
        u_source.gap_before[tick] = length;
      end

    // Samples before the first tag 0 are dropped without status.
    u_source.wrong_before[0] = 3;

    // Single wrong tags, then a sample lost upstream in each stream
    u_source.wrong_before[1001] = 1;
    u_source.wrong_before[2502] = 2;
    u_source.wrong_before[3003] = 3;
    u_source.wrong_before[4400] = 3;
    u_source.wrong_before[5601] = 3;
    u_source.wrong_before[6802] = 3;

    fork
      u_source.play(0, short_ticks - 1);
    join_none
    expect_read(A_STATUS, 8'h00, 8'h07, `__LINE__);
    u_ring.sync();
    if (u_source.played > 1000) fail("STATUS read too late to see it clear before the first wrong tag");

    wait_frames(short_frames, short_ticks + 2 * FRAME, "gaps");
    wait (!u_source.busy);
    expect_read(A_STATUS, 8'(base_status) | 8'h01, 8'h07, `__LINE__);
    expect_write(A_STATUS, 8'h01, OK, `__LINE__);
    expect_read(A_STATUS, 8'(base_status), 8'h07, `__LINE__);
    u_ring.sync();
  endtask

  // ===========================================================================
  // core_reset: reset in mid-traffic (DR-2), during accesses (DR-3), and a
  // four-cycle reset while an access waits (SR-5)
  // ===========================================================================
  // Edges from a reset pin to the outputs: two synchronizer stages, the
  // reset register and the output register
  localparam int RESET_EDGES = 4;

  function automatic bit answer_ok(input logic [7:0] status);
    return status === OK || status === NOTREADY;
  endfunction

  task automatic test_core_reset();
    int         id;
    logic [7:0] status;
    logic [7:0] rdata;
    logic [7:0] value;
    logic [7:0] check_status;
    int         cuts [7];
    int         phase_resets;

    power_on();
    u_source.load("tests/cases/base_input.hex", base_ticks);
    u_bins.load(0, bins_file, base_frames);
    u_bins.restart(1);
    fork
      u_source.play(0, base_ticks - 1);
    join_none
    wait_bins(600, frame_ticks(1) + 1000, "core_reset");

    // Registers away from their reset values; the rest of this frame is not
    // compared because the new FFT_SHIFT reaches it.
    expect_write(A_GAIN + 8'd5, 8'h99, OK, `__LINE__);
    expect_write(A_FFT_SHIFT, 8'h15, OK, `__LINE__);
    u_ring.sync();
    u_bins.enable = 0;
    core_cycles(300);

    // Reset in mid-traffic, with samples of every tag offered throughout.
    u_source.halt();
    fork
      u_source.noise(100000, 1);
    join_none
    @(negedge core_clk);
    core_rst_n = 1'b0;
    u_bins.hold_check = 0;
    core_cycles(RESET_EDGES);
    @(negedge core_clk);
    u_bins.forbid = 1;
    core_cycles(20);

    // The command byte of this access reaches the slave in the first ring
    // cycle after the reset ends.
    @(posedge ring_clk);
    id = u_ring.post(8'h00, READ, A_ID, 8'h00, 8'hFF, 8'h00, 8'h00, `__LINE__);
    #(3.5 * RING_PERIOD);
    core_rst_n = 1'b1;
    core_cycles(30);
    u_source.halt();
    fork
      u_source.noise(100000, 0);
    join_none
    u_ring.result(id, status, rdata);
    $display("core_reset: access at the end of the reset answered %02h", status);
    if (!answer_ok(status)) fail($sformatf("access at the end of the reset answered %02h", status));
    wait_ready(8, "after the core reset");
    u_bins.hold_check = 1;

    // Registers at reset values
    expect_read(A_GAIN + 8'd5, 8'h40, 8'hFF, `__LINE__);
    expect_read(A_FFT_SHIFT, 8'h00, 8'hFF, `__LINE__);
    expect_read(A_STATUS, 8'h00, 8'h07, `__LINE__);
    u_ring.sync();

    // First frame after the reset equals the model from zero
    u_source.halt();
    core_cycles(10);
    u_bins.restart(1);
    u_source.play(0, frame_ticks(1) - 1);
    wait_frames(1, 2 * FRAME, "first frame after the core reset");
    u_bins.forbid = 1;

    // SR-5: a four-cycle reset while an access waits for
    // its acknowledge, at every few cycles after its command byte
    u_bins.hold_check = 0;
    expect_write(A_GAIN + 8'd6, 8'h77, OK, `__LINE__);
    u_ring.sync();
    for (int phase = 0; phase < 16; phase++) begin
      @(posedge ring_clk);
      id = u_ring.post(8'h00, READ, A_GAIN + 8'd6, 8'h00, 8'hFF, 8'h00, 8'h00, `__LINE__);
      #(4 * RING_PERIOD + phase * 2 * period_ns + 0.3);
      core_rst_n = 1'b0;
      #(4 * period_ns);
      core_rst_n = 1'b1;
      u_ring.result(id, status, rdata);
      if (!answer_ok(status) || (status === OK && rdata !== 8'h77 && rdata !== 8'h40))
        fail($sformatf("short reset %0d cycles after the command: answer %02h %02h", 2 * phase, status, rdata));
      wait_ready(10, $sformatf("short reset at phase %0d", phase));
      expect_write(A_GAIN + 8'd6, 8'h77, OK, `__LINE__);
      u_ring.sync();
    end

    // A packet starting in the first ring cycle after a short reset
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #(4 * period_ns);
    core_rst_n = 1'b1;
    id = u_ring.post(8'h00, READ, A_ID, 8'h00, 8'hFF, 8'h00, 8'h00, `__LINE__);
    u_ring.result(id, status, rdata);
    if (!answer_ok(status)) fail($sformatf("access right after a short reset answered %02h", status));
    wait_ready(10, "after the short reset");

    // DR-3: a reset at several bytes of a write, a read and a BIST start.
    // Each access completes once or answers not ready.
    // kind 0: gain write, 1: gain read, 2: BIST start
    cuts = '{1, 2, 3, 4, 6, 9, 14};
    phase_resets = 0;
    for (int kind = 0; kind < 3; kind++)
      foreach (cuts[c]) begin
        if (kind == 2 && c > 4) continue;
        expect_write(A_GAIN + 8'd7, 8'h5A, OK, `__LINE__);
        u_ring.sync();
        @(posedge ring_clk);
        case (kind)
          0:       id = u_ring.post(8'h00, WRITE, A_GAIN + 8'd7, 8'hA5, 8'hFF, 8'h00, 8'h00, `__LINE__);
          1:       id = u_ring.post(8'h00, READ, A_GAIN + 8'd7, 8'h00, 8'hFF, 8'h00, 8'h00, `__LINE__);
          default: id = u_ring.post(8'h00, WRITE, A_BIST_CTRL, 8'h01, 8'hFF, 8'h00, 8'h00, `__LINE__);
        endcase
        #(RING_PERIOD * (cuts[c] + 1) - 2.0);
        core_rst_n = 1'b0;
        #(16 * period_ns);
        core_rst_n = 1'b1;
        phase_resets++;
        u_ring.result(id, status, rdata);
        wait_ready(10, $sformatf("reset at byte %0d", cuts[c]));
        if (!answer_ok(status))
          fail($sformatf("access %0d with a reset at byte %0d answered %02h", kind, cuts[c], status));
        if (kind == 2) begin
          u_ring.access(8'h00, READ, A_BIST_STATUS, 8'h00, check_status, value);
          if (status === NOTREADY && value !== 8'h00)
            fail($sformatf("BIST start with a reset at byte %0d answered not ready, BIST_STATUS %02h after it",
                           cuts[c], value));
          @(negedge core_clk);
          core_rst_n = 1'b0;
          core_cycles(16);
          core_rst_n = 1'b1;
          wait_ready(10, "after stopping BIST");
        end else begin
          u_ring.access(8'h00, READ, A_GAIN + 8'd7, 8'h00, check_status, value);
          if (check_status !== OK) fail($sformatf("gain read after the reset answered %02h", check_status));
          else if (status === NOTREADY && value !== 8'h40)
            fail($sformatf("access %0d answered not ready at byte %0d, gain %02h after it", kind, cuts[c], value));
          else if (value !== 8'h40 && !(kind == 0 && value === 8'hA5))
            fail($sformatf("access %0d with a reset at byte %0d left gain %02h", kind, cuts[c], value));
          if (kind == 1 && status === OK && rdata !== 8'h5A && rdata !== 8'h40)
            fail($sformatf("read with a reset at byte %0d gave %02h", cuts[c], rdata));
        end
      end
    $display("core_reset: %0d resets during accesses", phase_resets);

    // A reset half-way through frame 1, then the input again from tick 0.
    // The registers are at their reset values again, so frame 0 is compared
    // until the reset cuts it.
    u_bins.hold_check = 1;
    u_bins.restart(1);
    fork
      u_source.play(0, base_ticks - 1);
    join_none
    wait_mid_frame("second core reset");
    u_source.halt();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    u_bins.hold_check = 0;
    core_cycles(20);
    core_rst_n = 1'b1;
    wait_ready(10, "after the second core reset");
    u_bins.hold_check = 1;
    check_partial_frames("first frame after the second core reset");
  endtask

  // ===========================================================================
  // ring_reset: resets cutting packets (DR-5); the core keeps running
  // ===========================================================================
  // cut: bytes taken before the reset; hold: reset length in ring cycles;
  // probe: ring edge after the release at which a read of FFT_SHIFT starts
  // (0: none), dropped whole before the fifth edge and served from it
  typedef struct {
    int         cut;
    int         hold;
    int         probe;
    logic [7:0] hop;
    logic [7:0] command;
    logic [7:0] address;
  } ring_case_t;

  localparam int RING_RESET_EDGES = 4;

  task automatic test_ring_reset();
    ring_case_t cases [12];
    logic [7:0] bytes [LENGTH];
    logic [7:0] probe [LENGTH];
    logic [7:0] status;
    logic [7:0] rdata;
    logic [7:0] gain10;
    int         id;
    int         probe_id;
    int         start;
    int         probe_start;
    int         commands;
    bit         probe_seen;
    string      outcome;
    run_t       run;

    power_on();
    $readmemh("tests/cases/hot_regs.hex", hot_gains);
    for (int i = 0; i < 64; i++) expect_write(A_GAIN + 8'(i), hot_gains[i], OK, `__LINE__);
    expect_write(A_FFT_SHIFT, shifts[0], OK, `__LINE__);
    u_ring.sync();
    gain10 = hot_gains[10];

    u_source.load("tests/cases/hot_input.hex", hot_ticks);
    u_bins.load(0, "tests/cases/hot_bins_0.hex", hot_frames);
    u_bins.restart(2);
    fork
      u_source.play(0, hot_ticks - 1);
    join_none
    wait_bins(50, frame_ticks(1) + 2000, "ring_reset");

    cases = '{
      '{1,  2,  0, 8'h02, WRITE, A_GAIN + 8'd9},
      '{2,  3,  0, 8'h02, WRITE, A_GAIN + 8'd9},
      '{3,  24, 1, 8'h02, WRITE, A_GAIN + 8'd9},
      '{5,  1,  0, 8'h02, WRITE, A_GAIN + 8'd9},
      '{9,  2,  0, 8'h02, WRITE, A_GAIN + 8'd9},
      '{14, 2,  0, 8'h02, WRITE, A_GAIN + 8'd9},
      '{17, 30, 4, 8'h02, WRITE, A_GAIN + 8'd9},
      '{6,  20, 5, 8'h02, WRITE, A_GAIN + 8'd9},
      '{2,  2,  0, 8'h00, WRITE, A_GAIN + 8'd10},
      '{4,  2,  0, 8'h00, WRITE, A_GAIN + 8'd10},
      '{7,  3,  0, 8'h00, READ,  A_GAIN + 8'd10},
      '{10, 25, 2, 8'h00, READ,  A_GAIN + 8'd10}
    };

    probe    = '{default: 8'h00};
    probe[1] = READ;
    probe[2] = A_FFT_SHIFT;

    foreach (cases[c]) begin
      // The pad bytes hold writes, which a slave taking the tail as a new
      // packet would execute here or at the next slave.
      bytes = '{default: 8'h00};
      bytes[0] = cases[c].hop;
      bytes[1] = cases[c].command;
      bytes[2] = cases[c].address;
      bytes[3] = 8'hEE;
      for (int i = 4; i < RDATA; i++)
        case (i % 4)
          0:       bytes[i] = 8'h00;
          1:       bytes[i] = WRITE;
          2:       bytes[i] = A_GAIN + 8'd9;
          default: bytes[i] = 8'hEE;
        endcase
      commands = u_ring.next_commands;

      // Byte j of the packet is taken 8 (j + 1) ns after this edge; the
      // reset falls 3 ns before byte cut would be taken.
      u_ring.sync();
      ring_cycles(2);
      u_ring.run_queue.delete();
      u_ring.quiet = 1;
      @(posedge ring_clk);
      id = u_ring.post_raw(bytes, LENGTH, `__LINE__);
      #(RING_PERIOD * (cases[c].cut + 1) - 3.0);
      ring_rst_n = 1'b0;
      #(RING_PERIOD * cases[c].hold);
      if (cases[c].probe > 0) begin
        u_ring.result(id, status, rdata);
        start = u_ring.last_start;
        @(posedge ring_clk);
        #1.5;
      end
      ring_rst_n = 1'b1;

      // A probe posted now starts at the first edge after the next falling one.
      probe_id = -1;
      if (cases[c].probe > 0) begin
        #(RING_PERIOD * (cases[c].probe - 1));
        probe_id = u_ring.post_raw(probe, LENGTH, `__LINE__);
        u_ring.result(probe_id, status, rdata);
        probe_start = u_ring.last_start;
      end else begin
        u_ring.result(id, status, rdata);
        start = u_ring.last_start;
      end
      ring_cycles(4);

      // Only a head of the cut packet may leave, ending within four edges of
      // the reset; a probe comes back whole or not at all.
      probe_seen = 0;
      while (u_ring.run_queue.size() > 0) begin
        run = u_ring.run_queue.pop_front();
        if (run.start == start + 2 && run.length <= cases[c].cut + RING_RESET_EDGES - 2) begin
          for (int i = 0; i < run.length; i++)
            if (run.data[i] !== ((i == 0) ? u_ring.forwarded_hop(bytes[0]) : bytes[i]))
              fail($sformatf("case %0d: head byte %0d forwarded as %02h", c, i, run.data[i]));
          $display("ring_reset: cut at byte %0d, %0d bytes forwarded before the reset", cases[c].cut, run.length);
        end else if (probe_id >= 0 && run.start == probe_start + 2 && run.length == LENGTH) begin
          probe_seen = 1;
          if (run.data[0] !== 8'h80 || run.data[STAT] !== OK || run.data[RDATA] !== shifts[0])
            fail($sformatf("case %0d: probe came back as hop %02h data %02h status %02h", c,
                           run.data[0], run.data[RDATA], run.data[STAT]));
        end else begin
          fail($sformatf("case %0d: cut at byte %0d, run of %0d bytes at cycle %0d forwarded (packet at %0d)",
                         c, cases[c].cut, run.length, run.start, start));
        end
      end
      if (probe_id >= 0) begin
        outcome = probe_seen ? "served" : "dropped";
        $display("ring_reset: packet at edge %0d after the release %s", cases[c].probe, outcome);
        if (probe_seen != (cases[c].probe > RING_RESET_EDGES))
          fail($sformatf("case %0d: packet starting at edge %0d after the release was %s", c,
                         cases[c].probe, outcome));
      end
      u_ring.quiet = 0;
      if (u_ring.next_commands != commands)
        fail($sformatf("case %0d: the next slave saw command %02h to %02h", c, u_ring.next_last_cmd,
                       u_ring.next_last_addr));

      // The handshake works again and no tail was executed here.
      expect_read(A_GAIN + 8'd9, hot_gains[9], 8'hFF, `__LINE__);
      u_ring.access(8'h00, READ, A_GAIN + 8'd10, 8'h00, status, rdata);
      if (status !== OK) fail($sformatf("case %0d: access after the reset answered %02h", c, status));
      else if (rdata !== gain10 && !(cases[c].cut > 3 && cases[c].command == WRITE && rdata === 8'hEE))
        fail($sformatf("case %0d: gain 10 is %02h after the cut", c, rdata));
      if (rdata !== gain10) expect_write(A_GAIN + 8'd10, gain10, OK, `__LINE__);
      u_ring.sync();
    end

    // Registers kept their values and the bins never stopped.
    for (int i = 0; i < 64; i++) expect_read(A_GAIN + 8'(i), hot_gains[i], 8'hFF, `__LINE__);
    expect_read(A_FFT_SHIFT, shifts[0], 8'h3F, `__LINE__);
    u_ring.sync();
    wait_frames(2, 3 * FRAME, "ring_reset");
    u_source.halt();
  endtask

  // ===========================================================================
  // bist_traffic: BIST in mid-traffic (DR-4), broadcast start held through a
  // core reset (DR-3)
  // ===========================================================================
  task automatic test_bist_traffic();
    realtime    command_time;
    logic [7:0] value;
    int         cycles;
    int         id;
    logic [7:0] status;
    logic [7:0] rdata;

    power_on();
    u_source.load("tests/cases/base_input.hex", base_ticks);
    u_bins.load(0, bins_file, base_frames);
    u_bins.restart(1);
    fork
      u_source.play(0, base_ticks - 1);
    join_none
    wait_bins(1000, frame_ticks(1) + 2000, "bist_traffic");
    wait_mid_frame("BIST start");

    // Start in mid-frame; from the answer on no bin may leave.
    start_bist(8'h00, "BIST in traffic", command_time);
    u_bins.forbid = 1;
    u_source.halt();
    fork
      u_source.noise(3000, 1);
    join_none
    poll_bist(command_time, 200, "BIST in traffic", value, cycles);
    $display("bist_traffic: BIST ended within %0d cycles, BIST_STATUS %02h", cycles, value);
    if (value !== 8'h01) fail($sformatf("BIST_STATUS after BIST in traffic is %02h", value));
    wait (!u_source.busy);

    // Samples without tag 0 through the clean start, then the input again
    // from tick 0: the output equals the model from zero.
    u_source.noise(300, 0);
    check_partial_frames("first frame after BIST");

    // Broadcast start during a core reset: held, run once the core is ready
    u_bins.hold_check = 0;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(10);
    id = u_ring.post(8'hFF, WRITE, A_BIST_CTRL, 8'h01, 8'hFF, 8'h00, 8'h00, `__LINE__);
    u_ring.result(id, status, rdata);
    core_cycles(10);
    core_rst_n = 1'b1;
    wait_ready(10, "after the reset with a broadcast start");
    command_time = u_ring.last_start_time;
    u_ring.access(8'h00, READ, A_BIST_STATUS, 8'h00, status, value);
    if (status !== OK || !value[1]) fail($sformatf("held broadcast start: BIST_STATUS %02h %02h", status, value));
    poll_bist(command_time, 200, "held broadcast start", value, cycles);
    if (value !== 8'h01) fail($sformatf("BIST_STATUS after the held start is %02h", value));
    expect_read(A_BIST_STATUS, 8'h01, 8'hFF, `__LINE__);
    u_ring.sync();
  endtask

  // ===========================================================================
  // fft_scaling: scaling and saturation corners, gain and FFT_SHIFT writes in
  // mid-frame (DR-14, SR-6)
  // ===========================================================================
  localparam int SWITCH_ALLOWANCE = 256;

  task automatic test_fft_scaling();
    int         id;
    logic [7:0] status;
    logic [7:0] rdata;
    realtime    command_time [3];
    realtime    answer_time  [3];
    logic       overflow;
    int         group;

    power_on();
    $readmemh("tests/cases/hot_regs.hex", hot_gains);
    $readmemh("tests/cases/hot_overflow_0.hex", hot_overflow, 0, 191);
    $readmemh("tests/cases/hot_overflow_1.hex", hot_overflow, 192, 383);
    $readmemh("tests/cases/hot_overflow_2.hex", hot_overflow, 384, 575);
    for (int i = 0; i < 64; i++) expect_write(A_GAIN + 8'(i), hot_gains[i], OK, `__LINE__);
    expect_write(A_FFT_SHIFT, shifts[0], OK, `__LINE__);
    u_ring.sync();

    u_source.load("tests/cases/hot_input.hex", hot_ticks);
    u_bins.load(0, "tests/cases/hot_bins_0.hex", hot_frames);
    u_bins.load(1, "tests/cases/hot_bins_1.hex", hot_frames);
    u_bins.load(2, "tests/cases/hot_bins_2.hex", hot_frames);
    u_bins.restart(hot_frames);
    fork
      u_source.play(0, hot_ticks - 1);
    join_none

    // While frame 0 leaves: the second scaling, and the gains of frame 2
    wait_bins(1500, frame_ticks(1) + 2000, "fft_scaling");
    id = u_ring.post(8'h00, WRITE, A_FFT_SHIFT, shifts[1], OK, 8'h00, 8'h00, `__LINE__);
    for (int i = 0; i < 64; i++)
      if (hot_gains[64 + i] != hot_gains[i]) expect_write(A_GAIN + 8'(i), hot_gains[64 + i], OK, `__LINE__);
    u_ring.result(id, status, rdata);
    command_time[1] = u_ring.last_start_time + 3 * RING_PERIOD;
    answer_time[1]  = u_ring.last_start_time + (STAT + 2) * RING_PERIOD;
    u_ring.sync();
    if (u_bins.index >= 3500) fail("gain writes ended late in the frame");

    // While frame 1 leaves: the third scaling
    wait_bins(FRAME + 1500, 2 * FRAME, "fft_scaling");
    id = u_ring.post(8'h00, WRITE, A_FFT_SHIFT, shifts[2], OK, 8'h00, 8'h00, `__LINE__);
    u_ring.result(id, status, rdata);
    command_time[2] = u_ring.last_start_time + 3 * RING_PERIOD;
    answer_time[2]  = u_ring.last_start_time + (STAT + 2) * RING_PERIOD;

    wait_frames(hot_frames, 3 * FRAME, "fft_scaling");
    wait (!u_source.busy);

    // Each scaling starts at a whole 64-bin group after its write.
    for (int v = 1; v < 3; v++) begin
      group = u_bins.switch_group[v];
      if (group < 0) begin
        fail($sformatf("FFT_SHIFT %02h never reached the bins", shifts[v]));
      end else begin
        $display("fft_scaling: FFT_SHIFT %02h from group %0d, %0.1f ns after its write's answer",
                 shifts[v], group, u_bins.group_time[group] - answer_time[v]);
        if (u_bins.group_time[group] < command_time[v])
          fail($sformatf("FFT_SHIFT %02h reached group %0d before it was written", shifts[v], group));
        if (u_bins.group_time[group] > answer_time[v] + SWITCH_ALLOWANCE * period_ns)
          fail($sformatf("FFT_SHIFT %02h reached the bins only at group %0d", shifts[v], group));
      end
    end

    // Sticky status: saturation from the model, FFT overflow from the groups
    // that ran under each scaling; then cleared
    overflow = 0;
    for (int g = 0; g < hot_frames * 64; g++) overflow |= hot_overflow[192 * u_bins.group_version[g] + g];
    expect_read(A_STATUS, 8'(hot_status) | {5'b0, overflow, 2'b00}, 8'h07, `__LINE__);
    expect_write(A_STATUS, 8'h07, OK, `__LINE__);
    expect_read(A_STATUS, 8'h00, 8'h07, `__LINE__);
    u_ring.sync();
    $display("fft_scaling: STATUS expected %02h", 8'(hot_status) | {5'b0, overflow, 2'b00});
  endtask

  // ===========================================================================
  // Run selection
  // ===========================================================================
  initial begin
    errors     = 0;
    started    = 0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    load_cases();
    $display("test %s, core clock %0.3f ns, ring clock 8 ns", test, period_ns);
    if (test != "regs" && test != "mbist" && test != "mbist_fault" && test != "workload" &&
        test != "drain" && test != "gaps" && test != "core_reset" && test != "ring_reset" &&
        test != "bist_traffic" && test != "fft_scaling") begin
      fail($sformatf("unknown test %s", test));
      finish_bench();
    end
    started = 1;
  end

  initial begin : run_regs
    wait (started);
    if (test == "regs") begin
      test_regs();
      finish_bench();
    end
  end

  initial begin : run_mbist
    wait (started);
    if (test == "mbist") begin
      test_mbist();
      finish_bench();
    end
  end

  initial begin : run_mbist_fault
    wait (started);
    if (test == "mbist_fault") begin
      test_mbist_fault();
      finish_bench();
    end
  end

  initial begin : run_workload
    wait (started);
    if (test == "workload") begin
      test_workload();
      finish_bench();
    end
  end

  initial begin : run_drain
    wait (started);
    if (test == "drain") begin
      test_drain();
      finish_bench();
    end
  end

  initial begin : run_gaps
    wait (started);
    if (test == "gaps") begin
      test_gaps();
      finish_bench();
    end
  end

  initial begin : run_core_reset
    wait (started);
    if (test == "core_reset") begin
      test_core_reset();
      finish_bench();
    end
  end

  initial begin : run_ring_reset
    wait (started);
    if (test == "ring_reset") begin
      test_ring_reset();
      finish_bench();
    end
  end

  initial begin : run_bist_traffic
    wait (started);
    if (test == "bist_traffic") begin
      test_bist_traffic();
      finish_bench();
    end
  end

  initial begin : run_fft_scaling
    wait (started);
    if (test == "fft_scaling") begin
      test_fft_scaling();
      finish_bench();
    end
  end

endmodule
