# =============================================================================
# chan_flow.sdc          Constraints for the flow's own repair
# =============================================================================

# Functional clocks with scan_en, test_mode and the collar select left free,
# so that repair sees the functional, BIST and scan shift paths at once and
# hold repair covers the chains.
set ::chan_mode flow
source constraints/clocks.sdc
source constraints/ports.sdc
source constraints/samples.sdc
source constraints/bins.sdc
source constraints/ring.sdc
source constraints/test.sdc
source constraints/crossings.sdc
source constraints/derates.sdc

# scan_en is static in func and mbist and settles over a 10 ns shift cycle,
# so its fanout tree to every SE pin gets ten core periods here instead of
# steering placement and repair at speed
set_multicycle_path -setup 10 -from [get_ports scan_en]
# Hold stays at the launch edge for the relaxed scan_en paths
set_multicycle_path -hold 9 -from [get_ports scan_en]

# scan_en's input delay counts from core_clk, so into the ring flops it is a
# crossing, and the crossing bound outranks the multicycle above. A bound
# from the port itself outranks that one and gives the same ten periods.
set_max_delay [expr {10 * 941}] -from [get_ports scan_en] -to [get_clocks ring_clk]

# In shift the reset pins come from the tester and are hold checked against
# the tree (chan_shift.sdc), so the flow gives them the same minimum input
# delay and hold repair pads those paths too.
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports ring_rst_n]
