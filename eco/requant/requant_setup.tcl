# =============================================================================
# requant_setup.tcl          Settings and procedures of the requantizer ECO
# =============================================================================

source flow/chan/setup.tcl
source flow/lib/chan_flow.tcl
source flow/chan/eco.tcl

# -----------------------------------------------------------------------------
# Databases
# -----------------------------------------------------------------------------

# Release 1.1's final, filled database is the start, and build_dir is the
# ECO's own folder.
set requant_start_odb  $::env(REQUANT_START)
set requant_eco_dir    $build_dir
set requant_start_spef $requant_eco_dir/start.spef

# -----------------------------------------------------------------------------
# New cells
# -----------------------------------------------------------------------------

# SLVT, because the new cells lengthen the stage-4 path, and none of the
# x*p* cells that the flow keeps out. The status term gathers four lanes,
# so its cells drive the longer wires and are twice the size. Up to release
# 1.2 the new cells were LVT, and the threshold swaps took some of them to
# SLVT; on the release 1.3 base the LVT cells left the path at +25.3 ps
# after all 20 swaps that the ECO's goals allow.
set requant_cells {
  nor3  NOR3x1_ASAP7_75t_SL
  nand3 NAND3x1_ASAP7_75t_SL
  ao31  AO31x2_ASAP7_75t_SL
  oa22  OA22x2_ASAP7_75t_SL
  nand2 NAND2x2_ASAP7_75t_SL
  ao21  AO21x2_ASAP7_75t_SL
}
set requant_prefix eco_requant

# The stage-4 path's setup slack at SS after the ECO. From release 1.3 the
# block's setup WNS at SS must not fall below release 1.2's +26.0 ps (a goal
# of both configurations), and this path is the block's worst. Sign-off's
# slack on the routed block equalled the flow's within 1 ps (25.283 against
# 25.3 ps on run 11's first build), so the swaps stop at 27 ps. Up to
# release 1.2 the target was 20 ps, which that build's swaps passed at
# +25.3 ps.
set requant_setup_target 27
set requant_swap_passes  6

# A new cell goes into the nearest run of fill cells at most this many rows
# above or below its target.
set requant_search_rows 6

# The fill that the flow places after routing, every flavour
set requant_fill_masters {}
foreach vt {L R SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend requant_fill_masters ${size}_ASAP7_75t_$vt
  }
}

# -----------------------------------------------------------------------------
# Libraries, database and parasitics
# -----------------------------------------------------------------------------

proc requant_load {odb} {
  source $::platform_dir/liberty_suppressions.tcl
  suppress_message STA 1111
  suppress_message STA 1140
  define_corners {*}$::eco_corners
  foreach corner $::eco_corners {
    foreach lib [concat [chan_std_libs [dict get $::eco_kit_corners $corner] $::place_vts] $::macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $odb
  chan_set_rc
  set ::clock_tree_built 1
  chan_read_sdc_strict $::flow_sdc
}

proc requant_extract {spef} {
  foreach {layer ohms} $::eco_cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
}

# Without -corner, read_spef annotates the first corner only.
proc requant_read_spef {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  foreach corner $::eco_corners {
    read_spef -corner $corner $spef
  }
  sta::set_path_divider /
}

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

# The requantizer's output flops, found by the register names that
# synthesis keeps: lane L of rq_data holds bits 8 L to 8 L + 7.
proc requant_flop {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [string map {\\ ""} [$inst getName]]
    if {[string first "${name}\$" $inst_name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] flops match the register $name"
  }
  return [lindex $found 0]
}

proc requant_d_net {name} {
  set net [[[requant_flop $name] findITerm D] getNet]
  if {$net eq "NULL"} {
    error "the D pin of $name has no net"
  }
  return $net
}

proc requant_endpoints {} {
  set flops {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend flops [requant_flop "rq_data\[$bit\]"]
  }
  lappend flops [requant_flop requant_sat]
  set pins {}
  foreach flop $flops {
    set pin [sta::find_pin "[$flop getName]/D"]
    if {$pin eq "NULL" || $pin eq ""} {
      error "the timer has no pin [$flop getName]/D"
    }
    lappend pins $pin
  }
  return $pins
}

# Worst setup slack at the slow corner into the requantizer's output flops
proc requant_stage4_slack {} {
  set path [lindex [find_timing_paths -to [requant_endpoints] -path_delay max -corner slow \
    -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "no timed path into the requantizer's output flops"
  }
  return [list [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
}

# Worst setup and hold slack of each corner
proc requant_slack_table {} {
  set rows {}
  foreach corner $::eco_corners {
    lappend rows [list $corner \
      [expr {[sta::worst_slack_scene $corner max] * 1e12}] \
      [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
  }
  return $rows
}

# -----------------------------------------------------------------------------
# Netlist edit
# -----------------------------------------------------------------------------

proc requant_cell {kind name inputs output} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster [dict get $::requant_cells $kind]]
  set inst   [odb::dbInst_create $block $master ${::requant_prefix}_$name]
  set mterms [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} { continue }
    $mterm getName
  }]
  foreach pin [lsort $mterms] net $inputs {
    if {$net eq ""} {
      error "$name: pins [lsort $mterms] for [llength $inputs] inputs"
    }
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm Y] connect $output
  return $inst
}

proc requant_new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] ${::requant_prefix}_$name]
}

