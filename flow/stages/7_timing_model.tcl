# =============================================================================
# 7_timing_model.tcl          Liberty timing model of one mode and corner
# =============================================================================

source flow/chan/setup.tcl
source flow/lib/chan_flow.tcl
file mkdir $report_dir
set_thread_count $num_threads

set mode     $::env(CHAN_MODE)
set corner   $::env(CHAN_CORNER)
set view_dir $build_dir/views

# -----------------------------------------------------------------------------
# Libraries of one corner
# -----------------------------------------------------------------------------

# One corner a session, because with several loaded the fast model takes the
# slow corner's clock-to-output times. The macros have a typical view only,
# which serves every corner under the derate in the constraints.
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140
define_corners $corner
foreach lib [concat [chan_std_libs $kit_corner $place_vts] $macro_libs] {
  read_liberty -corner $corner $lib
}
read_db $build_dir/6_final.odb

# -----------------------------------------------------------------------------
# Constraints and parasitics
# -----------------------------------------------------------------------------

# The mode's hand-off constraints without set_driving_cell, so that no arc
# carries a driver that the top adds again
chan_read_sdc_strict $view_dir/model/chan_$mode.sdc
read_spef $view_dir/chan_$corner.spef

# The arcs must hold the clock tree's latency to the port registers.
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    error "[get_name $clock] is not propagated, so the arcs would leave out its latency"
  }
}

# -----------------------------------------------------------------------------
# Block timing at the ports
# -----------------------------------------------------------------------------

# write_timing_model leaves out set_timing_derate, so its arcs are nominal
# and a top would time the ports without the block's 5% OCV. It also keys
# each clock-to-output table to the port net's whole load, wire and fanout
# inside the block included, and keeps only the late arrival. The arcs are
# therefore taken again from the block's own path ends with the derates.
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc launch_edge {path} {
  if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) } [$path tag] -> clock edge]} {
    error "no launch clock in the tag '[$path tag]'"
  }
  return [list $clock [expr {$edge eq "^" ? "rising" : "falling"}]]
}

# Signal ports of one direction, clock pins aside
proc port_names {direction} {
  set clock_pins {}
  foreach clock [all_clocks] {
    lappend clock_pins {*}[lmap pin [get_property $clock sources] {get_full_name $pin}]
  }
  set names {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq $direction && $name ni $clock_pins} {
      lappend names $name
    }
  }
  return $names
}

proc keep {dictionary key value compare} {
  upvar $dictionary found
  if {![dict exists $found $key] || [expr "$value $compare [dict get $found $key]"]} {
    dict set found $key $value
  }
}

# Setup is data - latency + setup time and hold is latency - data + hold
# time, the largest over every path end from the input.
set constraints [dict create]
foreach port [port_names input] {
  foreach transition {rise fall} {
    foreach side {max min} {
      foreach end [find_timing_paths -${transition}_from [get_ports $port] -path_delay $side \
                     -group_path_count 100000 -endpoint_path_count 1] {
        set edge [$end target_clk_edge]
        if {$edge eq "NULL" || $edge eq ""} {
          continue
        }
        set start   [[lindex [get_property $end points] 0] arrival]
        set data    [expr {[$end data_arrival_time] - $start}]
        set latency [$end target_clk_delay]
        if {$side eq "max"} {
          set value [ps [expr {$data - $latency + [$end margin]}]]
          set check setup
        } else {
          set value [ps [expr {$latency - $data + [$end margin]}]]
          set check hold
        }
        set clock_edge [expr {[$edge transition] eq "^" ? "rising" : "falling"}]
        keep constraints [list $port $transition ${check}_$clock_edge [get_name [$edge clock]]] $value >
      }
    }
  }
}

