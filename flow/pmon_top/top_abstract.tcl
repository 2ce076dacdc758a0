# VIEWS OF THE TOP FOR THE CHIP
# Liberty of one corner, and with TOP_LEF the abstract. Each corner runs in a session of its own:
# with several corners loaded, a model takes the slow clock-to-output and hides hold misses at
# the level above. The constraints are the final stage's, with the port budgets resolved against
# their reference registers, and without set_driving_cell, which write_timing_model would count
# into every arc.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 91 "one corner per session, got '$corner'"
}
source $::env(PLATFORM_TCL)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(TOP_ABSTRACT_DB)
read_sdc $::env(TOP_ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(TOP_ABSTRACT_SPEF)
set_propagated_clock [all_clocks]

write_timing_model -scene $corner -library_name pmon_top_$corner -cell_name pmon_top \
  $::env(TOP_VIEWS)/pmon_top_$corner.lib

# PIN LIMITS
# Each clock port drives a BUFx2 pad of the top's own tree beside the trunk buffers. From 20 to
# 100 ps of slew that pad is 20 ps slower at the slow corner, against 9 ps for the trunk's
# BUFx16f, so the top's clock pins take 40 ps, where the two stay within about 5 ps.
source [file join [file dirname [info script]] view_limits.tcl]
write_pin_limits $corner $::env([string toupper $corner]_LIB_FILES) $::env(TOP_VIEWS)/pmon_top_$corner.lib top 40.0

if {[info exists ::env(TOP_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(TOP_LEF)
}
