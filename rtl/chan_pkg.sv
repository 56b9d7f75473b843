// =============================================================================
// chan_pkg.sv          Shared sizes and types
// =============================================================================

package chan_pkg;

  import chan_sched_pkg::*;

  // ---------------------------------------------------------------------------
  // State layout
  // ---------------------------------------------------------------------------
  localparam int ODD_SAMPLES   = (TAPS - 1) / 2;
  localparam int EVEN_SAMPLES  = (TAPS - 3) / 4;
  localparam int STATE_SAMPLES = ODD_SAMPLES + EVEN_SAMPLES;
  localparam int STATE_BITS    = 20 * STATE_SAMPLES;

  localparam int A_WIDTH  = 46;
  localparam int B_WIDTH  = 64;
  localparam int A_MACROS = (STATE_BITS + A_WIDTH - 1) / A_WIDTH;
  localparam int B_MACROS = (STATE_BITS + B_WIDTH - 1) / B_WIDTH;

  localparam int CORNER_MACROS = 8;
  localparam int NUM_MACROS    = A_MACROS + B_MACROS + CORNER_MACROS + 1;
  localparam int FAIL_BITS     = 22;

  // Macro numbering for the pass/fail bits
  localparam int FAIL_BASE_A      = 0;
  localparam int FAIL_BASE_B      = A_MACROS;
  localparam int FAIL_BASE_CORNER = A_MACROS + B_MACROS;
  localparam int FAIL_FFT         = A_MACROS + B_MACROS + CORNER_MACROS;

  // ---------------------------------------------------------------------------
  // Visit tag, carried through an engine with its result
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic       window_first;  // first level-4 visit of a window
    logic       upper;         // level 3 on engine A, level 4 on engine B
    logic [1:0] stream;
    logic [2:0] path;          // path of the visited branch, LSB-aligned
    logic [6:0] index;         // level-4 sample index within two frames
  } visit_tag_t;

  // ---------------------------------------------------------------------------
  // March bus from the BIST controller to every collar
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic       select;        // collar muxes on BIST inputs
    logic       hold;          // every macro enable held low
    logic       clear_fail;    // clear the sticky fail bits
    logic       write;
    logic       read;
    logic       value;         // March data value, 0 or 1
    logic       checkerboard;  // checkerboard background
    logic [7:0] addr;
  } bist_bus_t;

endpackage
