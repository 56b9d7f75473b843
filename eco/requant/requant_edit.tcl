# =============================================================================
# requant_edit.tcl          Requantizer netlist edit for the equivalence proof
# =============================================================================

# The same edit as the routing stage's, on release 1.1's final database,
# written before any new cell is placed so that it can be proved against
# the patched RTL's netlist.
source eco/requant_setup.tcl
file mkdir $report_dir
set_thread_count $num_threads

requant_load $requant_start_odb
requant_edit
write_db $requant_eco_dir/eco_edit.odb
write_verilog $requant_eco_dir/eco_edit.v

set new_cells [lmap inst [[ord::get_db_block] getInsts] {
  if {![string match ${requant_prefix}_* [$inst getName]]} { continue }
  string cat [$inst getName] " " [[$inst getMaster] getName]
}]
chan_write_report eco_edit.txt {
  puts "New cells, unplaced: [llength $new_cells]"
  foreach cell $new_cells {
    puts "  $cell"
  }
}
puts [exec cat $report_dir/eco_edit.txt]
