set mode $::env(TARGETS_MODE)
set corner $::env(TARGETS_CORNER)

if {[catch {
  source [file join [file dirname [info script]] arrivals.tcl]

  foreach lib $::env(TARGETS_LIBS) {
    if {![file exists $lib]} {
      error "no Liberty file $lib"
    }
    read_liberty $lib
  }
  set_cmd_units -time ps -capacitance fF

  foreach file [list $::env(LANE_NETLIST) $::env(LANE_SPEF)] {
    if {![file exists $file]} {
      error "no file $file"
    }
  }
  read_verilog $::env(LANE_NETLIST)
  link_design pmon_lane
  read_spef $::env(LANE_SPEF)
  sta::with_output_to_variable text { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $text -> bare] || ![regexp {Found (\d+) partially unannotated} $text -> partial]} {
    error "cannot read the parasitic annotation report"
  }
  if {$bare || $partial} {
    error "$bare drivers without parasitics and $partial partly without"
  }

  set ::clock_tree_built 1
  set sdc [file join $::env(TARGETS_ROOT) constraints pmon_lane $mode.sdc]
  if {![file exists $sdc]} {
    error "no constraints $sdc"
  }
  source $sdc
  set_propagated_clock [all_clocks]

  set dump [open $::env(TARGETS_DUMP) w]
  puts "  lane, $mode, $corner: [write_clocks $dump] clocks, [write_registers $dump] register clock pins, [write_port_registers $dump] port registers"
  close $dump
} message]} {
  puts "FAIL cannot run: [lindex [split $message "\n"] 0]"
  puts "LANE CLOCKS FAILED ($mode, $corner)"
  exit 1
}
puts "LANE CLOCKS WRITTEN ($mode, $corner)"
exit 0
