# =============================================================================
# images.tcl          Placed layout and density pictures
# =============================================================================

source flow/chan/setup.tcl
source flow/lib/chan_flow.tcl
chan_load_db $build_dir/3_place.odb

set image_dir $build_dir/images
file mkdir $image_dir

# About 0.3 um a pixel keeps each picture under 200 kB.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
save_image -resolution 0.3 $image_dir/chan_placed.png

gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -resolution 0.3 $image_dir/chan_density.png
