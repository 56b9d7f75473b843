// =============================================================================
// check_state_latency_tb.v          State read to write-back latency run
// =============================================================================

`timescale 1ps/100fs

module check_state_latency_tb;

  localparam real    CORE_HALF     = 470.5;
  localparam real    RING_HALF     = 4000.0;
  localparam integer RESET_CORE    = 24;
  localparam integer PHASE_CORE    = 1000;
  localparam integer DRAIN_CORE    = 256;
  localparam integer STEADY_CORE   = 8;
  localparam integer GAP_CHANCE    = 40;
  localparam integer GAP_LONGEST   = 16;
  localparam integer READY_PACKETS = 8;
  localparam integer BIST_POLLS    = 60;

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
  // Cycle count, phase and monitor window
  // ---------------------------------------------------------------------------

  // Phases: 0 before the core reset, 1 after it, 2 from the BIST start
  // packet to the poll that sees BIST done, 3 after BIST.
  integer cycle = 0;
  integer phase = 0;
  reg     active = 1'b0;
  reg     report = 1'b0;

  always @(posedge core_clk) cycle = cycle + 1;

  // ---------------------------------------------------------------------------
  // Samples
  // ---------------------------------------------------------------------------

  integer seed;
  integer gap = 0;
  integer samples = 0;
  integer gaps = 0;
  reg     sending = 1'b0;
  reg     steady = 1'b0;

  initial
    if (!$value$plusargs("seed=%d", seed))
      seed = 20011;

  // Samples keep their tag order through every reset and BIST run, so the
  // rotation restarts at the next tag 0 after each clean start. No gap is
  // made while steady is high, so that an event meets a full pipeline.
  always @(negedge core_clk)
    if (!sending)
      smp_valid = 1'b0;
    else if (gap > 0 && !steady) begin
      gap = gap - 1;
      smp_valid = 1'b0;
    end else if (!steady && ($random(seed) & 1023) < GAP_CHANCE) begin
      gap = ($random(seed) & 32'h7fffffff) % GAP_LONGEST;
      gaps = gaps + 1;
      smp_valid = 1'b0;
    end else begin
      gap = 0;
      smp_valid = 1'b1;
      smp_data = $random(seed);
      smp_tag = samples[1:0];
      samples = samples + 1;
    end

  // ---------------------------------------------------------------------------
  // Ring packets
  // ---------------------------------------------------------------------------

  localparam integer PAD    = 12;
  localparam integer LENGTH = PAD + 6;
  localparam integer RDATA  = PAD + 4;
  localparam integer STATUS = PAD + 5;

  integer     packets = 0;
  integer     out_position = 0;
  integer     out_runs = 0;
  integer     out_length = 0;
  reg  [7:0]  out_rdata = 8'd0;
  reg  [7:0]  out_status = 8'd0;

  always @(posedge ring_clk)
    if (ring_out_valid === 1'b1) begin
      if (out_position == RDATA)
        out_rdata = ring_out_data;
      if (out_position == STATUS)
        out_status = ring_out_data;
      out_position = out_position + 1;
    end else if (out_position > 0) begin
      out_length = out_position;
      out_position = 0;
      out_runs = out_runs + 1;
    end

  // One packet to this slave, and the answer from the forwarded copy
  task ring_access(input [7:0] command, input [7:0] address, input [7:0] data,
                   output [7:0] status, output [7:0] rdata);
    integer index;
    integer runs_before;
    integer waited;
    begin
      runs_before = out_runs;
      @(negedge ring_clk);
      for (index = 0; index < LENGTH; index = index + 1) begin
        ring_in_valid = 1'b1;
        case (index)
          0:       ring_in_data = 8'h00;
          1:       ring_in_data = command;
          2:       ring_in_data = address;
          3:       ring_in_data = data;
          default: ring_in_data = 8'h00;
        endcase
        @(negedge ring_clk);
      end
      ring_in_valid = 1'b0;
      ring_in_data = 8'h00;
      waited = 0;
      while (out_runs == runs_before && waited < 8) begin
        @(negedge ring_clk);
        waited = waited + 1;
      end
      if (out_runs == runs_before || out_length != LENGTH) begin
        status = 8'hEE;
        rdata = 8'hEE;
      end else begin
        status = out_status;
        rdata = out_rdata;
      end
      packets = packets + 1;
    end
  endtask

  // Reads ID until the core answers OK
  task wait_ready(output integer ready_cycle, output [7:0] status);
    integer tries;
    reg [7:0] rdata;
    begin
      tries = 0;
      status = 8'h02;
      while (status == 8'h02 && tries < READY_PACKETS) begin
        ring_access(8'h01, 8'h00, 8'h00, status, rdata);
        tries = tries + 1;
      end
      if (status == 8'h01 && rdata != 8'hC4)
        status = 8'hEE;
      ready_cycle = cycle;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: power-on, core reset and BIST in mid-traffic
  // ---------------------------------------------------------------------------

  integer    run_start = 0;
  integer    reset_cycle = -1;
  integer    reset_length = 0;
  integer    ready_cycle = -1;
  integer    bist_cycle = -1;
  integer    abort_after = 0;
  integer    done_cycle = -1;
  integer    polls = 0;
  reg [7:0]  power_status = 8'hEE;
  reg [7:0]  reset_status = 8'hEE;
  reg [7:0]  start_status = 8'hEE;
  reg [7:0]  abort_status = 8'hEE;
  reg [7:0]  poll_status = 8'hEE;
  reg [7:0]  bist_value = 8'h00;

  initial begin
    if (!$value$plusargs("abort=%d", abort_after))
      abort_after = 0;

    // The slave drops a packet that starts within four ring cycles of its
    // reset's release, so the first one waits eight.
    repeat (RESET_CORE) @(posedge core_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    active = 1'b1;
    run_start = cycle;
    sending = 1'b1;
    repeat (8) @(posedge ring_clk);
    wait_ready(ready_cycle, power_status);

    // Core reset of 4 to 24 cycles with samples offered throughout
    repeat (PHASE_CORE + ($random(seed) & 255)) @(negedge core_clk);
    steady = 1'b1;
    repeat (STEADY_CORE) @(negedge core_clk);
    phase = 1;
    reset_cycle = cycle;
    reset_length = 4 + ($random(seed) & 32'h7fffffff) % 21;
    core_rst_n = 1'b0;
    repeat (reset_length) @(negedge core_clk);
    core_rst_n = 1'b1;
    steady = 1'b0;
    wait_ready(ready_cycle, reset_status);

    // BIST started over the ring, aborted over the ring when asked, and
    // polled until it no longer runs
    repeat (PHASE_CORE + ($random(seed) & 255)) @(negedge core_clk);
    steady = 1'b1;
    repeat (STEADY_CORE) @(negedge core_clk);
    phase = 2;
    bist_cycle = cycle;
    ring_access(8'h02, 8'h04, 8'h01, start_status, bist_value);
    steady = 1'b0;
    if (abort_after > 0) begin
      repeat (abort_after) @(negedge core_clk);
      ring_access(8'h02, 8'h04, 8'h02, abort_status, bist_value);
    end
    bist_value = 8'h02;
    poll_status = 8'h01;
    while (poll_status == 8'h01 && bist_value[1] && polls < BIST_POLLS) begin
      ring_access(8'h01, 8'h05, 8'h00, poll_status, bist_value);
      polls = polls + 1;
    end
    done_cycle = cycle;
    phase = 3;

    // Traffic after BIST, then drain
    repeat (PHASE_CORE) @(negedge core_clk);
    sending = 1'b0;
    repeat (DRAIN_CORE) @(negedge core_clk);
    $display("LATENCY run cycles %0d samples %0d gaps %0d packets %0d", cycle - run_start, samples, gaps, packets);
    $display("LATENCY ready %02h reset at %0d for %0d cycles ready %02h at %0d", power_status, reset_cycle - run_start,
             reset_length, reset_status, ready_cycle - run_start);
    $display("LATENCY bist at %0d start %02h abort %0d %02h done at %0d polls %0d status %02h value %02h",
             bist_cycle - run_start, start_status, abort_after, abort_status, done_cycle - run_start, polls,
             poll_status, bist_value);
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
// Read and write-back pairs at one macro's pins
// =============================================================================

module check_state_latency_monitor #(
  parameter         ENGINE    = "A",
  parameter integer MACRO     = 0,
  parameter integer MACROS    = 5,
  parameter integer WIDTH     = 46,
  parameter integer ADDR_BITS = 5,
  parameter integer ODD       = 7,
  parameter integer EVEN      = 3,
  parameter integer DEPTH     = 4,
  parameter integer PHASES    = 4
) (
  input                        clk,
  input                        active,
  input                        report,
  input integer                cycle,
  input integer                phase,
  input                        flush,
  input                        clear,
  input                        select,
  input [39:0]                 pair,
  input                        ren,
  input [ADDR_BITS-1:0]        raddr,
  input [MACROS*WIDTH-1:0]     rdata,
  input                        wen,
  input [ADDR_BITS-1:0]        waddr,
  input [WIDTH-1:0]            wdata
);

  localparam integer WORDS = 1 << ADDR_BITS;
  localparam integer BITS  = MACROS * WIDTH;

  // Open reads, a queue of DEPTH for each word
  integer           read_cycle [0:WORDS*DEPTH-1];
  reg [WIDTH-1:0]   expected   [0:WORDS*DEPTH-1];
  integer           count      [0:WORDS-1];
  integer           last_read  [0:WORDS-1];
  integer           last_write [0:WORDS-1];
  integer           open_total = 0;

  // Figures by phase
  integer           reads      [0:PHASES-1];
  integer           pairs      [0:PHASES-1];
  integer           largest    [0:PHASES-1];
  integer           smallest   [0:PHASES-1];
  integer           cut        [0:PHASES-1];
  integer           cleared    [0:PHASES-1];
  reg [WORDS-1:0]   visited    [0:PHASES-1];

  integer lost = 0;
  integer unmatched = 0;
  integer mismatched = 0;
  integer ambiguous = 0;
  integer reordered = 0;
  integer overlaps = 0;
  integer unknown = 0;
  integer unknown_data = 0;
  integer revisit = -1;

  reg              pending = 1'b0;
  integer          pending_slot = 0;
  reg [39:0]       pending_pair = 40'd0;
  reg [BITS-1:0]   predicted;
  integer          word;
  integer          slot;
  integer          found;
  integer          fits;
  integer          undecided;
  integer          index;
  integer          addresses;

  initial begin
    for (word = 0; word < WORDS; word = word + 1) begin
      count[word] = 0;
      last_read[word] = -1;
      last_write[word] = -1;
    end
    for (index = 0; index < PHASES; index = index + 1) begin
      reads[index] = 0;
      pairs[index] = 0;
      largest[index] = -1;
      smallest[index] = -1;
      cut[index] = 0;
      cleared[index] = 0;
      visited[index] = {WORDS{1'b0}};
    end
  end

  // The write-back of a visit is its read word shifted by one sample of each
  // phase, with the visit's new pair in front: pair[19:0] leads the odd
  // samples and pair[39:20] the even ones. Bits above the state are zero.
  function [BITS-1:0] shifted(input [BITS-1:0] word_read, input [39:0] new_pair);
    integer bit_index;
    begin
      shifted = {BITS{1'b0}};
      for (bit_index = 0; bit_index < 20; bit_index = bit_index + 1) begin
        shifted[bit_index] = new_pair[bit_index];
        shifted[20 * ODD + bit_index] = new_pair[20 + bit_index];
      end
      for (bit_index = 0; bit_index < 20 * (ODD - 1); bit_index = bit_index + 1)
        shifted[20 + bit_index] = word_read[bit_index];
      for (bit_index = 0; bit_index < 20 * (EVEN - 1); bit_index = bit_index + 1)
        shifted[20 * (ODD + 1) + bit_index] = word_read[20 * ODD + bit_index];
    end
  endfunction

  // Pins are sampled half a cycle after each edge. The read data of the last
  // cycle's read is taken first, then the write, which pairs with an open
  // read of its word whose predicted write-back equals its data, then the
  // flush of reads cut by a reset, then the read.
  always @(negedge clk)
    if (active) begin
      if (^{flush, clear, select, ren, wen} === 1'bx || (ren === 1'b1 && ^raddr === 1'bx) ||
          (wen === 1'b1 && ^waddr === 1'bx))
        unknown = unknown + 1;
      else begin

        // Read data of the previous cycle's read
        if (pending) begin
          if (^rdata === 1'bx)
            unknown_data = unknown_data + 1;
          predicted = shifted(rdata, pending_pair);
          expected[pending_slot] = predicted[WIDTH * MACRO +: WIDTH];
          pending = 1'b0;
        end

        // Write-back
        if (wen && !select) begin
          last_write[waddr] = cycle;
          found = -1;
          fits = 0;
          undecided = -1;
          for (index = 0; index < count[waddr]; index = index + 1)
            if (^wdata === 1'bx || ^expected[waddr * DEPTH + index] === 1'bx) begin
              if (undecided < 0)
                undecided = index;
            end else if (expected[waddr * DEPTH + index] == wdata) begin
              fits = fits + 1;
              if (found < 0)
                found = index;
            end
          if (fits > 1)
            ambiguous = ambiguous + 1;

          // Unknown data cannot be compared, so such a write takes the
          // oldest such read of its word and counts as unknown.
          if (found < 0 && undecided >= 0) begin
            found = undecided;
            unknown_data = unknown_data + 1;
          end
          if (found >= 0) begin
            slot = waddr * DEPTH + found;
            pairs[phase] = pairs[phase] + 1;
            if (cycle - read_cycle[slot] > largest[phase])
              largest[phase] = cycle - read_cycle[slot];
            if (smallest[phase] < 0 || cycle - read_cycle[slot] < smallest[phase])
              smallest[phase] = cycle - read_cycle[slot];
            if (found > 0)
              reordered = reordered + 1;
            for (index = found; index + 1 < count[waddr]; index = index + 1) begin
              read_cycle[waddr * DEPTH + index] = read_cycle[waddr * DEPTH + index + 1];
              expected[waddr * DEPTH + index] = expected[waddr * DEPTH + index + 1];
            end
            count[waddr] = count[waddr] - 1;
            open_total = open_total - 1;
          end else if (count[waddr] > 0)
            mismatched = mismatched + 1;
          else if (clear)
            cleared[phase] = cleared[phase] + 1;
          else
            unmatched = unmatched + 1;
        end

        // A reset or restart of the engine drops every visit in flight.
        if (flush && open_total > 0) begin
          for (word = 0; word < WORDS; word = word + 1) begin
            cut[phase] = cut[phase] + count[word];
            count[word] = 0;
          end
          open_total = 0;
        end

        // Read. A read of a word with a write-back still open, or written in
        // the same cycle, returns stale state.
        if (ren && !select) begin
          reads[phase] = reads[phase] + 1;
          visited[phase][raddr] = 1'b1;
          if (count[raddr] > 0 || last_write[raddr] == cycle)
            overlaps = overlaps + 1;
          if (last_read[raddr] >= 0 && (revisit < 0 || cycle - last_read[raddr] < revisit))
            revisit = cycle - last_read[raddr];
          last_read[raddr] = cycle;

          // A full queue gives up its oldest read, which counts as lost.
          if (count[raddr] == DEPTH) begin
            lost = lost + 1;
            for (index = 0; index + 1 < DEPTH; index = index + 1) begin
              read_cycle[raddr * DEPTH + index] = read_cycle[raddr * DEPTH + index + 1];
              expected[raddr * DEPTH + index] = expected[raddr * DEPTH + index + 1];
            end
            count[raddr] = count[raddr] - 1;
            open_total = open_total - 1;
          end
          slot = raddr * DEPTH + count[raddr];
          read_cycle[slot] = cycle;
          expected[slot] = {WIDTH{1'bz}};
          count[raddr] = count[raddr] + 1;
          open_total = open_total + 1;
          pending = 1'b1;
          pending_slot = slot;
          pending_pair = pair;
        end
      end
    end

  always @(posedge report) begin
    for (index = 0; index < PHASES; index = index + 1) begin
      addresses = 0;
      for (word = 0; word < WORDS; word = word + 1)
        addresses = addresses + visited[index][word];
      $display("LATENCY engine %0s macro %0d phase %0d reads %0d pairs %0d largest %0d smallest %0d cut %0d clear %0d addresses %0d",
               ENGINE, MACRO, index, reads[index], pairs[index], largest[index], smallest[index], cut[index],
               cleared[index], addresses);
    end
    $display("LATENCY engine %0s macro %0d open %0d lost %0d unmatched %0d mismatched %0d ambiguous %0d reordered %0d overlaps %0d unknown %0d unknown_data %0d revisit %0d",
             ENGINE, MACRO, open_total, lost, unmatched, mismatched, ambiguous, reordered, overlaps, unknown,
             unknown_data, revisit);
  end

endmodule
