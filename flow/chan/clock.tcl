# =============================================================================
# clock.tcl          Clock trees of core_clk and ring_clk
# =============================================================================

# core_clk enters at the top edge near x 0.58 W and reaches about 10,200
# flops, 149 clock gates and 18 macros over the whole L. ring_clk enters
# beside it and reaches the ring slave's 94 flops near the top edge. About
# 5,860 core flops hang on the tree directly and 4,390 below the gates
# (8 to 512 a gate, 40 at the median). Wires are estimated on M5
# (19 ohm/um) instead of the platform's 51 ohm/um, which otherwise makes the
# builder insert far more buffers than the routed tree needs.
#
# Both trees use LVT BUFx12 throughout. The builder puts the root buffer at
# the root of every gated net and on its tree levels, so a BUFx24 root (up
# to release 1.2) gave each gate of 8 to 40 flops three or four BUFx24. The
# leaf clusters take up to 30 flops within 60 um (the builder's own choice
# gave about 11 flops a leaf buffer): on the tree database this cut the
# clock buffers from 1,345 to about 940 and the dummy loads from 704 to
# about 260, with the flops below the gates and outside them arriving
# within 7 ps of each other on average (runs/r11_recovery.rst).
set clock_buffers     {BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_cluster_size     30
set clock_cluster_diameter 60
set clock_wire_layer  M5

set_wire_rc -clock -layer $clock_wire_layer

# -----------------------------------------------------------------------------
# Macro clock pins off the tree
# -----------------------------------------------------------------------------

# The builder gives macros a tree of their own, balanced apart from the
# flops, which clocks the SRAMs well before the registers that capture their
# read data and fills their input channels with hold buffers. The macros'
# clock pins are therefore taken off before the tree is built and hung on
# the register tree's nearest leaf afterwards.
set macro_clock_pins {}
foreach inst [chan_macros] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend macro_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------

clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets

# -----------------------------------------------------------------------------
# Macro clock pins on the register tree
# -----------------------------------------------------------------------------

# Nets of the tree below a root net, through the builder's buffers only, so
# that a macro never lands behind a clock gate.
proc tree_nets {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# A leaf net drives flops; its driver's place stands for it.
proc leaf_drivers {nets} {
  set leaves {}
  foreach net $nets {
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        incr flops
      }
    }
    if {$driver ne "" && $flops > 0} {
      lappend leaves [list $net $driver]
    }
  }
  return $leaves
}

# Each macro gets a buffer of its own, so that its clock pin, which loads
# 25 fF (the load of some 40 flops), slows no leaf and no flop on it. The
# buffer is fed one level above the nearest leaf buffer: a macro then
# captures a little before the registers that drive its inputs instead of
# some 30 ps after them. Fed beside the leaf buffer (up to release 1.2), 365
# to 390 macro data inputs were below the hold margin on the tree database;
# fed one level up, 6 were (runs/r11_recovery.rst, which also gives the
# setup cost on the state read loop).
set macro_feed_levels_up 1
set macro_pins {}
foreach entry $macro_clock_pins {
  dict lappend macro_pins [[lindex $entry 0] getInst] $entry
}

set block [ord::get_db_block]
set hung {}
dict for {macro entries} $macro_pins {
  lassign [lindex $entries 0] first_pin root
  set leaves [leaf_drivers [tree_nets $root]]
  if {[llength $leaves] == 0} {
    foreach entry $entries {
      [lindex $entry 0] connect [lindex $entry 1]
    }
    lappend hung "[$macro getName] on [$root getName] (no leaf)"
    continue
  }
  lassign [$first_pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance -1
  foreach leaf $leaves {
    set box [[lindex $leaf 1] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set leaf_buffer [lindex $best 1]
  set feed [[$leaf_buffer findITerm A] getNet]
  for {set up 0} {$up < $macro_feed_levels_up} {incr up} {
    set feed_driver ""
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} {
        set feed_driver [$iterm getInst]
      }
    }
    if {$feed_driver eq "" || ![string match BUF* [[$feed_driver getMaster] getName]]} {
      break
    }
    set feed [[$feed_driver findITerm A] getNet]
  }
  set name "clkbuf_macro_[llength $hung]"
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  lappend hung [format "%s %d pins, fed from %s beside leaf %s (%.1f um)" [$macro getName] \
    [llength $entries] [$feed getName] [$leaf_buffer getName] [chan_um $best_distance]]
}
puts "Macro clock buffers: [llength $hung]"
foreach line $hung {
  puts "  $line"
}

# -----------------------------------------------------------------------------
# Leaf nets split where the clock edge is slow
# -----------------------------------------------------------------------------

# With clusters of up to 30 flops within 60 um, a few leaf nets are long
# enough that the clock edge at their far flops exceeds sign-off's clock
# slew limit of 60 ps at TT: run 11's first build had 6 flops at 71.1 ps,
# all on leaf nets of some 30 flops over 57 x 26 um, where the slow corner
# with placement parasitics read up to 73.9 ps. Such a leaf is split in
# two along its longer side: the half nearer its buffer stays, and the
# other half gets a buffer of the same type, fed from the same net, at its
# centroid, so both halves keep the leaf's depth. The bound at the slow
# corner before routing is 50 ps; release 1.2's tree read at most 49.5 ps
# there and passed sign-off.
set leaf_slew_bound_ps 50
set leaf_split_rounds  3

proc leaf_loads {net} {
  set flops {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[regexp {^(BUF|CKINV|INV)} [[$load getMaster] getName]]} {
      # A dummy load (no output net) stays on the leaf.
      set output [$load findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        incr buffers
      }
    } else {
      lappend flops $iterm
    }
  }
  return [list $flops $buffers]
}

