// =============================================================================
// chan_ram_1r1w_32x46.sv          32x46 register file with test collar
// =============================================================================

module chan_ram_1r1w_32x46
  import chan_pkg::*;
(
  input  logic        clk,
  input  logic        ren,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata,
  input  logic        wen,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata,
  input  bist_bus_t   bist_bus,
  output logic        fail
);

  logic        mem_read;
  logic [4:0]  mem_read_addr;
  logic        mem_write;
  logic [4:0]  mem_write_addr;
  logic [45:0] mem_write_data;

  chan_bist_collar #(
    .WIDTH           (46),
    .DEPTH           (32),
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

  fakeregfile_32x46 u_macro (
    .rdata_out (rdata),
    .raddr_in  (mem_read_addr),
    .ren_in    (mem_read),
    .wdata_in  (mem_write_data),
    .waddr_in  (mem_write_addr),
    .wen_in    (mem_write),
    .wmask_in  ({46{1'b1}}),
    .rclk      (clk),
    .wclk      (clk)
  );

endmodule
