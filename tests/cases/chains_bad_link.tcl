# =============================================================================
# chains_bad_link.tcl          Stitched database with one chain cut short
# =============================================================================

# Takes the 100th flop of chain 5 and feeds its SI from scan_in[5] as well,
# so that chain 5 forks and its tail hangs off the port, which
# check_floorplan must refuse.
source flow/chan/setup.tcl
source flow/lib/chan_flow.tcl
read_db $build_dir/3_chains.odb

set block [ord::get_db_block]
set listing [open $report_dir/scan_chains.txt]
set chain -1
set count 0
set victim ""
while {[gets $listing line] >= 0} {
  if {[regexp {^chain (\d+)} $line -> chain]} {
    set count 0
    continue
  }
  if {$chain == 5 && [regexp {^\s*(\S+) flop} $line -> name] && [incr count] == 100} {
    set victim [$block findInst $name]
    break
  }
}
close $listing
if {$victim eq "" || $victim eq "NULL"} {
  error "flop 100 of chain 5 not found"
}

set scan_input [$victim findITerm SI]
$scan_input disconnect
$scan_input connect [[$block findBTerm {scan_in[5]}] getNet]

file mkdir $build_dir/cases
write_db $build_dir/cases/chains_bad_link.odb
