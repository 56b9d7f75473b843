// =============================================================================
// chan_output.sv          Bin output registers
// =============================================================================

module chan_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        fft_valid,
  input  logic [11:0] fft_re,
  input  logic [11:0] fft_im,
  input  logic [11:0] fft_chan,
  output logic [11:0] bin_re,
  output logic [11:0] bin_im,
  output logic [11:0] bin_chan,
  output logic        bin_valid
);

  logic reset_q;
  logic restart_q;

  always_ff @(posedge clk) begin
    reset_q   <= !rst_n;
    restart_q <= !rst_n || restart;
  end

  // Bin present
  always_ff @(posedge clk) begin
    if (restart_q) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= fft_valid;
    end
  end

  // Bin fields, held while no bin is present and through BIST
  always_ff @(posedge clk) begin
    if (reset_q) begin
      bin_re   <= '0;
      bin_im   <= '0;
      bin_chan <= '0;
    end else if (fft_valid && !restart_q) begin
      bin_re   <= fft_re;
      bin_im   <= fft_im;
      bin_chan <= fft_chan;
    end
  end

endmodule
