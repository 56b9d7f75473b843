# =============================================================================
# chan_mbist.sdc          Memory BIST mode constraints of chan
# =============================================================================

set ::chan_mode mbist
source constraints/clocks.sdc

# BIST runs at speed without scan or test bypass
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Collar select held at BIST, because the BIST controller only changes it
# between runs and the collar muxes then carry the test paths alone. The
# register's QN holds the inverted select (DFFHQN and SDFH store !D), as the
# floorplan stage checks, so QN is held at 0 for a select of 1.
set_case_analysis 0 [get_pins {u_mbist.bist_select_q*/QN}]

source constraints/ports.sdc
source constraints/samples.sdc
source constraints/bins.sdc
source constraints/ring.sdc
source constraints/test.sdc
source constraints/crossings.sdc
source constraints/derates.sdc
