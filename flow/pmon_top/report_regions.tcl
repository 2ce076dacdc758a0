read_db $::env(REGIONS_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set lane0 [[$block findInst u_lane0] getBBox]
set lane7 [[$block findInst u_lane7] getBBox]
set lane_left [ord::dbu_to_microns [$lane0 xMin]]
set lane_right [ord::dbu_to_microns [$lane0 xMax]]
set lane_height [ord::dbu_to_microns [$lane0 getDY]]
set pitch [expr {[ord::dbu_to_microns [[[$block findInst u_lane6] getBBox] yMin]] - [ord::dbu_to_microns [$lane7 yMin]]}]
set lanes_top [expr {[ord::dbu_to_microns [$lane7 yMin]] + 8 * $pitch}]

# Fill, decap, taps and endcaps are left out of the cell count and the cell area.
set physical {^(FILLER|DECAP|TAPCELL)}
set area {strip 0.0 channels 0.0 columns 0.0 srams 0.0}
set cells 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    if {$name ne "pmon_lane"} {
      dict set area srams [expr {[dict get $area srams] + $size}]
    }
    continue
  }
  if {[regexp $physical $name]} continue
  incr cells
  if {[regexp {^BUF} $name]} {
    incr buffers
  }
  lassign [$inst getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  if {$y >= $lanes_top} {
    set region strip
  } elseif {$x < $lane_left || $x >= $lane_right} {
    set region columns
  } else {
    set region channels
  }
  dict set area $region [expr {[dict get $area $region] + $size}]
}

set strip_area [expr {$width * ($height - $lanes_top)}]
set channel_area [expr {8 * ($pitch - $lane_height) * ($lane_right - $lane_left)}]
set column_area [expr {2 * $lane_left * ($lanes_top - [ord::dbu_to_microns [$lane7 yMin]])}]
set cell_area [expr {[dict get $area strip] + [dict get $area channels] + [dict get $area columns]}]
utl::report [format "cells %d (buffers %d), cell area %.1f um2" $cells $buffers $cell_area]
utl::report [format "top strip %.1f um2: cells %.1f + SRAMs %.1f, utilization %.1f%%" $strip_area \
  [dict get $area strip] [dict get $area srams] [expr {100 * ([dict get $area strip] + [dict get $area srams]) / $strip_area}]]
utl::report [format "channels %.1f um2: cells %.1f, utilization %.1f%%" $channel_area [dict get $area channels] \
  [expr {100 * [dict get $area channels] / $channel_area}]]
utl::report [format "edge columns %.1f um2: cells %.1f, utilization %.1f%%" $column_area [dict get $area columns] \
  [expr {100 * [dict get $area columns] / $column_area}]]
