source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(ECO_ROUND)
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
  if {$slow <= $slow_excess} break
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

# The resizer estimates the nets that it changes from placement, and every other net keeps its
# extracted parasitics, so the estimate runs first and the SPEF is read over it. The swaps above
# go in before the estimate, which the resizer would otherwise find out of date (EST-0104).
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
puts "ECO round $round before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# REPAIR
# The routes of the next pass differ from these, so slew, capacitance and hold are repaired with
# margins. Loading a database does not bar the flow's dont-use cells, and a hold repair without
# the bar chose HB4xp67 delay cells, so the bar is set again here.
set_dont_use $::env(DONT_USE_CELLS)
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [[$inst getMaster] getName]
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
repair_timing -setup -verbose -skip_gate_cloning
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose -max_buffer_percent 10

# LEGALIZE
# Only new and resized cells may move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq [[$inst getMaster] getName]} {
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
set held [held_nets $block $changed [violation_nets $::env(REPORTS_DIR)/5_route_drc.rpt]]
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
