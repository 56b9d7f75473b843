# =============================================================================
# 6_final.tcl          Fill, final database, DEF and netlist
# =============================================================================

source flow/chan/setup.tcl
source flow/lib/chan_flow.tcl
file mkdir $report_dir
set_thread_count $num_threads
chan_load_db $build_dir/5_3_eco.odb

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Fillers and decaps carry only their M1 rails, so they go in after routing.
# Each threshold flavour has its own, because a gap takes the implant of
# the cells beside it.
set fill_cells {}
foreach vt {L R SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

chan_check_supplies
chan_write_report 6_final_cells.txt {
  report_cell_usage
  report_design_area
}
puts [exec cat $report_dir/6_final_cells.txt]
