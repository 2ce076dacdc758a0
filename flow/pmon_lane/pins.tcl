set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

proc bus {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# WEST AND EAST SLOTS
# The order is the lane pin order note's. Bit i of out_data leaves at the height where bit i of
# in_data enters. The two mark slots are empty on the west edge.
set west [concat [bus in_data 0 63] in_valid [bus in_chan 0 3] {{} {}} [bus in_data 64 127]]
set east [concat [bus out_data 0 63] out_valid [bus out_chan 0 3] [bus out_mark 0 1] [bus out_data 64 127]]

# Slots take every n-th M4 track, n as large as fits with 0.5 um spare at each end, centred.
set tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set slots [llength $west]
set spare [ord::microns_to_dbu 0.5]
set step [expr {([$die dy] - 2 * $spare) / (($slots - 1) * $pitch)}]
if {$step < 1} {
  utl::error FLW 2 "$slots edge pins do not fit a lane of height $height um"
}
set centre [expr {([$die dy] - ($slots - 1) * $step * $pitch) / 2}]
set first [expr {round(($centre - [lindex $tracks 0]) / double($pitch))}]

set side_pin {0.192 0.024}
for {set slot 0} {$slot < $slots} {incr slot} {
  set y [ord::dbu_to_microns [lindex $tracks [expr {$first + $slot * $step}]]]
  set name [lindex $west $slot]
  if {$name ne ""} {
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size $side_pin -force_to_die_boundary
  }
  place_pin -pin_name [lindex $east $slot] -layer M4 -location [list $width $y] -pin_size $side_pin \
    -force_to_die_boundary
}

# NORTH SLOTS
# Each ring output sits one slot east of the ring input of the same bit, so the net to the next
# lane crosses the lane on M7 without running along the channel. Half of the pairs lie west of the
# crossing group and half east.
set ring_fields {valid write addr data ack reset init}
set ring_widths {1 1 16 32 1 1 1}
set ring_pairs {}
foreach field $ring_fields bits $ring_widths {
  if {$bits == 1} {
    lappend ring_pairs ring_in_$field ring_out_$field
  } else {
    for {set bit 0} {$bit < $bits} {incr bit} {
      lappend ring_pairs "ring_in_$field\[$bit\]" "ring_out_$field\[$bit\]"
    }
  }
}
set west_pairs [expr {(([llength $ring_pairs] / 2) + 1) / 2}]
set crossing [concat [bus lane_id 0 2] [bus scan_in 0 2] scan_en test_mode rst_lane_n rst_core_n \
  clk_ring clk_lane clk_core rec_ready rec_valid [bus rec_chan 0 3] [bus rec_class 0 1] [bus rec_bin 0 2] \
  [bus rec_length 0 13] [bus scan_out 0 2]]
set north [concat [lrange $ring_pairs 0 [expr {2 * $west_pairs - 1}]] $crossing \
  [lrange $ring_pairs [expr {2 * $west_pairs}] end]]

# Every twelfth M5 track that clears the M5 straps, nearest the centre first. Each lane's crossing
# nets rise over the lanes above it on M7 alone, so the pins of eight lanes stack in one column.
# At every second track the 147 pins took 20 um, and 383 nets over lane 0 needed more M7 tracks
# than those 20 um hold, so global routing sent them round the die's edge on M3 to M5. Spread
# over about 100 um they need a quarter of the M7 tracks there.
set m5 [$tech findLayer M5]
set clearance [expr {[$m5 getSpacing] + [$m5 getWidth] / 2}]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
      lappend straps [list [$wire xMin] [$wire xMax]]
    }
  }
}
set middle [expr {[$die dx] / 2}]
set tracks [[$block findTrackGrid $m5] getGridX]
set free {}
for {set index 0} {$index < [llength $tracks]} {incr index 12} {
  set x [lindex $tracks $index]
  set blocked 0
  foreach strap $straps {
    lassign $strap low high
    if {$x > $low - $clearance && $x < $high + $clearance} {
      set blocked 1
      break
    }
  }
  if {!$blocked} {
    lappend free [list [expr {abs($x - $middle)}] $x]
  }
}
set nearest [lrange [lsort -integer -index 0 $free] 0 [expr {[llength $north] - 1}]]
set chosen [lsort -integer [lmap entry $nearest {lindex $entry 1}]]

set top_pin {0.024 0.192}
foreach name $north x $chosen {
  place_pin -pin_name $name -layer M5 -location [list [ord::dbu_to_microns $x] $height] -pin_size $top_pin \
    -force_to_die_boundary
}

# M6 EDGE BANDS
# The lane's router keeps off M6 within LANE_EDGE_BAND of the west and east edges. Only the supply
# straps cross the bands, and the lane's view leaves them open to the top's routes. The blockages
# fill the gaps between the straps, so that no blockage overlaps a supply shape.
set m6 [$tech findLayer M6]
set band [ord::microns_to_dbu $::env(LANE_EDGE_BAND)]
set m6_straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m6} continue
      lappend m6_straps [list [$wire yMin] [$wire yMax]]
    }
  }
}
if {[llength $m6_straps] == 0} {
  utl::error FLW 3 "no M6 supply straps found for the edge bands"
}
set low 0
set gaps 0
foreach strap [concat [lsort -integer -index 0 $m6_straps] [list [list [$die dy] [$die dy]]]] {
  lassign $strap strap_low strap_high
  if {$strap_low > $low} {
    odb::dbObstruction_create $block $m6 0 $low $band $strap_low
    odb::dbObstruction_create $block $m6 [expr {[$die dx] - $band}] $low [$die dx] $strap_low
    incr gaps
  }
  set low [expr {max($low, $strap_high)}]
}
utl::info FLW 4 "M6 edge bands of [ord::dbu_to_microns $band] um in $gaps gaps between the supply straps"
