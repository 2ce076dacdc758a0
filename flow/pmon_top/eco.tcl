source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(ECO_ROUND)
# Every round after the first mends only slew and capacitance on the route of the round before.
set slew_only [expr {$round > 1}]
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set block [ord::get_db_block]

# Filler cells leave now, since removing them after the estimate below would stop the resizer
# (EST-0104).
remove_fillers

# ROUTED PARASITICS
# The constraints are those that the global route stage wrote, with the port budgets counted from
# the mean register arrival of the tree stage. Sourcing the flow SDC again over them crashed the
# timer on the first report (signal 11 in enqueueRefPinInputDelays). The kit has one set of
# extraction rules, which serves both corners.
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_${round}_before.spef
write_spef $spef
# The pad step below measures the route, so the extraction is read before it (review row T6:
# measured without it, the step printed the same excess on every route).
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# EXTRACTION OF UNCHANGED NETS
# Pins of every net, by name
proc net_pin_sets {block} {
  set sets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set sets [$net getName] [lsort $pins]
  }
  return $sets
}

# Nets that have the same pins as before the repair
proc same_nets {block before} {
  set same {}
  dict for {name pins} [net_pin_sets $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      dict set same [string map {\\ {}} $name] 1
    }
  }
  return $same
}

proc instance_masters {block} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc changed_masters {block before} {
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [[$inst getMaster] getName]} {
      incr count
    }
  }
  return $count
}

# Copies a SPEF without the nets that are not in keep (names without escapes) and returns the
# number of nets that it kept. A net block that names no net of the map stops the stage.
proc write_kept_spef {in out keep} {
  set source [open $in]
  set target [open $out w]
  set map {}
  set section header
  set copy 1
  set kept 0
  while {[gets $source line] >= 0} {
    if {[string match {\*NAME_MAP*} $line]} {
      set section map
    } elseif {[string match {\*D_NET *} $line]} {
      set section nets
      regexp {^\S+\s+(\S+)} $line -> key
      if {![dict exists $map $key]} {
        utl::error FLW 92 "SPEF net $key is not in the name map of $in"
      }
      set copy [dict exists $keep [dict get $map $key]]
      incr kept $copy
    } elseif {$section eq "map" && [string match {\*PORTS*} $line]} {
      set section ports
    } elseif {$section eq "map" && [regexp {^(\*\d+)\s+(\S+)$} $line -> key name]} {
      dict set map $key [string map {\\ {}} $name]
    }
    if {$copy} {
      puts $target $line
    }
    if {$section eq "nets" && [string match {\*END*} $line]} {
      set copy 1
    }
  }
  close $source
  close $target
  if {$kept == 0} {
    utl::error FLW 93 "no net of $in kept"
  }
  return $kept
}

# Reads the extraction of the nets whose pins are unchanged and estimates the others. read_spef
# replaces every net's parasitics of its corner, so the nets that are not in the file are
# estimated one by one after it.
proc read_kept_extraction {block spef filtered before} {
  set same [same_nets $block $before]
  set kept [write_kept_spef $spef $filtered $same]
  foreach corner {slow fast} {
    read_spef -corner $corner $filtered
  }
  set estimated 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $same [string map {\\ {}} [$net getName]]]} continue
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} {
      utl::error FLW 97 "no timing net for [$net getName]"
    }
    est::estimate_parasitic_net $sta_net
    incr estimated
  }
  sta::delays_invalid
  utl::report "extraction read for $kept nets, $estimated nets estimated"
  return $kept
}

# Resistance and capacitance per um of the platform's signal wire model
proc signal_wire_rc {} {
  set file [open $::env(SET_RC_TCL)]
  set text [read $file]
  close $file
  if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $text -> r c]} {
    utl::error FLW 96 "no signal wire model in $::env(SET_RC_TCL)"
  }
  return [list $r $c]
}

# CLK_SONET PADS
# The tree stage balances clk_sonet at the fast corner, where its hold binds. Its top registers
# then sit behind the lanes at the slow corner, by 188.6 ps on the first route, and the lane
# outputs, whose SONET hold counts from the top's mean arrival, missed hold by 22.9 ps there. A
# BUFx2 pad in SLVT is about 9 ps faster than in RVT at the slow corner and 3 ps at the fast one,
# so pads of the top branch are swapped to SLVT until the slow excess is within bounds, as long as
# the fast corner does not fall too far behind the lanes.
source [file join [file dirname [info script]] clock_balance.tcl]
proc sonet_excess {} {
  hold_other_branch clk_sonet
  set slow {}
  set fast {}
  foreach branch [clock_branches clk_sonet] {
    if {$branch eq "top"} continue
    lappend slow [branch_latency clk_sonet $branch max]
    lappend fast [branch_latency clk_sonet $branch min]
  }
  set excess [list [expr {[branch_latency clk_sonet top max] - [tcl::mathfunc::max {*}$slow]}] \
    [expr {[branch_latency clk_sonet top min] - [tcl::mathfunc::max {*}$fast]}]]
  release_other_branch clk_sonet
  return $excess
}

