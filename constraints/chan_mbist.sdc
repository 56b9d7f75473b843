# =============================================================================
# chan_mbist.sdc          Memory BIST mode constraints of chan
# =============================================================================

set ::chan_mode mbist
source constraints/clocks.sdc

# BIST runs at speed without scan or test bypass
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Collar select held at BIST, because the BIST controller only changes it
# between runs and the collar muxes then carry the test paths alone
set_case_analysis 1 [get_pins -of_objects [get_nets u_mbist.bist_select_q] -filter "direction == output"]

source constraints/ports.sdc
source constraints/samples.sdc
source constraints/bins.sdc
source constraints/ring.sdc
source constraints/test.sdc
source constraints/crossings.sdc
source constraints/derates.sdc
