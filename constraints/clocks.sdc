# =============================================================================
# clocks.sdc          Core and ring clocks for every mode
# =============================================================================

# In shift both clock pins are driven by the tester at 100 MHz in phase.
if {$::chan_mode eq "shift"} {
  set core_period 10000
  set ring_period 10000
} else {
  set core_period 941
  set ring_period 8000
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