# The flops hold the RTL's values and their D pins carry the next value in
# its own polarity after the reset gating (reset forces them to 0), so every
# tap below reads a D net as the RTL's next bit. Reset therefore keeps
# priority: a lane in reset reads 0x00, which is neither 0x80 nor 0x81.
#
# Per lane, with d the D nets of its eight bits:
#   high, low  = d[6:4] and d[3:1] all zero        (NOR3)
#   match_n    = !(d[7] & high & low)              (NAND3)
#   d0'        = d[0] | (d[7] & high & low)        (AO31)
# so that lane i reads 0x80 exactly when !match_n[i] & !d0[i]. For each
# pair of lanes, none = (match_n[i] | d0[i]) & (match_n[j] | d0[j]) (OA22),
# and the status bit: sat' = sat | (valid & !(none01 & none23)).
proc requant_edit {} {
  set lane_terms {}
  foreach lane {0 1 2 3} {
    set base [expr {8 * $lane}]
    set d {}
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend d [requant_d_net "rq_data\[[expr {$base + $bit}]\]"]
    }

    set high_zero [requant_new_net lane${lane}_high_zero]
    set low_zero  [requant_new_net lane${lane}_low_zero]
    set match_n   [requant_new_net lane${lane}_match_n]
    set bit0      [requant_new_net lane${lane}_bit0]
    requant_cell nor3  lane${lane}_high_nor [lrange $d 4 6] $high_zero
    requant_cell nor3  lane${lane}_low_nor  [lrange $d 1 3] $low_zero
    requant_cell nand3 lane${lane}_match_nand [list [lindex $d 7] $high_zero $low_zero] $match_n
    requant_cell ao31  lane${lane}_bit0_or [list [lindex $d 7] $high_zero $low_zero [lindex $d 0]] $bit0

    set flop [requant_flop "rq_data\[$base\]"]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $bit0
    lappend lane_terms $match_n [lindex $d 0]
  }

  set none01   [requant_new_net lanes01_none]
  set none23   [requant_new_net lanes23_none]
  set any_clip [requant_new_net any_clip]
  set sat      [requant_new_net saturated]
  set valid    [requant_d_net rq_valid]
  set sat_flop [requant_flop requant_sat]
  set sat_d    [requant_d_net requant_sat]
  requant_cell oa22  lanes01_none_oa [lrange $lane_terms 0 3] $none01
  requant_cell oa22  lanes23_none_oa [lrange $lane_terms 4 7] $none23
  requant_cell nand2 any_clip_nand [list $none01 $none23] $any_clip
  requant_cell ao21  saturated_or [list $valid $any_clip $sat_d] $sat
  [$sat_flop findITerm D] disconnect
  [$sat_flop findITerm D] connect $sat
}

# -----------------------------------------------------------------------------
# Placement into the fill
# -----------------------------------------------------------------------------

