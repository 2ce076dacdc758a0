# REGISTER CLOCK ARRIVALS
# One row per register clock pin and clock. The register files are macros and left out.
proc active_edge {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[regexp {^(DFFL|SDFL|DHL)} $master]} {
    return fall
  }
  return rise
}

proc on_macro {pin} {
  return [string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]
}

# Late latency of each clock at a pin, in ps from the clock edge that launched it, so that a
# falling-edge register reads its own insertion and not the half period.
proc latencies {pin edge} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark]} continue
    set source [expr {$mark eq "^" ? "rise" : "fall"}]
    set latency [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time $source])}]
    if {![dict exists $found $clock] || $latency > [dict get $found $clock]} {
      dict set found $clock $latency
    }
  }
  $paths finish
  return $found
}

# One row per clock with its period in ps, which sets the port register window of that clock.
proc write_clocks {channel} {
  set count 0
  foreach clock [all_clocks] {
    puts $channel "clock\t[get_name $clock]\t[format %.1f [expr {1e12 * [$clock period]}]]"
    incr count
  }
  if {!$count} {
    error "no clock is defined"
  }
  return $count
}

proc write_registers {channel} {
  sta::worst_slack_cmd max
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[on_macro $pin]} continue
    set edge [active_edge $pin]
    set found [latencies $pin $edge]
    if {![dict size $found]} {
      puts $channel "register\t[get_full_name $pin]\t-\t-\t-"
      continue
    }
    dict for {clock latency} $found {
      puts $channel "register\t[get_full_name $pin]\t$clock\t$edge\t[format %.2f $latency]"
    }
    incr count
  }
  if {!$count} {
    error "no clock reaches a register"
  }
  return $count
}

# PORT REGISTERS
# Registers that capture from a data input or launch to an output. Clock ports, resets and inputs
# held by case analysis are left out, as the resets enter synchronizers under a delay bound.
proc data_inputs {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports || [string match rst_* $name]} continue
    if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} continue
    lappend inputs $port
  }
  return $inputs
}

proc write_port_registers {channel} {
  set registers {}
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set found {}
  set inputs [data_inputs]
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      if {[get_property $pin is_port] || [on_macro $pin]} continue
      set cell [get_cells -of_objects $pin]
      if {![dict exists $registers [get_full_name $cell]]} continue
      foreach clock_pin [get_pins -of_objects $cell -filter "is_clock"] {
        dict set found [get_full_name $clock_pin] 1
      }
    }
  }
  set outputs [all_outputs]
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      if {[get_property $pin is_port] || [on_macro $pin]} continue
      dict set found [get_full_name $pin] 1
    }
  }
  foreach pin [dict keys $found] {
    puts $channel "port\t$pin"
  }
  if {![dict size $found]} {
    error "no register on a port path"
  }
  return [dict size $found]
}
