# TRUNK GUIDES
# CUGR routes each clock trunk net (trunk driver under the pin to the two spine buffers 128 um
# below) round whatever its congestion cost avoids, and its detour changes from run to run, down
# to the die's west edge, which leaves the spine buffers with a slew far over the limit and every
# lane's branch of that clock far behind the tree stage's balance. So each trunk's M6 and M7
# guides are replaced by a straight route: along its driver's row on M6, down a column on M7, and
# along the spines' row on M6 to both spine buffers. The three clocks are asynchronous, and in one
# shared column the router laid their trunks on adjacent tracks for 125 um (review row T1), so
# each trunk takes a column of its own: the gap between the M7 straps either side of the north
# spine buffers is cut in three, and each column is three GCells wide. The M6 runs are five GCells
# wide, and the guides of the pins on M1 to M5 stay as CUGR made them.
proc gcell_index {lines value} {
  set index 0
  for {set i 0} {$i < [llength $lines]} {incr i} {
    if {[lindex $lines $i] <= $value} {
      set index $i
    }
  }
  return $index
}

proc gcell_box {xs ys first_x first_y last_x last_y {margin 2}} {
  set die [[ord::get_db_block] getDieArea]
  set x0 [expr {max(0, min($first_x, $last_x) - $margin)}]
  set x1 [expr {min([llength $xs] - 1, max($first_x, $last_x) + $margin)}]
  set y0 [expr {max(0, min($first_y, $last_y) - $margin)}]
  set y1 [expr {min([llength $ys] - 1, max($first_y, $last_y) + $margin)}]
  set x_end [expr {$x1 + 1 < [llength $xs] ? [lindex $xs [expr {$x1 + 1}]] : [$die xMax]}]
  set y_end [expr {$y1 + 1 < [llength $ys] ? [lindex $ys [expr {$y1 + 1}]] : [$die yMax]}]
  return [odb::new_Rect [lindex $xs $x0] [lindex $ys $y0] $x_end $y_end]
}

proc pin_gcell {xs ys iterm} {
  set box [$iterm getBBox]
  return [list [gcell_index $xs [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [gcell_index $ys [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]

# The M7 straps' x spans
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m7} continue
      lappend straps [list [$wire xMin] [$wire xMax]]
    }
  }
}

# The gap between the straps either side of the north spine buffers, which share a column
set north_box [[[$block findInst clk_core_spine_north] findITerm A] getBBox]
set north_pin_x [expr {([$north_box xMin] + [$north_box xMax]) / 2}]
set gap_west {}
set gap_east {}
foreach strap $straps {
  lassign $strap low high
  if {$high <= $north_pin_x && ($gap_west eq {} || $high > $gap_west)} {
    set gap_west $high
  }
  if {$low >= $north_pin_x && ($gap_east eq {} || $low < $gap_east)} {
    set gap_east $low
  }
}
if {$gap_west eq {} || $gap_east eq {}} {
  utl::error FLW 108 "no M7 strap on both sides of the north spine buffers"
}

set clocks {clk_core clk_sonet clk_ring}
foreach clock $clocks {
  set net [$block findNet ${clock}_trunk_net]
  lassign [pin_gcell $xs $ys [[$block findInst ${clock}_trunk] findITerm Y]] driver_x driver_y
  lassign [pin_gcell $xs $ys [[$block findInst ${clock}_spine_north] findITerm A]] north_x spine_y
  lassign [pin_gcell $xs $ys [[$block findInst ${clock}_spine_south] findITerm A]] south_x south_y
  if {$south_y != $spine_y} {
    utl::error FLW 103 "$clock spine buffers lie in different GCell rows"
  }
  set third [expr {($gap_east - $gap_west) / 3.0}]
  set column_x [expr {round($gap_west + ([lsearch $clocks $clock] + 0.5) * $third)}]
  set column [gcell_index $xs $column_x]
  set removed 0
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] in {M6 M7}} {
      odb::dbGuide_destroy $guide
      incr removed
    }
  }
  set west [expr {min($column, $north_x)}]
  set east [expr {max($column, $south_x)}]
  odb::dbGuide_create $net $m6 $m7 [gcell_box $xs $ys $driver_x $driver_y $column $driver_y] 0
  odb::dbGuide_create $net $m7 $m7 [gcell_box $xs $ys $column $spine_y $column $driver_y 1] 0
  odb::dbGuide_create $net $m6 $m7 [gcell_box $xs $ys $west $spine_y $east $spine_y] 0
  set box [gcell_box $xs $ys $column $spine_y $column $driver_y 1]
  utl::info FLW 104 [format "%s trunk: %d M6 and M7 guides replaced by a straight route, M7 column %.2f to %.2f um between straps at %.2f and %.2f um" \
    $clock $removed [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
    [ord::dbu_to_microns $gap_west] [ord::dbu_to_microns $gap_east]]
}
