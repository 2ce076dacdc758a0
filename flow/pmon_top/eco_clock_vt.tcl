# CLOCK SPREAD BY THRESHOLD VOLTAGE ON THE ROUTED DATABASE
# Routing spreads the top's own clk_core tree from about 38 ps at the tree stage to 81 ps. The
# router takes some level-2 nets round the top strip, so the leaves behind them come out late,
# while the others come out where the tree stage put them. The latest register is left alone, and
# the leaf buffers of the earliest registers are slowed by one step of threshold voltage (SL to L
# to R, same footprint and pins), which changes no wire, so the routed extraction stays valid.
#
# One session is one round, as in eco_vt.tcl: it times the database, chooses its swaps, makes
# them and writes the result, and no timing query follows a swap.
source [file join [file dirname [info script]] clock_balance.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VT_INPUT) 5_1_grt.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(VT_SPEF)
}

# BOUNDS
# In ps. A leaf is slowed if its earliest register lies more than spread_goal before the latest
# clk_core register at either corner, and only if its latest register lies at least room before
# the latest at both corners. One step moved a BUFx24 leaf's registers by 5 to 9.4 ps at the slow
# corner and up to 6 ps at the fast one on top-coreflops.
set spread_goal 70.0
set room 25.0

# Late clock arrival at a pin at one corner. With both corners loaded, pin_latency's late side is
# the slow corner's and its early side the fast corner's, where the flat check takes the late
# arrival at each corner.
proc corner_latency {name corner} {
  set pin [sta::find_pin $name]
  set best {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![string match "* $corner *clk_core * (clock prop) *" [$path tag]]} continue
    set arrival [$path arrival]
    if {$best eq {} || $arrival > $best} {
      set best $arrival
    }
  }
  $paths finish
  if {$best eq {}} {
    utl::error FLW 101 "clk_core does not reach $name at the $corner corner"
  }
  return [sta::time_sta_ui $best]
}

proc slower_twin {master} {
  set order {R L SL}
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} {
    return ""
  }
  set index [expr {[lsearch $order $vt] - 1}]
  if {$index < 0} {
    return ""
  }
  set name $stem[lindex $order $index]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

# ARRIVALS
# The lanes enter at their clock pins plus their view's mean register latency. Flat, their
# latest register lay about 35 ps after that on top-coreflops, so the latest is never
# overestimated, and a low estimate only slows fewer leaves.
set leaves {}
set latest {}
sta::find_timing_cmd 0
foreach corner {slow fast} {
  set last -1e9
  foreach iterm [top_registers clk_core_top] {
    set arrival [corner_latency [iterm_name $iterm] $corner]
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    dict lappend leaves [$driver getName] $corner $arrival
    set last [expr {max($last, $arrival)}]
  }
  set lane_latency [lane_latency $corner]
  for {set lane 0} {$lane < 8} {incr lane} {
    set pin [expr {[corner_latency u_lane$lane/clk_core $corner] + [dict get $lane_latency clk_core]}]
    set gate [expr {[corner_latency u_lane$lane/clk_lane $corner] + [dict get $lane_latency clk_lane]}]
    set last [expr {max($last, $pin, $gate)}]
  }
  dict set latest $corner $last
}

# CHOICE
set swaps {}
set report [open $::env(REPORTS_DIR)/5_5_clock_$::env(VT_ROUND).txt w]
foreach {name values} $leaves {
  set early 0
  set late 0
  foreach corner {slow fast} {
    set arrivals {}
    foreach {key value} $values {
      if {$key eq $corner} {
        lappend arrivals $value
      }
    }
    set first [tcl::mathfunc::min {*}$arrivals]
    set last [tcl::mathfunc::max {*}$arrivals]
    if {$first < [dict get $latest $corner] - $spread_goal} {
      set early 1
    }
    if {$last > [dict get $latest $corner] - $room} {
      set late 1
    }
    puts $report [format "leaf %s %s %.1f to %.1f ps, latest %.1f ps" $name $corner $first $last \
      [dict get $latest $corner]]
  }
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set slower [slower_twin $master]
  if {$early && !$late && $slower ne "" && $name ne "clk_core_top"} {
    dict set swaps $name [list $inst $master $slower]
  }
}

# SWAPS
# No timing query follows.
dict for {name swap} $swaps {
  lassign $swap inst master slower
  puts $report "clock $name $master $slower"
  $inst swapMaster [$db findMaster $slower]
}
close $report
utl::info FLW 102 [format "VT clock round %s: latest clk_core register %.1f ps slow, %.1f ps fast, %d of %d top leaves slowed" \
  $::env(VT_ROUND) [dict get $latest slow] [dict get $latest fast] [dict size $swaps] [expr {[llength $leaves] / 2}]]
orfs_write_db $::env(RESULTS_DIR)/$::env(VT_OUTPUT)
