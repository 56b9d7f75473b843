# =============================================================================
# 7_timing_model.tcl          Liberty timing model of one corner
# =============================================================================

source flow/chan/setup.tcl
source flow/lib/chan_flow.tcl
file mkdir $report_dir
set_thread_count $num_threads

# One corner a session, because with both loaded the fast model takes the
# slow corner's clock-to-output times.
set corner   $::env(CHAN_CORNER)
set view_dir $build_dir/views
chan_load_db $build_dir/6_final.odb $corner

# -----------------------------------------------------------------------------
# Functional constraints without drivers
# -----------------------------------------------------------------------------

# A copy of the hand-off SDC without set_driving_cell, which every arc would count.
set handle [open $view_dir/chan_func.sdc]
set lines [split [read $handle] \n]
close $handle
set kept    [lsearch -all -inline -not -regexp $lines {^set_driving_cell }]
set dropped [expr {[llength $lines] - [llength $kept]}]
if {[lsearch -regexp $kept {set_driving_cell}] >= 0} {
  error "$view_dir/chan_func.sdc has a set_driving_cell that is not one line of its own"
}
set model_sdc $report_dir/chan_func_undriven_$corner.sdc
set handle [open $model_sdc w]
puts -nonewline $handle [join $kept \n]
close $handle
chan_read_sdc_strict $model_sdc
puts "Timing model: $dropped set_driving_cell lines dropped"

# -----------------------------------------------------------------------------
# Parasitics and model
# -----------------------------------------------------------------------------

read_spef $view_dir/chan_$corner.spef
write_timing_model -library_name chan_$corner -cell_name chan $view_dir/chan_$corner.lib
puts "Timing model: chan_$corner.lib"