# Latest and earliest arrival at each output, into the SDC's load
set arrivals [dict create]
set loads    [dict create]
foreach port [port_names output] {
  set object [get_ports $port]
  dict set loads $port [expr {([sta::port_ext_pin_cap $object max] + [sta::port_ext_wire_cap $object max]) * 1e15}]
  foreach transition {rise fall} {
    foreach side {max min} {
      foreach end [find_timing_paths -${transition}_to $object -path_delay $side \
                     -group_path_count 100000 -endpoint_path_count 100] {
        lassign [launch_edge [lindex [get_property $end points] 0]] clock clock_edge
        set key [list $port $transition ${clock_edge}_edge $clock $side]
        keep arrivals $key [ps [$end data_arrival_time]] [expr {$side eq "max" ? ">" : "<"}]
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Nominal model
# -----------------------------------------------------------------------------

# Written after the block's timing is taken, because once write_timing_model
# has run the session reads other output arrivals (57 ps less on a scan_out
# in run 07).
set model $view_dir/chan_${mode}_$corner
write_timing_model -library_name chan_${mode}_$corner -cell_name chan $model.nominal.lib

# -----------------------------------------------------------------------------
# Late and early models
# -----------------------------------------------------------------------------

# Linear in the load between the table's points, as the timer reads it
proc at_load {indices values load} {
  set last [expr {[llength $indices] - 1}]
  set upper 1
  while {$upper < $last && [lindex $indices $upper] < $load} {
    incr upper
  }
  lassign [lrange $indices [expr {$upper - 1}] $upper] x0 x1
  lassign [lrange $values [expr {$upper - 1}] $upper] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Constraints are the same in both. Each clock-to-output table is moved so
# that at the SDC's load it gives the late or the early arrival, and its
# index becomes the load outside the block. The writer puts related_pin and
# timing_type ahead of each arc's tables.
proc fold {lines side name} {
  upvar constraints constraints arrivals arrivals loads loads
  set folded {}
  set count 0
  set pin ""
  set related ""
  set type ""
  set table ""
  foreach line $lines {
    if {[regexp {^library \((\S+)\) \{$} $line]} {
      set line "library ($name) \{"
    } elseif {[regexp {^\s*pin\("(.+)"\)\s*\{$} $line -> pin]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*timing\(\)\s*\{$} $line]} {
      set related ""
      set type ""
      set table ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"(\S+)"\s*;$} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;$} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)\s*\{$} $line -> transition]} {
      set table [list constraint $transition]
    } elseif {[regexp {^\s*cell_(rise|fall)\(\S+\)\s*\{$} $line -> transition]} {
      set table [list delay $transition]
    } elseif {[regexp {^\s*\w+\(.*\)\s*\{$} $line]} {
      set table ""
    } elseif {[regexp {^\s*index_1\("(.*)"\);$} $line -> indices]} {
      set indices [lmap value [split $indices ,] {string trim $value}]
    } elseif {[regexp {^(\s*)values\("(.*)"\);$} $line -> indent values] && $table ne ""} {
      lassign $table kind transition
      set key [list $pin $transition $type $related]
      set values [lmap value [split $values ,] {string trim $value}]
      if {$kind eq "constraint"} {
        if {![dict exists $constraints $key]} {
          error "no block path end for the model's $key"
        }
        set line [format {%svalues("%.5f");} $indent [dict get $constraints $key]]
        incr count
      } elseif {[string match *_edge $type]} {
        if {![dict exists $arrivals [concat $key $side]]} {
          error "no $side block arrival for the model's $key"
        }
        set shift [expr {[dict get $arrivals [concat $key $side]]
                         - [at_load $indices $values [dict get $loads $pin]]}]
        set line "${indent}values(\"[join [lmap value $values {format %.5f [expr {$value + $shift}]}] {,}]\");"
        incr count
      }
      set table ""
    }
    lappend folded $line
  }
  if {$count == 0} {
    error "no arc of the model was taken from the block"
  }
  return [list $folded $count]
}

set handle [open $model.nominal.lib]
set lines [split [read $handle] \n]
close $handle
file delete $model.nominal.lib

foreach {side suffix} {max "" min _early} {
  lassign [fold $lines $side chan_${mode}_$corner$suffix] folded count
  set handle [open $model$suffix.lib w]
  puts -nonewline $handle [join $folded \n]
  close $handle
  puts "Timing model: chan_${mode}_$corner$suffix.lib from model/chan_$mode.sdc and chan_$corner.spef,\
    $count tables from the block's derated timing"
}
