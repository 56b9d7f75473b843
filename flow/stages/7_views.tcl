# =============================================================================
# 7_views.tcl          Hand-off abstract, netlist, parasitics and constraints
# =============================================================================

source flow/chan/setup.tcl
source flow/lib/chan_flow.tcl
file mkdir $report_dir
set_thread_count $num_threads

set view_dir     $build_dir/views
set view_corners {slow typical fast}
file mkdir $view_dir $view_dir/model

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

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

  # Model copy without drivers. write_timing_model counts a port's driving
  # cell into every arc, and a top adds its own driver, so the models and
  # their check read this copy.
  set lines   [split [read_text $view_dir/chan_$mode.sdc] \n]
  set kept    [lsearch -all -inline -not -regexp $lines {^set_driving_cell }]
  set dropped [expr {[llength $lines] - [llength $kept]}]
  if {[lsearch -regexp $kept {set_driving_cell}] >= 0} {
    error "chan_$mode.sdc has a set_driving_cell that is not one line of its own"
  }
  if {$dropped == 0} {
    error "chan_$mode.sdc has no set_driving_cell, so the model copy would equal it"
  }

  # OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
  # shift every register behind a clock gate, most chain ends among them,
  # would have no arc. The copy holds the scan flops' SE pins at 1 instead
  # and leaves scan_en free at the clock gates.
  set held [lsearch -exact $kept {set_case_analysis 1 [get_ports {scan_en}]}]
  if {$held >= 0} {
    set kept [lreplace $kept $held $held \
      {set_case_analysis 1 [get_pins -of_objects [get_cells -filter {ref_name =~ SDFH*}] -filter {name == SE}]}]
    puts "Views: model/chan_$mode.sdc holds the scan flops' SE pins at 1 in place of scan_en"
  }
  write_text $view_dir/model/chan_$mode.sdc [join $kept \n]
  puts "Views: model/chan_$mode.sdc without its $dropped set_driving_cell lines"
  exit
}

# -----------------------------------------------------------------------------
# Listing
# -----------------------------------------------------------------------------

# Runs last, once every view exists, and reads only the files.
if {[info exists ::env(CHAN_VIEW)] && $::env(CHAN_VIEW) eq "listing"} {
  set rows {}
  proc row {name text} {
    upvar rows rows
    set path $::view_dir/$name
    if {![file exists $path]} {
      error "view $name is missing"
    }
    lappend rows [format "%-28s %10s  %s" [string map {../ ""} $name] [file size $path] $text]
  }

  # GDS
  set gds_names {}
  foreach macro $macro_names {
    if {[llength [glob -nocomplain $platform_dir/gds/$macro*]] > 0} {
      error "the kit now ships a layout for $macro, so the listing's note is wrong"
    }
    lappend gds_names $macro
  }
  row ../6_final.gds "layout; the kit's fake SRAMs ([join $gds_names {, }]) are empty cells, because the kit has no layout for them"

  # Abstract
  set lef [read_text $view_dir/chan.lef]
  set signal_pins [regexp -all {USE SIGNAL ;} $lef]
  set supply_pins [regexp -all {USE (POWER|GROUND) ;} $lef]
  regexp {SIZE (\S+) BY (\S+) ;} $lef -> width height
  regexp {OBS\n(.*?)\n  END\n} $lef -> obstruction
  set obstructed [regexp -all -inline {LAYER (\S+) ;} $obstruction]
  set layers {}
  foreach {match layer} $obstructed {
    lappend layers $layer
  }
  row chan.lef "abstract, $width x $height um box cut to the L, $signal_pins signal pins, $supply_pins supply pins on M8 and M9, obstructions on [join $layers {, }]"

  # Netlist
  set netlist [read_text $view_dir/chan.v]
  row chan.v "netlist without taps, fillers and decaps, [regexp -all -line {^\s+\S+\s+\S+\s+\(\.} $netlist] instances"

  # Scan chains
  set chains [read_text $view_dir/chan_scan_chains.txt]
  row chan_scan_chains.txt "scan chain order, [regexp -all -line {^chain } $chains] chains traced in the routed database"

  # Parasitics
  foreach corner $view_corners {
    row chan_$corner.spef "parasitics; the kit has one extraction rule set, so every corner's SPEF is the same extraction"
  }

  # Constraints
  foreach mode {func mbist shift} {
    row chan_$mode.sdc "$mode constraints, propagated clocks, port delays from -reference_pin"
    set copy [read_text $view_dir/model/chan_$mode.sdc]
    set note ""
    if {[string first {-filter {name == SE}} $copy] >= 0} {
      set note ", scan flops' SE held at 1 in place of scan_en"
    }
    row model/chan_$mode.sdc "$mode constraints without set_driving_cell$note, read by the models and their check"
  }

  # Models
  foreach mode {func shift} {
    foreach corner $view_corners {
      set model [read_text $view_dir/chan_${mode}_$corner.lib]
      row chan_${mode}_$corner.lib "$mode model at $corner, [regexp -all {timing\(\)} $model] arcs with the block's derates, latest clock-to-output"
      row chan_${mode}_${corner}_early.lib "the same with the earliest clock-to-output, for read_liberty -min"
    }
  }

  set handle [open $view_dir/chan_views.txt w]
  puts $handle "# Hand-off views of chan, listed by flow/stages/7_views.tcl from $view_dir"
  puts $handle [format "# %-26s %10s  %s" file bytes contents]
  puts $handle [join $rows \n]
  puts $handle "# mbist has no model of its own. Its port paths meet no collar, so they time as in func,"
  puts $handle "# and make check-timing-model holds the func models against the block's timing in mbist."
  close $handle
  puts "Views: chan_views.txt with [llength $rows] files"
  exit
}

