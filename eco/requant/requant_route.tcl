# =============================================================================
# requant_route.tcl          Requantizer ECO placement, routing and fill
# =============================================================================

source eco/requant_setup.tcl
file mkdir $report_dir
set_thread_count $num_threads
set start_time [clock seconds]

# -----------------------------------------------------------------------------
# Start
# -----------------------------------------------------------------------------

requant_load $requant_start_odb
requant_read_spef $requant_start_spef
set block        [ord::get_db_block]
set cells_start  [llength [$block getInsts]]
set slack_start  [requant_stage4_slack]
set table_start  [requant_slack_table]

# -----------------------------------------------------------------------------
# Edit
# -----------------------------------------------------------------------------

# Incremental routing records net changes only from here on, so it starts
# before the first edit.
global_route -start_incremental
requant_edit

# The netlist must be the one that was proved before placement.
write_verilog $requant_eco_dir/eco_route_edit.v
if {[catch {exec cmp $requant_eco_dir/eco_edit.v $requant_eco_dir/eco_route_edit.v} message]} {
  error "the edited netlist differs from the proved one: $message"
}

set new_cells [lmap inst [$block getInsts] {
  if {![string match ${requant_prefix}_* [$inst getName]]} { continue }
  set inst
}]

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set removed_fill [requant_place $new_cells]
global_connect

# Only the new cells may move, so every other instance is locked.
set unlocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
detailed_placement -max_displacement {5 1}
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set placed_cells [lmap inst $new_cells {
  list [$inst getName] [[$inst getMaster] getName] {*}[lmap v [$inst getLocation] { chan_um $v }] [$inst getOrient]
}]

# The extracted parasitics of the tapped nets lack their new branches, so
# the slack after placement is taken with placement estimates on every net.
estimate_parasitics -placement
set slack_placed [requant_stage4_slack]
set place_time   [clock seconds]

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Every net on a new cell lost or gained a pin, so its old wire goes.
set rerouted {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $rerouted [$net getName]]} {
      continue
    }
    dict set rerouted [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "ECO: [llength $new_cells] new cells, [llength $removed_fill] fill cells removed,\
  [dict size $rerouted] nets to route again"

global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# DRT-1231 names a pin of an untouched net next to a new cell, whose old
# wire blocks its last access point. That net's wire goes too, and the
# router runs again.
set access_retries 0
while {1} {
  set route_failed [catch {
    tee -variable route_log [list detailed_route \
      -output_drc $report_dir/eco_drc.rpt \
      -drc_report_iter_step 1 \
      -verbose 1]
  } route_error]
  if {!$route_failed} {
    break
  }
  set blocked [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {[llength $blocked] == 0 || $access_retries == $eco_max_access_retries} {
    error "detailed routing failed: $route_error"
  }
  incr access_retries
  foreach {match pin} $blocked {
    set split [string last / $pin]
    set inst  [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "no instance for the pin $pin named by the router"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    puts "ECO: no access point at $pin, routing [$net getName] again"
    dict set rerouted [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
unset route_log
set router_violations [drt::detailed_route_num_drvs]
set route_time [clock seconds]

check_antennas -report_file $report_dir/eco_antennas.txt
if {![design_is_routed]} {
  error "nets are left unrouted"
}
if {$router_violations > 0} {
  error "detailed routing ended with $router_violations violations"
}

# -----------------------------------------------------------------------------
# Fill and routed database
# -----------------------------------------------------------------------------

# Only the gaps that the new cells left in their windows are empty.
set cells_routed [llength [$block getInsts]]
filler_placement -prefix ${requant_prefix}_fill_ $requant_fill_masters
global_connect
check_placement -verbose
set refill [expr {[llength [$block getInsts]] - $cells_routed}]

write_db $build_dir/eco_route.odb
chan_check_supplies

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# The database is written first, because the extraction drops the patches.
requant_extract $build_dir/eco_route.spef
requant_read_spef $build_dir/eco_route.spef
set slack_routed [requant_stage4_slack]
set table_routed [requant_slack_table]

chan_write_report eco_route.txt {
  puts "Flow constraints, extracted parasitics with the sign-off cut resistances"
  puts ""
  puts "Stage-4 setup slack at the slow corner (worst endpoint)"
  puts [format "  %-16s %8.1f ps  %s" "before the edit" {*}$slack_start]
  puts [format "  %-16s %8.1f ps  %s" "after placement" {*}$slack_placed]
  puts "  (after placement with placement estimates, the others extracted)"
  puts [format "  %-16s %8.1f ps  %s" "after routing" {*}$slack_routed]
  puts ""
  puts [format "%-8s  %12s  %12s  %12s  %12s" Corner "Setup start" "Setup routed" "Hold start" "Hold routed"]
  foreach before $table_start after $table_routed {
    puts [format "%-8s  %12.1f  %12.1f  %12.1f  %12.1f" [lindex $before 0] \
      [lindex $before 1] [lindex $after 1] [lindex $before 2] [lindex $after 2]]
  }
  puts ""
  puts "Cells at start      $cells_start"
  puts "Cells at the end    [llength [$block getInsts]]"
  puts "New logic cells     [llength $new_cells]"
  puts "Fill removed        [llength $removed_fill]"
  puts "Fill added again    $refill"
  puts "Nets routed again   [dict size $rerouted]"
  puts "Access retries      $access_retries"
  puts "Router violations   $router_violations"
  puts "Placement           [expr {$place_time - $start_time}] s"
  puts "Routing             [expr {$route_time - $place_time}] s"
  puts "Total               [expr {[clock seconds] - $start_time}] s"
  puts ""
  puts "New cells (name, master, x, y, orientation)"
  foreach cell $placed_cells {
    puts [format "  %-32s %-22s %9.3f %9.3f %s" {*}$cell]
  }
  puts ""
  puts "Fill removed"
  foreach name $removed_fill {
    puts "  $name"
  }
  puts ""
  report_checks -to [requant_endpoints] -path_delay max -corner slow -format end -group_path_count 5
  report_checks -path_delay min -group_path_count 5 -format end
  report_checks -path_delay max -group_path_count 5 -format end
}
puts [exec cat $report_dir/eco_route.txt]
