// =============================================================================
// fakeregfile_32x46.v          Simulation model of the 32x46 register file
// =============================================================================
//
// Simulation only. Pins, names and directions follow the kit's LEF and Liberty
// views; the behaviour and the fault plusargs are in chan_sim_regfile and
// chan_sim_fault.

module fakeregfile_32x46 (
  output wire [45:0] rdata_out,
  input  wire [4:0]  raddr_in,
  input  wire        ren_in,
  input  wire [45:0] wdata_in,
  input  wire [4:0]  waddr_in,
  input  wire        wen_in,
  input  wire [45:0] wmask_in,
  input  wire        rclk,
  input  wire        wclk
);

  chan_sim_regfile #(
    .WIDTH     (46),
    .DEPTH     (32),
    .ABITS     (5)
  ) u_model (
    .rdata_out (rdata_out),
    .raddr_in  (raddr_in),
    .ren_in    (ren_in),
    .wdata_in  (wdata_in),
    .waddr_in  (waddr_in),
    .wen_in    (wen_in),
    .wmask_in  (wmask_in),
    .rclk      (rclk),
    .wclk      (wclk)
  );

endmodule
