set level $::env(HOLD_LEVEL)
set mode $::env(HOLD_MODE)
set label "$level, $mode, fast"

proc need_file {path what} {
  if {![file exists $path]} {
    error "no $what $path"
  }
}

# A wrong -path or a SPEF of another design leaves nets bare with no more than a warning. The tree
# builder's dummy loads (clkload*) drive no net and are not counted.
proc check_annotation {} {
  sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated} $text -> listed names partial]} {
    error "cannot read the parasitic annotation report"
  }
  if {[llength $names] != $listed} {
    error "the annotation report lists [llength $names] unannotated drivers, not $listed"
  }
  set bare 0
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "cannot find the unannotated driver $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr bare
    }
  }
  if {$bare || $partial} {
    error "$bare drivers without parasitics and $partial partly without"
  }
}

# Data, scan-in and scan-enable pins of the lane's flops, below one hierarchy prefix.
proc lane_endpoints {registers prefix} {
  set pins {}
  foreach cell $registers {
    if {![string match $prefix* [get_full_name $cell]]} continue
    if {[string match fakeregfile* [get_property $cell ref_name]]} continue
    foreach name {D SI SE} {
      set pin [get_pins -quiet [get_full_name $cell]/$name]
      if {$pin ne ""} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

if {[catch {
  # LIBRARIES
  foreach lib $::env(HOLD_LIBS) {
    need_file $lib "Liberty file"
    read_liberty $lib
  }
  set_cmd_units -time ps -capacitance fF

  # NETLISTS AND PARASITICS
  need_file $::env(LANE_NETLIST) netlist
  need_file $::env(LANE_SPEF) parasitics
  read_verilog $::env(LANE_NETLIST)
  if {$level eq "lane"} {
    link_design pmon_lane
    read_spef $::env(LANE_SPEF)
    set copies [list {}]
  } elseif {$level eq "flat"} {
    need_file $::env(TOP_NETLIST) netlist
    need_file $::env(TOP_SPEF) parasitics
    read_verilog $::env(TOP_NETLIST)
    link_design pmon_top
    set copies {}
    foreach lane [get_cells -filter "ref_name == pmon_lane" *] {
      lappend copies [get_full_name $lane]
    }
    if {[llength $copies] != 8} {
      error "found [llength $copies] lane instances, expected 8"
    }
    read_spef $::env(TOP_SPEF)
    foreach copy $copies {
      read_spef -path $copy $::env(LANE_SPEF)
    }
  } else {
    error "unknown level $level"
  }
  check_annotation

  # CONSTRAINTS
  set ::clock_tree_built 1
  set sdc [file join $::env(HOLD_ROOT) constraints pmon_$level $mode.sdc]
  if {$level eq "flat"} {
    set sdc [file join $::env(HOLD_ROOT) constraints pmon_top $mode.sdc]
  }
  need_file $sdc constraints
  source $sdc
  set_propagated_clock [all_clocks]

  # LAUNCH INSIDE THE LANE
  # Hold paths that enter through a lane data pin are cut, so that each endpoint keeps only the
  # paths launched by lane registers. The clock pins stay open, as they carry the launch clocks.
  if {$level eq "lane"} {
    set entries {}
    foreach port [get_ports -filter "direction == input" *] {
      if {![string match clk_* [get_full_name $port]]} {
        lappend entries $port
      }
    }
    set_false_path -hold -from $entries
  } else {
    set entries {}
    foreach copy $copies {
      foreach pin [get_pins -filter "direction == input" $copy/*] {
        if {![string match clk_* [lindex [split [get_full_name $pin] /] end]]} {
          lappend entries $pin
        }
      }
    }
    set_false_path -hold -through $entries
  }
  puts "  $label: [llength $entries] entry pins cut"

  # HOLD SLACK OF EACH ENDPOINT
  set worst [worst_slack -min]
  if {![string is double -strict $worst]} {
    error "no hold slack was measured"
  }
  set registers [all_registers -cells]
  set dump [open $::env(HOLD_DUMP) w]
  set timed 0
  set total 0
  foreach copy $copies {
    set prefix [expr {$copy eq "" ? "" : "$copy/"}]
    foreach pin [lane_endpoints $registers $prefix] {
      incr total
      set slack [get_property $pin slack_min]
      if {![string is double -strict $slack]} {
        error "cannot read the hold slack of [get_full_name $pin]: $slack"
      }
      if {abs($slack) > 1e20} continue
      set name [string range [get_full_name $pin] [string length $prefix] end]
      puts $dump "[expr {$copy eq "" ? "-" : $copy}]\t$name\t[format %.2f $slack]"
      incr timed
    }
  }
  close $dump
  if {!$timed} {
    error "none of $total lane endpoints has a hold path"
  }
  puts "  $label: $timed of $total endpoints timed for hold, worst [format %.1f $worst] ps"
} message]} {
  puts "FAIL cannot run: [string range [lindex [split $message "\n"] 0] 0 300]"
  puts "HOLD MARGIN SESSION FAILED ($label)"
  exit 1
}
puts "HOLD MARGIN SESSION DONE ($label)"
exit 0
