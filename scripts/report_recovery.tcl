# =============================================================================
# report_recovery.tcl          Hold cells and clock network, read-only report
# =============================================================================

# Reads a flow build folder's databases and writes, without changing any of
# them:
#   - hold endpoints below the flow's margin on the tree database (before
#     hold repair), by endpoint class, at the fast corner with placement
#     parasitics and the flow's constraints;
#   - hold cells by the stage that added them and by the class of endpoint
#     that they feed, on the final database;
#   - clock cells by type, level and place (main tree or below a clock gate),
#     the dummy loads, and the loads below each gate;
#   - clock arrival at the flops under a gate and outside, at the slow corner.
# It is a report, not a check: it judges nothing and is not part of sign-off.
#
# Usage: RECOVERY_BUILD=build/flow RECOVERY_OUT=report.txt \
#          openroad -exit scripts/report_recovery.tcl
# RECOVERY_STAGES may narrow the databases read (default: every stage found).

source flow/chan/setup.tcl
source flow/lib/chan_flow.tcl
source flow/stages/clock_latency.tcl

set build  [expr {[info exists ::env(RECOVERY_BUILD)] ? $::env(RECOVERY_BUILD) : "build/flow"}]
set output [expr {[info exists ::env(RECOVERY_OUT)] ? $::env(RECOVERY_OUT) : "$build/reports/recovery.txt"}]
set hold_margin_ps 10

set lines {}
proc say {text} {
  lappend ::lines $text
  puts $text
}

proc fail {text} {
  puts stderr "report_recovery: $text"
  exit 1
}

# -----------------------------------------------------------------------------
# Databases read with odb alone
# -----------------------------------------------------------------------------

# Microns from database units; the databases read here share the kit's 1000
# units a micron, and ord::get_db_block has no block until read_db.
proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

proc open_block {path} {
  if {![file exists $path]} {
    fail "missing database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {[$block getDbUnitsPerMicron] != 1000} {
    fail "$path has [$block getDbUnitsPerMicron] units a micron, not 1000"
  }
  return [list $db $block]
}

# Names of the instances that the hold repairs create: repair_timing names
# its buffers holdN, and the post-route stage's own delay cells eco_hold*.
proc hold_names {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {[regexp {^(hold[0-9]+|eco_hold.*)$} [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}

proc is_pass_through {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^(BUF|HB|INV)} $master] && [$inst findITerm Y] ne "NULL"}]
}

proc is_combinational {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![regexp {^(SDF|DFF|DHL|DLL|ICG|TIE|TAP|FILL|DECAP)} [$master getName]]}]
}

# Class of a hold cell: the kinds of endpoint pin that it feeds, through
# buffers, delay cells and logic (mixed when it feeds several kinds).
proc endpoint_class_odb {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro_input
  }
  if {[string match SDFH* $name] && $pin eq "SI"} {
    return scan_si
  }
  if {[regexp {^(SDF|DFF)} $name]} {
    return flop_d
  }
  if {[string match DLL* $name]} {
    return lockup_d
  }
  if {[string match ICG* $name]} {
    return gate_enable
  }
  return other
}

proc hold_cell_class {inst} {
  set classes {}
  set out [$inst findITerm Y]
  if {$out eq "NULL"} {
    return other
  }
  set queue [list [$out getNet]]
  for {set visited 0} {[llength $queue] > 0 && $visited < 200} {incr visited} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend classes port
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_pass_through $load]} {
        lappend queue [[$load findITerm Y] getNet]
      } elseif {[is_combinational $load]} {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } else {
        lappend classes [endpoint_class_odb $iterm]
      }
    }
  }
  set classes [lsort -unique $classes]
  if {[llength $classes] == 0} {
    return unloaded
  }
  if {[llength $classes] > 1} {
    return mixed
  }
  return [lindex $classes 0]
}

set classes {scan_si macro_input flop_d port lockup_d gate_enable other mixed unloaded}

# -----------------------------------------------------------------------------
# Hold cells by stage and class
# -----------------------------------------------------------------------------

set stages {4_1_tree 4_cts 5_1_grt 5_2_route 5_3_eco 6_final}
if {[info exists ::env(RECOVERY_STAGES)]} {
  set stages $::env(RECOVERY_STAGES)
}
foreach stage $stages {
  lassign [open_block $build/$stage.odb] db block
  set held($stage) [hold_names $block]
  set cells($stage) [llength [$block getInsts]]
  if {$stage ne [lindex $stages end]} {
    odb::dbDatabase_destroy $db
  } else {
    set final_db $db
    set final_block $block
  }
}
set final_stage [lindex $stages end]
foreach stage {4_1_tree 4_cts 5_1_grt 5_2_route 5_3_eco} {
  if {![info exists held($stage)]} {
    set held($stage) {}
  }
}

