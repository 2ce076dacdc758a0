# LIBERTY OF THE SLOW CORNER
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}

# ROUTED TOP
read_db $::env(LANE_SLEW_ODB)
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
read_spef $::env(LANE_SLEW_SPEF)

# LANE INPUTS
# The lane's Liberty carries no slew limit, so the limit of the lane's own input cells is applied
# at its pins here.
set limit $::env(LANE_SLEW_LIMIT_PS)
if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
  utl::error FLW 97 "time unit scale [sta::unit_scale time], not ps"
}
set block [ord::get_db_block]
set lanes 0
set pins 0
set over {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pmon_lane"} continue
  incr lanes
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL"} {
      utl::error FLW 98 "no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    incr pins
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      lappend over [list $slew [get_full_name $pin]]
    }
  }
}
if {$lanes != 8 || $pins == 0} {
  utl::error FLW 99 "found $lanes lanes and $pins connected lane inputs, expected 8 lanes"
}
set over [lsort -real -decreasing -index 0 $over]
foreach entry [lrange $over 0 19] {
  puts [format "LANE_SLEW over %s %.1f ps" [lindex $entry 1] [lindex $entry 0]]
}
puts [format "LANE_SLEW %d of %d lane inputs over %.1f ps" [llength $over] $pins $limit]
if {[llength $over]} {
  exit 1
}
puts "LANE_SLEW PASS"
