# =============================================================================
# floorplan.tcl          L outline, macros, pins and taps for chan
# =============================================================================

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set std_area   0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[chan_um [$master getWidth]] * [chan_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set std_area [expr {$std_area + $area}]
  }
}

# The die is the outline handed to chip integration, so the proportions hold
# for it: W = 2H exactly, and a notch of at least 0.30 W by 0.45 H, snapped
# outward to the site and rail-pair grids. The core is the die less the
# margin, and H is the smallest whole number of rail pairs at which the L
# core's starting utilization stays within the target.
set rail_pair  [expr {2 * $row_height}]

proc die_outline {die_height} {
  set die_width    [expr {2.0 * $die_height}]
  set core_height  [expr {$die_height - 2 * $::die_margin}]
  set core_width   [expr {$die_width - 2 * $::die_margin}]
  set notch_width  [chan_snap_up [expr {$::notch_width_ratio * $die_width}] $::site_width]
  set notch_height [chan_snap_up [expr {$::notch_height_ratio * $die_height}] $::rail_pair]
  set l_area [expr {$core_width * $core_height - $notch_width * $notch_height}]
  return [list $die_width $core_width $core_height $notch_width $notch_height $l_area]
}

set cell_area  [expr {$std_area + $macro_area}]
# The bounding box 2H^2 is more than the L core, so this start lies below H.
set pairs      [expr {int(floor(sqrt($cell_area / ($target_utilization * 2.0)) / $rail_pair))}]
while {[lindex [die_outline [expr {$pairs * $rail_pair}]] end] * $target_utilization < $cell_area} {
  incr pairs
}
set derived_die_height [expr {$pairs * $rail_pair}]

# The outline was fixed at RTL freeze, so a later netlist no longer moves it.
if {[info exists ::env(DIE_HEIGHT)]} {
  set die_height $::env(DIE_HEIGHT)
} else {
  set die_height $frozen_die_height
}
lassign [die_outline $die_height] die_width core_width core_height notch_width notch_height core_l_area
set notch_x     [expr {$core_width - $notch_width}]
set notch_y     $notch_height
set utilization [expr {$cell_area / $core_l_area}]

puts "Outline derivation"
puts [format "  standard cell area   %10.1f um2" $std_area]
puts [format "  macro area           %10.1f um2" $macro_area]
puts [format "  die H at %.0f%%        %.3f um (%d rail pairs), frozen at %.3f um" \
  [expr {100 * $target_utilization}] $derived_die_height $pairs $frozen_die_height]
puts [format "  die W x H            %.3f x %.3f um, bounding box %.1f um2" \
  $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "  notch W x H          %.3f x %.3f um (%.1f%% x %.1f%% of the die)" \
  $notch_width $notch_height [expr {100 * $notch_width / $die_width}] \
  [expr {100 * $notch_height / $die_height}]]
puts [format "  core W x H           %.3f x %.3f um, notch from x %.3f, below y %.3f" \
  $core_width $core_height $notch_x $notch_y]
puts [format "  core L area          %10.1f um2" $core_l_area]
puts [format "  utilization          %10.1f %%" [expr {100 * $utilization}]]

file mkdir $report_dir
set handle [open $report_dir/2_floorplan_area.txt w]
puts $handle [format "footprint um2 (standard cells) %.3f" $std_area]
puts $handle [format "footprint um2 (macros)         %.3f" $macro_area]
close $handle

# Core coordinates below are relative to the core origin. The die is the same
# L grown by the margin on every side.
set core_x0 $die_margin
set core_y0 $die_margin

proc l_polygon {x0 y0 width height notch_x notch_y grow} {
  set left   [expr {$x0 - $grow}]
  set bottom [expr {$y0 - $grow}]
  set right  [expr {$x0 + $width + $grow}]
  set top    [expr {$y0 + $height + $grow}]
  set inner_x [expr {$x0 + $notch_x + $grow}]
  set inner_y [expr {$y0 + $notch_y - $grow}]
  return [list $left $bottom $inner_x $bottom $inner_x $inner_y \
               $right $inner_y $right $top $left $top]
}

set die_polygon  [l_polygon $core_x0 $core_y0 $core_width $core_height $notch_x $notch_y $die_margin]
set core_polygon [l_polygon $core_x0 $core_y0 $core_width $core_height $notch_x $notch_y 0.0]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site_name

