# =============================================================================
# ci_checks.tcl          Constraint, macro and supply checks on the placement
# =============================================================================

source flow/chan/setup.tcl
source flow/lib/chan_flow.tcl
set_thread_count $num_threads

set mode $::env(CHAN_MODE)
set odb  [expr {[info exists ::env(CHAN_ODB)] ? $::env(CHAN_ODB) : "$build_dir/3_place.odb"}]
chan_load_db $odb
chan_set_rc

# Any warning while reading, such as a query that matches nothing, fails.
chan_read_sdc_strict [dict get $mode_sdcs $mode]
estimate_parasitics -placement

# OpenSTA lists an endpoint whose only bound is a set_max_delay from an
# unclocked port (the reset synchronizers) as unconstrained, so each listed
# endpoint is asked for a bounded path before it counts.
tee -quiet -variable setup_text { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
set listed {}
set in_list 0
foreach line [split $setup_text "\n"] {
  if {[regexp {unconstrained endpoints} $line]} {
    set in_list 1
    continue
  }
  if {$in_list && [regexp {^\s+(\S+)\s*$} $line -> pin]} {
    lappend listed $pin
  } else {
    set in_list 0
  }
}
set unconstrained {}
foreach pin $listed {
  set paths [find_timing_paths -to [get_pins $pin] -path_delay max]
  if {[llength $paths] == 0 || [$paths slack] > 1e10 || [$paths slack] < -1e10} {
    lappend unconstrained $pin
  }
}
foreach pin [lrange $unconstrained 0 19] {
  puts "Unconstrained endpoint: $pin"
}
if {[regexp {(\d+) (unclocked register|combinational loop|register/latch pins with no clock)} $setup_text -> count what]} {
  error "check_setup in $mode: $count $what"
}
if {[llength $unconstrained] > 0} {
  error "[llength $unconstrained] unconstrained endpoints in $mode"
}
puts "CI $mode: SDC read without warnings, no unconstrained endpoint ([llength $listed] bounded only by set_max_delay)"

chan_check_macros
chan_check_supplies
puts "CI $mode: macros legal, supplies connected"
