# =============================================================================
# chan_shift.sdc          Scan shift mode constraints of chan
# =============================================================================

set ::chan_mode shift
source constraints/clocks.sdc

# Scan shift with the resets driven from their pins; the collar select is
# left free because it does not steer the chains
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/ports.sdc
source constraints/samples.sdc
source constraints/bins.sdc
source constraints/ring.sdc
source constraints/test.sdc
source constraints/crossings.sdc
source constraints/derates.sdc
