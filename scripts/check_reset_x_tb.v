// =============================================================================
// check_reset_x_tb.v          Four-state reset run of the gate netlist
// =============================================================================

`timescale 1ps/100fs

module check_reset_x_tb;

  localparam real    CORE_HALF     = 470.5;
  localparam real    RING_HALF     = 4000.0;
  localparam integer RESET_RING    = 8;
  localparam integer RUN_CORE      = 600;
  localparam integer SETTLE_EDGES  = 4;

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
  integer core_end = -1;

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
    core_end = core_edges + RUN_CORE;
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
  integer index;

  initial
    for (index = 0; index < PORTS; index = index + 1) begin
      first_bad[index] = -1;
      last_bad[index] = -1;
      bad_count[index] = 0;
      checked[index] = 0;
      early[index] = 0;
    end

  // Unknowns before the settling edge are only counted, to show that the
  // run starts from unknown flops.
  task sample(input integer port, input integer edge_count, input unknown);
    if (edge_count < SETTLE_EDGES)
      early[port] = early[port] + unknown;
    else begin
      checked[port] = checked[port] + 1;
      if (unknown) begin
        if (first_bad[port] < 0)
          first_bad[port] = edge_count;
        last_bad[port] = edge_count;
        bad_count[port] = bad_count[port] + 1;
      end
    end
  endtask

  // Outputs are sampled half a period after each edge of their clock. The
  // specification wants them settled by the 4th edge after the reset falls.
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
    wait (core_end > 0);
    wait (core_edges >= core_end);
    @(negedge core_clk);
    $display("RESETX run core_edges %0d ring_edges %0d core_release %0d ring_release %0d settle %0d",
             core_edges, ring_edges, core_release, ring_release, SETTLE_EDGES);
    failures = 0;
    for (index = 0; index < PORTS; index = index + 1) begin
      $display("RESETX port %0s early %0d checked %0d unknown %0d first %0d last %0d", port_name(index),
               early[index], checked[index], bad_count[index], first_bad[index], last_bad[index]);
      if (bad_count[index] != 0 || checked[index] == 0)
        failures = failures + 1;
    end
    $display("RESETX result %0s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
