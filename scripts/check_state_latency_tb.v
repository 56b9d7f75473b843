// =============================================================================
// check_state_latency_tb.v          State read to write-back latency run
// =============================================================================

`timescale 1ps/100fs

module check_state_latency_tb;

  localparam real    CORE_HALF   = 470.5;
  localparam real    RING_HALF   = 4000.0;
  localparam integer RESET_CORE  = 24;
  localparam integer RUN_CORE    = 2400;
  localparam integer DRAIN_CORE  = 64;
  localparam integer GAP_CHANCE  = 40;
  localparam integer GAP_LONGEST = 16;

  reg         core_clk = 1'b0;
  reg         ring_clk = 1'b0;
  reg         core_rst_n = 1'b0;
  reg         ring_rst_n = 1'b0;
  reg  [19:0] smp_data = 20'd0;
  reg  [1:0]  smp_tag = 2'd0;
  reg         smp_valid = 1'b0;
  reg  [7:0]  ring_in_data = 8'd0;
  reg         ring_in_valid = 1'b0;
  reg  [15:0] scan_in = 16'd0;
  reg         scan_en = 1'b0;
  reg         test_mode = 1'b0;

  wire [11:0] bin_re;
  wire [11:0] bin_im;
  wire [11:0] bin_chan;
  wire        bin_valid;
  wire [7:0]  ring_out_data;
  wire        ring_out_valid;
  wire [15:0] scan_out;

  chan dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .smp_data(smp_data), .smp_tag(smp_tag), .smp_valid(smp_valid),
    .bin_re(bin_re), .bin_im(bin_im), .bin_chan(bin_chan), .bin_valid(bin_valid),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data), .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data), .ring_out_valid(ring_out_valid),
    .scan_in(scan_in), .scan_out(scan_out), .scan_en(scan_en), .test_mode(test_mode)
  );

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  // ---------------------------------------------------------------------------
  // Cycle count and monitor window
  // ---------------------------------------------------------------------------

  integer cycle = 0;
  reg     active = 1'b0;
  reg     report = 1'b0;

  always @(posedge core_clk) cycle = cycle + 1;

  // ---------------------------------------------------------------------------
  // Resets and samples
  // ---------------------------------------------------------------------------

  integer seed = 20011;
  integer gap = 0;
  integer samples = 0;
  integer gaps = 0;
  integer run_start = 0;

  initial begin
    repeat (RESET_CORE) @(posedge core_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    active = 1'b1;
    run_start = cycle;

    // Samples arrive in tag order, with gaps of 1 to GAP_LONGEST cycles
    repeat (RUN_CORE) begin
      @(negedge core_clk);
      if (gap > 0) begin
        gap = gap - 1;
        smp_valid = 1'b0;
      end else if (($random(seed) & 1023) < GAP_CHANCE) begin
        gap = ($random(seed) & 32'h7fffffff) % GAP_LONGEST;
        gaps = gaps + 1;
        smp_valid = 1'b0;
      end else begin
        smp_valid = 1'b1;
        smp_data = $random(seed);
        smp_tag = samples[1:0];
        samples = samples + 1;
      end
    end
    @(negedge core_clk);
    smp_valid = 1'b0;

    repeat (DRAIN_CORE) @(negedge core_clk);
    $display("LATENCY run cycles %0d samples %0d gaps %0d", cycle - run_start, samples, gaps);
    report = 1'b1;
    #1;
    $finish;
  end

  // ---------------------------------------------------------------------------
  // One monitor for each state macro
  // ---------------------------------------------------------------------------

  `include "state_probes.vh"

endmodule

// =============================================================================
// Read and write-back pairs at one macro's functional port
// =============================================================================

module check_state_latency_monitor #(
  parameter         ENGINE    = "A",
  parameter integer MACRO     = 0,
  parameter integer ADDR_BITS = 6,
  parameter integer DEPTH     = 4
) (
  input                 clk,
  input                 active,
  input                 report,
  input integer         cycle,
  input                 clear,
  input                 ren,
  input [ADDR_BITS-1:0] raddr,
  input                 wen,
  input [ADDR_BITS-1:0] waddr
);

  localparam integer WORDS = 1 << ADDR_BITS;

  integer read_cycle  [0:WORDS*DEPTH-1];
  integer head        [0:WORDS-1];
  integer count       [0:WORDS-1];
  integer last_read   [0:WORDS-1];
  integer last_write  [0:WORDS-1];

  integer reads = 0;
  integer pairs = 0;
  integer largest = -1;
  integer smallest = -1;
  integer unmatched = 0;
  integer clear_writes = 0;
  integer overlaps = 0;
  integer unknown = 0;
  integer revisit = -1;
  integer open_reads;
  integer addresses;
  integer latency;
  integer word;

  initial
    for (word = 0; word < WORDS; word = word + 1) begin
      head[word] = 0;
      count[word] = 0;
      last_read[word] = -1;
      last_write[word] = -1;
    end

  // Ports are sampled half a cycle after each edge. A write pairs with the
  // oldest open read of its word from an earlier cycle, so the writes of a
  // cycle are taken before its reads.
  always @(negedge clk)
    if (active) begin
      if (^{clear, ren, wen} === 1'bx || (ren === 1'b1 && ^raddr === 1'bx) || (wen === 1'b1 && ^waddr === 1'bx))
        unknown = unknown + 1;
      else begin
        if (wen) begin
          last_write[waddr] = cycle;
          if (count[waddr] > 0) begin
            latency = cycle - read_cycle[waddr * DEPTH + head[waddr]];
            head[waddr] = (head[waddr] + 1) % DEPTH;
            count[waddr] = count[waddr] - 1;
            pairs = pairs + 1;
            if (latency > largest)
              largest = latency;
            if (smallest < 0 || latency < smallest)
              smallest = latency;
          end else if (clear)
            clear_writes = clear_writes + 1;
          else
            unmatched = unmatched + 1;
        end

        // A read of a word with a write-back still open, or written in the
        // same cycle, returns stale state.
        if (ren) begin
          reads = reads + 1;
          if (count[raddr] > 0 || last_write[raddr] == cycle)
            overlaps = overlaps + 1;
          if (last_read[raddr] >= 0 && (revisit < 0 || cycle - last_read[raddr] < revisit))
            revisit = cycle - last_read[raddr];
          last_read[raddr] = cycle;
          if (count[raddr] < DEPTH) begin
            read_cycle[raddr * DEPTH + (head[raddr] + count[raddr]) % DEPTH] = cycle;
            count[raddr] = count[raddr] + 1;
          end
        end
      end
    end

  always @(posedge report) begin
    open_reads = 0;
    addresses = 0;
    for (word = 0; word < WORDS; word = word + 1) begin
      open_reads = open_reads + count[word];
      if (last_read[word] >= 0)
        addresses = addresses + 1;
    end
    $display("LATENCY engine %0s macro %0d reads %0d pairs %0d largest %0d smallest %0d open %0d unmatched %0d clear %0d overlaps %0d unknown %0d revisit %0d addresses %0d",
             ENGINE, MACRO, reads, pairs, largest, smallest, open_reads, unmatched, clear_writes, overlaps, unknown,
             revisit, addresses);
  end

endmodule
