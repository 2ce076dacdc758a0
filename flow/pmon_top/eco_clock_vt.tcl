# CLOCK SPREAD BY THRESHOLD VOLTAGE ON THE ROUTED DATABASE
# The tree stage sees the top's clk_core registers within about 38 ps of each other, but routed
# they spread to 81 ps (324.0 to 404.8 ps at the slow corner on top-coreflops): the router takes
# some upper tree nets round the top strip (clknet_2_3_0_clk_core_top_net runs 303 um on M6 and
# M7, down to y = 210 um and back, for sinks 38 um from its driver), which puts 27 to 33 ps of
# wire on the eastern leaves where the estimate had 7 to 9. The western leaves are early by
# the same amount. This step slows the leaf buffers of the early registers by one step of
# threshold voltage (SL to L to R, same footprint and pins), which changes no wire, so the
# routed database's extraction stays valid. The latest register is not moved.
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
# the latest at both corners, so that one step (about 5 to 15 ps on a BUFx24 leaf) cannot make it
# the latest. The goal keeps 10 ps of the specification's 80 ps for the difference between this
# estimate and flat timing. The lane registers enter through their clock pins and the mean
# register latency of the lane's views, and the lane's own registers lie up to about half the lane
# skew (30.6 ps on lane-flathold) after that mean, which lane_half_skew adds.
set spread_goal 70.0
set room 25.0
set lane_half_skew 15.3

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

# Arrivals of every top clk_core register by leaf driver, and the latest clk_core register, per
# corner
set leaves {}
set latest {}
foreach {side corner} {max slow min fast} {
  sta::find_timing_cmd 0
  set last -1e9
  foreach iterm [top_registers clk_core_top] {
    set arrival [pin_latency [iterm_name $iterm] rise rise $side clk_core]
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    dict lappend leaves [$driver getName] $corner $arrival
    set last [expr {max($last, $arrival)}]
  }
  foreach branch [clock_branches clk_core] {
    if {$branch eq "top"} continue
    set value [branch_latency clk_core $branch $side]
    if {![string match *_flops $branch]} {
      set value [expr {$value + $lane_half_skew}]
    }
    set last [expr {max($last, $value)}]
  }
  dict set latest $corner $last
}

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
  if {$early && !$late && $slower ne "" && [$inst getName] ne "clk_core_top"} {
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
utl::info FLW 91 [format "VT clock round %s: latest clk_core register %.1f ps slow, %.1f ps fast, %d of %d top leaves slowed" \
  $::env(VT_ROUND) [dict get $latest slow] [dict get $latest fast] [dict size $swaps] [expr {[llength $leaves] / 2}]]
orfs_write_db $::env(RESULTS_DIR)/$::env(VT_OUTPUT)
