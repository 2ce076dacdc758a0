# THRESHOLD-VOLTAGE ECO ON THE ROUTED DATABASE
# A full route after a repair moves the clock arrivals again, so the last hold and slew misses
# are mended here without a new cell, wire or move: a cell is swapped for its twin of another
# threshold voltage, which has the same footprint and pins (_SL, _L and _R in the kit's names).
# Slower twins go on the hold misses' data paths where the setup slack allows it, and faster
# twins drive the slew misses where the hold slack allows it. The routes stay as they are, so the
# extraction of the routed database stays valid for every round.
#
# One session is one round: it times the database, chooses its swaps, makes them and writes the
# result, and the next round's session times them again, so no timing query follows a swap.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VT_INPUT) 5_1_grt.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(VT_SPEF)
}

# BOUNDS
# In ps. Hold is mended up to hold_target. A cell is slowed only if every path through it has at
# least slow_setup of setup slack and its output slew stays under slow_slew, and a flop only if
# its own data pins have at least flop_hold of hold slack, since the slower flop has other hold
# times. A driver is quickened for slew only if every path through it has at least quick_hold of
# hold slack. One step of threshold voltage moved a cell by about 8 ps at the fast corner
# (SDFHx1, L to R, on top-outline), but by up to 52 ps at the slow corner with the late derate
# (SDFHx1, L to R, at the load that takes its output to 200 ps), and two cells of one setup path
# can be slowed in a round for two hold endpoints, so slow_setup covers two such steps.
set hold_target 3.0
set slow_setup 110.0
set slow_slew 200.0
set flop_hold 15.0
set quick_hold 20.0
set slew_target 310.0

# The twin of a cell one step slower (-1: SL to L to R) or faster (+1), or "" if there is none
proc twin {cell step} {
  set order {R L SL}
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [get_property $cell ref_name] -> stem vt]} {
    return ""
  }
  set index [expr {[lsearch $order $vt] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set name $stem[lindex $order $index]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

# Signal pins of a cell, as timing objects with their odb terms: clock and supply pins are left out.
proc signal_pins {cell} {
  set inst [sta::sta_to_db_inst $cell]
  set pins {}
  foreach pin [get_pins -of_objects $cell] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lappend pins $pin $iterm
  }
  return $pins
}

# A cell that drives a clock net is part of the tree and stays as it is.
proc drives_clock {cell} {
  foreach {pin iterm} [signal_pins $cell] {
    if {[$iterm isOutputSignal] && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc worst_slew {pin} {
  set worst [get_property $pin slew_max]
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  return $worst
}

# Whether a cell may be slowed: setup slack and output slew at every signal pin, and for a flop
# the hold slack of its data pins
proc may_slow {cell} {
  global slow_setup slow_slew flop_hold
  set flop 0
  foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set flop 1
    }
  }
  foreach {pin iterm} [signal_pins $cell] {
    if {[get_property $pin slack_max] < $slow_setup} {
      return 0
    }
    if {[$iterm isOutputSignal]} {
      if {[worst_slew $pin] > $slow_slew} {
        return 0
      }
    } elseif {$flop && [get_property $pin slack_min] < $flop_hold} {
      return 0
    }
  }
  return 1
}

proc may_quicken {cell} {
  global quick_hold
  foreach {pin iterm} [signal_pins $cell] {
    if {[get_property $pin slack_min] < $quick_hold} {
      return 0
    }
  }
  return 1
}

puts "VT ECO round $::env(VT_ROUND) before its swaps"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# HOLD
# Each path under the target gets one cell slowed, the first from its endpoint that may be. The
# paths' output pins are all read first: a pin's slack query runs the search again, and a path end
# read after it ended in an abort in Path::prevArc.
set swaps {}
set ends [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
  -slack_max $hold_target -sort_by_slack]
set paths {}
foreach end $ends {
  set outputs {}
  foreach point [lreverse [get_property $end points]] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
  lappend paths $outputs
}
set path_count [llength $ends]
unset ends
set unmended 0
foreach outputs $paths {
  set chosen ""
  foreach pin $outputs {
    set cell [lindex [get_cells -of_objects $pin] 0]
    set name [get_full_name $cell]
    if {[dict exists $swaps $name]} {
      set chosen $name
      break
    }
    if {[drives_clock $cell]} continue
    set slower [twin $cell -1]
    if {$slower ne "" && [may_slow $cell]} {
      dict set swaps $name [list $cell $slower hold]
      set chosen $name
      break
    }
  }
  if {$chosen eq ""} {
    incr unmended
  }
}
set slowed [dict size $swaps]

# SLEW
set misses {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin slew_max] <= $slew_target} continue
  if {[get_property $pin direction] ne "output"} {
    set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  if {[llength $pin] == 1} {
    set cell [lindex [get_cells -of_objects $pin] 0]
    dict set misses [get_full_name $cell] $cell
  }
}
# Drivers without a faster twin, such as the lanes, are counted apart (review row J3).
set quickened 0
set without_twin 0
set no_twin {}
dict for {name cell} $misses {
  if {[dict exists $swaps $name] || [drives_clock $cell]} continue
  set faster [twin $cell 1]
  if {$faster eq ""} {
    incr without_twin
    lappend no_twin $name [get_property $cell ref_name]
  }
  if {$faster ne "" && [may_quicken $cell]} {
    dict set swaps $name [list $cell $faster slew]
    incr quickened
  }
}

# SWAPS
# No timing query follows.
set report [open $::env(REPORTS_DIR)/5_5_vt_$::env(VT_ROUND).txt w]
dict for {name swap} $swaps {
  lassign $swap cell master purpose
  set inst [sta::sta_to_db_inst $cell]
  puts $report "$purpose $name [[$inst getMaster] getName] $master"
  $inst swapMaster [$db findMaster $master]
}
foreach {name master} $no_twin {
  puts $report "slew-without-twin $name $master"
}
close $report
utl::info FLW 90 [format "VT ECO round %s: %d hold paths under %.1f ps, %d cells slowed, %d paths without a cell that may be slowed; %d slew drivers over %.1f ps, %d of them without a faster twin, %d quickened" \
  $::env(VT_ROUND) $path_count $hold_target $slowed $unmended [dict size $misses] $slew_target $without_twin $quickened]
orfs_write_db $::env(RESULTS_DIR)/$::env(VT_OUTPUT)
