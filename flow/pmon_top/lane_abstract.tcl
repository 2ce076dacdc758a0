# LIBERTY OF ONE CORNER
# Each corner runs in a session of its own. With several corners loaded, the fast model takes the
# slow clock-to-output and hides hold misses at the top.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 31 "one corner per session, got '$corner'"
}
source $::env(PLATFORM_TCL)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}

# LANE DATABASE
read_db $::env(LANE_DB)
read_sdc $::env(LANE_ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set stage [string index [file tail $::env(LANE_DB)] 0]
set spef [file rootname $::env(LANE_DB)].spef
if {[file exists $spef]} {
  read_spef $spef
} elseif {$stage >= 3} {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

# VIEWS
write_timing_model -scene $corner -library_name pmon_lane_$corner -cell_name pmon_lane \
  $::env(LANE_VIEWS)/pmon_lane_$corner.lib

# CLOCK INSERTION
# The top balances its own registers against the lane's, so the mean register latency behind
# each lane clock pin goes out beside the Liberty view. It is zero until the lane has a tree.
set latency [open $::env(LANE_VIEWS)/pmon_lane_$corner.latency w]
foreach clock {clk_lane clk_core clk_ring} {
  set value [expr {$stage >= 4 ? [mean_clock_arrival $clock] : 0.0}]
  puts $latency [format "%s %.1f" $clock $value]
}
close $latency

if {[info exists ::env(LANE_LEF)]} {
  set lef $::env(LANE_LEF)
  write_abstract_lef -bloat_occupied_layers $lef.full

  # The bloated obstructions can reach past the outline (22 nm on the first views) and would cut
  # the rails of the channel rows that abut the lane, so they are clipped to the outline.
  set block [ord::get_db_block]
  set width [ord::dbu_to_microns [[$block getDieArea] dx]]
  set height [ord::dbu_to_microns [[$block getDieArea] dy]]
  set source [open $lef.full]
  set target [open $lef w]
  # The channel rows' M1 and M2 rails run along the lane's north and south edges and reach half
  # a rail into the lane, where they meet the lane's own rails of the same net. The M1 and M2
  # obstructions stop a rail's width short of both edges, or each channel rail reads as a short.
  set rail 0.018
  # The lane keeps its M6 wiring out of bands along its west and east edges, and the M6
  # obstructions leave those bands open for the top's routes beside the lane.
  set band $::env(LANE_EDGE_BAND)
  set in_obstruction 0
  set layer {}
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    }
    regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
    if {$in_obstruction && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      set margin [expr {$layer in {M1 M2} ? $rail : 0.0}]
      set side [expr {$layer eq "M6" ? $band : 0.0}]
      set x1 [expr {max($side, $x1)}]
      set y1 [expr {max($margin, $y1)}]
      set x2 [expr {min($width - $side, $x2)}]
      set y2 [expr {min($height - $margin, $y2)}]
      if {$x2 <= $x1 || $y2 <= $y1} {
        continue
      }
      set line [format "%s%.3f %.3f %.3f %.3f ;" $indent $x1 $y1 $x2 $y2]
    }
    puts $target $line
  }
  close $source
  close $target
  file delete $lef.full
}
