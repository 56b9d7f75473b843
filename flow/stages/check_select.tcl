# =============================================================================
# check_select.tcl          Polarity of the collar select in the netlist
# =============================================================================

source flow/chan/setup.tcl
source flow/lib/chan_flow.tcl
chan_read_lefs
read_verilog $build_dir/1_synth.v
link_design $design_name
chan_check_select_polarity
