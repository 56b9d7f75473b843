// =============================================================================
// fakeregfile_64x64.v          Simulation model of the 64x64 register file
// =============================================================================
//
// Simulation only. Pins, names and directions follow the kit's LEF and Liberty
// views; the behaviour and the fault plusargs are in chan_sim_regfile and
// chan_sim_fault.

module fakeregfile_64x64 (
  output wire [63:0] rdata_out,
  input  wire [5:0]  raddr_in,
  input  wire        ren_in,
  input  wire [63:0] wdata_in,
  input  wire [5:0]  waddr_in,
  input  wire        wen_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        wclk
);

  chan_sim_regfile #(
    .WIDTH     (64),
    .DEPTH     (64),
    .ABITS     (6)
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