# The centre of the placed instances on a new cell's nets
proc requant_target {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {[$owner getPlacementStatus] ni {PLACED LOCKED FIRM FIXED}} {
        continue
      }
      lassign [$owner getLocation] owner_x owner_y
      incr x $owner_x
      incr y $owner_y
      incr count
    }
  }
  if {$count == 0} {
    error "[$inst getName] has no placed neighbour"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Runs of abutting fill cells, keyed by row origin y: lists of
# {x_start x_end {instances}} in x order.
proc requant_fill_runs {} {
  set by_row {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::requant_fill_masters} {
      continue
    }
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set runs {}
  dict for {y cells} $by_row {
    set row_runs {}
    set current {}
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x0 x1 inst
      if {[llength $current] > 0 && [lindex $current 1] == $x0} {
        lset current 1 $x1
        lset current 2 [concat [lindex $current 2] [list $inst]]
      } else {
        if {[llength $current] > 0} {
          lappend row_runs $current
        }
        set current [list $x0 $x1 [list $inst]]
      }
    }
    lappend row_runs $current
    dict set runs $y $row_runs
  }
  return $runs
}

# Each new cell goes into the nearest window of whole fill cells that is
# wide enough, fewest cells first, and only those fill cells are removed.
# The part of the window that the cell leaves free is filled again later.
proc requant_place {insts} {
  set runs       [requant_fill_runs]
  set row_height [chan_dbu $::row_height]
  set removed    {}
  foreach inst $insts {
    lassign [requant_target $inst] target_x target_y
    set width [[$inst getMaster] getWidth]
    set best {}
    dict for {y row_runs} $runs {
      if {abs($y - $target_y) > $::requant_search_rows * $row_height} {
        continue
      }
      set run_index 0
      foreach run $row_runs {
        set cells [lindex $run 2]
        for {set first 0} {$first < [llength $cells]} {incr first} {
          set x0 [[[lindex $cells $first] getBBox] xMin]
          for {set last $first} {$last < [llength $cells]} {incr last} {
            set x1 [[[lindex $cells $last] getBBox] xMax]
            if {$x1 - $x0 >= $width} {
              break
            }
          }
          if {$last == [llength $cells]} {
            break
          }
          set cost [expr {abs($x0 + $width / 2 - $target_x) + abs($y - $target_y)}]
          set count [expr {$last - $first}]
          if {$best eq "" || $cost < [lindex $best 0] ||
              ($cost == [lindex $best 0] && $count < [lindex $best 1])} {
            set best [list $cost $count $y $run_index $first $last]
          }
        }
        incr run_index
      }
    }
    if {$best eq ""} {
      error "no fill within $::requant_search_rows rows of [$inst getName]"
    }
    lassign $best cost count y run_index first last

    # The window's fill cells come out, and the run is split around them.
    set row_runs [dict get $runs $y]
    set cells    [lindex $row_runs $run_index 2]
    set window   [lrange $cells $first $last]
    set orient   [[lindex $window 0] getOrient]
    set x0       [[[lindex $window 0] getBBox] xMin]
    set new_runs [lreplace $row_runs $run_index $run_index]
    foreach part [list [lrange $cells 0 [expr {$first - 1}]] [lrange $cells [expr {$last + 1}] end]] {
      if {[llength $part] > 0} {
        lappend new_runs [list [[[lindex $part 0] getBBox] xMin] [[[lindex $part end] getBBox] xMax] $part]
      }
    }
    dict set runs $y $new_runs
    foreach fill $window {
      lappend removed [$fill getName]
      odb::dbInst_destroy $fill
    }

    $inst setOrient $orient
    $inst setLocation $x0 $y
    $inst setPlacementStatus PLACED
  }
  return $removed
}

# -----------------------------------------------------------------------------
# Threshold swaps
# -----------------------------------------------------------------------------

# The three flavours of a cell have the same footprint and pins (only their
# implant layers differ), so a swap needs neither placement nor routing.
proc requant_faster {master} {
  if {[regexp {^(.*)_ASAP7_75t_R$} $master -> base]} {
    return ${base}_ASAP7_75t_L
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    return ${base}_ASAP7_75t_SL
  }
  return ""
}

# The combinational cells that drive the worst stage-4 path after its
# launching flop, with their faster flavour. The clock tree ahead of the
# flop is left alone.
proc requant_swap_candidates {end} {
  set found {}
  set pins [[$end path] pins]
  if {[lindex $pins 0] eq [$end pin]} {
    set pins [lreverse $pins]
  }
  set launched 0
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential]} {
      set launched 1
      continue
    }
    if {!$launched} {
      continue
    }
    set faster [requant_faster $master]
    if {$faster ne "" && [[ord::get_db] findMaster $faster] ne "NULL"} {
      lappend found [list $pin $inst $faster]
    }
  }
  return $found
}
