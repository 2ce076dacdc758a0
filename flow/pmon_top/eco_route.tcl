source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(ECO_ROUND)

# A round that changed nothing (eco.tcl) takes over the earlier round's database, extraction and
# reports unchanged.
if {[file exists $::env(RESULTS_DIR)/5_4_eco_${round}_unchanged]} {
  set last [expr {$round - 1}]
  file delete $::env(RESULTS_DIR)/5_4_eco_${round}_placed.odb $::env(RESULTS_DIR)/maze_eco_$round.log
  foreach {from to} [list $::env(RESULTS_DIR)/5_4_eco_$last.odb $::env(RESULTS_DIR)/5_4_eco_$round.odb \
      $::env(RESULTS_DIR)/5_4_eco_${last}_after.spef $::env(RESULTS_DIR)/5_4_eco_${round}_after.spef \
      $::env(REPORTS_DIR)/5_4_eco_${last}_drc.rpt $::env(REPORTS_DIR)/5_4_eco_${round}_drc.rpt \
      $::env(REPORTS_DIR)/5_4_eco_${last}_antennas.log $::env(REPORTS_DIR)/5_4_eco_${round}_antennas.log] {
    if {![file exists $from]} {
      utl::error FLW 56 "ECO round $round changed nothing, but $from is missing"
    }
    file copy -force $from $to
  }
  utl::info FLW 57 "ECO round $round: round $last's database, extraction and reports taken over"
  exit
}
load_design 5_4_eco_${round}_placed.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# ROUTE
# The cells of the earlier route keep their pin access points in the database and the repair's
# new cells have none. CUGR then left nets that mix the two without guides (GRT-0076), so every
# pin gets its access points first, on the flow's routing layers. Run without the layers, the
# step gave the router 18,348 violations after its first pass, against 3,783 without the step.
# This OpenROAD takes the layers from set_routing_layers: pin_access's own layer options stop it
# with DRT-0511.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] held_nets.tcl]
set held [save_guides [ord::get_db_block]]
pin_access
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -use_cugr -allow_congestion
restore_guides $held
source [file join [file dirname [info script]] crossing_guides.tcl]
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_${round}_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco_$round.log -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_${round}_antennas.log
if {![design_is_routed]} {
  utl::error FLW 81 "ECO round $round: the design has unrouted nets"
}
if {[info exists ::env(ECO_LAST)]} {
  warn_route_violations $round $::env(REPORTS_DIR)/5_4_eco_${round}_drc.rpt
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written before the last extraction, which orders every wire again and drops
# the router's patches: written after it, the first ECO database lost every patch, and sign-off
# found 12,256 M2 shapes under minimum area.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_$round.odb

# AFTER THE ROUND
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_${round}_after.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
puts "ECO round $round after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
