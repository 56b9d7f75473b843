# =============================================================================
# floorplan_bad_macro.tcl          Placed database with one illegal macro
# =============================================================================

# Moves corner-turn bank 7 into the notch and turns it R180, which
# check_floorplan must refuse.
source flow/chan/setup.tcl
source flow/lib/chan_flow.tcl
read_db $build_dir/3_place.odb

set bank [lindex [chan_insts {^u_corner\.g_bank\[7\]\.u_ram\.u_macro$}] 0]
if {$bank eq ""} {
  error "bank 7 not found"
}
set core [[ord::get_db_block] getCoreArea]
$bank setPlacementStatus PLACED
$bank setOrient R180
$bank setLocation [expr {[$core xMax] - [chan_dbu 20.0]}] [$core yMin]
$bank setPlacementStatus FIRM

file mkdir $build_dir/cases
write_db $build_dir/cases/floorplan_bad_macro.odb
