# =============================================================================
# bins.sdc          Bin output interface
# =============================================================================

set bin_ports [get_ports {bin_re[*] bin_im[*] bin_chan[*] bin_valid}]
set core_edge [at_mean_arrival core_clk]

set_load 10 $bin_ports

if {$::chan_mode eq "shift"} {
  set_output_delay {*}$core_edge -max 4000 $bin_ports
} else {
  set_output_delay {*}$core_edge -max 470 $bin_ports
}
set_output_delay {*}$core_edge -min 0 $bin_ports
