# =============================================================================
# test.sdc          Scan, test and reset pins
# =============================================================================

set scan_inputs  [get_ports {scan_in[*] scan_en}]
set scan_outputs [get_ports {scan_out[*]}]
set core_edge    [at_mean_arrival core_clk]
set ring_edge    [at_mean_arrival ring_clk]

set_load 10 $scan_outputs

# Scan pins get 40% of the period at speed and of the shift period. The
# chain ends count from the core clock, whose chains are the most.
if {$::chan_mode eq "shift"} {
  set scan_budget 4000
} else {
  set scan_budget [expr {0.40 * 941}]
}

set_input_delay  {*}$core_edge -max $scan_budget $scan_inputs
set_input_delay  {*}$core_edge -min 0 $scan_inputs
set_output_delay {*}$core_edge -max $scan_budget $scan_outputs
set_output_delay {*}$core_edge -min 0 $scan_outputs

# In shift the resets and test mode come from the tester like any other pin.
# At speed the resets are asynchronous and bounded in crossings.sdc.
if {$::chan_mode eq "shift"} {
  set_input_delay {*}$core_edge -max 4000 [get_ports {core_rst_n test_mode}]
  set_input_delay {*}$core_edge -min 0 [get_ports {core_rst_n test_mode}]
  set_input_delay {*}$ring_edge -max 4000 [get_ports ring_rst_n]
  set_input_delay {*}$ring_edge -min 0 [get_ports ring_rst_n]
}
