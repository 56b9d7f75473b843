// =============================================================================
// chan_bist_collar.sv          March test collar on the macro pins
// =============================================================================

module chan_bist_collar
  import chan_pkg::*;
#(
  parameter int WIDTH       = 64,
  parameter int DEPTH       = 64,
  parameter bit SINGLE_PORT = 1'b0,
  localparam int ADDR_BITS  = $clog2(DEPTH)
) (
  input  logic                 clk,
  input  bist_bus_t            bist_bus,
  output logic                 fail,
  input  logic                 func_read,
  input  logic [ADDR_BITS-1:0] func_read_addr,
  input  logic                 func_write,
  input  logic [ADDR_BITS-1:0] func_write_addr,
  input  logic [WIDTH-1:0]     func_write_data,
  output logic                 mem_read,
  output logic [ADDR_BITS-1:0] mem_read_addr,
  output logic                 mem_write,
  output logic [ADDR_BITS-1:0] mem_write_addr,
  output logic [WIDTH-1:0]     mem_write_data,
  input  logic [WIDTH-1:0]     mem_read_data
);

  // The controller holds clear_fail high through the core reset, so it also
  // serves as this collar's reset.
  logic reset;

  assign reset = bist_bus.clear_fail;

  // ---------------------------------------------------------------------------
  // Local march operation
  // ---------------------------------------------------------------------------
  // Addresses at or above the macro's depth would alias onto low words, so
  // they neither write nor compare.
  logic in_range;
  logic even_bit;
  logic odd_bit;

  assign in_range = int'(bist_bus.addr) < DEPTH;
  assign even_bit = bist_bus.value ^ (bist_bus.checkerboard & ~bist_bus.addr[0]);
  assign odd_bit  = bist_bus.value ^ (bist_bus.checkerboard & bist_bus.addr[0]);

  logic                 op_read_q;
  logic                 op_write_q;
  logic [ADDR_BITS-1:0] op_addr_q;
  logic                 op_even_q;
  logic                 op_odd_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      op_read_q  <= 1'b0;
      op_write_q <= 1'b0;
      op_addr_q  <= '0;
      op_even_q  <= 1'b0;
      op_odd_q   <= 1'b0;
    end else begin
      op_read_q  <= bist_bus.read & in_range;
      op_write_q <= bist_bus.write & in_range;
      op_addr_q  <= bist_bus.addr[ADDR_BITS-1:0];
      op_even_q  <= even_bit;
      op_odd_q   <= odd_bit;
    end
  end

  // ---------------------------------------------------------------------------
  // Pin multiplexers
  // ---------------------------------------------------------------------------
  // A single-port macro takes its chip enable on the read lines and its write
  // enable on the write lines, so a march write raises both.
  logic bist_read;

  assign bist_read = SINGLE_PORT ? (op_read_q | op_write_q) : op_read_q;

  assign mem_read       = ~bist_bus.hold & (bist_bus.select ? bist_read : func_read);
  assign mem_write      = ~bist_bus.hold & (bist_bus.select ? op_write_q : func_write);
  assign mem_read_addr  = bist_bus.select ? op_addr_q : func_read_addr;
  assign mem_write_addr = bist_bus.select ? op_addr_q : func_write_addr;
  assign mem_write_data = bist_bus.select ? {WIDTH/2{op_odd_q, op_even_q}} : func_write_data;

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------
  logic             check_issue;
  logic             check_arrive_q;
  logic             check_compare_q;
  logic             arrive_even_q;
  logic             arrive_odd_q;
  logic             compare_even_q;
  logic             compare_odd_q;
  logic [WIDTH-1:0] read_data_q;
  logic             mismatch;
  logic             fail_q;

  assign check_issue = bist_bus.select & ~bist_bus.hold & op_read_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      check_arrive_q  <= 1'b0;
      check_compare_q <= 1'b0;
      arrive_even_q   <= 1'b0;
      arrive_odd_q    <= 1'b0;
      compare_even_q  <= 1'b0;
      compare_odd_q   <= 1'b0;
    end else begin
      check_arrive_q  <= check_issue;
      check_compare_q <= check_arrive_q;
      arrive_even_q   <= op_even_q;
      arrive_odd_q    <= op_odd_q;
      compare_even_q  <= arrive_even_q;
      compare_odd_q   <= arrive_odd_q;
    end
  end

  // Read data is captured only for march reads, to keep it quiet in function
  always_ff @(posedge clk) begin
    if (reset || !check_arrive_q) begin
      read_data_q <= '0;
    end else begin
      read_data_q <= mem_read_data;
    end
  end

  assign mismatch = check_compare_q & (|(read_data_q ^ {WIDTH/2{compare_odd_q, compare_even_q}}));

  always_ff @(posedge clk) begin
    if (reset) begin
      fail_q <= 1'b0;
    end else begin
      fail_q <= fail_q | mismatch;
    end
  end

  assign fail = fail_q;

endmodule
