# =============================================================================
# 5_3_eco.tcl          Post-route hold repair and incremental routing
# =============================================================================

source flow/chan/setup.tcl
source flow/lib/chan_flow.tcl
source flow/chan/eco.tcl
file mkdir $report_dir
set_thread_count $num_threads
set start_time [clock seconds]

# -----------------------------------------------------------------------------
# Routed parasitics
# -----------------------------------------------------------------------------

# extract_parasitics rewrites every wire and drops the router's patches, so
# the routed database is extracted in a session of its own that writes only
# the SPEF (CHAN_ECO_STEP=extract). Its parasitics also reach the timer only
# through write_spef and read_spef.
set routed_spef $build_dir/5_2_route.spef

proc extract_to {spef} {
  foreach {layer ohms} $::eco_cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
}

if {[info exists ::env(CHAN_ECO_STEP)] && $::env(CHAN_ECO_STEP) eq "extract"} {
  read_db $build_dir/5_2_route.odb
  extract_to $routed_spef
  exit
}

# Without -corner, read_spef annotates the first corner only, and the others
# are timed without wire resistance.
proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  foreach corner $::eco_corners {
    read_spef -corner $corner $spef
  }
  sta::set_path_divider /
}

# -----------------------------------------------------------------------------
# Libraries, database and constraints
# -----------------------------------------------------------------------------

