// =============================================================================
// fakeregfile_64x64.v          Simulation model of the 64x64 register file
// =============================================================================
//
// Simulation only. Pins, names and directions follow the kit's LEF and Liberty
// views. Both clocks are the core clock in this design, so a read and a write
// of one word on the same edge are detected at the read clock and give X.
//
// Faults for the memory test bench:
//   +mbist_fault=TEXT        every instance whose path (%m) contains TEXT is faulty
//   +mbist_fault_kind=KIND   stuck (default) or bridge
//   +mbist_fault_addr=N      faulty word, default 0
//   +mbist_fault_bit=N       faulty bit, default 0
//   +mbist_fault_value=V     value read from a stuck bit, default 1
// A bridge joins bits N and N+1 of the faulty word as a wired AND: a write
// stores the AND of the two written bits in both. Only a background in
// which neighbouring bits differ, such as a checkerboard, finds it.
// Example: +mbist_fault=u_engine_b.g_state[1] makes exactly that macro fail,
// and +mbist_fault=u_macro every macro of the block.

module fakeregfile_64x64 (
  output reg  [63:0] rdata_out,
  input  wire [5:0]  raddr_in,
  input  wire        ren_in,
  input  wire [63:0] wdata_in,
  input  wire [5:0]  waddr_in,
  input  wire        wen_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        wclk
);

  localparam integer WIDTH = 64;
  localparam integer DEPTH = 64;
  localparam integer TEXT  = 1024;

  reg [WIDTH-1:0] mem [0:DEPTH-1];
  integer         i;

  // ---------------------------------------------------------------------------
  // Fault selection
  // ---------------------------------------------------------------------------
  reg [TEXT-1:0] fault_text;
  reg [TEXT-1:0] path_text;
  reg            fault_on;
  integer        fault_addr;
  integer        fault_bit;
  integer        fault_value;
  reg [63:0]     fault_kind;
  reg            stuck_on;
  reg            bridge_on;

  function integer text_length(input [TEXT-1:0] text);
    integer n;
    begin
      text_length = 0;
      for (n = 0; n < TEXT / 8; n = n + 1)
        if (text[8*n +: 8] != 8'd0)
          text_length = n + 1;
    end
  endfunction

  // Both strings are right-aligned, so byte 0 is the last character.
  function contains(input [TEXT-1:0] text, input [TEXT-1:0] part);
    integer text_len;
    integer part_len;
    integer offset;
    integer n;
    reg     same;
    begin
      contains = 1'b0;
      text_len = text_length(text);
      part_len = text_length(part);
      if (part_len > 0) begin
        for (offset = 0; offset + part_len <= text_len; offset = offset + 1) begin
          same = 1'b1;
          for (n = 0; n < part_len; n = n + 1)
            if (text[8*(offset+n) +: 8] != part[8*n +: 8])
              same = 1'b0;
          if (same)
            contains = 1'b1;
        end
      end
    end
  endfunction

  initial begin
    fault_text = {TEXT{1'b0}};
    path_text  = {TEXT{1'b0}};
    $sformat(path_text, "%m");
    fault_on = $value$plusargs("mbist_fault=%s", fault_text) && contains(path_text, fault_text);
    if (!$value$plusargs("mbist_fault_addr=%d", fault_addr))
      fault_addr = 0;
    if (!$value$plusargs("mbist_fault_bit=%d", fault_bit))
      fault_bit = 0;
    if (!$value$plusargs("mbist_fault_value=%d", fault_value))
      fault_value = 1;
    if (!$value$plusargs("mbist_fault_kind=%s", fault_kind))
      fault_kind = "stuck";
    stuck_on  = fault_on && fault_kind == "stuck";
    bridge_on = fault_on && fault_kind == "bridge";

    // A fault that could never act is an error, not a pass.
    if (fault_on && !stuck_on && !bridge_on)
      $fatal(1, "%m: unknown fault kind %0s", fault_kind);
    if (fault_on && (fault_addr < 0 || fault_addr >= DEPTH ||
                     fault_bit < 0 || fault_bit + bridge_on >= WIDTH))
      $fatal(1, "%m: fault on word %0d bit %0d lies outside the macro", fault_addr, fault_bit);
    if (stuck_on)
      $display("%m: stuck-at-%0d on word %0d bit %0d", fault_value, fault_addr, fault_bit);
    if (bridge_on)
      $display("%m: wired-AND bridge on word %0d bits %0d and %0d", fault_addr, fault_bit, fault_bit + 1);
  end

  // Read value with the stuck bit applied
  wire             fault_hit;
  wire [WIDTH-1:0] fault_mask;
  wire [WIDTH-1:0] word;

  assign fault_hit  = stuck_on && fault_addr == {26'd0, raddr_in};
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
