// =============================================================================
// check_reset_x_tb.v          Four-state reset and traffic run, gate netlist
// =============================================================================

`timescale 1ps/100fs

module check_reset_x_tb;

  localparam real    CORE_HALF     = 470.5;
  localparam real    RING_HALF     = 4000.0;
  localparam integer RESET_RING    = 8;
  localparam integer IDLE_CORE     = 100;
  localparam integer TRAFFIC_CORE  = 4600;
  localparam integer BINS_WANTED   = 64;
  localparam integer SETTLE_EDGES  = 4;
  localparam integer READY_PACKETS = 4;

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
  // Resets
  // ---------------------------------------------------------------------------

  integer core_edges = 0;
  integer ring_edges = 0;
  integer core_release = -1;
  integer ring_release = -1;

  always @(posedge core_clk) core_edges = core_edges + 1;
  always @(posedge ring_clk) ring_edges = ring_edges + 1;

  initial begin
    repeat (RESET_RING) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_release = ring_edges;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release = core_edges;
  end

  // ---------------------------------------------------------------------------
  // Samples
  // ---------------------------------------------------------------------------

  integer seed = 7411;
  integer samples = 0;
  reg     traffic = 1'b0;
  integer traffic_start = -1;

  // Samples run in tag order without gaps, so that the first frame fills as
  // early as the schedule allows.
  initial begin
    wait (core_release >= 0);
    repeat (IDLE_CORE) @(negedge core_clk);
    traffic = 1'b1;
    traffic_start = core_edges;
    forever begin
      smp_valid = 1'b1;
      smp_data = $random(seed);
      smp_tag = samples[1:0];
      samples = samples + 1;
      @(negedge core_clk);
    end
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

  // ---------------------------------------------------------------------------
  // Register accesses during traffic
  // ---------------------------------------------------------------------------

  reg [7:0]  id_status = 8'hEE;
  reg [7:0]  id_data = 8'hEE;
  reg [7:0]  write_status = 8'hEE;
  reg [7:0]  write_echo = 8'hEE;
  reg [7:0]  gain_status = 8'hEE;
  reg [7:0]  gain_data = 8'hEE;
  reg        accesses_done = 1'b0;

  initial begin
    wait (traffic);
    ring_access(8'h01, 8'h00, 8'h00, id_status, id_data);
    while (id_status == 8'h02 && packets < READY_PACKETS)
      ring_access(8'h01, 8'h00, 8'h00, id_status, id_data);
    ring_access(8'h02, 8'h45, 8'h99, write_status, write_echo);
    ring_access(8'h01, 8'h45, 8'h00, gain_status, gain_data);
    accesses_done = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Bins
  // ---------------------------------------------------------------------------

  integer bin_count = 0;
  integer first_bin = -1;

  always @(posedge core_clk)
    if (bin_valid === 1'b1) begin
      if (first_bin < 0)
        first_bin = core_edges;
      bin_count = bin_count + 1;
    end

  // ---------------------------------------------------------------------------
  // Unknown outputs
  // ---------------------------------------------------------------------------

  localparam integer PORTS = 7;

  integer first_bad  [0:PORTS-1];
  integer last_bad   [0:PORTS-1];
  integer bad_count  [0:PORTS-1];
  integer checked    [0:PORTS-1];
  integer early      [0:PORTS-1];
  integer busy       [0:PORTS-1];
  integer index;

  initial
    for (index = 0; index < PORTS; index = index + 1) begin
      first_bad[index] = -1;
      last_bad[index] = -1;
      bad_count[index] = 0;
      checked[index] = 0;
      early[index] = 0;
      busy[index] = 0;
    end

  // Unknowns before the settling edge are only counted, to show that the
  // run starts from unknown flops. Samples taken once traffic runs are also
  // counted apart, so that the report shows the busy part was checked.
  task sample(input integer port, input integer edge_count, input unknown);
    if (edge_count < SETTLE_EDGES)
      early[port] = early[port] + unknown;
    else begin
      checked[port] = checked[port] + 1;
      if (traffic)
        busy[port] = busy[port] + 1;
      if (unknown) begin
        if (first_bad[port] < 0)
          first_bad[port] = edge_count;
        last_bad[port] = edge_count;
        bad_count[port] = bad_count[port] + 1;
      end
    end
  endtask

  // Outputs are sampled half a period after each edge of their clock, from
  // the 4th edge after reset on.
  always @(negedge core_clk) begin
      sample(0, core_edges, (^bin_valid) === 1'bx);
      sample(1, core_edges, (^bin_re) === 1'bx);
      sample(2, core_edges, (^bin_im) === 1'bx);
      sample(3, core_edges, (^bin_chan) === 1'bx);
      sample(6, core_edges, (^scan_out) === 1'bx);
    end

  always @(negedge ring_clk) begin
      sample(4, ring_edges, (^ring_out_valid) === 1'bx);
      sample(5, ring_edges, (^ring_out_data) === 1'bx);
    end

  // ---------------------------------------------------------------------------
  // Report
  // ---------------------------------------------------------------------------

  function [8*16-1:0] port_name(input integer port);
    case (port)
      0: port_name = "bin_valid";
      1: port_name = "bin_re";
      2: port_name = "bin_im";
      3: port_name = "bin_chan";
      4: port_name = "ring_out_valid";
      5: port_name = "ring_out_data";
      default: port_name = "scan_out";
    endcase
  endfunction

  integer failures;

  initial begin
    wait (traffic);
    while ((bin_count < BINS_WANTED || !accesses_done) && core_edges < traffic_start + TRAFFIC_CORE)
      @(negedge core_clk);
    @(negedge core_clk);
    $display("RESETX run core_edges %0d ring_edges %0d core_release %0d ring_release %0d settle %0d",
             core_edges, ring_edges, core_release, ring_release, SETTLE_EDGES);
    $display("RESETX traffic from %0d samples %0d bins %0d first_bin %0d packets %0d",
             traffic_start, samples, bin_count, first_bin, packets);
    $display("RESETX ring id %02h %02h write %02h read %02h %02h", id_status, id_data, write_status, gain_status,
             gain_data);
    failures = 0;
    for (index = 0; index < PORTS; index = index + 1) begin
      $display("RESETX port %0s early %0d checked %0d busy %0d unknown %0d first %0d last %0d", port_name(index),
               early[index], checked[index], busy[index], bad_count[index], first_bad[index], last_bad[index]);
      if (bad_count[index] != 0 || checked[index] == 0 || busy[index] == 0)
        failures = failures + 1;
    end
    $display("RESETX result %0s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