# Bounds in ps on how far the top's registers may sit behind the lanes at the slow corner and
# ahead of them at the fast one
set slow_excess 90
set fast_deficit 20
lassign [sonet_excess] slow fast
utl::report [format "clk_sonet top branch: %.1f ps behind the latest lane branch at the slow corner, %.1f at the fast one" $slow $fast]
set swapped 0
for {set pad 1} {$pad <= [pad_count clk_sonet top]} {incr pad} {
  if {$slew_only || $slow <= $slow_excess} break
  set inst [$block findInst clk_sonet_top_pad$pad]
  set master [$inst getMaster]
  if {[$master getName] eq "BUFx2_ASAP7_75t_SL"} continue
  $inst swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
  lassign [sonet_excess] next_slow next_fast
  if {$next_fast < -$fast_deficit} {
    $inst swapMaster $master
    break
  }
  set slow $next_slow
  set fast $next_fast
  incr swapped
}
utl::report [format "clk_sonet top branch: %d pads to SLVT, then %.1f ps behind at the slow corner, %.1f at the fast one" $swapped $slow $fast]
if {!$slew_only && $slow > $slow_excess} {
  utl::warn FLW 110 [format "clk_sonet top branch still %.1f ps behind the lanes at the slow corner, over %d ps" $slow $slow_excess]
}

# CLK_CORE GATE PADS
# The tree stage pads the lanes' gate branches towards the latest one on its wire estimates, which
# only narrows the spread. Routed, a pad can make its lane the latest of all (top-region: lane 4's
# one pad took 23.6 ps and put its registers at 357.9 ps against 350 ps). A padded gate branch
# that lies behind the latest unpadded one on the first route therefore gives up its pads, the one
# nearest the tap first. The pin sets are taken before, so the tap net counts as changed, loses its
# guides and its old extraction, and is routed again.
proc gate_pad_gain {lane pad} {
  set after [expr {$pad > 1 ? "clk_core_lane${lane}_gate_pad[expr {$pad - 1}]/A" : "u_clock_mux$lane.u_gate_core/A"}]
  return [expr {[pin_latency $after rise rise max clk_core] -
    [pin_latency clk_core_lane${lane}_gate_pad$pad/A rise rise max clk_core]}]
}

proc remove_head_pad {block lane} {
  set count [pad_count clk_core lane${lane}_gate]
  set pad [$block findInst clk_core_lane${lane}_gate_pad$count]
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $pad} {
      lappend sinks $iterm
    }
  }
  if {![llength $sinks] || [llength [$output getBTerms]]} {
    utl::error FLW 111 "pad [$pad getName] drives no pin or a port"
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $input
  }
  [$pad findITerm A] disconnect
  [$pad findITerm Y] disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}

set pins_before [net_pin_sets $block]
set filtered $::env(RESULTS_DIR)/5_4_eco_${round}_kept.spef
set removed 0
if {!$slew_only} {
  hold_other_branch clk_core
  set unpadded {}
  set padded {}
  for {set lane 0} {$lane < 8} {incr lane} {
    set latency [branch_latency clk_core lane${lane}_gate max]
    set count [pad_count clk_core lane${lane}_gate]
    if {$count} {
      set gains {}
      for {set pad $count} {$pad >= 1} {incr pad -1} {
        lappend gains [gate_pad_gain $lane $pad]
      }
      dict set padded $lane [list $latency $gains]
    } else {
      lappend unpadded $latency
    }
  }
  release_other_branch clk_core
  if {![llength $unpadded] && [dict size $padded]} {
    utl::warn FLW 113 "every clk_core gate branch is padded, so no pad is taken off"
  }
  if {[llength $unpadded] && [dict size $padded]} {
    set reference [tcl::mathfunc::max {*}$unpadded]
    dict for {lane values} $padded {
      lassign $values latency gains
      set taken 0
      foreach gain $gains {
        if {$latency <= $reference} break
        remove_head_pad $block $lane
        set latency [expr {$latency - $gain}]
        incr taken
      }
      incr removed $taken
      utl::report [format "clk_core lane%d gate branch: %.1f ps against %.1f ps at the latest unpadded gate, %d of %d pads taken off, about %.1f ps after" \
        $lane [lindex $values 0] $reference $taken [llength $gains] $latency]
    }
  }
  utl::info FLW 112 "ECO round $round: $removed clk_core gate pads taken off"
}

