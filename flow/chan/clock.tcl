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