proc minus {a b} {
  set out {}
  foreach name $a {
    set in($name) 1
  }
  foreach name $b {
    unset -nocomplain in($name)
  }
  return [lsort [array names in]]
}

set stage_adds [dict create tree [minus $held(4_cts) $held(4_1_tree)]]
if {[llength $stages] > 2} {
  dict set stage_adds grt [minus $held(5_1_grt) $held(4_cts)]
  dict set stage_adds post_route [minus $held(5_3_eco) $held(5_2_route)]
}

say "Hold cells by stage and endpoint class ($build)"
say "  Stage: the stage that added the cell (a name new in its database); kept: still in $final_stage."
say [format "  %-11s %6s %6s %s" stage added kept [join [lmap class $classes {format %12s $class}] ""]]
set total_kept 0
set total_class [dict create]
set hold_area 0.0
set hold_masters [dict create]
foreach class $classes {
  dict set total_class $class 0
}
dict for {stage names} $stage_adds {
  set kept 0
  set by [dict create]
  foreach class $classes {
    dict set by $class 0
  }
  foreach name $names {
    set inst [$final_block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    incr kept
    set class [hold_cell_class $inst]
    dict incr by $class
    dict incr total_class $class
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    dict incr hold_masters [regsub {_ASAP7_75t_} [$master getName] {_}]
  }
  incr total_kept $kept
  say [format "  %-11s %6d %6d %s" $stage [llength $names] $kept \
    [join [lmap class $classes {format %12d [dict get $by $class]}] ""]]
}
say [format "  %-11s %6s %6d %s" total "" $total_kept \
  [join [lmap class $classes {format %12d [dict get $total_class $class]}] ""]]
say [format "  Hold cells in $final_stage: %d, %.1f um2; by type: %s" $total_kept $hold_area \
  [join [lmap {master count} [lsort -stride 2 -index 0 $hold_masters] {string cat $master " " $count}] ", "]]
say [format "  Cells (without taps and fill) in $final_stage: %d" \
  [llength [lmap inst [$final_block getInsts] {
    if {[regexp {^(TAP|FILL|DECAP)} [[$inst getMaster] getName]]} continue
    set inst
  }]]]
say ""

# -----------------------------------------------------------------------------
# Clock network by type, level and place
# -----------------------------------------------------------------------------

proc inst_area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc clock_network {block label} {
  set rows [dict create]
  set levels [dict create]
  set dummy 0
  set dummy_area 0.0
  set gate_loads {}
  set area 0.0
  set queue {}
  foreach port {core_clk ring_clk} {
    set term [$block findBTerm $port]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      fail "no clock port $port"
    }
    # net, level (buffers from the port), below a gate, gate name
    lappend queue [list [$term getNet] 0 main ""]
  }
  array set seen {}
  array set gate_flops {}
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net level place gate
    set queue [lrange $queue 1 end]
    if {[info exists seen([$net getId])]} {
      continue
    }
    set seen([$net getId]) 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] {}]
      if {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
        set out [$inst findITerm Y]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} {
          incr dummy
          set dummy_area [expr {$dummy_area + [inst_area $inst]}]
          continue
        }
        dict incr rows "$place $master"
        set area [expr {$area + [inst_area $inst]}]
        dict incr levels "$place [expr {$level + 1}]"
        lappend queue [list [$out getNet] [expr {$level + 1}] $place $gate]
      } elseif {[string match ICG* $master]} {
        dict incr rows "gate $master"
        set area [expr {$area + [inst_area $inst]}]
        set out [$inst findITerm GCLK]
        if {[$out getNet] ne "NULL"} {
          set gate_flops([$inst getName]) 0
          lappend queue [list [$out getNet] 0 gated [$inst getName]]
        }
      } elseif {$gate ne "" && [$iterm isClocked] || ($gate ne "" && [regexp {^(SDF|DFF|DLL|DHL)} $master])} {
        incr gate_flops($gate)
      }
    }
  }
  say "Clock network of $label"
  say [format "  %-6s %-14s %6s" place type cells]
  foreach key [lsort -dictionary [dict keys $rows]] {
    say [format "  %-6s %-14s %6d" {*}$key [dict get $rows $key]]
  }
  say [format "  Buffers and gates: %.1f um2; dummy loads (no output): %d, %.1f um2" $area $dummy $dummy_area]
  set by_place [dict create]
  foreach key [lsort -dictionary [dict keys $levels]] {
    lassign $key place level
    dict lappend by_place $place "L$level:[dict get $levels $key]"
  }
  dict for {place text} $by_place {
    say "  Buffers by level ($place, level 1 next to the port or gate): [join $text { }]"
  }
  set loads [lsort -integer [lmap gate [array names gate_flops] {set gate_flops($gate)}]]
  if {[llength $loads] > 0} {
    set sum 0
    foreach load $loads {
      incr sum $load
    }
    say [format "  Registers below the %d gates: %d (fewest %d, median %d, most %d)" [llength $loads] $sum \
      [lindex $loads 0] [lindex $loads [expr {[llength $loads] / 2}]] [lindex $loads end]]
  }
}

