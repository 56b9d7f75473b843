# =============================================================================
# clock_latency.tcl          Clock arrival at registers, macros and ports
# =============================================================================

# Late rising arrival at each clock pin, in ps, gathered by group: every
# flop of a clock, the macros, and the registers behind each port group.
proc latency_line {label pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && abs($arrival) < 1e6} {
      lappend values $arrival
    }
  }
  if {[llength $values] == 0} {
    return [format "%-28s %6d pins, no arrival" $label 0]
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [format "%-28s %6d pins  min %6.1f  mean %6.1f  max %6.1f  spread %6.1f ps" \
    $label [llength $values] $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
}

proc clock_pins_of {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# The port registers sit right behind their pins, with buffers and the
# synchronous reset's gate at most in between.
proc buffer_like {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![regexp {^(SDF|DFF|DHL|DLL|ICG|TIE)} [$master getName]]}]
}

proc input_registers {pattern} {
  array set visited {}
  set pins {}
  set queue {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]] && [$term getNet] ne "NULL"} {
      lappend queue [$term getNet]
    }
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[buffer_like $inst]} {
        if {[incr visited([$inst getName])] == 1 && [llength $pins] < 10000} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [$output getNet]
            }
          }
        }
      } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend pins [sta::find_pin "[$inst getName]/CLK"]
      }
    }
  }
  return [lsort -unique $pins]
}

proc output_registers {pattern} {
  set pins {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$term getName]] || [$term getNet] eq "NULL"} {
      continue
    }
    set net [$term getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      if {[string match BUF* [[$driver getMaster] getName]] || [string match INV* [[$driver getMaster] getName]]} {
        set net [[$driver findITerm A] getNet]
        continue
      }
      if {[regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} {
        lappend pins [sta::find_pin "[$driver getName]/CLK"]
      }
      break
    }
  }
  return [lsort -unique $pins]
}

proc chan_clock_latency {} {
  set lines {}
  foreach clock {core_clk ring_clk} {
    set flops  {}
    set macros {}
    foreach cell [all_registers -cells -clock $clock] {
      if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
        lappend macros $cell
      } else {
        lappend flops $cell
      }
    }
    lappend lines [latency_line "$clock flops" [clock_pins_of $flops]]
    if {[llength $macros] > 0} {
      lappend lines [latency_line "$clock macros" [clock_pins_of $macros]]
    }
  }
  lappend lines [latency_line "smp_ input registers"      [input_registers smp_*]]
  lappend lines [latency_line "ring_in input registers"   [input_registers ring_in_*]]
  lappend lines [latency_line "bin_ output registers"     [output_registers bin_*]]
  lappend lines [latency_line "ring_out output registers" [output_registers ring_out_*]]
  return [join $lines "\n"]
}
