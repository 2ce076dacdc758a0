set mode $::env(TARGETS_MODE)
set corner $::env(TARGETS_CORNER)
set label "$mode, $corner"
set failures {}

# The summary keeps the worst session of each figure, by the last field.
proc result {figure limit value verdict badness} {
  set channel [open $::env(TARGETS_RESULTS) a]
  puts $channel "$figure\t$limit\t$value\t$verdict\t$::env(TARGETS_RUN)\t$badness"
  close $channel
}

proc give_up {message} {
  global label
  puts "FAIL cannot run: $message"
  foreach check {setup hold} {
    result "flat $check WNS" "at least 0 ps" "not measured ($label)" FAIL 1e30
  }
  puts "FLAT TIMING FAILED ($label)"
  exit 1
}

if {[catch {
  source [file join [file dirname [info script]] arrivals.tcl]

  # LIBRARIES
  foreach lib $::env(TARGETS_LIBS) {
    if {![file exists $lib]} {
      error "no Liberty file $lib"
    }
    read_liberty $lib
  }
  set_cmd_units -time ps -capacitance fF

  # NETLISTS
  # The lane's own netlist defines module pmon_lane, so every lane instance is timed gate by gate.
  foreach netlist [list $::env(LANE_NETLIST) $::env(TOP_NETLIST)] {
    if {![file exists $netlist]} {
      error "no netlist $netlist"
    }
    read_verilog $netlist
  }
  link_design pmon_top
  set lanes [get_cells -filter "ref_name == pmon_lane" *]
  if {[llength $lanes] != 8} {
    error "found [llength $lanes] lane instances, expected 8"
  }
  foreach lane $lanes {
    if {![get_property $lane is_hierarchical]} {
      error "[get_full_name $lane] is a black box, not the lane netlist"
    }
  }

  # PARASITICS
  foreach spef [list $::env(TOP_SPEF) $::env(LANE_SPEF)] {
    if {![file exists $spef]} {
      error "no parasitics $spef"
    }
  }
  read_spef $::env(TOP_SPEF)
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
  }
  # A wrong -path leaves the lane nets bare with no more than a warning, so count them. The tree
  # builder's dummy loads (clkload*) drive no net and have nothing to annotate.
  sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated} $text -> listed names partial]} {
    error "cannot read the parasitic annotation report"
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
  if {[llength $names] != $listed} {
    error "the annotation report lists [llength $names] unannotated drivers, not $listed"
  }
  if {$bare || $partial} {
    error "$bare drivers without parasitics and $partial partly without"
  }

  # CONSTRAINTS
  # The clocks are built, so the SDC's port budgets count from the mean arrival of every register.
  set ::clock_tree_built 1
  set sdc [file join $::env(TARGETS_ROOT) constraints pmon_top $mode.sdc]
  if {[info exists ::env(TARGETS_SDC)]} {
    set sdc $::env(TARGETS_SDC)
  }
  if {![file exists $sdc]} {
    error "no constraints $sdc"
  }
  source $sdc
  set_propagated_clock [all_clocks]

  # SLACK
  set report [open $::env(TARGETS_REPORT) w]
  foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {![string is double -strict $worst] || ![string is double -strict $total]} {
      error "no $check slack was measured"
    }
    set value [format "%.1f ps, TNS %.1f ps (%s)" $worst $total $label]
    if {$worst < 0} {
      lappend failures "$check WNS $value"
      result "flat $check WNS" "at least 0 ps" $value FAIL [expr {-$worst}]
    } else {
      result "flat $check WNS" "at least 0 ps" $value pass [expr {-$worst}]
    }
    puts "  $check: WNS $worst ps, TNS $total ps"
    sta::with_output_to_variable text [list report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded -digits 1]
    puts $report $text
  }
  close $report

  # ARRIVALS
  set dump [open $::env(TARGETS_DUMP) w]
  puts "  [write_clocks $dump] clocks, [write_registers $dump] register clock pins, [write_port_registers $dump] port registers"
  close $dump
} message]} {
  give_up [lindex [split $message "\n"] 0]
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "FLAT TIMING FAILED ($label)"
  exit 1
}
puts "FLAT TIMING PASSED ($label)"
exit 0
