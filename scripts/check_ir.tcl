# =============================================================================
# check_ir.tcl          Static IR drop at the specified macro powers
# =============================================================================

# The cells draw the power of the sign-off workload (its instances.tsv). Each
# macro draws the power that the specification assumes for it, in place of
# its Liberty figure, and the grid is fed over the block's M9 pins.

set odb        $::env(CHAN_ODB)
set power_file $::env(CHAN_POWER)
set limits     signoff/chan.limits.toml
set out_dir    $::env(CHAN_OUT)
foreach path [list $odb $power_file $limits] {
  if {![file exists $path]} {
    puts "FAIL  ir  cannot run: no $path"
    exit 1
  }
}
file mkdir $out_dir

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------

set section  ""
set macro_mw [dict create]
set limit_pct ""
set fh [open $limits]
while {[gets $fh line] >= 0} {
  if {[regexp {^\[(.*)\]} $line -> section]} {
    continue
  }
  if {$section eq "power.macro_mw" && [regexp {^(\w+)\s*=\s*([0-9.]+)} $line -> name value]} {
    dict set macro_mw $name $value
  }
  if {$section eq "limits" && [regexp {^ir_drop_pct\s*=\s*([0-9.]+)} $line -> value]} {
    set limit_pct $value
  }
}
close $fh
if {$limit_pct eq "" || [dict size $macro_mw] != 3} {
  puts "FAIL  ir  cannot run: no ir_drop_pct or not three macro powers in $limits"
  exit 1
}

# -----------------------------------------------------------------------------
# Grid and powers
# -----------------------------------------------------------------------------

read_db $odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Sheet and cut resistances of the kit. The platform gives M8 and M9 none,
# so they take M7's sheet resistance and the V7 cut's.
set supply_volts 0.7
foreach {layer ohms} {
  M1 1.268  V1 17.2  M2 0.832  V2 17.2  M3 0.654  V3 17.2  M4 0.487  V4 11.8
  M5 0.463  V5 11.8  M6 0.380  V6 8.2   M7 0.401  V7 8.2   M8 0.401  V8 6.3
  M9 0.401
} {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0

set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

set powered 0
set macros 0
set unknown {}
set fh [open $power_file]
gets $fh header
if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] end] ne "total_w"} {
  puts "FAIL  ir  cannot run: unexpected header in $power_file"
  exit 1
}
while {[gets $fh line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    puts "FAIL  ir  cannot run: unparsed line in $power_file: $line"
    exit 1
  }
  lassign $fields name cell internal switching leakage total
  if {![dict exists $by_name $name]} {
    lappend unknown $name
    continue
  }
  if {[dict exists $macro_mw $cell]} {
    set total [expr {[dict get $macro_mw $cell] * 1e-3}]
    incr macros
  }
  psm::set_inst_power [dict get $by_name $name] [sta::cmd_scene] $total
  incr powered
}
close $fh
if {[llength $unknown] > 0 || $macros != 18} {
  puts "FAIL  ir  cannot run: [llength $unknown] instances not in the database, $macros of 18 macros powered"
  exit 1
}

# -----------------------------------------------------------------------------
# Drop per rail
# -----------------------------------------------------------------------------

set faults 0
foreach net {VDD VSS} {
  set voltage_file $out_dir/$net.voltage.csv
  file delete $voltage_file
  analyze_power_grid -net $net -voltage_file $voltage_file
  if {![file exists $voltage_file]} {
    puts "FAIL  ir  cannot run: no voltage file for $net"
    exit 1
  }
  set worst ""
  set where ""
  set fh [open $voltage_file]
  gets $fh
  while {[gets $fh line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    set drop [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
    if {$worst eq "" || $drop > $worst} {
      set worst $drop
      set where "$inst ($x, $y)"
    }
  }
  close $fh
  if {$worst eq ""} {
    puts "FAIL  ir  cannot run: empty voltage file for $net"
    exit 1
  }
  set pct [expr {100.0 * $worst / $supply_volts}]
  set detail [format "%s %.2f%% (%.1f mV) at %s, limit %s%%" $net $pct [expr {1e3 * $worst}] $where $limit_pct]
  if {$pct <= $limit_pct} {
    puts "PASS  ir  $detail"
  } else {
    puts "FAIL  ir  $detail"
    incr faults
  }
}
puts "      $powered instances powered, macros at [dict values $macro_mw] mW"
exit [expr {$faults > 0}]
