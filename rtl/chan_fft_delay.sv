// =============================================================================
// chan_fft_delay.sv          Flop delay line of an FFT stage
// =============================================================================

module chan_fft_delay #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 30
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] line_q [DEPTH];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < DEPTH; i++) begin
        line_q[i] <= '0;
      end
    end else begin
      line_q[0] <= data_in;
      for (int i = 1; i < DEPTH; i++) begin
        line_q[i] <= line_q[i-1];
      end
    end
  end

  assign data_out = line_q[DEPTH-1];

endmodule
