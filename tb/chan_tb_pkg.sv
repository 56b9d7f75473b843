// =============================================================================
// chan_tb_pkg.sv          Testbench types and ring constants
// =============================================================================

package chan_tb_pkg;

  // Ring packet layout
  localparam int PAD    = 12;
  localparam int LENGTH = PAD + 6;
  localparam int RDATA  = PAD + 4;
  localparam int STAT   = PAD + 5;

  localparam realtime RING_PERIOD = 8.0;

  typedef struct {
    logic [7:0] hop;
    logic [7:0] command;
    logic [7:0] address;
    logic [7:0] wdata;
    logic [7:0] pad_seed;
  } request_t;

  function automatic request_t request(input logic [7:0] hop, input logic [7:0] command,
                                       input logic [7:0] address, input logic [7:0] wdata);
    request_t r;
    r.hop      = hop;
    r.command  = command;
    r.address  = address;
    r.wdata    = wdata;
    r.pad_seed = 8'h00;
    return r;
  endfunction

  // A run of valid bytes seen on ring_out
  typedef struct {
    int         start;
    int         length;
    logic [7:0] data [64];
  } run_t;

endpackage