clock_network $final_block $final_stage
say ""

# -----------------------------------------------------------------------------
# Tree database: clock arrival and hold endpoints below the margin
# -----------------------------------------------------------------------------

odb::dbDatabase_destroy $final_db
chan_load_db $build/4_1_tree.odb
chan_set_rc
set ::clock_tree_built 1
chan_read_sdc_strict $flow_sdc
estimate_parasitics -placement

clock_network [ord::get_db_block] "4_1_tree"

# Flops below a gate or on the main tree, by the driver chain of their clock
proc under_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set gated_pins {}
set free_pins {}
foreach cell [all_registers -cells -clock core_clk] {
  if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  set pin [sta::find_pin "[$inst getName]/CLK"]
  if {$pin eq "NULL" || $pin eq ""} {
    continue
  }
  if {[under_gate $inst]} {
    lappend gated_pins $pin
  } else {
    lappend free_pins $pin
  }
}
say "Clock arrival on 4_1_tree (slow, late, rising, placement parasitics)"
say "  [latency_line {core_clk flops below a gate} $gated_pins]"
say "  [latency_line {core_clk flops outside gates} $free_pins]"
say "  [join [split [chan_clock_latency] "\n"] "\n  "]"
say ""

proc endpoint_class_sta {pin} {
  set db_pin [sta::sta_to_db_pin $pin]
  if {[string match *dbBTerm* $db_pin]} {
    return port
  }
  return [endpoint_class_odb $db_pin]
}

set by [dict create]
foreach class $classes {
  dict set by $class 0
}
set worst [dict create]
set ends [find_timing_paths -path_delay min -corner fast -slack_max [expr {$hold_margin_ps * 1e-12}] \
  -group_path_count 100000 -endpoint_path_count 1]
foreach end $ends {
  set class [endpoint_class_sta [$end pin]]
  dict incr by $class
  set slack [expr {[$end slack] * 1e12}]
  if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
    dict set worst $class $slack
  }
}
say "Hold endpoints below $hold_margin_ps ps on 4_1_tree (fast corner, placement parasitics): [llength $ends]"
foreach class $classes {
  if {[dict get $by $class] > 0} {
    say [format "  %-12s %6d   worst %7.1f ps" $class [dict get $by $class] [dict get $worst $class]]
  }
}

# Setup of the state read loop at the slow corner: paths from the branch
# state macros' read data and into their inputs, and the same for every
# macro, where the macros' clock point decides.
proc macro_sets {pattern} {
  set cells {}
  set inputs {}
  foreach inst [chan_macros] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set cell [sta::find_instance [$inst getName]]
    lappend cells $cell
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![get_property $pin is_clock]} {
        lappend inputs $pin
      }
    }
  }
  if {[llength $cells] == 0} {
    fail "no macro matches $pattern"
  }
  return [list $cells $inputs]
}
proc worst_setup {args} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    fail "no setup path for $args"
  }
  set path [lindex $paths 0]
  # The path's pins come from the endpoint back; its start is the last
  # register clock pin or port before the data.
  set start ""
  foreach pin [lreverse [[$path path] pins]] {
    if {[get_property $pin is_register_clock] || $start eq ""} {
      set start [get_full_name $pin]
    }
  }
  return [format "%7.1f ps  %s -> %s" [expr {[$path slack] * 1e12}] $start [get_full_name [$path pin]]]
}
say "Setup at the slow corner on 4_1_tree (placement parasitics, before repair)"
lassign [macro_sets {*g_state*}] state_cells state_inputs
lassign [macro_sets *] macro_cells macro_inputs
say "  from the state macros' outputs: [worst_setup -from $state_cells]"
say "  into the state macros' inputs:  [worst_setup -to $state_inputs]"
say "  from every macro's outputs:     [worst_setup -from $macro_cells]"
say "  into every macro's inputs:      [worst_setup -to $macro_inputs]"
say "  block:                          [worst_setup]"

file mkdir [file dirname $output]
set handle [open $output w]
puts $handle [join $lines "\n"]
close $handle
