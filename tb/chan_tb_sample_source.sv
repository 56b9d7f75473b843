// =============================================================================
// chan_tb_sample_source.sv          Sample stream with gaps and wrong tags
// =============================================================================

module chan_tb_sample_source (
  input  logic        core_clk,
  output logic [19:0] smp_data,
  output logic [1:0]  smp_tag,
  output logic        smp_valid
);

  localparam int DEPTH = 32768;

  logic [19:0] samples [DEPTH];
  int          length;

  // Inserted before a tick: idle cycles, then wrong-tag samples
  int gap_before   [int];
  int wrong_before [int];

  int  errors;
  int  cycle;
  int  last_cycle;
  int  played;
  bit  stop;
  bit  busy;

  initial begin
    smp_data   = '0;
    smp_tag    = '0;
    smp_valid  = 1'b0;
    errors     = 0;
    cycle      = 0;
    last_cycle = 0;
    played     = 0;
    stop       = 0;
    busy       = 0;
    length     = 0;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  task automatic load(input string file, input int ticks);
    $readmemh(file, samples, 0, ticks - 1);
    length = ticks;
  endtask

  task automatic drive(input logic [19:0] data, input logic [1:0] tag);
    smp_data  = data;
    smp_tag   = tag;
    smp_valid = 1'b1;
    @(negedge core_clk);
  endtask

  task automatic hold_idle(input int cycles);
    smp_valid = 1'b0;
    repeat (cycles) @(negedge core_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Play ticks first..last of the loaded sequence
  // ---------------------------------------------------------------------------
  // Tick t carries tag t mod 4. An inserted wrong-tag sample takes the tags
  // that follow, as a sample lost upstream would leave them.
  task automatic play(input int first, input int last);
    busy   = 1;
    played = first;
    @(negedge core_clk);
    for (int t = first; t <= last && !stop; t++) begin
      if (t >= length) begin
        errors++;
        $display("BENCH FAIL source: tick %0d beyond the %0d loaded", t, length);
        break;
      end
      if (gap_before.exists(t)) begin
        smp_valid = 1'b0;
        smp_data  = samples[(t * 7) % length];
        repeat (gap_before[t]) @(negedge core_clk);
      end
      if (wrong_before.exists(t))
        for (int i = 1; i <= wrong_before[t]; i++)
          drive(samples[(t * 13 + i) % length], 2'(t + i));
      drive(samples[t], 2'(t));
      last_cycle = cycle;
      played     = t + 1;
    end
    smp_valid = 1'b0;
    busy      = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Unrelated samples, every tag, for windows in which all must be refused
  // ---------------------------------------------------------------------------
  task automatic noise(input int cycles, input bit with_tag0);
    logic [1:0] tag;
    busy = 1;
    @(negedge core_clk);
    for (int i = 0; i < cycles && !stop; i++) begin
      tag = 2'(i);
      if (!with_tag0 && tag == 2'd0) tag = 2'd1 + 2'(i % 3);
      drive(20'($urandom), tag);
    end
    smp_valid = 1'b0;
    busy      = 0;
  endtask

  // Ends a play or noise running in the background.
  task automatic halt();
    stop = 1;
    wait (!busy);
    stop = 0;
  endtask

endmodule
