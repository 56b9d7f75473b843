# =============================================================================
# 3_report.tcl          Placed timing at the slow corner by mode
# =============================================================================

source flow/chan/setup.tcl
source flow/lib/chan_flow.tcl
set_thread_count $num_threads

set mode   $::env(CHAN_MODE)

chan_load_db $build_dir/3_place.odb slow
chan_set_rc
chan_read_sdc_strict [dict get $mode_sdcs $mode]
estimate_parasitics -placement

chan_write_report 3_place_timing_$mode.txt {
  puts "Mode $mode, slow corner, placement parasitics, ideal clocks"
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay max -fields {fanout cap slew}
}

tee -quiet -variable slack_text {report_worst_slack -max -digits 1}
tee -quiet -variable tns_text {report_tns -digits 1}
if {![regexp {(-?[0-9.]+)\s*$} [string trim $slack_text] -> wns] ||
    ![regexp {(-?[0-9.]+)\s*$} [string trim $tns_text] -> tns]} {
  error "no slack in the timing report: $slack_text $tns_text"
}
set summary [open [file join $report_dir 3_place_summary_$mode.txt] w]
puts $summary [format "%-6s  WNS %8.1f ps  TNS %10.1f ps" $mode [expr {min(0.0, $wns)}] $tns]
close $summary
