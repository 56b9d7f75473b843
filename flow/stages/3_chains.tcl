# =============================================================================
# 3_chains.tcl          Scan chains stitched by location
# =============================================================================

source flow/chan/setup.tcl
source flow/lib/chan_flow.tcl
file mkdir $report_dir
set_thread_count $num_threads
chan_load_db $build_dir/3_place.odb slow

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_count 16

# -----------------------------------------------------------------------------
# Scan flops and their clocks
# -----------------------------------------------------------------------------

# Clock port behind a clock pin, through the clock gates. The tree is not
# built yet, so nothing else stands between a flop and its port.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set iterm [[$driver getInst] findITerm CLK]
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set flops    {}
set excluded {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF|DHL|DLL)} $master]} {
    continue
  }
  if {[chan_is_synchronizer [$inst getName]]} {
    lappend excluded [$inst getName]
    continue
  }
  if {![string match SDFH* $master]} {
    error "[$inst getName] ($master) is neither a scan flop nor a synchronizer stage"
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock ni {core_clk ring_clk}} {
    error "[$inst getName] is clocked from '$clock', not from core_clk or ring_clk"
  }
  lassign [center $inst] x y
  lappend flops [list $inst $clock $x $y]
}

set total [llength $flops]
set ring_flops {}
set core_flops {}
foreach flop $flops {
  if {[lindex $flop 1] eq "ring_clk"} {
    lappend ring_flops $flop
  } else {
    lappend core_flops $flop
  }
}

# -----------------------------------------------------------------------------
# Chain sizes and strips
# -----------------------------------------------------------------------------

# Chains are cut from strips of equal count, left to right, in the order of
# their pin pairs on the top edge.
set sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend sizes [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}

# The ring flops stay together as one section of the chain whose strip
# holds their centroid. The section sits inside the chain, entered and left
# through a lockup latch, so that both chain ends stay on core_clk flops:
# a scan port on a ring_clk flop would be a crossing in every mode.
set ring_x 0
set ring_y 0
foreach flop $ring_flops {
  set ring_x [expr {$ring_x + [lindex $flop 2]}]
  set ring_y [expr {$ring_y + [lindex $flop 3]}]
}
set ring_x [expr {$ring_x / max(1, [llength $ring_flops])}]
set ring_y [expr {$ring_y / max(1, [llength $ring_flops])}]
set ring_chain 0
set seen 0
foreach flop [lsort -integer -index 2 $flops] {
  if {[lindex $flop 2] >= $ring_x} {
    break
  }
  incr seen
  if {$seen > [lindex $sizes $ring_chain] && $ring_chain < $chain_count - 1} {
    incr ring_chain
    set seen 1
  }
}
set core_share [expr {[lindex $sizes $ring_chain] - [llength $ring_flops]}]
if {$core_share < 1} {
  error "[llength $ring_flops] ring flops do not fit into one chain of [lindex $sizes $ring_chain]"
}

# Within a strip the chain runs down its left half and up its right half,
# so that both ends lie near the top edge and its scan pins.
proc serpentine {strip} {
  set by_x [lsort -integer -index 2 $strip]
  set half [expr {[llength $by_x] / 2}]
  set down [lsort -integer -decreasing -index 3 [lrange $by_x 0 [expr {$half - 1}]]]
  set up   [lsort -integer -increasing -index 3 [lrange $by_x $half end]]
  return [concat $down $up]
}

# Nearest neighbour from a start point, for the ring section
proc nearest_order {items x y} {
  set ordered {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 2] - $x) + abs([lindex $item 3] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    lappend ordered $item
    set items [lreplace $items $best $best]
    lassign [lrange $item 2 3] x y
  }
  return $ordered
}

