# =============================================================================
# scan_bad_link.tcl          Stitched database with one chain link cut
# =============================================================================

# The 100th flop from the end of chain 5 takes its SI from a new tie-low
# cell instead of the flop ahead of it, so the chain's head is cut off and
# check_scan must refuse it.
foreach name {CHAN_ODB CHAN_BAD_ODB} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_db $::env(CHAN_ODB)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driving cell"
}

# Walk chain 5 back from its port
set net [[$block findBTerm {scan_out[5]}] getNet]
set flops 0
while {$flops < 100} {
  set inst [[driver_of $net] getInst]
  set master [[$inst getMaster] getName]
  switch -glob $master {
    SDFH*   { incr flops; set pin SI }
    DLL*    { set pin D }
    BUF*    -
    HB*     { set pin A }
    default { error "chain 5 passes through $master [$inst getName]" }
  }
  if {$flops == 100} {
    break
  }
  set net [[$inst findITerm $pin] getNet]
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_bad_link_tie]
set tie_net [odb::dbNet_create $block scan_bad_link_low]
[$tie findITerm L] connect $tie_net
set scan_input [$inst findITerm SI]
$scan_input disconnect
$scan_input connect $tie_net
puts "Cut SI of [$inst getName], flop 100 from the end of chain 5"

file mkdir [file dirname $::env(CHAN_BAD_ODB)]
write_db $::env(CHAN_BAD_ODB)
