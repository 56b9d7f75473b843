// =============================================================================
// chan_sim_fault.v          Fault selection of the macro models
// =============================================================================
//
// Simulation only. Each macro model has one instance; its path (%m) names the
// macro, so a fault is selected by a part of the macro's instance path.
//
// Faults for the memory test bench:
//   +mbist_fault=TEXT        every instance whose path (%m) contains TEXT is faulty
//   +mbist_fault_kind=KIND   stuck (default) or bridge
//   +mbist_fault_addr=N      faulty word, default 0
//   +mbist_fault_bit=N       faulty bit, default 0
//   +mbist_fault_value=V     value read from a stuck bit, default 1
//   +mbist_fault_odd=TEXT    instances whose path contains TEXT take the fault
//                            on word +mbist_fault_addr_odd=N instead
// A bridge joins bits N and N+1 of the faulty word as a wired AND: a write
// stores the AND of the two written bits in both. Only a background in
// which neighbouring bits differ, such as a checkerboard, finds it.
// Example: +mbist_fault=u_engine_a.g_state[2] makes exactly that macro fail,
// and +mbist_fault=u_macro every macro of the block.

module chan_sim_fault #(
  parameter integer WIDTH = 64,
  parameter integer DEPTH = 256
) (
  output reg         stuck_on,
  output reg         bridge_on,
  output integer     fault_addr,
  output integer     fault_bit,
  output integer     fault_value
);

  localparam integer TEXT = 1024;

  reg [TEXT-1:0] fault_text;
  reg [TEXT-1:0] path_text;
  reg            fault_on;
  reg [63:0]     fault_kind;
  reg [TEXT-1:0] odd_text;
  integer        odd_addr;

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

    // A second word lets one run place the fault on words of both parities.
    odd_text = {TEXT{1'b0}};
    if ($value$plusargs("mbist_fault_odd=%s", odd_text) && contains(path_text, odd_text)) begin
      if (!$value$plusargs("mbist_fault_addr_odd=%d", odd_addr))
        $fatal(1, "%m: +mbist_fault_odd without +mbist_fault_addr_odd");
      fault_addr = odd_addr;
    end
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

endmodule