set chains {}
set start 0
set sorted_core [lsort -integer -index 2 $core_flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set count [expr {$chain == $ring_chain ? $core_share : [lindex $sizes $chain]}]
  set order [serpentine [lrange $sorted_core $start [expr {$start + $count - 1}]]]
  incr start $count
  if {$chain == $ring_chain} {
    set split 1
    set best_distance -1
    for {set index 1} {$index < [llength $order] - 1} {incr index} {
      lassign [lrange [lindex $order $index] 2 3] x y
      set distance [expr {abs($x - $ring_x) + abs($y - $ring_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set split $index
        set best_distance $distance
      }
    }
    lassign [lrange [lindex $order $split] 2 3] x y
    set order [concat [lrange $order 0 $split] [nearest_order $ring_flops $x $y] \
      [lrange $order [expr {$split + 1}] end]]
  }
  lappend chains $order
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {port} {
  set term [[ord::get_db_block] findBTerm $port]
  if {$term eq "NULL"} {
    error "no port $port"
  }
  return $term
}

# A lockup latch is clocked by the flop ahead of it and open while that
# clock is low, so the next tree samples the bit half a period later.
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set lockups 0
set summary {}
set listing [open $report_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]

  set scan_in_term [port_net "scan_in\[$chain\]"]
  set net [$scan_in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in_term connect $net
  }

  set previous_clock ""
  set previous_inst  ""
  set flop_count 0
  set latch_count 0
  set length 0
  set elements {}
  foreach flop $order {
    lassign $flop inst clock x y
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain\_$latch_count"]
      lassign [center $previous_inst] px py
      $latch setLocation [expr {($px + $x) / 2}] [expr {($py + $y) / 2}]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [output_net [$latch findITerm Q] "scan_lockup_$chain\_$latch_count\_q"]
      lappend elements "[$latch getName] latch $previous_clock"
      incr latch_count
      incr lockups
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [output_net [$inst findITerm QN] "scan_chain_$chain\_$flop_count"]
    lappend elements "[$inst getName] flop $clock"
    if {$previous_inst ne ""} {
      lassign [center $previous_inst] px py
      incr length [expr {abs($px - $x) + abs($py - $y)}]
    }
    set previous_clock $clock
    set previous_inst  $inst
    incr flop_count
  }

  # The chain's end replaces the tie that the RTL left on scan_out.
  set scan_out_term [port_net "scan_out\[$chain\]"]
  set tie_net [$scan_out_term getNet]
  if {$tie_net ne "NULL"} {
    $scan_out_term disconnect
    if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      if {![string match TIE* [[$tie getMaster] getName]]} {
        error "scan_out\[$chain\] was driven by [$tie getName], not a tie cell"
      }
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }

  # The last flop's output also feeds logic, so the port gets a buffer of
  # its own, beside the port on the top edge.
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
  set pin_box [[lindex [$scan_out_term getBPins] 0] getBBox]
  $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
    [expr {[[$block getCoreArea] yMax] - 2 * [chan_dbu $row_height]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
  [$buffer findITerm Y] connect $port_net
  $scan_out_term connect $port_net

  set last [lindex [split [lindex $elements end]] 0]
  if {[chan_is_synchronizer $last]} {
    error "chain $chain ends on the synchronizer stage $last"
  }
  if {[lindex $order 0 1] ne "core_clk" || [lindex $order end 1] ne "core_clk"} {
    error "chain $chain does not start and end on core_clk flops"
  }

  # Every flop inverts (SDFH has QN only) and a latch does not.
  lappend summary [list $chain $flop_count $latch_count [expr {$flop_count % 2}] [chan_um $length]]
  puts $listing "chain $chain flops $flop_count lockups $latch_count inverting [expr {$flop_count % 2}]\
    in scan_in\[$chain\] out scan_out\[$chain\]"
  foreach element $elements {
    puts $listing "  $element"
  }
}
close $listing

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

set lengths {}
set stitched 0
foreach row $summary {
  lappend lengths [lindex $row 1]
  incr stitched [lindex $row 1]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$stitched != $total} {
  error "$stitched of $total scan flops are on a chain"
}
if {$longest > 1.1 * $shortest} {
  error "chain lengths $shortest to $longest differ by more than 10%"
}

# -----------------------------------------------------------------------------
# Legalization and repair
# -----------------------------------------------------------------------------

chan_set_rc
chan_dont_use
chan_read_sdc_strict $flow_sdc
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_connect

write_db $build_dir/3_chains.odb

set handle [open $report_dir/scan_summary.txt w]
puts $handle [format "%-6s %7s %8s %10s %12s" chain flops lockups inverting "wire (um)"]
foreach row $summary {
  puts $handle [format "%-6s %7d %8d %10s %12.1f" {*}$row]
}
puts $handle "Scan flops on chains     $stitched of $total, lengths $shortest to $longest"
puts $handle "Ring flops               [llength $ring_flops], one section inside chain $ring_chain"
puts $handle "Lockup latches           $lockups"
puts $handle "Synchronizer stages left out [llength $excluded]: [lsort $excluded]"
close $handle
puts [exec cat $report_dir/scan_summary.txt]
