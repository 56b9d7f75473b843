# =============================================================================
# check_scan_netlist.tcl          Netlist of a stitched database for shift runs
# =============================================================================

foreach name {CHAN_ODB CHAN_NETLIST} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
if {![file exists $::env(CHAN_ODB)]} {
  error "no database $::env(CHAN_ODB)"
}

read_db $::env(CHAN_ODB)
write_verilog $::env(CHAN_NETLIST)
