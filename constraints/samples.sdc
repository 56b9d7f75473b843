# =============================================================================
# samples.sdc          Sample input interface
# =============================================================================

set sample_ports [get_ports {smp_data[*] smp_tag[*] smp_valid}]
set core_edge    [at_mean_arrival core_clk]

if {$::chan_mode eq "shift"} {
  set_input_delay {*}$core_edge -max 4000 $sample_ports
} else {
  set_input_delay {*}$core_edge -max 360 $sample_ports
}
set_input_delay {*}$core_edge -min 0 $sample_ports
