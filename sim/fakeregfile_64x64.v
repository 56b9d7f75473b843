// =============================================================================
// fakeregfile_64x64.v          Simulation model of the 64x64 register file
// =============================================================================
//
// Simulation only. Pins, names and directions follow the kit's LEF and Liberty
// views. Both clocks are the core clock in this design, so a read and a write
// of one word on the same edge are detected at the read clock and give X.
//
// Stuck-at fault for the memory test bench:
//   +mbist_fault=TEXT        every instance whose path (%m) contains TEXT is faulty
//   +mbist_fault_addr=N      faulty word, default 0
//   +mbist_fault_bit=N       faulty bit, default 0
//   +mbist_fault_value=V     value read from that bit, default 1
// Example: +mbist_fault=u_engine_b.g_state[1] makes exactly that macro fail.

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
    if (fault_on)
      $display("%m: stuck-at-%0d on word %0d bit %0d", fault_value, fault_addr, fault_bit);
  end

  // Read value with the stuck bit applied
  wire             fault_hit;
  wire [WIDTH-1:0] fault_mask;
  wire [WIDTH-1:0] word;

  assign fault_hit  = fault_on && fault_addr == {26'd0, raddr_in};
  assign fault_mask = fault_hit ? {{(WIDTH-1){1'b0}}, 1'b1} << fault_bit : {WIDTH{1'b0}};
  assign word       = fault_value[0] ? (mem[raddr_in] | fault_mask) : (mem[raddr_in] & ~fault_mask);

  // ---------------------------------------------------------------------------
  // Write port
  // ---------------------------------------------------------------------------
  always @(posedge wclk) begin
    if (wen_in !== 1'b0 && (wen_in !== 1'b1 || ^waddr_in === 1'bx)) begin
      for (i = 0; i < DEPTH; i = i + 1)
        mem[i] <= {WIDTH{1'bx}};
    end else if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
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
