# =============================================================================
# 2_floorplan.tcl          Floorplan, macros, pins, taps and power grid
# =============================================================================

source flow/chan/setup.tcl
source flow/lib/chan_flow.tcl
file mkdir $report_dir
set_thread_count $num_threads

chan_read_lefs
chan_read_libs
read_verilog $build_dir/1_synth.v
link_design $design_name

source flow/chan/floorplan.tcl
source flow/chan/power.tcl

chan_check_macros
chan_check_supplies

write_db $build_dir/2_floorplan.odb