# The resizer estimates the nets that it changes from placement, and every other net keeps its
# extracted parasitics, so the estimate runs first and the SPEF is read over it again. The swaps
# above go in before the estimate, which the resizer would otherwise find out of date (EST-0104).
estimate_parasitics -placement
if {$removed} {
  read_kept_extraction $block $spef $filtered $pins_before
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
puts "ECO round $round before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# NOTHING TO MEND
# A slew-only round with nothing to mend after a clean route keeps that route, because a new one
# would move the held nets again. eco_route.tcl then takes the earlier round's database over. The
# choice is made here, on the earlier round's report and its extraction, before any repair. On
# top-ring the third round's repair added one buffer within its 10% margin although its report
# before repair listed no violator.
set skip_marker $::env(RESULTS_DIR)/5_4_eco_${round}_unchanged
file delete $skip_marker
set last_report $::env(REPORTS_DIR)/5_4_eco_[expr {$round - 1}]_drc.rpt
if {$slew_only && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0 &&
    [file exists $last_report] && [file size $last_report] == 0} {
  utl::info FLW 55 "ECO round $round: no slew or capacitance violation and no routing violation left,\
    so the route of round [expr {$round - 1}] stands"
  set marker [open $skip_marker w]
  puts $marker "round $round changed nothing"
  close $marker
  exit
}

# REPAIR
# The routes of the next pass differ from these, so slew, capacitance and hold are repaired with
# margins. Loading a database does not bar the flow's dont-use cells, and a hold repair without
# the bar chose HB4xp67 delay cells, so the bar is set again here.
set_dont_use $::env(DONT_USE_CELLS)
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [[$inst getMaster] getName]
}
# The resizer estimates each net that it touches from placement, a VT swap included, and the
# estimate misses the coupling of routed wires. On top-band-3 net _00812_ (SDFHx1, 38 um) was
# estimated at 127 ps of slew against 412 ps extracted, was only swapped to SLVT, and reached
# sign-off at 357 ps. After each pass the extraction is therefore read again for the nets whose
# pins are unchanged. The resizer also buffers on its own wire model, which found nothing to do
# on 57 such nets, so from the second pass the model's signal capacitance is 4.6 times the
# platform's (the 99th percentile of extracted over estimated on the first route's two-pin nets).
lassign [signal_wire_rc] wire_r wire_c
set coupling_factor 4.6
set repaired 0
for {set pass 1} {$pass <= 3} {incr pass} {
  if {$pass == 2} {
    set_wire_rc -signal -resistance $wire_r -capacitance [expr {$wire_c * $coupling_factor}]
    read_kept_extraction $block $spef $filtered $pins_before
  }
  set count_before [llength [$block getInsts]]
  set masters_before [instance_masters $block]
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
  set moved [expr {[llength [$block getInsts]] - $count_before + [changed_masters $block $masters_before]}]
  incr repaired $moved
  set kept [read_kept_extraction $block $spef $filtered $pins_before]
  utl::info FLW 91 "ECO round $round, design repair pass $pass: $moved cells added or changed;\
    extraction read again for $kept nets; [sta::max_slew_violation_count] slew and\
    [sta::max_capacitance_violation_count] capacitance violations left"
  if {$pass > 1 && $moved == 0} break
}
set_wire_rc -signal -resistance $wire_r -capacitance $wire_c
read_kept_extraction $block $spef $filtered $pins_before
report_check_types -max_slew -max_capacitance -violators
if {!$slew_only} {
  repair_timing -setup -verbose -skip_gate_cloning
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose -max_buffer_percent 10
}

# LEGALIZE
# Only new and resized cells may move. A cell that was only swapped to another threshold voltage
# keeps its footprint and pins, so it stays locked and its nets keep their guides.
proc vt_stem {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {}
}
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [vt_stem [dict get $cells $name]] eq [vt_stem [[$inst getMaster] getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    dict set changed $name 1
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
utl::info FLW 80 "ECO round $round: [dict size $changed] new or resized cells"

# ROUTE
# The detailed router cannot keep the wires of a routed database (on a trial it rerouted every
# net over them, with 443,555 violations in its first pass), so every signal wire is dropped and
# the design is routed again from a new global route in a session of its own (eco_route.tcl). The
# old guides go too, except those of the nets that the ECO did not change (held_nets.tcl).
source [file join [file dirname [info script]] held_nets.tcl]
set last_route [expr {$round == 1 ? "5_route_drc.rpt" : "5_4_eco_[expr {$round - 1}]_drc.rpt"}]
set held [held_nets $block $changed [violation_nets $::env(REPORTS_DIR)/$last_route] [same_nets $block $pins_before]]
utl::info FLW 83 "ECO round $round: [llength $held] nets keep their guides"
set held_names {}
foreach net $held {
  dict set held_names [$net getName] 1
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[dict exists $held_names [$net getName]]} continue
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_${round}_placed.odb
