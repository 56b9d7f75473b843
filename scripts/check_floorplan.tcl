# =============================================================================
# check_floorplan.tcl          Placed design against floorplan and scan targets
# =============================================================================

source flow/chan/setup.tcl
source flow/lib/chan_flow.tcl

set odb $::env(CHAN_ODB)
if {![file exists $odb]} {
  error "no database $odb"
}
read_db $odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set faults 0
set open_items {}

# A miss of this script that signoff/pending lists under its own name (a key
# without a colon) is reported as open, with the pending row's reason.
set pending_file signoff/pending
if {![file exists $pending_file]} {
  error "no pending list $pending_file"
}
set pending {}
set handle [open $pending_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^([a-z_]+)\s+(\S.*)$} $line -> key reason]} {
    dict set pending $key $reason
  }
}
close $handle

proc result {name ok detail} {
  if {$ok} {
    puts [format "PASS  %-14s %s" $name $detail]
  } elseif {[dict exists $::pending $name]} {
    puts [format "OPEN  %-14s %s (signoff/pending)" $name $detail]
    lappend ::open_items $name
  } else {
    puts [format "FAIL  %-14s %s" $name $detail]
    incr ::faults
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The die is the outline handed over: W = 2H exactly, whole rail pairs high,
# and a notch of at least 0.30 W by 0.45 H, no more than one grid step over.
# The core is the die less the margin on every side.
set die          [$block getDieArea]
set die_width    [um [$die dx]]
set die_height   [um [$die dy]]
set die_corners  [chan_die_corners]
set core         [$block getCoreArea]
set core_width   [um [$core dx]]
set core_height  [um [$core dy]]
set rail_pair    [expr {2 * $row_height}]
set margin       [chan_dbu $die_margin]
lassign [chan_notch_corner] notch_x notch_y
set notch_width  [expr {[um [$die xMax]] - [um $notch_x] - $die_margin}]
set notch_height [expr {[um $notch_y] - $die_margin - [um [$die yMin]]}]
set l_area [expr {$core_width * $core_height - $notch_width * $notch_height}]

set min_notch_width  [expr {$notch_width_ratio * $die_width}]
set min_notch_height [expr {$notch_height_ratio * $die_height}]
set pairs [expr {$die_height / $rail_pair}]
set outline_faults {}
if {[llength $die_corners] != 6} {
  lappend outline_faults "die polygon of [llength $die_corners] corners"
}
if {[$die dx] != 2 * [$die dy]} {
  lappend outline_faults [format "die W %.3f is not 2 H (%.3f)" $die_width [expr {2 * $die_height}]]
}
if {abs($pairs - round($pairs)) > 1e-6} {
  lappend outline_faults [format "die H %.3f is not whole rail pairs" $die_height]
}
if {$notch_width < $min_notch_width - 1e-6 || $notch_width >= $min_notch_width + $site_width} {
  lappend outline_faults [format "notch W %.3f is not 0.30 W (%.3f) snapped up to a site" \
    $notch_width $min_notch_width]
}
if {$notch_height < $min_notch_height - 1e-6 || $notch_height >= $min_notch_height + $rail_pair} {
  lappend outline_faults [format "notch H %.3f is not 0.45 H (%.3f) snapped up to a rail pair" \
    $notch_height $min_notch_height]
}
if {[$core xMin] - [$die xMin] != $margin || [$core yMin] - [$die yMin] != $margin ||
    [$die xMax] - [$core xMax] != $margin || [$die yMax] - [$core yMax] != $margin} {
  lappend outline_faults "core not inset by [format %.3f $die_margin] um on every side"
}
result outline [expr {[llength $outline_faults] == 0}] [format \
  "die %.3f x %.3f um (%.1f um2), notch %.3f x %.3f um (%.1f%% x %.1f%%), core %.3f x %.3f um%s" \
  $die_width $die_height [expr {$die_width * $die_height}] $notch_width $notch_height \
  [expr {100 * $notch_width / $die_width}] [expr {100 * $notch_height / $die_height}] \
  $core_width $core_height [expr {[llength $outline_faults] ? ": [join $outline_faults {, }]" : ""}]]

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

# Footprints of the synthesized cells and macros, as the floorplan counted
# them from the LEF (Liberty areas are smaller on this kit).
set area_file [file join $report_dir 2_floorplan_area.txt]
if {![file exists $area_file]} {
  error "no floorplan area report at $area_file"
}
set handle [open $area_file]
set area_text [read $handle]
close $handle
if {![regexp -line {^footprint um2 \(standard cells\)\s+([0-9.]+)$} $area_text -> std_footprint] ||
    ![regexp -line {^footprint um2 \(macros\)\s+([0-9.]+)$} $area_text -> macro_footprint]} {
  error "unparsed area report $area_file"
}
set synth_area [expr {$std_footprint + $macro_footprint}]
set start_utilization [expr {$synth_area / $l_area}]

# One rail pair lower must overfill the L, so that H is the smallest.
set lower_height [expr {$die_height - $rail_pair}]
set lower_width  [expr {2 * $lower_height}]
set lower_notch  [expr {[chan_snap_up [expr {$notch_width_ratio * $lower_width}] $site_width] *
                        [chan_snap_up [expr {$notch_height_ratio * $lower_height}] $rail_pair]}]
set lower_area   [expr {($lower_width - 2 * $die_margin) * ($lower_height - 2 * $die_margin) - $lower_notch}]
set lower_utilization [expr {$synth_area / $lower_area}]
result utilization [expr {$start_utilization <= $target_utilization &&
                          $lower_utilization > $target_utilization}] \
  [format "synthesized cells and macros %.1f um2 over the L's %.1f um2: %.1f%%, one rail pair lower %.1f%% (target %.0f%%)" \
    $synth_area $l_area [expr {100 * $start_utilization}] [expr {100 * $lower_utilization}] \
    [expr {100 * $target_utilization}]]

set placed_area 0.0
set slvt 0
set standard 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$master isBlock] && [$master getType] eq "CORE"} {
    incr standard
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set slvt_share [expr {$standard > 0 ? double($slvt) / $standard : 0.0}]
puts [format "      placed utilization %.1f%% (cells, taps and macros over the L)" \
  [expr {100 * $placed_area / $l_area}]]
result slvt [expr {$slvt_share <= 0.35}] \
  [format "%d of %d cells SLVT (%.1f%%, at most 35%%)" $slvt $standard [expr {100 * $slvt_share}]]

# -----------------------------------------------------------------------------
# Macros: orientation, facing pairs, edges and keep-outs
# -----------------------------------------------------------------------------

set halo_x [chan_dbu $macro_halo_x]
set halo_y [chan_dbu $macro_halo_y]
set touch  [chan_dbu 0.060]
set macro_faults {}
set macros [chan_macros]
foreach inst $macros {
  set name   [string map {\\ ""} [$inst getName]]
  set orient [$inst getOrient]
  set box    [$inst getBBox]
  if {$orient ni {R0 MY}} {
    lappend macro_faults "$name is $orient, not R0 or MY"
  }
  foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {![chan_inside_core $x $y]} {
      lappend macro_faults "$name reaches outside the L"
      break
    }
  }

  # A mirrored macro's pins face right. Its partner stands to the right at a
  # channel's distance with its pins facing left, or the space is open core.
  if {$orient eq "MY"} {
    set partner ""
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$other getOrient] eq "R0" && [$other_box yMin] == [$box yMin] &&
          [$other_box xMin] > [$box xMax] &&
          [$other_box xMin] - [$box xMax] <= [chan_dbu 12.0]} {
        set partner $other
      }
    }
    if {$partner ne ""} {
      set channel [um [expr {[[$partner getBBox] xMin] - [$box xMax]}]]
      if {$channel < $min_bank_channel - 0.06} {
        lappend macro_faults [format "%s shares a %.2f um channel, under %.2f" $name $channel $min_bank_channel]
      }
    }
  }

  # Flush with a core edge, the notch's top edge included, unless it is the
  # FFT delay memory.
  if {![regexp {^u_fft\.} $name]} {
    set flush [expr {abs([$box yMax] - [$core yMax]) <= $touch ||
                     abs([$box yMin] - [$core yMin]) <= $touch ||
                     abs([$box yMin] - $notch_y) <= $touch}]
    if {!$flush} {
      lappend macro_faults "$name is not flush with a core edge"
    }
  }
}

