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

# WEST AND EAST
# Each data port sits at the height of the lane pin that it feeds or that feeds it, so the edge
# buffers and wires run straight across the column.
set side_pin {0.192 0.024}
set placed 0
for {set lane 0} {$lane < 8} {incr lane} {
  foreach iterm [[$block findInst u_lane$lane] getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^(in|out)_} $name -> side]} continue
    set box [$iterm getBBox]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set x [expr {$side eq "in" ? 0 : $width}]
    place_pin -pin_name lane${lane}_$name -layer M4 -location [list $x $y] -pin_size $side_pin \
      -force_to_die_boundary
    incr placed
  }
}
if {$placed != 8 * 268} {
  utl::error FLW 51 "placed $placed lane data ports, expected [expr {8 * 268}]"
}

# NORTH SLOTS
# Ring and scan inputs to the west of the clocks, scan and ring outputs to the east. The top's ring
# ports serve the station alone, so they need not pair up as the lanes' ring pins do.
set ring_in [concat ring_in_valid ring_in_write [bus ring_in_addr 0 15] [bus ring_in_data 0 31]]
set ring_out [concat ring_out_valid ring_out_write [bus ring_out_addr 0 15] [bus ring_out_data 0 31] ring_out_ack]
set north [concat $ring_in [bus scan_in 0 25] scan_en test_mode rst_ring_n rst_core_n rst_sonet_n rst_lane_n \
  clk_ring clk_sonet clk_core [bus scan_out 0 25] $ring_out]

# M5 tracks two apart that clear the M5 straps reaching the north edge, nearest the centre first
set m5 [$tech findLayer M5]
set m5_pitch [ord::dbu_to_microns [$m5 getPitch]]
set m5_offset 0.012
set top_pin {0.024 0.192}
set clearance [expr {[ord::dbu_to_microns [$m5 getSpacing]] + [ord::dbu_to_microns [$m5 getWidth]] / 2}]
set reach [expr {$height - [lindex $top_pin 1] - $clearance}]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
      if {[ord::dbu_to_microns [$wire yMax]] < $reach} continue
      lappend straps [list [ord::dbu_to_microns [$wire xMin]] [ord::dbu_to_microns [$wire xMax]]]
    }
  }
}
set free {}
for {set x $m5_offset} {$x < $width} {set x [expr {$x + 2 * $m5_pitch}]} {
  set blocked 0
  foreach strap $straps {
    lassign $strap low high
    if {$x > $low - $clearance && $x < $high + $clearance} {
      set blocked 1
      break
    }
  }
  if {!$blocked} {
    lappend free [list [expr {abs($x - $width / 2)}] $x]
  }
}
set chosen [lsort -real [lmap entry [lrange [lsort -real -index 0 $free] 0 [expr {[llength $north] - 1}]] {
  lindex $entry 1
}]]

foreach name $north x $chosen {
  place_pin -pin_name $name -layer M5 -location [list $x $height] -pin_size $top_pin -force_to_die_boundary
}