chan_load_db $build_dir/6_final.odb
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

# The writer covers every occupied layer with the bounding box, notch
# included. The obstructions are rebuilt on the signal layers only, each cut
# back to the die's L: the left part at full height and the arm above the
# notch. M8 and M9 carry only the supply pins.
set die [$block getDieArea]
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

set tech      [[ord::get_db] getTech]
set top_level [[$tech findLayer $max_signal_layer] getRoutingLevel]
set signal_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= $top_level} {
    lappend signal_layers [$layer getName]
  }
}

set bloated_lef $view_dir/chan.bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated_lef
set lines [split [read_text $bloated_lef] \n]
file delete $bloated_lef

set abstract {}
set in_obstruction 0
set dropped_layers {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
    continue
  }
  if {!$in_obstruction} {
    lappend abstract $line
    continue
  }
  if {[regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    lappend abstract "  OBS"
    foreach layer $signal_layers {
      lappend abstract "    LAYER $layer ;"
      lappend abstract "      RECT  $x0 $y0 $notch_x $y1 ;"
      lappend abstract "      RECT  $notch_x $notch_y $x1 $y1 ;"
    }
    lappend abstract "  END"
  } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;\s*$} $line -> layer]} {
    if {$layer ni $signal_layers} {
      lappend dropped_layers $layer
    }
  } elseif {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> a0 b0 a1 b1]
            || $a0 != $x0 || $b0 != $y0 || $a1 != $x1 || $b1 != $y1} {
    error "unexpected obstruction line '$line', not the bounding box"
  }
}
set text [join $abstract \n]

# Pins as placed, supplies on M8 and M9
set signal_ports 0
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
set signal_pins [regexp -all {USE SIGNAL ;} $text]
if {$signal_pins != $signal_ports} {
  error "the abstract has $signal_pins signal pins for $signal_ports signal ports"
}
foreach supply {VDD VSS} {
  if {![regexp "PIN $supply\n(.*?)\n  END $supply\n" $text -> body]} {
    error "the abstract has no $supply pin"
  }
  set layers [lsort -unique [regexp -all -inline {LAYER \S+ ;} $body]]
  if {$layers ne {{LAYER M8 ;} {LAYER M9 ;}}} {
    error "$supply pin shapes lie on $layers, not on M8 and M9"
  }
}
if {[regexp -all {\n  OBS\n} $text] != 1} {
  error "the abstract has no single obstruction section"
}

