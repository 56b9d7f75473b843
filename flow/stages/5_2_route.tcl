# =============================================================================
# 5_2_route.tcl          Detailed routing on M1 to M7
# =============================================================================

source flow/chan/setup.tcl
source flow/lib/chan_flow.tcl
file mkdir $report_dir
set_thread_count $num_threads
chan_load_db $build_dir/5_1_grt.odb
chan_set_rc

if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global routes"
}

# Signals stay on M2 to M7 as set by chan_set_rc; M1 serves pin access.
detailed_route \
  -output_drc $report_dir/5_2_route_drc.rpt \
  -drc_report_iter_step 1 \
  -verbose 1

check_antennas -report_file $report_dir/5_2_antennas.txt

if {![design_is_routed]} {
  error "nets are left unrouted"
}

write_db $build_dir/5_2_route.odb