source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140
define_corners {*}$eco_corners
foreach corner $eco_corners {
  foreach lib [concat [chan_std_libs [dict get $eco_kit_corners $corner] $place_vts] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/5_2_route.odb
chan_set_rc
chan_dont_use
unset_dont_use [get_lib_cells [lmap cell $eco_hold_cells { string cat */ $cell _* }]]

# The parasitics come before the constraints, as in sign-off, so that the
# port delays count from the same reference registers: at_mean_arrival takes
# the register nearest the mean clock arrival, which the routed parasitics
# move. Up to run 11 the constraints came first, and sign-off's hold at FF
# on a scan_in path read +5.2 ps where this stage's repair saw +11.3 ps
# (reference registers 6.1 ps apart). The SPEF is read again after the
# constraints.
set ::clock_tree_built 1
read_parasitics $routed_spef
chan_read_sdc_strict $flow_sdc
read_parasitics $routed_spef

proc slack_table {} {
  set rows {}
  foreach corner $::eco_corners {
    lappend rows [list $corner \
      [expr {[sta::worst_slack_scene $corner max] * 1e12}] \
      [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
  }
  return $rows
}
set slack_before [slack_table]
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# -----------------------------------------------------------------------------
# Hold repair
# -----------------------------------------------------------------------------

# Each instance's master, place and status, and each net's pins, so that
# the changed ones can be found after repair and legalization.
proc inst_key {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_key {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  return [lsort $pins]
}

foreach inst [$block getInsts] {
  set inst_before([$inst getName]) [inst_key $inst]
  set status_before([$inst getName]) [$inst getPlacementStatus]
}
foreach net [$block getNets] {
  set net_before([$net getName]) [net_key $net]
}

set hold_target [expr {$eco_hold_margin + $eco_route_allowance}]
global_route -start_incremental
repair_timing -hold \
  -hold_margin $hold_target \
  -setup_margin $eco_setup_margin \
  -max_buffer_percent $eco_max_buffer_percent

# repair_timing takes back some of its own buffers, leaves the nets that
# they split with estimated parasitics, and then counts those endpoints as
# repaired although the extraction still has them short. The SPEF is read
# again after each pass, and every endpoint still short of the margin gets a
# delay cell at its own pin, which is removed again if it costs setup below
# the setup margin. The SPEF read again names the pins that new cells took
# off their nets (STA-1651).
suppress_message STA 1651
set delay_cell  [lindex [get_lib_cells */$eco_delay_cell] 0]
set delay_cells 0
for {set pass 0} {1} {incr pass} {
  read_parasitics $routed_spef
  set short {}
  foreach end [find_timing_paths -path_delay min -slack_max $hold_target \
                 -group_path_count 100000 -endpoint_path_count 1] {
    if {[$end slack] < $hold_target * 1e-12} {
      lappend short [$end pin]
    }
  }
  if {[llength $short] == 0 || $pass == $eco_max_passes} {
    break
  }
  foreach pin $short {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set cell [insert_buffer -buffer_cell $delay_cell -load_pins $pin \
      -location [list [chan_um $x] [chan_um $y]] -buffer_name eco_hold -net_name eco_hold_net]

    # remove_buffers without an instance removes every buffer of the block.
    if {$cell eq ""} {
      error "no delay cell was made at [get_full_name $pin]"
    }
    if {[get_property $pin slack_max] < $eco_setup_margin} {
      remove_buffers $cell
    } else {
      incr delay_cells
    }
  }
}
set short_names [lmap pin $short { get_full_name $pin }]
set repair_time [clock seconds]

# -----------------------------------------------------------------------------
# Placement of the new and resized cells
# -----------------------------------------------------------------------------

# Every unchanged instance is locked, so that legalization moves only the
# new and resized cells and the routing of the rest stays valid.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists inst_before($name)] && $inst_before($name) eq [inst_key $inst] &&
      ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement $eco_max_displacement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists status_before($name)] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus $status_before($name)
  }
}
check_placement -verbose
global_connect

# -----------------------------------------------------------------------------
# Incremental routing
# -----------------------------------------------------------------------------

# A net is routed again when it is new, when its pins changed, or when one
# of its instances moved or changed master.
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists inst_before($name)] || $inst_before($name) ne [inst_key $inst]} {
    dict set changed_insts $name 1
  }
}
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set changed [expr {![info exists net_before($name)] || $net_before($name) ne [net_key $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
      set changed 1
    }
  }
  if {$changed} {
    lappend rerouted $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "ECO: [dict size $changed_insts] new or changed instances, [llength $rerouted] nets to route again"

global_route -end_incremental -congestion_report_file $report_dir/5_3_eco_congestion.rpt
set place_time [clock seconds]

# The router can stop with DRT-1231 at a pin of an untouched net next to a
# new cell, whose old wire blocks the pin's last access point. Those nets'
# wires are destroyed too (their guides stay) and the router runs again.
set access_retries 0
while {1} {
  set route_failed [catch {
    tee -variable route_log [list detailed_route \
      -output_drc $report_dir/5_3_eco_drc.rpt \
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
    lappend rerouted [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
unset route_log
set router_violations [drt::detailed_route_num_drvs]
set route_time [clock seconds]

check_antennas -report_file $report_dir/5_3_eco_antennas.txt

if {![design_is_routed]} {
  error "nets are left unrouted"
}
if {$router_violations > 0} {
  error "detailed routing ended with $router_violations violations"
}

write_db $build_dir/5_3_eco.odb

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# The database is written first, because the extraction drops the patches.
extract_to $build_dir/5_3_eco.spef
read_parasitics $build_dir/5_3_eco.spef
set slack_after [slack_table]
set cells_added [expr {[llength [$block getInsts]] - $cells_before}]

chan_write_report 5_3_eco.txt {
  puts "Hold repaired to $hold_target ps for a margin of $eco_hold_margin ps, setup kept above $eco_setup_margin ps"
  puts "Flow constraints, extracted parasitics with the sign-off cut resistances"
  puts ""
  puts [format "%-8s  %12s  %12s  %12s  %12s" Corner "Setup before" "Setup after" "Hold before" "Hold after"]
  foreach before $slack_before after $slack_after {
    puts [format "%-8s  %12.1f  %12.1f  %12.1f  %12.1f" [lindex $before 0] \
      [lindex $before 1] [lindex $after 1] [lindex $before 2] [lindex $after 2]]
  }
  puts ""
  puts "Cells added         $cells_added"
  puts "Short before route  [llength $short_names] [lrange $short_names 0 9]"
  puts "Delay cells added   $delay_cells"
  puts "New or moved cells  [dict size $changed_insts]"
  puts "Nets routed again   [llength $rerouted]"
  puts "Access retries      $access_retries"
  puts "Router violations   $router_violations"
  puts "Repair time         [expr {$repair_time - $start_time}] s"
  puts "Placement and GRT   [expr {$place_time - $repair_time}] s"
  puts "Detailed routing    [expr {$route_time - $place_time}] s"
  puts "Total               [expr {[clock seconds] - $start_time}] s"
  puts ""
  report_checks -path_delay min -group_path_count 5 -format end
  report_checks -path_delay max -group_path_count 5 -format end
}
puts [exec cat $report_dir/5_3_eco.txt]