# Keep-outs: no row, and no cell other than a tap, inside any halo.
set keepout_faults 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
      incr keepout_faults
    }
  }
}
foreach cell [$block getInsts] {
  set master [$cell getMaster]
  if {[$master isBlock] || ![$cell isPlaced]} {
    continue
  }
  set cell_box [$cell getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$cell_box xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$cell_box xMax] &&
        [$cell_box yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$cell_box yMax]} {
      incr keepout_faults
    }
  }
}
if {$keepout_faults > 0} {
  lappend macro_faults "$keepout_faults rows or cells inside macro keep-outs"
}
foreach fault [lrange $macro_faults 0 9] {
  puts "      $fault"
}
result macros [expr {[llength $macro_faults] == 0 && [llength $macros] == 18}] \
  "[llength $macros] macros, [llength $macro_faults] faults (orientation, pairs, edges, keep-outs)"

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set die          [$block getDieArea]
set die_width    [expr {[$die xMax] - [$die xMin]}]
set layer_limit  [[$tech findLayer $max_signal_layer] getRoutingLevel]
set layer_floor  [[$tech findLayer M4] getRoutingLevel]
set die_notch_x  [expr {$notch_x + [chan_dbu $die_margin]}]
set die_notch_y  [expr {$notch_y - [chan_dbu $die_margin]}]
set pin_faults   {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$term getName]
  set bpin [lindex [$term getBPins] 0]
  if {$bpin eq ""} {
    lappend pin_faults "$name has no pin"
    continue
  }
  set pin_box [lindex [$bpin getBoxes] 0]
  set level [[$pin_box getTechLayer] getRoutingLevel]
  if {$level < $layer_floor || $level > $layer_limit} {
    lappend pin_faults "$name on [[$pin_box getTechLayer] getName]"
  }
  set on_left  [expr {[$pin_box xMin] == [$die xMin]}]
  set on_top   [expr {[$pin_box yMax] == [$die yMax]}]
  set on_notch [expr {[$pin_box xMax] == $die_notch_x && [$pin_box yMax] <= $die_notch_y}]
  set centre   [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 - [$die xMin]}]
  switch -glob -- $name {
    smp_*   { set ok $on_notch }
    bin_*   { set ok $on_left }
    ring_*  { set ok [expr {$on_top && $centre >= 0.40 * $die_width - $touch && $centre <= 0.55 * $die_width + $touch}] }
    default { set ok $on_top }
  }
  if {!$ok} {
    lappend pin_faults "$name is not on its edge"
  }
}
foreach fault [lrange $pin_faults 0 9] {
  puts "      $fault"
}
result pins [expr {[llength $pin_faults] == 0}] \
  "[llength [$block getBTerms]] ports, [llength $pin_faults] faults (edges and layers M4 to $max_signal_layer)"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set scan_faults  {}
