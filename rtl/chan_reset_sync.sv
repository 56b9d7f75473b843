// =============================================================================
// chan_reset_sync.sv          Reset synchronizer with test bypass
// =============================================================================

module chan_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic reset_meta_q;
  logic reset_sync_q;

  // The kit's scan flops have no asynchronous pins, so the reset is sampled
  // like any other input and both assertion and release are synchronous.
  always_ff @(posedge clk) begin
    reset_meta_q <= rst_in_n;
    reset_sync_q <= reset_meta_q;
  end

  // Scan test drives the reset straight from the pin
  assign rst_out_n = test_mode ? rst_in_n : reset_sync_q;

endmodule
