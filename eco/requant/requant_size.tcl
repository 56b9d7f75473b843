# =============================================================================
# requant_size.tcl          Threshold swaps on the routed requantizer ECO
# =============================================================================

source eco/requant_setup.tcl
file mkdir $report_dir
set_thread_count $num_threads

requant_load $build_dir/eco_route.odb
requant_read_spef $build_dir/eco_route.spef
set block        [ord::get_db_block]
set slack_routed [requant_stage4_slack]

# While the stage-4 path misses its target, every cell on the worst path
# takes the next faster flavour, RVT to LVT first. The routed parasitics
# stay valid, because a swap changes no pin or wire.
set swapped {}
for {set pass 0} {$pass < $requant_swap_passes} {incr pass} {
  set end [lindex [find_timing_paths -to [requant_endpoints] -path_delay max -corner slow \
    -group_path_count 1 -sort_by_slack] 0]
  if {[$end slack] * 1e12 >= $requant_setup_target} {
    break
  }
  set candidates [requant_swap_candidates $end]
  if {[llength $candidates] == 0} {
    break
  }
  foreach candidate $candidates {
    lassign $candidate pin inst faster
    lappend swapped [list [$inst getName] [[$inst getMaster] getName] $faster]
    replace_cell [$pin instance] [lindex [get_lib_cells */$faster] 0]
  }
}
set slack_sized [requant_stage4_slack]

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

chan_write_report eco_size.txt {
  puts "Flow constraints, routed parasitics with the sign-off cut resistances"
  puts ""
  puts "Stage-4 setup slack at the slow corner (worst endpoint), target $requant_setup_target ps"
  puts [format "  %-16s %8.1f ps  %s" "after routing" {*}$slack_routed]
  puts [format "  %-16s %8.1f ps  %s" "after swaps" {*}$slack_sized]
  puts ""
  puts [format "%-8s  %10s  %10s" Corner "Setup" "Hold"]
  foreach row [requant_slack_table] {
    puts [format "%-8s  %10.1f  %10.1f" {*}$row]
  }
  puts ""
  puts "Threshold swaps     [llength $swapped]"
  foreach swap $swapped {
    puts [format "  %-36s %-24s -> %s" {*}$swap]
  }
  puts ""
  report_checks -to [requant_endpoints] -path_delay max -corner slow -format end -group_path_count 5
  report_checks -to [requant_endpoints] -path_delay max -corner slow
  report_checks -path_delay min -group_path_count 5 -format end
}
puts [exec cat $report_dir/eco_size.txt]
if {[lindex $slack_sized 0] < $requant_setup_target} {
  error "the stage-4 path is [format %.1f [lindex $slack_sized 0]] ps, short of $requant_setup_target ps"
}
