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

# PIN LIMITS
# The model's clock latency is a constant from an ideal edge at the pin. At 100 ps of slew the
# lane's root buffer (BUFx16f) is about 5 ps slower in rise than at 20 ps, so a clock pin takes
# 100 ps.
source [file join [file dirname [info script]] view_limits.tcl]
write_pin_limits $corner $::env([string toupper $corner]_LIB_FILES) $::env(LANE_VIEWS)/pmon_lane_$corner.lib lane 100.0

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
  # The bloated M6 obstruction reached the band, far past the lane's own M6 wiring, and the top's
  # router once left a short just inside it. It now ends 0.5 um (width, via enclosure and spacing,
  # with room) beyond the lane's outermost M6 route point and never inside the band. The M6
  # supply shapes are pins.
  set m6_west [expr {$width - $band}]
  set m6_east $band
  set m6_points 0
  set def $lef.def
  write_def $def
  set file [open $def]
  set in_nets 0
  set route_layer {}
  set options {(?:(?:TAPER|TAPERRULE\s+\S+|STYLE\s+\S+|MASK\s+\S+)\s+)*}
  while {[gets $file line] >= 0} {
    if {[regexp {^NETS\s} $line]} {
      set in_nets 1
      continue
    } elseif {[regexp {^END NETS} $line]} {
      break
    } elseif {!$in_nets} {
      continue
    }
    if {![regexp "(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\\s+(\\S+)\\s+${options}(\\(.*)\$" $line -> route_layer points]} {
      if {[regexp {(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\s+M[567]\M} $line]} {
        utl::error FLW 100 "unparsed lane route: $line"
      }
      continue
    }
    # A path on M6 counts with every point. A path on M5 or M7 counts only at a via that can
    # reach M6, at its last point.
    set xs {}
    set x {}
    foreach {all px} [regexp -all -inline {\(\s*(\S+)\s+\S+(?:\s+\S+)?\s*\)} $points] {
      if {$px ne "*"} {
        set x $px
      }
      lappend xs $x
    }
    set via [regexp {\)\s*(\S*(?:56|67)\S*)\s*;?\s*$} $points]
    if {$route_layer eq "M6"} {
      set used $xs
    } elseif {$route_layer in {M5 M7} && $via && [llength $xs] > 0} {
      set used [list [lindex $xs end]]
    } else {
      continue
    }
    foreach x $used {
      set x [expr {$x / double([$block getDefUnits])}]
      set m6_west [expr {min($m6_west, $x)}]
      set m6_east [expr {max($m6_east, $x)}]
      incr m6_points
    }
  }
  close $file
  file delete $def
  # A lane without routes (the placed lane of the early views) keeps the obstruction up to the
  # bands, since its route is still to come.
  set m6_reach 0.5
  if {$m6_points == 0} {
    set m6_west [expr {$band + $m6_reach}]
    set m6_east [expr {$width - $band - $m6_reach}]
  }
  set m6_low [expr {max($band, $m6_west - $m6_reach)}]
  set m6_high [expr {min($width - $band, $m6_east + $m6_reach)}]
  if {$m6_points == 0} {
    utl::info FLW 60 [format "no M6 routes, M6 obstruction from %.3f to %.3f um" $m6_low $m6_high]
  } else {
    utl::info FLW 60 [format "M6 obstruction from %.3f to %.3f um (%d M6 route points, outermost at %.3f and %.3f um)" \
      $m6_low $m6_high $m6_points $m6_west $m6_east]
  }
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
      set low [expr {$layer eq "M6" ? $m6_low : 0.0}]
      set high [expr {$layer eq "M6" ? $m6_high : $width}]
      set x1 [expr {max($low, $x1)}]
      set y1 [expr {max($margin, $y1)}]
      set x2 [expr {min($high, $x2)}]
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