set scan_flops   {}
set plain_flops  0
set stitched     0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    continue
  }
  set name [$inst getName]
  set is_scan [string match SDFH* $master_name]
  if {[chan_is_synchronizer $name]} {
    if {$is_scan} {
      lappend scan_faults "synchronizer [string map {\\ ""} $name] is a scan flop"
    }
    incr plain_flops
    continue
  }
  if {[string match DLL* $master_name]} {
    continue
  }
  if {!$is_scan} {
    lappend scan_faults "[string map {\\ ""} $name] ($master_name) is not a scan flop"
    continue
  }
  lappend scan_flops $inst
}

# The enable reaches every scan flop from the scan_en port, through buffers
# (hold repair may use the HB delay cells) at most.
proc driver_root {net} {
  for {set depth 0} {$depth < 1000} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
set enable_faults 0
foreach inst $scan_flops {
  if {[driver_root [[$inst findITerm SE] getNet]] ne "scan_en"} {
    incr enable_faults
  }
}
if {$enable_faults > 0} {
  lappend scan_faults "$enable_faults scan flops whose SE is not driven from scan_en"
}
foreach fault [lrange $scan_faults 0 9] {
  puts "      $fault"
}
result scan [expr {[llength $scan_faults] == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, $plain_flops synchronizer flops left out, [llength $scan_faults] faults"

# Chains count as stitched once a scan_in port drives anything.
foreach term [$block getBTerms] {
  if {[string match scan_in* [$term getName]] && [$term getNet] ne "NULL" &&
      [llength [[$term getNet] getITerms]] > 0} {
    incr stitched
  }
}
if {$stitched == 0} {
  puts "NOTE  chains         not stitched yet: no scan_in port drives a scan flop"
} else {
  # Chains run from scan_in[i] to scan_out[i] through SI and QN, with
  # buffers, inverters and lockup latches between them. A QN net also feeds
  # the function, often through repair buffers, so the next link is the one
  # scan input (SI or a lockup latch's D) reached through buffers alone.
  proc next_link {net} {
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
        set master_name [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master_name] && $pin eq "SI"} {
          lappend found [list flop [[$inst findITerm QN] getNet]]
        } elseif {[string match DLL* $master_name] && $pin eq "D"} {
          lappend found [list latch [[$inst findITerm Q] getNet]]
        } elseif {[regexp {^(BUF|INV|HB)} $master_name] && [[$inst findITerm Y] getNet] ne "NULL"} {
          lappend queue [[$inst findITerm Y] getNet]
        }
      }
    }
    return $found
  }
  set lengths {}
  set seen 0
  set link_faults 0
  foreach term [lsort -dictionary [$block getBTerms]] {
    if {![string match scan_in* [$term getName]]} {
      continue
    }
    set length 0
    set net [$term getNet]
    for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
      set links [next_link $net]
      if {[llength $links] > 1} {
        incr link_faults
        puts "      [$net getName] leads to [llength $links] scan inputs"
      }
      if {[llength $links] == 0} {
        break
      }
      lassign [lindex $links 0] kind net
      if {$kind eq "flop"} {
        incr length
      }
    }
    lappend lengths $length
    incr seen $length
  }
  set longest  [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set ok [expr {[llength $lengths] <= 16 && $seen == [llength $scan_flops] &&
                $longest <= 1.10 * $shortest && $link_faults == 0}]
  result chains $ok "[llength $lengths] chains of $shortest to $longest flops, $seen of [llength $scan_flops] flops on a chain"
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set limits [open signoff/chan.limits.toml]
set limits_text [read $limits]
close $limits
if {![regexp -line {^top_layer\s*=\s*"(\w+)"} $limits_text -> top_layer]} {
  error "no top_layer in the limits"
}
set wire_faults 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  foreach swire [$net getSWires] {
    incr wire_faults
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $layer_limit} {
        incr wire_faults
        break
      }
    }
  }
}
set ok [expr {$max_signal_layer eq $top_layer && $wire_faults == 0}]
result layers $ok "signals on $min_signal_layer to $max_signal_layer (the limit is $top_layer), $wire_faults wires above it"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$faults > 0} {
  error "check_floorplan: $faults checks failed on $odb"
}
if {[llength $open_items] > 0} {
  puts "check_floorplan: every check passed on $odb but [join $open_items {, }], which signoff/pending lists as open"
} else {
  puts "check_floorplan: every check passed on $odb"
}
