# =============================================================================
# timing.tcl          Setup and hold of one mode at one corner
# =============================================================================

source flow/chan/setup.tcl
source flow/lib/chan_flow.tcl
set_thread_count $num_threads

set stage  $::env(CHAN_STAGE)
set mode   $::env(CHAN_MODE)
set corner $::env(CHAN_CORNER)

chan_load_db $build_dir/$stage.odb $corner
chan_set_rc
set ::clock_tree_built 1

# Routed databases are extracted with the platform's rules and the sign-off
# cut resistances; earlier ones are estimated from placement. The extraction
# reaches the timer only through a SPEF, so it is written and read back.
if {[regexp {^(5_2_|5_3_|6_)} $stage]} {
  set parasitics extracted
  source flow/chan/eco.tcl
  foreach {layer ohms} $eco_cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $build_dir/timing_${stage}_${mode}_${corner}.spef
  write_spef $spef
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
} else {
  set parasitics placement
  estimate_parasitics -placement
}

# The constraints come after the parasitics, as in sign-off, so that the
# ports' input and output delays count from the same reference registers
# (at_mean_arrival picks the register nearest the mean arrival, which the
# parasitics move); the SPEF is read again after them. With the
# constraints first, run 11's database read +10.5 ps of hold at FF in func,
# and +5.2 ps (sign-off's figure) in this order.
chan_read_sdc_strict [dict get $mode_sdcs $mode]
if {$parasitics eq "extracted"} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  file delete $spef
} else {
  estimate_parasitics -placement
}

set name timing_${stage}_${mode}_${corner}
chan_write_report $name.txt {
  puts "Mode $mode, $corner corner, $parasitics parasitics, propagated clocks"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -max -digits 1
  report_tns -min -digits 1
  report_clock_skew -setup -digits 1
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
  report_checks -path_delay max -fields {fanout cap slew}
  report_checks -path_delay min -fields {fanout cap slew}
}

proc figure {command} {
  tee -quiet -variable text $command
  if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value]} {
    error "no figure in '$command': $text"
  }
  return $value
}
set summary [open [file join $report_dir $name.summary] w]
puts $summary [format "%-8s %-6s %-5s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f ps" \
  $stage $mode $corner \
  [figure {report_worst_slack -max -digits 1}] [figure {report_tns -max -digits 1}] \
  [figure {report_worst_slack -min -digits 1}] [figure {report_tns -min -digits 1}]]
close $summary
