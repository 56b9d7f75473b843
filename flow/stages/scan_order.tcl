# =============================================================================
# scan_order.tcl          Scan chains ordered by clock after the tree
# =============================================================================

# Sourced by 4_cts.tcl once the clock trees exist. The chains were stitched
# by location before the tree (3_chains.tcl), so that consecutive flops were
# neighbours but often hung under different clock gates and leaf buffers; the
# link between two such flops then sees the skew of two branches that part
# near the root, and took hold cells. Here each chain keeps its flops, its
# ends, its lockup latches and its ring section, and the flops between are
# ordered again:
#   - by group: the clock gate above the flop, or for a flop outside the
#     gates the net that feeds its leaf buffer;
#   - within a group by leaf net, so that only group and leaf boundaries
#     cross between clock branches;
#   - groups in a serpentine over the chain's strip (down its left half, up
#     its right half), leaves and flops by nearest neighbour.
# The first and last flop of every section stay where they are, so that the
# chain ends stay beside their scan pins and the lockup latches keep the
# flop whose clock they take.

namespace eval scan_order {
  variable block
  variable report {}
}

proc scan_order::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_order::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The scan input reached from a net through buffers alone: an SDFH's SI, a
# lockup latch's D or the scan_out buffer's A.
proc scan_order::next_link {net} {
  set found {}
  set queue [list $net]
  for {set visited 0} {[llength $queue] > 0 && $visited < 512} {incr visited} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $iterm]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst $iterm]
      } elseif {[string match scan_out_buffer_* [$inst getName]] && $pin eq "A"} {
        lappend found [list out $inst $iterm]
      } elseif {[regexp {^(BUF|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Elements of chain i from scan_in[i], each {kind inst scan_input_iterm}
proc scan_order::trace_chain {chain} {
  variable block
  set term [$block findBTerm "scan_in\[$chain\]"]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "scan_in\[$chain\] is not connected"
  }
  set net [$term getNet]
  set elements {}
  for {set step 0} {$step < 100000} {incr step} {
    set links [next_link $net]
    if {[llength $links] != 1} {
      error "chain $chain: [$net getName] leads to [llength $links] scan inputs"
    }
    set link [lindex $links 0]
    lappend elements $link
    lassign $link kind inst
    switch $kind {
      flop  { set net [[$inst findITerm QN] getNet] }
      latch { set net [[$inst findITerm Q] getNet] }
      out   { return $elements }
    }
  }
  error "chain $chain does not end on a scan_out buffer"
}

# The clock port above a flop, through buffers and gates
proc scan_order::clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set drv [driver $net]
    if {$drv eq ""} {
      break
    }
    set input [$drv findITerm [expr {[string match ICG* [[$drv getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# The clock group and leaf net of a flop after the tree
proc scan_order::clock_keys {inst} {
  set leaf [[$inst findITerm CLK] getNet]
  set net $leaf
  set parent ""
  for {set depth 0} {$depth < 32} {incr depth} {
    set drv [driver $net]
    if {$drv eq ""} {
      break
    }
    set master [[$drv getMaster] getName]
    if {[string match ICG* $master]} {
      return [list "gate [$drv getName]" [$leaf getName]]
    }
    set input [$drv findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
    if {$depth == 0} {
      set parent [$net getName]
    }
  }
  if {$parent eq ""} {
    set parent [$leaf getName]
  }
  return [list "net $parent" [$leaf getName]]
}

proc scan_order::nearest {items x y} {
  set ordered {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      lassign [lindex $item 1] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    lappend ordered $item
    set items [lreplace $items $best $best]
    lassign [lindex $item 1] x y
  }
  return $ordered
}

proc scan_order::mean_xy {items} {
  set sx 0.0
  set sy 0.0
  foreach item $items {
    lassign [lindex $item 1] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $items]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# New order of a section's flops; its first and last flop stay in place.
proc scan_order::order_section {flops strip_mid} {
  if {[llength $flops] <= 3} {
    return $flops
  }
  set first [lindex $flops 0]
  set last  [lindex $flops end]
  set groups [dict create]
  foreach inst [lrange $flops 1 end-1] {
    lassign [clock_keys $inst] group leaf
    dict lappend groups $group [list $inst [center $inst] $leaf]
  }
  # Groups in a serpentine by their centroid: the left half of the strip
  # top to bottom, then the right half bottom to top.
  set left {}
  set right {}
  dict for {group items} $groups {
    lassign [mean_xy $items] gx gy
    if {$gx < $strip_mid} {
      lappend left [list $group $gy]
    } else {
      lappend right [list $group $gy]
    }
  }
  set group_order [concat \
    [lsort -real -decreasing -index 1 $left] \
    [lsort -real -increasing -index 1 $right]]
  lassign [center $first] x y
  set order [list $first]
  foreach entry $group_order {
    set items [dict get $groups [lindex $entry 0]]
    set leaves [dict create]
    foreach item $items {
      dict lappend leaves [lindex $item 2] $item
    }
    # Leaves by nearest neighbour of their centroids, flops likewise
    set leaf_items {}
    dict for {leaf members} $leaves {
      lappend leaf_items [list $leaf [mean_xy $members]]
    }
    foreach leaf_item [nearest $leaf_items $x $y] {
      foreach item [nearest [dict get $leaves [lindex $leaf_item 0]] $x $y] {
        lappend order [lindex $item 0]
        lassign [lindex $item 1] x y
      }
    }
  }
  lappend order $last
  return $order
}

# Connects a scan input pin to a net, and removes buffers that the old
# connection leaves without a load.
proc scan_order::reconnect {iterm net} {
  variable block
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  $iterm disconnect
  $iterm connect $net
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach other [$old getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    set drv [driver $old]
    if {$drv eq "" || ![regexp {^(BUF|HB)} [[$drv getMaster] getName]]} {
      break
    }
    set upstream [[$drv findITerm A] getNet]
    odb::dbInst_destroy $drv
    odb::dbNet_destroy $old
    incr ::scan_order::removed_buffers
    set old $upstream
  }
}

# Links of the chains as traced: between clock groups, and between leaves of
# one group
proc scan_order::crossings {chain_count} {
  set crossings 0
  set leaf_crossings 0
  set traced 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous ""
    foreach element [trace_chain $chain] {
      lassign $element kind inst
      if {$kind ne "flop"} {
        set previous ""
        continue
      }
      incr traced
      set keys [clock_keys $inst]
      if {$previous ne ""} {
        if {[lindex $previous 0] ne [lindex $keys 0]} {
          incr crossings
        } elseif {[lindex $previous 1] ne [lindex $keys 1]} {
          incr leaf_crossings
        }
      }
      set previous $keys
    }
  }
  return [list $traced $crossings $leaf_crossings]
}

proc scan_order::run {chain_count listing_path} {
  variable block
  variable removed_buffers 0
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign [crossings $chain_count] traced_before crossings_before leaf_crossings_before
  puts "Scan order by location: $traced_before flops, $crossings_before links between groups,\
    $leaf_crossings_before between leaves of one group"
  set listing [open $listing_path w]
  set summary {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set elements [trace_chain $chain]
    # Sections of flops between latches and the ends
    set sections {}
    set section {}
    set boundaries {}
    foreach element $elements {
      lassign $element kind inst iterm
      if {$kind eq "flop"} {
        lappend section $inst
      } else {
        lappend sections $section
        lappend boundaries $element
        set section {}
      }
    }
    # The strip's middle, for the serpentine
    set xs [lmap element $elements { lindex [center [lindex $element 1]] 0 }]
    set strip_mid [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]

    set first_input [lindex $elements 0 2]
    set entry [$first_input getNet]
    set flop_count 0
    set lines {}
    set index 0
    foreach section $sections boundary $boundaries {
      if {[llength $section] > 0} {
        lassign [clock_keys [lindex $section 0]] group
        set ring [expr {[clock_port [lindex $section 0]] eq "ring_clk"}]
        set order [expr {$ring ? $section : [order_section $section $strip_mid]}]
        if {[lsort $order] ne [lsort $section]} {
          error "chain $chain: the new order does not hold the section's flops"
        }
        foreach inst $order {
          reconnect [$inst findITerm SI] $entry
          set entry [[$inst findITerm QN] getNet]
          lassign [clock_keys $inst] group leaf
          lappend lines "  [$inst getName] flop [expr {$ring ? {ring_clk} : {core_clk}}] $leaf"
          incr flop_count
        }
      }
      # The latch or scan_out buffer after the section takes its last flop
      lassign $boundary kind inst iterm
      reconnect $iterm $entry
      if {$kind eq "latch"} {
        set entry [[$inst findITerm Q] getNet]
        lappend lines "  [$inst getName] latch [[[$inst findITerm CLK] getNet] getName]"
      }
    }
    puts $listing "chain $chain flops $flop_count lockups [expr {[llength $boundaries] - 1}]\
      inverting [expr {$flop_count % 2}] in scan_in\[$chain\] out scan_out\[$chain\]"
    puts $listing [join $lines "\n"]
  }
  close $listing

  lassign [crossings $chain_count] traced crossings leaf_crossings
  puts "Scan order by clock: $traced flops on $chain_count chains, $crossings links between groups,\
    $leaf_crossings between leaves of one group, $removed_buffers scan buffers removed"
  return [list $traced_before $crossings_before $leaf_crossings_before $traced $crossings $leaf_crossings $removed_buffers]
}
