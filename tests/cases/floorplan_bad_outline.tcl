# =============================================================================
# floorplan_bad_outline.tcl          Placed database with the earlier outline
# =============================================================================

# Gives the die the outline of run 07 (244.08 x 123.12 um, W = 1.98 H, notch
# 72.576 x 54.54 um), which is too short for W = 2H and whose notch is under
# 0.30 W by 0.45 H. check_floorplan must refuse it.
source flow/chan/setup.tcl
source flow/lib/chan_flow.tcl
read_db $build_dir/3_place.odb

set block   [ord::get_db_block]
set polygon [$block getDieAreaPolygon]
set points  [$polygon getPoints]
set corners {0 0  0 123120  244080 123120  244080 54540  171504 54540  171504 0  0 0}
if {[$points size] != [llength $corners] / 2} {
  error "die polygon has [$points size] points, not [expr {[llength $corners] / 2}]"
}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  $point setX [lindex $corners [expr {2 * $index}]]
  $point setY [lindex $corners [expr {2 * $index + 1}]]
}
$polygon setPoints $points
$block setDieArea $polygon

file mkdir $build_dir/cases
write_db $build_dir/cases/floorplan_bad_outline.odb
