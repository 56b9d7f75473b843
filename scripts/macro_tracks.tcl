# =============================================================================
# macro_tracks.tcl          Signal tracks over the macros, by layer
# =============================================================================

# For each macro group and each of M5 to M7, the tracks that cross the
# macros in the layer's direction, the tracks that a supply shape blocks
# (the shape, the layer's spacing and half a wire on each side), and on a
# routed database the signal wire that runs over the macros, in tracks.

set odb $::env(CHAN_ODB)
if {![file exists $odb]} {
  puts "FAIL  macro_tracks  cannot run: no $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set groups {
  {engine_a  {^u_engine_a\.}}
  {engine_b  {^u_engine_b\.}}
  {fft       {^u_fft\.}}
  {banks     {^u_corner\.}}
}

# Intervals along the cross axis, merged
proc merge {intervals} {
  set merged {}
  foreach span [lsort -real -index 0 $intervals] {
    lassign $span low high
    if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
      set last [lindex $merged end]
      lset merged end [list [lindex $last 0] [expr {max([lindex $last 1], $high)}]]
    } else {
      lappend merged $span
    }
  }
  return $merged
}

proc covered {intervals} {
  set total 0.0
  foreach span [merge $intervals] {
    set total [expr {$total + [lindex $span 1] - [lindex $span 0]}]
  }
  return $total
}

# Supply shapes by layer, as boxes
set supply {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      dict lappend supply [[$box getTechLayer] getName] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Signal wire segments by layer, from the wire's point list
set signal {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      set layer [$decoder getLayer]
      if {[llength $previous] == 3 && [lindex $previous 2] eq [$layer getName]} {
        lassign $previous px py
        lassign $point x y
        dict lappend signal [$layer getName] \
          [list [expr {min($px, $x)}] [expr {min($py, $y)}] [expr {max($px, $x)}] [expr {max($py, $y)}]]
      }
      set previous [list {*}$point [$layer getName]]
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set previous {}
    }
  }
}

puts [format "%-9s %-5s %7s %7s %7s %6s %9s" group layer tracks blocked free free% "wire trk"]
foreach group $groups {
  lassign $group label pattern
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] == 0} {
    puts "FAIL  macro_tracks  no macro in group $label"
    exit 1
  }
  foreach layer_name {M5 M6 M7} {
    set layer   [$tech findLayer $layer_name]
    set pitch   [$layer getPitch]
    set spacing [$layer getSpacing]
    set half    [expr {[$layer getWidth] / 2}]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set tracks 0.0
    set blocked 0.0
    set wire 0.0
    foreach macro $boxes {
      lassign $macro x0 y0 x1 y1
      # cross axis spans the tracks, run axis their length
      if {$vertical} {
        set c0 $x0; set c1 $x1; set r0 $y0; set r1 $y1
      } else {
        set c0 $y0; set c1 $y1; set r0 $x0; set r1 $x1
      }
      set tracks [expr {$tracks + double($c1 - $c0) / $pitch}]
      set spans {}
      if {[dict exists $supply $layer_name]} {
        foreach shape [dict get $supply $layer_name] {
          lassign $shape sx0 sy0 sx1 sy1
          if {$vertical} {
            set s0 $sx0; set s1 $sx1; set t0 $sy0; set t1 $sy1
          } else {
            set s0 $sy0; set s1 $sy1; set t0 $sx0; set t1 $sx1
          }
          # only shapes that run the macro's length block a track
          if {$t1 <= $r0 || $t0 >= $r1 || ($t1 - $t0) < ($r1 - $r0) / 2} {
            continue
          }
          set low  [expr {max($c0, $s0 - $spacing - $half)}]
          set high [expr {min($c1, $s1 + $spacing + $half)}]
          if {$high > $low} {
            lappend spans [list $low $high]
          }
        }
      }
      set blocked [expr {$blocked + [covered $spans] / $pitch}]
      if {[dict exists $signal $layer_name]} {
        foreach shape [dict get $signal $layer_name] {
          lassign $shape sx0 sy0 sx1 sy1
          set ox [expr {min($sx1, $x1) - max($sx0, $x0)}]
          set oy [expr {min($sy1, $y1) - max($sy0, $y0)}]
          if {$ox < 0 || $oy < 0} {
            continue
          }
          set length [expr {max($ox, $oy)}]
          set wire [expr {$wire + double($length) / ($r1 - $r0)}]
        }
      }
    }
    set free [expr {$tracks - $blocked}]
    puts [format "%-9s %-5s %7.0f %7.0f %7.0f %5.1f%% %9.1f" $label $layer_name \
      $tracks $blocked $free [expr {100.0 * $free / $tracks}] $wire]
  }
}