set split_nets {}
for {set round 0} {$round < $leaf_split_rounds} {incr round} {
  estimate_parasitics -placement
  set slow_nets [dict create]
  foreach clock {core_clk ring_clk} {
    foreach cell [all_registers -cells -clock $clock] {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![get_property $pin is_clock]} {
          continue
        }
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $leaf_slew_bound_ps} {
          set net [[sta::sta_to_db_pin $pin] getNet]
          if {![dict exists $slow_nets [$net getName]] || [dict get $slow_nets [$net getName]] < $slew} {
            dict set slow_nets [$net getName] $slew
          }
        }
      }
    }
  }
  if {[dict size $slow_nets] == 0} {
    break
  }
  dict for {name slew} $slow_nets {
    set net [$block findNet $name]
    lassign [leaf_loads $net] sinks buffers
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$buffers > 0 || [llength $sinks] < 2 || $driver eq "" ||
        ![string match BUF* [[$driver getMaster] getName]]} {
      puts [format "Leaf split: %s (%.1f ps) left as it is: not a leaf net of a buffer" $name $slew]
      continue
    }
    # Halves along the longer side of the sinks' box
    set points {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $iterm $x $y]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    set low  [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    set box [$driver getBBox]
    set driver_at [expr {$axis == 1 ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    set low_end [lindex $low end $axis]
    set moved [expr {$driver_at <= $low_end ? $high : $low}]
    set sx 0
    set sy 0
    foreach point $moved {
      incr sx [lindex $point 1]
      incr sy [lindex $point 2]
    }
    set count [llength $moved]
    set buffer_name "[$driver getName]_split$round"
    set buffer [odb::dbInst_create $block [$driver getMaster] $buffer_name]
    $buffer setLocation [expr {$sx / $count}] [expr {$sy / $count}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    set new_net [odb::dbNet_create $block "${name}_split$round"]
    $new_net setSigType CLOCK
    [$buffer findITerm Y] connect $new_net
    foreach point $moved {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $new_net
    }
    lappend split_nets [format "%s (%.1f ps): %d of %d flops to %s" $name $slew $count [llength $sinks] $buffer_name]
  }
}
estimate_parasitics -placement
set slowest 0.0
foreach clock {core_clk ring_clk} {
  foreach cell [all_registers -cells -clock $clock] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $slowest} {
          set slowest $slew
        }
      }
    }
  }
}
puts "Leaf nets split: [llength $split_nets]"
foreach line $split_nets {
  puts "  $line"
}
puts [format "Slowest clock edge at a register: %.1f ps (slow corner, placement parasitics, bound %d ps)" \
  $slowest $leaf_slew_bound_ps]

# -----------------------------------------------------------------------------
# Non-default rule off the gated branches
# -----------------------------------------------------------------------------

# The builder gives each clock gate's output and the root of the branch below
# it double spacing. Those are some 300 short nets among dense logic, whose
# pins sit on M1 and M2, and in run 07 the detailed router's last markers
# were all at such nets. The rule stays on the trunks from the clock ports.
set relaxed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  if {[$output getNet] eq "NULL"} {
    continue
  }
  foreach net [tree_nets [$output getNet]] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr relaxed
    }
  }
}
set kept 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr kept
  }
}
puts "Clock nets with double spacing: $relaxed taken off below the clock gates, $kept kept"
