// =============================================================================
// check_scan_tb.v          Shift run through every scan chain
// =============================================================================

`timescale 1ps/1ps

module check_scan_tb;

  localparam integer HALF   = 5000;
  localparam integer CHAINS = 16;

  reg               clock = 1'b0;
  reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;
  wire [11:0]       bin_re;
  wire [11:0]       bin_im;
  wire [11:0]       bin_chan;
  wire              bin_valid;
  wire [7:0]        ring_out_data;
  wire              ring_out_valid;

  // Shift mode: both clock pins from one tester clock, resets inactive
  chan dut (
    .core_clk(clock), .core_rst_n(1'b1),
    .smp_data(20'd0), .smp_tag(2'd0), .smp_valid(1'b0),
    .bin_re(bin_re), .bin_im(bin_im), .bin_chan(bin_chan), .bin_valid(bin_valid),
    .ring_clk(clock), .ring_rst_n(1'b1),
    .ring_in_data(8'd0), .ring_in_valid(1'b0),
    .ring_out_data(ring_out_data), .ring_out_valid(ring_out_valid),
    .scan_in(scan_in), .scan_out(scan_out), .scan_en(1'b1), .test_mode(1'b1)
  );

  always #(HALF) clock = ~clock;

  // Pattern words are applied and scan_out is logged at the falling edge,
  // half a period away from the capturing edge.
  reg [CHAINS-1:0] pattern [0:65535];
  integer          cycles;
  integer          cycle;
  integer          log;
  reg [1023:0]     pattern_file;
  reg [1023:0]     log_file;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles) ||
        !$value$plusargs("log=%s", log_file)) begin
      $display("SCAN error: +pattern, +cycles and +log are needed");
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    log = $fopen(log_file, "w");
    scan_in = pattern[0];
    for (cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
      @(negedge clock);
      $fdisplay(log, "%b", scan_out);
      if (cycle < cycles)
        scan_in = pattern[cycle];
    end
    $fclose(log);
    $display("SCAN done %0d cycles", cycles);
    $finish;
  end

endmodule
