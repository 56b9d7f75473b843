# =============================================================================
# crossings.sdc          Bounds on the clock domain crossings
# =============================================================================

# Every crossing is held to one core period, with no clock latency, so that
# held data settle before the synchronized flag that qualifies them is seen.
# Hold is not checked across, because the synchronizers absorb any arrival.
# The clock bounds stay in shift, where the two trees differ by about 250 ps.
set crossing_bound 941

# Ring to core: request synchronized in u_regs, with address, write data and
# write flag held stable while the request is high
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Ring to core: hold is left to the synchronizer and the held qualifier
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Core to ring: acknowledge and core-ready flag synchronized in u_ring, with
# read data and status held stable while the acknowledge is high
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Core to ring: hold is left to the synchronizers and the held qualifier
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# In shift the resets bypass their synchronizers and are timed like any
# other tester input (test.sdc), so these bounds hold at speed only.
if {$::chan_mode ne "shift"} {
  # Core reset pin into its synchronizer, asynchronous to core_clk
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins u_core_reset.reset_meta_q*/D]
  if {$::chan_mode ne "flow"} {
    # Core reset pin: no hold check into the synchronizer's first stage.
    # The flow keeps the check, because in shift the pin is timed.
    set_false_path -hold -from [get_ports core_rst_n] -to [get_pins u_core_reset.reset_meta_q*/D]
  }

  # Ring reset pin into its synchronizer, asynchronous to ring_clk
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_pins u_ring_reset.reset_meta_q*/D]
  if {$::chan_mode ne "flow"} {
    # Ring reset pin: no hold check into the synchronizer's first stage.
    # The flow keeps the check, because in shift the pin is timed.
    set_false_path -hold -from [get_ports ring_rst_n] -to [get_pins u_ring_reset.reset_meta_q*/D]
  }
}
