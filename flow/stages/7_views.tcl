# =============================================================================
# 7_views.tcl          Hand-off abstract, netlist, parasitics and constraints
# =============================================================================

source flow/chan/setup.tcl
source flow/lib/chan_flow.tcl
file mkdir $report_dir
set_thread_count $num_threads

set view_dir $build_dir/views
file mkdir $view_dir

# -----------------------------------------------------------------------------
# Constraints of one mode
# -----------------------------------------------------------------------------

# OpenSTA holds one set of constraints, so each mode is written in a session
# of its own. The parasitics go in first, because the port delays count from
# the register chosen by its clock latency.
if {[info exists ::env(CHAN_MODE)]} {
  set mode $::env(CHAN_MODE)
  chan_load_db $build_dir/6_final.odb
  foreach corner {slow fast} {
    read_spef -corner $corner $view_dir/chan_$corner.spef
  }

  set ::clock_tree_built 1
  chan_read_sdc_strict [dict get $mode_sdcs $mode]
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp -digits 3 $view_dir/chan_$mode.sdc
  puts "Views: chan_$mode.sdc"
  exit
}

chan_load_db $build_dir/6_final.odb

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

# The writer covers every occupied layer with the bounding box, notch
# included. The notch holds the neighbouring logic, so each of those boxes is
# cut back to the die's L: the left part at full height and the arm above
# the notch.
set die [[ord::get_db_block] getDieArea]
set inner {}
foreach point [chan_die_corners] {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set inner $point
  }
}
if {$inner eq ""} {
  error "die outline has no inner corner, so it is not an L"
}
foreach {name dbu} [list x0 [$die xMin] y0 [$die yMin] x1 [$die xMax] y1 [$die yMax] \
                         notch_x [lindex $inner 0] notch_y [lindex $inner 1]] {
  set $name [format %.3f [chan_um $dbu]]
}

set bloated_lef $view_dir/chan.bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated_lef
set handle [open $bloated_lef]
set lines [split [read $handle] \n]
close $handle

set abstract {}
set cut 0
foreach line $lines {
  if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent a0 b0 a1 b1]
      && $a0 == $x0 && $b0 == $y0 && $a1 == $x1 && $b1 == $y1} {
    lappend abstract "${indent}RECT  $x0 $y0 $notch_x $y1 ;"
    lappend abstract "${indent}RECT  $notch_x $notch_y $x1 $y1 ;"
    incr cut
  } else {
    lappend abstract $line
  }
}
if {$cut == 0} {
  error "no bounding-box obstruction in $bloated_lef, so the abstract is not cut to the L"
}
set handle [open $view_dir/chan.lef w]
puts -nonewline $handle [join $abstract \n]
close $handle
file delete $bloated_lef
puts "Views: chan.lef with $cut layers cut to the L at ($notch_x, $notch_y) um"

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

# Taps, fillers and decaps have no signal pin and stay out of the netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $view_dir/chan.v
puts "Views: chan.v without [llength $physical_only] physical-only masters"

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

if {![design_is_routed]} {
  error "6_final.odb is not routed in detail, so it cannot be extracted"
}

# The platform has one rule set, so both corners get the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $view_dir/chan_$corner.spef
}
puts "Views: chan_slow.spef, chan_fast.spef"
