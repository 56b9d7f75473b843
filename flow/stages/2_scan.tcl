# =============================================================================
# 2_scan.tcl          Swap plain flops for scan flops
# =============================================================================

source flow/chan/setup.tcl
source flow/lib/chan_flow.tcl
set_thread_count $num_threads
chan_load_db $build_dir/2_floorplan.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# Synthesis maps every register to DFFHQN (QN only, next state !D), and the
# kit's SDFH has QN only as well, with the same polarity while SE is low, so
# the swap keeps the function. Synchronizer stages stay plain flops.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

set swapped 0
set kept    {}
set others  {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx\d_ASAP7_75t_(L|R|SL)$} $master_name -> vt]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
      lappend others "[$inst getName] ($master_name)"
    }
    continue
  }
  set name [$inst getName]
  if {[chan_is_synchronizer $name]} {
    lappend kept $name
    continue
  }

  set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SE] connect $scan_enable

  # Until the chains are stitched after placement, SI takes the flop's own
  # D, so the flop captures the same value with SE high or low.
  [$scan_inst findITerm SI] connect [dict get $nets D]
  incr swapped
}

if {[llength $others] > 0} {
  puts "Flops of another kind: [lrange $others 0 9]"
  error "[llength $others] sequential cells that the scan swap does not handle"
}

global_connect

puts "Scan flops swapped:     $swapped"
puts "Scan exclusions kept:   [llength $kept] synchronizer flops"
foreach name $kept {
  puts "  $name"
}

write_db $build_dir/2_scan.odb
