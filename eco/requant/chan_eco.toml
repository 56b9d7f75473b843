# =============================================================================
# chan_eco.toml          Sign-off of the symmetric-requantization ECO
# =============================================================================

include = "signoff/chan.limits.toml"
design  = "$src/design.json"

# The patched source copy, release 1.1's build folder and the ECO's. The
# ECO's make rule points odb at the edited, unplaced database to prove it
# before placement.
[vars]
src  = "build/eco/src"
flow = "build/flow"
eco  = "build/eco/flow"
odb  = "build/eco/flow/6_final.odb"

[files]
synth = "build/eco/synth/1_synth.v"
odb   = "$odb"
gds   = "$eco/6_final.gds"

# -----------------------------------------------------------------------------
# Frozen start
# -----------------------------------------------------------------------------

# The placement keep leaves filler and decap cells out, so the 22 fill
# cells that the ECO removes from the windows of its new cells need no
# exception (listed, they fail as names that match no change). They are
# named in build/eco/flow/reports/eco_route.txt.
[frozen]
start  = "$flow/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the ECO adds 20 cells in fill windows and swaps the threshold flavour of cells on the stage-4 path"

# -----------------------------------------------------------------------------
# ECO targets
# -----------------------------------------------------------------------------

# The 20 cells of the edit, and no buffer or repair cell
[[goal]]
figure = "cells_added"
max    = 20

# No logic cell of release 1.1 is removed.
[[goal]]
figure = "cells_removed"
max    = 0

# Legalization moves only the new cells, every other instance is locked.
[[goal]]
figure = "cells_moved"
max    = 0

# Threshold swaps on the stage-4 path only, which is about 20 cells deep
[[goal]]
figure = "cells_resized"
max    = 20

# The 54 nets on the new cells and the neighbours that the router takes up
# beside them, against some 53,000 nets in all
[[goal]]
figure = "nets_rerouted"
max    = 100

# -----------------------------------------------------------------------------
# Recovery targets of release 1.3 (the project's own, not the locked limits)
# -----------------------------------------------------------------------------

# Standard-cell area of the database: release 1.2 had 8,233.2 um2, of which
# some 470 um2 were hold cells and 500 um2 clock cells. Scan order by clock,
# the smaller clock buffers and the macros' clock point remove most of both.
[[goal]]
figure = "cell_area_um2"
max    = 8000

# Setup at SS in every mode no worse than release 1.2's +26.0 ps, so that
# the recovery costs no timing margin.
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.026
[[goal]]
figure = "setup_slack_mbist_SS_ns"
min    = 0.026
[[goal]]
figure = "setup_slack_shift_SS_ns"
min    = 0.026

# The flow's 10 ps hold margin held on routed parasitics at FF in every
# mode, for flat timing at the chip level.
[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.010
[[goal]]
figure = "hold_slack_mbist_FF_ns"
min    = 0.010
[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.010

# Logic and clock power at TT on the workload run (sign-off's power check):
# release 1.2 had 8.74 + 11.43 + 7.49 = 27.65 mW. The macros' figure is the
# kit's Liberty plus the specified powers and is left out.
[[goal]]
figure = "logic_clock_power_mw"
value  = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max    = 25.0

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/chan_func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/chan_mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/chan_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The kit's register-file models have other ports, and its RAM model merges
# writes, so the project's own models stand in.
[[macro]]
name  = "fakeregfile_32x46"
model = ["sim/chan_sim_fault.v", "sim/chan_sim_regfile.v", "sim/fakeregfile_32x46.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/chan_sim_fault.v", "sim/chan_sim_regfile.v", "sim/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/chan_sim_fault.v", "sim/fakeram_256x64.v"]

# -----------------------------------------------------------------------------
# Test logic added in the layout flow
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch (DLLx1) where a scan chain passes from the core_clk tree to the ring_clk tree"

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.req_q", "u_regs.ack_q", "u_mbist.core_ready_q"]
reason = "register request, acknowledge and core-ready flag, each through a chan_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.addr_q", "u_ring.wdata_q", "u_ring.write_q", "u_regs.rdata_q", "u_regs.error_q"]
reason = "held stable while the request or acknowledge that qualifies them is high"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func", "mbist"]
reason = "asynchronous at the pins, synchronized by u_core_reset and u_ring_reset"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that scan controls the resets"
