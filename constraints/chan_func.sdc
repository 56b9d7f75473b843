# =============================================================================
# chan_func.sdc          Functional mode constraints of chan
# =============================================================================

set ::chan_mode func
source constraints/clocks.sdc

# Functional operation: no scan, no test bypass
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Collar select held functional, because the BIST controller only changes it
# between runs and the collar muxes then carry the mission paths alone. The
# register's QN holds the inverted select (DFFHQN and SDFH store !D), as the
# floorplan stage checks, so QN is held at 1 for a select of 0.
set_case_analysis 1 [get_pins {u_mbist.bist_select_q*/QN}]

source constraints/ports.sdc
source constraints/samples.sdc
source constraints/bins.sdc
source constraints/ring.sdc
source constraints/test.sdc
source constraints/crossings.sdc
source constraints/derates.sdc