source $platform_dir/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# Macro pins are all on the left edge in R0. A pair stands back to back with
# the next pair and face to face within itself: the left one mirrored (MY)
# so that both pin edges open onto one shared channel.
set macro_gap           [expr {2 * $macro_halo_x}]

# Origins go on the site grid in x and on the M4 track pitch in y, so that
# the pins meet M4 tracks. A macro flush with the top edge is moved down to
# the next track below it.
proc place_at {inst x y orientation} {
  lassign [macro_size $inst] width height
  set left   [expr {floor(($::core_x0 + $x) / $::site_width + 1e-6) * $::site_width}]
  set bottom [expr {ceil(($::core_y0 + $y) / 0.048 - 1e-6) * 0.048}]
  if {$bottom + $height > $::core_y0 + $::core_height + 1e-6} {
    set bottom [expr {floor(($::core_y0 + $::core_height - $height) / 0.048 + 1e-6) * 0.048}]
  }
  place_macro -macro_name [$inst getName] -location [list $left $bottom] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [chan_um [$master getWidth]] [chan_um [$master getHeight]]]
}

# Places macros left to right from x in facing pairs with the given channel.
proc place_facing_row {insts x y channel} {
  set position 0
  foreach inst $insts {
    lassign [macro_size $inst] width height
    if {$position % 2 == 0} {
      place_at $inst $x $y MY
      set x [expr {$x + $width + $channel}]
    } else {
      place_at $inst $x $y R0
      set x [expr {$x + $width + $::macro_gap}]
    }
    incr position
  }
  return [expr {$x - $::macro_gap}]
}

proc row_width {insts channel} {
  set width 0.0
  set position 0
  foreach inst $insts {
    set width [expr {$width + [lindex [macro_size $inst] 0]}]
    if {$position % 2 == 0} {
      set width [expr {$width + $channel}]
    } elseif {$position < [llength $insts] - 1} {
      set width [expr {$width + $::macro_gap}]
    }
    incr position
  }
  return $width
}

set banks       [chan_insts {^u_corner\.g_bank\[\d+\]\.u_ram\.u_macro$}]
set engine_a    [chan_insts {^u_engine_a\.g_state\[\d+\]\.(\w+\.)?u_ram\.u_macro$}]
set engine_b    [chan_insts {^u_engine_b\.g_state\[\d+\]\.(\w+\.)?u_ram\.u_macro$}]
set fft_ram     [chan_insts {^u_fft\.u_delay_ram\.u_macro$}]
set all_macros  [chan_macros]
set placed      [concat $banks $engine_a $engine_b $fft_ram]
if {[llength $placed] != [llength $all_macros] || [llength $banks] != 8 || [llength $fft_ram] != 1} {
  error "macro query found [llength $banks] banks, [llength $engine_a] + [llength $engine_b]\
    engine macros and [llength $fft_ram] FFT macro, of [llength $all_macros] macros"
}

# Corner turn: banks 0 to 3 (first half) flush with the top edge, 4 to 7
# flush with the bottom edge, each row starting at the left edge and sized to
# the corner-turn region, 0.35 W wide.
set bank_height    [lindex [macro_size [lindex $banks 0]] 1]
set bank_width     [lindex [macro_size [lindex $banks 0]] 0]
set bank_region    [expr {0.35 * $core_width}]
set bank_channel   [chan_snap [expr {($bank_region - 4 * $bank_width - $macro_gap) / 2}] $site_width]
if {$bank_channel < $min_bank_channel} {
  puts "Corner-turn region too narrow for $min_bank_channel um channels, widened"
  set bank_channel $min_bank_channel
}
set bank_row_end   [place_facing_row [lrange $banks 0 3] 0.0 [expr {$core_height - $bank_height}] $bank_channel]
place_facing_row [lrange $banks 4 7] 0.0 0.0 $bank_channel
puts [format "Corner-turn rows end at x %.2f um, channels %.2f um" $bank_row_end $bank_channel]

# Engine A: flush with the notch's top edge, starting at the inner corner.
# The RTL may put a generate level (g_ram) between g_state and u_ram.
place_facing_row $engine_a $notch_x $notch_y $engine_a_channel

# Engine B: flush with the top and right edges.
set engine_b_height  [lindex [macro_size [lindex $engine_b 0]] 1]
set engine_b_x       [expr {$core_width - [row_width $engine_b $engine_b_channel]}]
place_facing_row $engine_b $engine_b_x [expr {$core_height - $engine_b_height}] $engine_b_channel

