# =============================================================================
# chan_flow.tcl          Shared procedures of the chan flow
# =============================================================================

# -----------------------------------------------------------------------------
# Views and databases
# -----------------------------------------------------------------------------

proc chan_read_lefs {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

# Slow and fast corners. The macros have a typical view only, which stands in
# for both corners and gets its own derate in the constraints.
#
# The kit's FF XOR and half-adder cells split arcs that SS keeps whole
# (STA-1111), and the macro views are read once for each corner (STA-1140).
proc chan_read_libs {{corners {slow fast}}} {
  source $::platform_dir/liberty_suppressions.tcl
  suppress_message STA 1111
  suppress_message STA 1140
  define_corners {*}$corners
  foreach corner $corners {
    set kit [dict get {slow SS fast FF} $corner]
    foreach lib [concat [chan_std_libs $kit $::place_vts] $::macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

proc chan_load_db {odb {corners {slow fast}}} {
  chan_read_libs $corners
  read_db $odb
}

proc chan_set_rc {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer \
    -clock $::min_clock_layer-$::max_signal_layer
}

proc chan_dont_use {} {
  foreach pattern $::dont_use_cells {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells] > 0} {
      set_dont_use $cells
    }
  }
}

# -----------------------------------------------------------------------------
# Queries
# -----------------------------------------------------------------------------

# Instances whose name matches a regular expression, in the order of the
# first index in their name.
proc chan_insts {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp -- $pattern $name]} {
      set index 0
      regexp {\[(\d+)\]} $name -> index
      lappend found [list $index $name $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend sorted [lindex $entry 2]
  }
  return $sorted
}

proc chan_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc chan_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc chan_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc chan_snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc chan_snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# Runs a script and fails on any warning that it printed, so that an SDC
# query that matches nothing stops the flow.
proc chan_read_sdc_strict {path} {
  tee -quiet -variable text "read_sdc $path"
  set handle [open [file join $::report_dir [file rootname [file tail $path]].read.log] w]
  puts -nonewline $handle $text
  close $handle
  set warnings [regexp -all -inline -line {^.*(\[WARNING [A-Z]+-[0-9]+\]|Warning:).*$} $text]
  if {[llength $warnings] > 0} {
    foreach line $warnings {
      puts $line
    }
    error "$path: [llength $warnings] warnings while reading"
  }
}

# tee runs one command, so the report's lines go to it as one eval.
proc chan_write_report {name script} {
  tee -quiet -file [file join $::report_dir $name] [list uplevel #0 $script]
}

# Every macro is placed and fixed, inside the core's L, on the manufacturing
# grid, and clear of every other macro.
proc chan_check_macros {} {
  set block  [ord::get_db_block]
  set grid   [chan_dbu 0.001]
  set core   [$block getCoreAreaPolygon]
  set faults {}
  set boxes  {}
  foreach inst [chan_macros] {
    set name [$inst getName]
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 % $grid != 0 || $y0 % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {x y} [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1] {
      if {![chan_inside_core $x $y]} {
        lappend faults "$name corner ([chan_um $x], [chan_um $y]) lies outside the core"
        break
      }
    }
    foreach other $boxes {
      lassign $other other_name a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  foreach fault $faults {
    puts "Macro fault: $fault"
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] macro faults"
  }
  puts "Macros: [llength $boxes] placed, fixed, on grid, inside the L, no overlap"
}

# The core is the L: its bounding box less the notch at the lower right,
# found from the die polygon's corner that lies inside the bounding box.
proc chan_inside_core {x y} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    return 0
  }
  lassign [chan_notch_corner] notch_x notch_y
  return [expr {!($x > $notch_x && $y < $notch_y)}]
}

# Corners of the die polygon without the repeated closing point. The core
# polygon is not used, because row cutting around macros adds corners to it.
proc chan_die_corners {} {
  set corners {}
  set vector [[[ord::get_db_block] getDieAreaPolygon] getPoints]
  for {set index 0} {$index < [$vector size]} {incr index} {
    set point [$vector get $index]
    set corner [list [$point getX] [$point getY]]
    if {$corner ni $corners} {
      lappend corners $corner
    }
  }
  return $corners
}

# Inner corner of the core's L, in database units: the die's inner corner
# moved back by the die margin.
proc chan_notch_corner {} {
  set die    [[ord::get_db_block] getDieArea]
  set margin [chan_dbu $::die_margin]
  foreach corner [chan_die_corners] {
    lassign $corner x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
      return [list [expr {$x - $margin}] [expr {$y + $margin}]]
    }
  }
  error "die outline has no inner corner, so it is not an L"
}

# Every supply pin of every instance is on its net, and both nets pass the
# grid check.
proc chan_check_supplies {} {
  set unconnected {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $unconnected] > 0} {
    puts "Unconnected supply pins: [lrange $unconnected 0 19]"
    error "[llength $unconnected] supply pins are not connected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      error "power grid check failed on $net: $message"
    }
  }
  puts "Supplies: every supply pin connected, VDD and VSS pass the grid check"
}

# Stages of the two-flop synchronizers (chan_sync instances, u_*_sync) and
# of the reset synchronizers (chan_reset_sync, u_*_reset), which scan leaves
# out. Other registers may share the leaf names (the FFT stages' meta_q).
proc chan_is_synchronizer {name} {
  set name [string map {\\ ""} $name]
  set index {(\[\d+\])?(\$|$)}
  return [expr {[regexp "(^|\\.)u_\\w*_sync\\.(meta_q|sync_q)$index" $name] ||
                [regexp "(^|\\.)u_\\w*_reset\\.(reset_meta_q|reset_sync_q)$index" $name]}]
}

# The collar select net, kept by synthesis, must reach the select register's
# QN through an odd number of inverters, because the mode constraints hold
# QN at the inverted select.
proc chan_check_select_polarity {} {
  set net [[ord::get_db_block] findNet u_mbist.bist_select_q]
  if {$net eq "NULL"} {
    error "no net u_mbist.bist_select_q in the synthesized netlist"
  }
  set inversions 0
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "u_mbist.bist_select_q has no driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match {u_mbist.bist_select_q*} [string map {\\ ""} [$inst getName]]]} {
      if {$inversions % 2 != 1} {
        error "u_mbist.bist_select_q equals the register's QN, so the case analysis is inverted"
      }
      puts "Collar select: QN of [$inst getName] through $inversions inverters"
      return
    }
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      error "u_mbist.bist_select_q is driven through $master, not buffers and inverters"
    }
    set net [[$inst findITerm A] getNet]
  }
  error "u_mbist.bist_select_q not traced back to its register"
}
