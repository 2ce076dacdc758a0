# LIBERTY OF ONE CORNER
set corner $::env(SWITCH_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}

# ROUTED TOP
read_db $::env(SWITCH_ODB)
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
read_spef $::env(SWITCH_SPEF)

# DELAYS
# No constraints are read, so no case analysis can drop the arcs of the idle mux branch.
write_sdf -corner $corner -divider . -no_timestamp -no_version -digits 3 $::env(SWITCH_SDF)
puts "SDF written: $::env(SWITCH_SDF)"
