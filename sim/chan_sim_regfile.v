// =============================================================================
// chan_sim_regfile.v          Register file model behind both regfile macros
// =============================================================================
//
// Simulation only. Both clocks are the core clock in this design, so a read
// and a write of one word on the same edge are detected at the read clock and
// give X. Faults are selected by chan_sim_fault.

module chan_sim_regfile #(
  parameter integer WIDTH = 46,
  parameter integer DEPTH = 32,
  parameter integer ABITS = 5
) (
  output reg  [WIDTH-1:0] rdata_out,
  input  wire [ABITS-1:0] raddr_in,
  input  wire             ren_in,
  input  wire [WIDTH-1:0] wdata_in,
  input  wire [ABITS-1:0] waddr_in,
  input  wire             wen_in,
  input  wire [WIDTH-1:0] wmask_in,
  input  wire             rclk,
  input  wire             wclk
);

  reg [WIDTH-1:0] mem [0:DEPTH-1];
  integer         i;

  // ---------------------------------------------------------------------------
  // Fault selection
  // ---------------------------------------------------------------------------
  wire    stuck_on;
  wire    bridge_on;
  integer fault_addr;
  integer fault_bit;
  integer fault_value;

  chan_sim_fault #(
    .WIDTH       (WIDTH),
    .DEPTH       (DEPTH)
  ) u_fault (
    .stuck_on    (stuck_on),
    .bridge_on   (bridge_on),
    .fault_addr  (fault_addr),
    .fault_bit   (fault_bit),
    .fault_value (fault_value)
  );

  // Read value with the stuck bit applied
  wire             fault_hit;
  wire [WIDTH-1:0] fault_mask;
  wire [WIDTH-1:0] word;

  assign fault_hit  = stuck_on && fault_addr == {{(32-ABITS){1'b0}}, raddr_in};
  assign fault_mask = fault_hit ? {{(WIDTH-1){1'b0}}, 1'b1} << fault_bit : {WIDTH{1'b0}};
  assign word       = fault_value[0] ? (mem[raddr_in] | fault_mask) : (mem[raddr_in] & ~fault_mask);

  // Written word with the bridge applied
  function [WIDTH-1:0] bridged(input integer address, input [WIDTH-1:0] value);
    begin
      bridged = value;
      if (bridge_on && address == fault_addr) begin
        bridged[fault_bit]     = value[fault_bit] & value[fault_bit + 1];
        bridged[fault_bit + 1] = value[fault_bit] & value[fault_bit + 1];
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Write port
  // ---------------------------------------------------------------------------
  always @(posedge wclk) begin
    if (wen_in !== 1'b0 && (wen_in !== 1'b1 || ^waddr_in === 1'bx)) begin
      for (i = 0; i < DEPTH; i = i + 1)
        mem[i] <= {WIDTH{1'bx}};
    end else if (wen_in) begin
      mem[waddr_in] <= bridged(waddr_in, (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in));
    end
  end

  // ---------------------------------------------------------------------------
  // Read port
  // ---------------------------------------------------------------------------
  always @(posedge rclk) begin
    if (ren_in !== 1'b1)
      rdata_out <= {WIDTH{1'bx}};
    else if (wen_in !== 1'b0 && waddr_in == raddr_in)
      rdata_out <= {WIDTH{1'bx}};
    else
      rdata_out <= word;
  end

endmodule
