// =============================================================================
// fakeram_256x64.v          Simulation model of the 256x64 single-port RAM
// =============================================================================
//
// Simulation only. Pins, names and directions follow the kit's LEF and Liberty
// views. A write replaces the word (the kit's own model ORs it in). The output
// is X after every edge that does not read, writes included.
//
// The fault plusargs are described in chan_sim_fault.

module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  localparam integer WIDTH = 64;
  localparam integer DEPTH = 256;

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

  assign fault_hit  = stuck_on && fault_addr == {24'd0, addr_in};
  assign fault_mask = fault_hit ? {{(WIDTH-1){1'b0}}, 1'b1} << fault_bit : {WIDTH{1'b0}};
  assign word       = fault_value[0] ? (mem[addr_in] | fault_mask) : (mem[addr_in] & ~fault_mask);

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
  // Single port
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && (ce_in !== 1'b1 || (we_in !== 1'b0 && (we_in !== 1'b1 || ^addr_in === 1'bx)))) begin
      for (i = 0; i < DEPTH; i = i + 1)
        mem[i] <= {WIDTH{1'bx}};
      rd_out <= {WIDTH{1'bx}};
    end else if (ce_in && we_in) begin
      mem[addr_in] <= bridged(addr_in, wd_in);
      rd_out       <= {WIDTH{1'bx}};
    end else if (ce_in) begin
      rd_out <= word;
    end else begin
      rd_out <= {WIDTH{1'bx}};
    end
  end

endmodule
