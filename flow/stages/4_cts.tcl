# =============================================================================
# 4_cts.tcl          Clock trees, setup and hold repair
# =============================================================================

source flow/chan/setup.tcl
source flow/lib/chan_flow.tcl
source flow/stages/clock_latency.tcl
file mkdir $report_dir
set_thread_count $num_threads
chan_load_db $build_dir/3_chains.odb
chan_set_rc
chan_dont_use
chan_read_sdc_strict $flow_sdc

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

source flow/chan/clock.tcl

# -----------------------------------------------------------------------------
# Scan order by clock
# -----------------------------------------------------------------------------

# The chains are ordered again from the tree's leaf nets (scan_order.tcl),
# and the listing of the chains is written anew.
source flow/stages/scan_order.tcl
set scan_order_figures [scan_order::run 16 $report_dir/scan_chains.txt]

# Port budgets count from the mean arrival at the registers once the tree
# exists, so the constraints are read again.
set ::clock_tree_built 1
chan_read_sdc_strict $flow_sdc

set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement

proc clock_reports {name} {
  chan_write_report $name {
    puts "Clock arrival (late, rising) by group"
    puts [chan_clock_latency]
    puts ""
    report_clock_latency -digits 1
    report_clock_skew -setup -digits 1
    report_clock_skew -hold -digits 1
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
  }
}
clock_reports 4_cts_tree.txt
write_db $build_dir/4_1_tree.odb

# The hold repair's margin. scan_en and test_mode are free in the flow's
# constraints, so the shift paths along the chains are repaired too. The
# margin covers the hold that the block loses in flat timing at the chip
# level (4 to 6 ps) and the step from placement to routed parasitics.
set hold_margin 10

# Hold endpoints below the margin before any repair, at the fast corner, as
# a figure for the log
set short_ends [llength [find_timing_paths -path_delay min -corner fast -slack_max [expr {$hold_margin * 1e-12}] \
  -group_path_count 100000 -endpoint_path_count 1]]
puts "Hold endpoints below $hold_margin ps before repair (fast, placement parasitics): $short_ends"

# -----------------------------------------------------------------------------
# Setup repair
# -----------------------------------------------------------------------------

repair_design -slew_margin 10 -cap_margin 10
# Setup is repaired to 40 ps, so that routing and extraction leave the 26 ps
# of the project's own target at SS.
repair_timing -setup -setup_margin 40 -repair_tns 100
detailed_placement

# -----------------------------------------------------------------------------
# Hold repair
# -----------------------------------------------------------------------------

# The kit's HB delay cells are barred for placement (*xp*), but for hold
# they give a delay per area that plain buffers do not.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]

estimate_parasitics -placement
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 25
set hold_cells [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build_dir/4_cts.odb

estimate_parasitics -placement
clock_reports 4_cts_clock.txt
chan_write_report 4_cts_timing.txt {
  puts "Hold repair added $hold_cells cells at a margin of $hold_margin ps"
  puts "Hold endpoints below the margin before repair: $short_ends"
  puts "Scan links between clock groups: [lindex $scan_order_figures 1] by location, [lindex $scan_order_figures 4] by clock;\
    between leaves of a group: [lindex $scan_order_figures 2] and [lindex $scan_order_figures 5]"
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
chan_write_report 4_cts_cells.txt {
  report_cell_usage
}
puts [exec cat $report_dir/4_cts_clock.txt]
puts "Hold repair added $hold_cells cells"
