# TRUNK GUIDES
# CUGR routes each clock trunk net (trunk driver under the pin to the two spine buffers 128 um
# below) round whatever its congestion cost avoids, and its detour changes from run to run, down
# to the die's west edge, which leaves the spine buffers with a slew far over the limit and every
# lane's branch of that clock far behind the tree stage's balance. So each trunk's M6 and M7
# guides are replaced by a straight route: along its driver's row on M6, down a column on M7, and
# along the spines' row on M6 to both spine buffers. The three clocks are asynchronous, and in one
# shared column the router laid their trunks on adjacent tracks for 125 um (review row T1), so
# each trunk takes an M7 column of its own, three GCells wide, in the gap between the straps
# beside the north spine buffers and clear of the spines. The M6 runs are five GCells wide, and
# the guides of the pins on M1 to M5 stay as CUGR made them.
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

# The spines run on M7 down the taps' column in the same gap, so the trunks keep a GCell clear of
# it as well.
set clocks {clk_core clk_sonet clk_ring}
set band_west {}
set band_east {}
foreach clock $clocks {
  for {set lane 0} {$lane < 8} {incr lane} {
    set box [[[$block findInst ${clock}_tap$lane] findITerm A] getBBox]
    if {$band_west eq {} || [$box xMin] < $band_west} {
      set band_west [$box xMin]
    }
    if {$band_east eq {} || [$box xMax] > $band_east} {
      set band_east [$box xMax]
    }
  }
}
set gcell_width [expr {[lindex $xs 1] - [lindex $xs 0]}]
set band_west [expr {$band_west - $gcell_width}]
set band_east [expr {$band_east + $gcell_width}]

# COLUMNS
# Centres of every three-GCell column that fits the gap clear of the spines. The three trunks take
# the first, the last and the one nearest the middle, each at least a GCell clear of the next.
set centres {}
for {set i 1} {$i + 2 < [llength $xs]} {incr i} {
  set west [lindex $xs [expr {$i - 1}]]
  set east [lindex $xs [expr {$i + 2}]]
  if {$west < $gap_west || $east > $gap_east} continue
  if {$east > $band_west && $west < $band_east} continue
  lappend centres $i
}
set columns {}
if {[llength $centres] >= 3} {
  set first [lindex $centres 0]
  set last [lindex $centres end]
  set middle {}
  foreach centre $centres {
    if {$centre - $first < 4 || $last - $centre < 4} continue
    if {$middle eq {} || abs(2 * $centre - $first - $last) < abs(2 * $middle - $first - $last)} {
      set middle $centre
    }
  }
  if {$middle ne {}} {
    set columns [list $first $middle $last]
  }
}
if {$columns eq {}} {
  utl::error FLW 109 "no three M7 columns a GCell apart clear of the straps and spines\
    between [ord::dbu_to_microns $gap_west] and [ord::dbu_to_microns $gap_east] um"
}

foreach clock $clocks column $columns {
  set net [$block findNet ${clock}_trunk_net]
  lassign [pin_gcell $xs $ys [[$block findInst ${clock}_trunk] findITerm Y]] driver_x driver_y
  lassign [pin_gcell $xs $ys [[$block findInst ${clock}_spine_north] findITerm A]] north_x spine_y
  lassign [pin_gcell $xs $ys [[$block findInst ${clock}_spine_south] findITerm A]] south_x south_y
  if {$south_y != $spine_y} {
    utl::error FLW 103 "$clock spine buffers lie in different GCell rows"
  }
  set removed 0
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] in {M6 M7}} {
      odb::dbGuide_destroy $guide
      incr removed
    }
  }
  set west [expr {min($column, $north_x)}]
  set east [expr {max($column, $south_x)}]
  set box [gcell_box $xs $ys $column $spine_y $column $driver_y 1]
  odb::dbGuide_create $net $m6 $m7 [gcell_box $xs $ys $driver_x $driver_y $column $driver_y] 0
  odb::dbGuide_create $net $m7 $m7 $box 0
  odb::dbGuide_create $net $m6 $m7 [gcell_box $xs $ys $west $spine_y $east $spine_y] 0
  utl::info FLW 104 [format "%s trunk: %d M6 and M7 guides replaced by a straight route, M7 column %.2f to %.2f um between straps at %.2f and %.2f um, spines at %.2f to %.2f um" \
    $clock $removed [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
    [ord::dbu_to_microns $gap_west] [ord::dbu_to_microns $gap_east] \
    [ord::dbu_to_microns [expr {$band_west + $gcell_width}]] [ord::dbu_to_microns [expr {$band_east - $gcell_width}]]]
}
