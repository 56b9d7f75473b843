# =============================================================================
# images.tcl          DEF and density grid for the layout pictures
# =============================================================================

# The GUI writes no image without a display here, so klayout draws the
# layout from a DEF and images.py draws the density from this grid.
source flow/chan/setup.tcl
source flow/lib/chan_flow.tcl
read_db $build_dir/3_place.odb

set image_dir $build_dir/images
file mkdir $image_dir
write_def $image_dir/chan_placed.def

# Standard cell area in bins of 2.7 um (ten rows), as a share of the bin
set block [ord::get_db_block]
set die   [$block getDieArea]
set bin   [chan_dbu 2.7]
set columns [expr {int(ceil(double([$die dx]) / $bin))}]
set rows    [expr {int(ceil(double([$die dy]) / $bin))}]
array set area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set column [expr {(([$box xMin] + [$box xMax]) / 2) / $bin}]
  set row    [expr {(([$box yMin] + [$box yMax]) / 2) / $bin}]
  set key $column,$row
  set area($key) [expr {[info exists area($key)] ? $area($key) : 0.0}]
  set area($key) [expr {$area($key) + double([$box getDX]) * [$box getDY] / ($bin * $bin)}]
}
set grid [open $image_dir/chan_density.txt w]
puts $grid "$columns $rows"
for {set row 0} {$row < $rows} {incr row} {
  set line {}
  for {set column 0} {$column < $columns} {incr column} {
    lappend line [format %.3f [expr {[info exists area($column,$row)] ? $area($column,$row) : 0.0}]]
  }
  puts $grid $line
}
close $grid