write_text $view_dir/chan.lef $text
puts "Views: chan.lef with $signal_pins signal pins, VDD and VSS on M8 and M9,\
  obstructions on [join $signal_layers {, }] cut to the L at ($notch_x, $notch_y) um,\
  none on [lsort -unique $dropped_layers]"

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
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical_only} {
    incr removed
  }
}
write_verilog -remove_cells $physical_only $view_dir/chan.v
puts "Views: chan.v without $removed physical-only instances of [llength $physical_only] masters"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port of a register, back through the tree's buffers and gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set cell   [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  error "no clock port found behind [$inst getName]"
}

# Each chain is traced back from its scan_out port, so that every step has
# exactly one driver. Hold repair may have put buffers between the links.
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  error "no scan_in ports"
}

set listing {}
set listed_flops 0
set listed_latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_out eq "NULL"} {
    error "no scan_out\[$chain\] for scan_in\[$chain\]"
  }
  set net [$scan_out getNet]
  set elements {}
  set inversions 0
  set buffers 0
  while 1 {
    if {$net eq "NULL"} {
      error "chain $chain is open"
    }
    if {[lsearch -exact [lmap term [$net getBTerms] {$term getName}] "scan_in\[$chain\]"] >= 0} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "chain $chain: net [$net getName] has no driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend elements [list flop [$inst getName] [clock_port $inst]]
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match DLL* $master]} {
      lappend elements [list latch [$inst getName] [clock_port $inst]]
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      incr buffers
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      error "chain $chain passes through [$inst getName] ($master)"
    }
    if {[llength $elements] > 100000} {
      error "chain $chain does not end at scan_in\[$chain\]"
    }
  }

  set flops   [llength [lsearch -all -index 0 $elements flop]]
  set latches [llength [lsearch -all -index 0 $elements latch]]
  incr listed_flops $flops
  incr listed_latches $latches
  set polarity [expr {$inversions % 2 ? "inverted" : "true"}]
  lappend listing "chain $chain  scan_in\[$chain\] to scan_out\[$chain\]  $flops flops  $latches lockup latches \
    $buffers buffers  scan_out carries scan_in $polarity"
  set position 0
  foreach element [lreverse $elements] {
    lassign $element kind name clock
    set name [string map {\\ ""} $name]
    if {$kind eq "flop"} {
      incr position
      lappend listing [format "  %4d  flop   %-8s  %s" $position $clock $name]
    } else {
      lappend listing [format "        latch  %-8s  %s" $clock $name]
    }
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set handle [open $view_dir/chan_scan_chains.txt w]
puts $handle "# Scan chains of chan, traced by flow/stages/7_views.tcl in $build_dir/6_final.odb"
puts $handle "# Shift order from scan_in: position, kind, clock, instance. Every SDFHx1 stores and"
puts $handle "# shifts its bit inverted (QN), and a lockup latch passes it unchanged."
puts $handle [join $listing \n]
close $handle
puts "Views: chan_scan_chains.txt with $chain_count chains, $listed_flops of $scan_flops scan flops,\
  $listed_latches lockup latches"

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

if {![design_is_routed]} {
  error "6_final.odb is not routed in detail, so it cannot be extracted"
}

# The kit has one extraction rule set, so the SPEF of every corner is the
# same extraction. Corner names follow the models that read them. The cut
# resistances are sign-off's, which the technology LEF leaves out.
source flow/chan/eco.tcl
foreach {layer ohms} $eco_cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $view_corners {
  write_spef $view_dir/chan_$corner.spef
}
puts "Views: [join [lmap corner $view_corners {string cat chan_ $corner .spef}] {, }] from one extraction\
  (the kit's only rule set, rcx_patterns.rules)"
