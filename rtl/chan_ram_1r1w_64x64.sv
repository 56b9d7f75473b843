// =============================================================================
// chan_ram_1r1w_64x64.sv          64x64 register file with test collar
// =============================================================================

module chan_ram_1r1w_64x64
  import chan_pkg::*;
(
  input  logic        clk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  bist_bus_t   bist_bus,
  output logic        fail
);

  logic        mem_read;
  logic [5:0]  mem_read_addr;
  logic        mem_write;
  logic [5:0]  mem_write_addr;
  logic [63:0] mem_write_data;

  chan_bist_collar #(
    .WIDTH           (64),
    .DEPTH           (64),
    .SINGLE_PORT     (1'b0)
  ) u_collar (
    .clk             (clk),
    .bist_bus        (bist_bus),
    .fail            (fail),
    .func_read       (ren),
    .func_read_addr  (raddr),
    .func_write      (wen),
    .func_write_addr (waddr),
    .func_write_data (wdata),
    .mem_read        (mem_read),
    .mem_read_addr   (mem_read_addr),
    .mem_write       (mem_write),
    .mem_write_addr  (mem_write_addr),
    .mem_write_data  (mem_write_data),
    .mem_read_data   (rdata)
  );

  fakeregfile_64x64 u_macro (
    .rdata_out (rdata),
    .raddr_in  (mem_read_addr),
    .ren_in    (mem_read),
    .wdata_in  (mem_write_data),
    .waddr_in  (mem_write_addr),
    .wen_in    (mem_write),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .wclk      (clk)
  );

endmodule