# FFT delay memory: inside the FFT band, east of the bank rows, pins facing
# the banks. It is the one macro not flush with an edge.
lassign [macro_size $fft_ram] fft_width fft_height
set fft_x [chan_snap [expr {$bank_row_end + 6.0}] $site_width]
set fft_y [chan_snap [expr {($core_height - $fft_height) / 2}] $row_height]
place_at $fft_ram $fft_x $fft_y R0

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

# Endcaps at both ends of every row segment keep short rows beside macros
# within the kit's tap distance.
tapcell -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set die_top        [expr {$core_y0 + $core_height + $die_margin}]
set die_notch_x    [expr {$core_x0 + $notch_x + $die_margin}]
set die_notch_y    [expr {$core_y0 + $notch_y - $die_margin}]
set pin_depth      0.200

proc port_bits {pattern} {
  set bits {}
  foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    if {[string match $pattern $name] && [$term getSigType] eq "SIGNAL"} {
      lappend bits $name
    }
  }
  return [lsort -dictionary $bits]
}

# Spreads pins evenly over one straight stretch of the die edge, each pin's
# centre half its depth inside the edge. Layer M4 serves the vertical edges
# and M5 the top edge, on their own track grids. The notch's edge is not on
# the die's bounding box, so the pins are not forced to the boundary.
proc spread_pins {pins edge fixed from to} {
  set count [llength $pins]
  if {$count == 0} {
    error "no pins to place on the $edge edge"
  }
  set step [expr {($to - $from) / $count}]
  set half [expr {$::pin_depth / 2}]
  set index 0
  foreach pin $pins {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {0.012 + [chan_snap [expr {$along - 0.012}] 0.048]}]
    switch $edge {
      top {
        place_pin -pin_name $pin -layer $::top_pin_layer \
          -location [list $along [expr {$fixed - $half}]] -pin_size [list 0.024 $::pin_depth]
      }
      left {
        place_pin -pin_name $pin -layer $::side_pin_layer \
          -location [list [expr {$fixed + $half}] $along] -pin_size [list $::pin_depth 0.024]
      }
      notch {
        place_pin -pin_name $pin -layer $::side_pin_layer \
          -location [list [expr {$fixed - $half}] $along] -pin_size [list $::pin_depth 0.024]
      }
    }
    incr index
  }
}

# Samples on the notch's vertical edge
set sample_pins [concat [port_bits smp_data*] [port_bits smp_tag*] [port_bits smp_valid]]
spread_pins $sample_pins notch $die_notch_x 2.0 [expr {$die_notch_y - 2.0}]

# Bins on the left edge, across the FFT band
set bin_pins [concat [port_bits bin_re*] [port_bits bin_im*] [port_bits bin_chan*] [port_bits bin_valid]]
spread_pins $bin_pins left 0.0 [expr {$core_y0 + 44.0}] [expr {$core_y0 + $core_height - 44.0}]

# Ring, its clock and reset at x 0.40 W to 0.55 W of the top edge
set ring_pins [concat [port_bits ring_clk] [port_bits ring_rst_n] \
  [port_bits ring_in_valid] [port_bits ring_in_data*] \
  [port_bits ring_out_valid] [port_bits ring_out_data*]]
spread_pins $ring_pins top $die_top \
  [expr {$core_x0 + 0.40 * $core_width}] [expr {$core_x0 + 0.55 * $core_width}]

# Core clock, reset and test controls between the ring and the engines
set control_pins [concat [port_bits core_clk] [port_bits core_rst_n] \
  [port_bits test_mode] [port_bits scan_en]]
spread_pins $control_pins top $die_top \
  [expr {$core_x0 + 0.56 * $core_width}] [expr {$core_x0 + 0.62 * $core_width}]

# Scan chain ends in pairs spread over the rest of the top edge
set scan_pins {}
foreach in_pin [port_bits scan_in*] out_pin [port_bits scan_out*] {
  lappend scan_pins $in_pin $out_pin
}
set scan_left  [lrange $scan_pins 0 15]
set scan_right [lrange $scan_pins 16 end]
spread_pins $scan_left top $die_top [expr {$core_x0 + 2.0}] [expr {$core_x0 + 0.39 * $core_width}]
spread_pins $scan_right top $die_top \
  [expr {$core_x0 + 0.63 * $core_width}] [expr {$core_x0 + $core_width - 2.0}]

set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getSigType] eq "SIGNAL" && [$term getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}
