# =============================================================================
# check_timing_model.tcl          Port timing of the routed block for the model check
# =============================================================================

foreach name {CHAN_ODB CHAN_SDC CHAN_SPEF CHAN_CORNER CHAN_OUT CHAN_MODELS} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
foreach name {CHAN_ODB CHAN_SDC CHAN_SPEF} {
  if {![file exists $::env($name)]} {
    error "no file $::env($name)"
  }
}

source flow/chan/setup.tcl
source flow/lib/chan_flow.tcl
set report_dir [file dirname $::env(CHAN_OUT)]
file mkdir $report_dir

# -----------------------------------------------------------------------------
# Block at one corner
# -----------------------------------------------------------------------------

# One corner a session, as the models are written, and the same SDC without
# driving cells, loads and SPEF as they were written from
set corner $::env(CHAN_CORNER)
chan_load_db $::env(CHAN_ODB) $corner
chan_read_sdc_strict $::env(CHAN_SDC)
read_spef $::env(CHAN_SPEF)

proc ps {seconds} {
  return [format %.4f [expr {$seconds * 1e12}]]
}

# Clock and edge of a path's launch, from its tag (index, corner, transition
# and side, clock, clock edge)
proc launch_clock {path} {
  if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) } [$path tag] -> clock edge]} {
    error "no launch clock in the tag '[$path tag]'"
  }
  return [list $clock [expr {$edge eq "^" ? "rise" : "fall"}]]
}

set handle [open $::env(CHAN_OUT) w]
puts $handle "# corner $corner sdc $::env(CHAN_SDC) spef $::env(CHAN_SPEF)"

set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set rows 0

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# Every path end from the port, with its slack, the port's arrival (input
# delay and reference pin latency) and the clocks at both ends. For a bound
# without a launch clock, data - latency + setup (or latency - data + hold)
# is given as well.
foreach clock [all_clocks] {
  puts $handle "clock\t[get_name $clock]\t[format %.4f [get_property $clock period]]"
}
foreach port $ports {
  set object [get_ports $port]
  set direction [get_property $object direction]
  if {$port in $clock_ports} {
    puts $handle "port\t$port\tclock\t0"
    continue
  }
  set load [expr {([sta::port_ext_pin_cap $object max] + [sta::port_ext_wire_cap $object max]) * 1e15}]
  puts $handle "port\t$port\t$direction\t[format %.4f $load]"
  if {$direction ne "input"} {
    continue
  }
  foreach transition {rise fall} {
    foreach side {max min} {
      set ends [find_timing_paths -${transition}_from $object -path_delay $side \
                  -group_path_count 100000 -endpoint_path_count 1]
      foreach end $ends {
        set first  [lindex [get_property $end points] 0]
        set start  [$first arrival]
        set kind   [expr {[$end is_path_delay] ? "bound" : [$end is_output_delay] ? "through" : "check"}]
        set launch "-"
        if {![regexp {^\S+ \S+ \S+ unclocked } [$first tag]]} {
          set launch [lindex [launch_clock $first] 0]
        }
        set edge [$end target_clk_edge]
        if {$edge eq "NULL" || $edge eq ""} {
          puts $handle "input\t$port\t$transition\t$side\t$kind\t$launch\t-\t-\t-\t-\t[ps [$end slack]]\t[get_full_name [$end pin]]"
          incr rows
          continue
        }
        set data    [expr {[$end data_arrival_time] - $start}]
        set latency [$end target_clk_delay]
        if {$side eq "max"} {
          set direct [ps [expr {$data - $latency + [$end margin]}]]
        } else {
          set direct [ps [expr {$latency - $data + [$end margin]}]]
        }
        set clock_edge [expr {[$edge transition] eq "^" ? "rise" : "fall"}]
        puts $handle "input\t$port\t$transition\t$side\t$kind\t$launch\t[get_name [$edge clock]]\t$clock_edge\t[ps $start]\t$direct\t[ps [$end slack]]\t[get_full_name [$end pin]]"
        incr rows
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

# Arrival at the port from the launching clock's edge at its pin, through
# the tree, the register and any logic, into the port's load
foreach port $ports {
  set object [get_ports $port]
  if {[get_property $object direction] ne "output"} {
    continue
  }
  foreach transition {rise fall} {
    foreach side {max min} {
      set ends [find_timing_paths -${transition}_to $object -path_delay $side \
                  -group_path_count 100000 -endpoint_path_count 100]
      foreach end $ends {
        set points [get_property $end points]
        lassign [launch_clock [lindex $points 0]] clock clock_edge
        puts $handle "output\t$port\t$transition\t$side\t$clock\t$clock_edge\t[ps [$end data_arrival_time]]\t[get_full_name [[lindex $points 0] pin]]"
        incr rows
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Model readable by the timer
# -----------------------------------------------------------------------------

# The check parses the Liberty on its own, and OpenSTA must read it too.
foreach model $::env(CHAN_MODELS) {
  read_liberty $model
  puts $handle "readable\t$model"
}

puts $handle "end\t$rows"
close $handle
puts "Port timing: $rows path ends at $corner into $::env(CHAN_OUT)"
