# =============================================================================
# chan.limits.toml          Livingstonite-CHAN sign-off limits
# =============================================================================

kind  = "block"
kit   = "asap7"

# Synthesis may hold 1.5 times this (buffers and ties aside), about twice
# the 50,000 cells planned as placed.
cells = 66000

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------

[limits]
ir_drop_pct = 2.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Static IR drop is judged with these macro powers (estimates).
[power.macro_mw]
fakeram_256x64    = 2.0
fakeregfile_32x46 = 1.2
fakeregfile_64x64 = 1.2

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func", "mbist"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func", "mbist"]
period_ns      = 8.0
uncertainty_ns = [0.008, 0.028]

# Scan shift drives both clock pins from the tester.
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Samples from the adjacent digitizer interface
[[timing.port]]
name     = "smp_*"
modes    = ["func", "mbist"]
input_ns = [0.0, 0.360]

# Bins to the packet network
[[timing.port]]
name      = "bin_*"
modes     = ["func", "mbist"]
output_ns = [0.0, 0.470]
load_ff   = 10

# Register ring, 45% of the 8 ns ring period each way
[[timing.port]]
name     = "ring_in_*"
modes    = ["func", "mbist"]
input_ns = [0.0, 3.6]

[[timing.port]]
name      = "ring_out_*"
modes     = ["func", "mbist"]
output_ns = [0.0, 3.6]
load_ff   = 10

# Scan ports at speed in func and mbist
[[timing.port]]
name       = "scan_*"
modes      = ["func", "mbist"]
input_pct  = [0, 40]
output_pct = [0, 40]
load_ff    = 10

# Every port during scan shift, 40% of the shift period each way
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
load_ff   = 10

# Drivers and loads of every port
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

# Sustained workload: bins out per core clock cycle
[[goal]]
figure = "bench_bins_per_cycle"
min    = 0.999

# Power-on memory test: cycles from BIST start to done on every macro
[[goal]]
figure = "bench_mbist_cycles"
max    = 12000

# Outline fixed at RTL freeze: 45,106 cells (6,406 um2) and 18 macros
# (7,167 um2) at the 54% starting utilization of the L core, rounded up to
# whole rail pairs. The figure is the die's bounding box, W x H with W = 2H;
# the margin above 30,051 um2 covers grid snapping only, not another row pair.
[[goal]]
figure = "die_area_um2"
max    = 30060
