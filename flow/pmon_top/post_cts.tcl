source [file join [file dirname [info script]] clock_balance.tcl]
set block [ord::get_db_block]

# SRAM CLOCKS
# Each SRAM goes back on the leaf of the clk_core tree nearest its clock pins, so that it is
# clocked with the registers around it and not ahead of them.
set leaves {}
foreach iterm [top_registers clk_core_top] {
  set net [$iterm getNet]
  if {![dict exists $leaves [$net getName]]} {
    set driver [[$net getFirstOutput] getInst]
    dict set leaves [$net getName] [$driver getLocation]
  }
}

set hung 0
set srams {}
foreach entry $::sram_clock_pins {
  dict lappend srams [lindex $entry 0] [lindex $entry 1]
}
dict for {name pins} $srams {
  set inst [$block findInst $name]
  set box [[$inst findITerm [lindex $pins 0]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  dict for {net location} $leaves {
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  foreach pin $pins {
    [$inst findITerm $pin] connect [$block findNet [lindex $best 0]]
    incr hung
  }
}
if {$hung != 48} {
  utl::error FLW 73 "hung $hung SRAM clock pins on the tree, expected 48"
}
global_connect

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean register arrival, so the SDC is read again.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# test_mode is static, and every mode holds it by case analysis. Left free here, its timed edge
# at the clock mux gates asks for 200 ps of hold that no mode has, and stops hold repair.
set_false_path -from [get_ports test_mode] -to [get_pins u_clock_mux*.u_gate_core/B]

# BALANCE
foreach clock {clk_core clk_sonet clk_ring} {
  balance_clock $clock
}
detailed_placement
estimate_parasitics -placement
foreach clock {clk_core clk_sonet clk_ring} {
  report_clock_balance $clock
}

# REPAIR
# Hold is repaired at the fast corner with the margin from config.mk. The scan links and SRAM
# inputs took 14,569 hold buffers on the first tree, and the resizer's default cap stopped it at
# 7,843 (RSZ-0060).
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
