# =============================================================================
# 3_place.tcl          Timing-driven placement and electrical repair
# =============================================================================

source flow/chan/setup.tcl
source flow/lib/chan_flow.tcl
file mkdir $report_dir
set_thread_count $num_threads
chan_load_db $build_dir/2_scan.odb
chan_set_rc
chan_dont_use
chan_read_sdc_strict $flow_sdc

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

# Cells take 0.62 of the free rows locally, which leaves room beside the
# macro channels for the hold buffers that come after the clock tree.
set place_density 0.62

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
write_db $build_dir/3_1_global.odb

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# Tie cells go beside their loads.
repair_tie_fanout -separation 0.5 [lindex $tie_lo_cell 0]/[lindex $tie_lo_cell 1]
repair_tie_fanout -separation 0.5 [lindex $tie_hi_cell 0]/[lindex $tie_hi_cell 1]

# -----------------------------------------------------------------------------
# Detailed placement
# -----------------------------------------------------------------------------

set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair buffers and tie cells join the supplies here.
global_connect

write_db $build_dir/3_place.odb

estimate_parasitics -placement
chan_write_report 3_place_flow_timing.txt {
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -group_path_count 5 -format end
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
chan_write_report 3_place_cells.txt {
  report_cell_usage
}
