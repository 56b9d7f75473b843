// =============================================================================
// chan_ram_sp_256x64.sv          256x64 single-port RAM with test collar
// =============================================================================

module chan_ram_sp_256x64
  import chan_pkg::*;
(
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  bist_bus_t   bist_bus,
  output logic        fail
);

  logic        mem_enable;
  logic [7:0]  mem_addr;
  logic        mem_write;
  logic [63:0] mem_write_data;

  // One address port, so the collar's write address is left open
  /* verilator lint_off PINCONNECTEMPTY */
  chan_bist_collar #(
    .WIDTH           (64),
    .DEPTH           (256),
    .SINGLE_PORT     (1'b1)
  ) u_collar (
    .clk             (clk),
    .bist_bus        (bist_bus),
    .fail            (fail),
    .func_read       (ce),
    .func_read_addr  (addr),
    .func_write      (we),
    .func_write_addr (addr),
    .func_write_data (wdata),
    .mem_read        (mem_enable),
    .mem_read_addr   (mem_addr),
    .mem_write       (mem_write),
    .mem_write_addr  (),
    .mem_write_data  (mem_write_data),
    .mem_read_data   (rdata)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (mem_addr),
    .we_in   (mem_write),
    .wd_in   (mem_write_data),
    .clk     (clk),
    .ce_in   (mem_enable)
  );

endmodule
