# =============================================================================
# ring.sdc          Register ring interface
# =============================================================================

set ring_inputs  [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set ring_edge    [at_mean_arrival ring_clk]

set_load 10 $ring_outputs

# 45% of the ring period each way, or 40% of the shift period
if {$::chan_mode eq "shift"} {
  set ring_budget 4000
} else {
  set ring_budget 3600
}

set_input_delay  {*}$ring_edge -max $ring_budget $ring_inputs
set_input_delay  {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max $ring_budget $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs
