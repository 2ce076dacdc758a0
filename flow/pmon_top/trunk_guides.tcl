# TRUNK GUIDES
# CUGR routes each clock trunk net (trunk driver under the pin to the two spine buffers 128 um
# below) round whatever its congestion cost avoids, and the detour changes from run to run: the
# clk_sonet trunk took 230 um of M6 and M7 on top-coreflops and 422 um on the next run, down the
# die's west edge, which left 377 ps of slew at the spine buffers and every lane's clk_sonet branch
# far behind the tree stage's balance. The tree stage balances on the straight route, so each
# trunk's M6 and M7 guides are replaced by that route: along its driver's row on M6 to the north
# spine buffer's column, down that column on M7, and along the spines' row on M6. Each run is
# five GCells wide, since the three trunks share the column and the rows, and the guides of the pins on M1 to M5 stay as CUGR made them.
proc gcell_index {lines value} {
  set index 0
  for {set i 0} {$i < [llength $lines]} {incr i} {
    if {[lindex $lines $i] <= $value} {
      set index $i
    }
  }
  return $index
}

proc gcell_box {xs ys first_x first_y last_x last_y} {
  set die [[ord::get_db_block] getDieArea]
  set x0 [expr {max(0, min($first_x, $last_x) - 2)}]
  set x1 [expr {min([llength $xs] - 1, max($first_x, $last_x) + 2)}]
  set y0 [expr {max(0, min($first_y, $last_y) - 2)}]
  set y1 [expr {min([llength $ys] - 1, max($first_y, $last_y) + 2)}]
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
foreach clock {clk_core clk_sonet clk_ring} {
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
  odb::dbGuide_create $net $m6 $m7 [gcell_box $xs $ys $driver_x $driver_y $north_x $driver_y] 0
  odb::dbGuide_create $net $m7 $m7 [gcell_box $xs $ys $north_x $spine_y $north_x $driver_y] 0
  odb::dbGuide_create $net $m6 $m7 [gcell_box $xs $ys $north_x $spine_y $south_x $spine_y] 0
  utl::info FLW 104 [format "%s trunk: %d M6 and M7 guides replaced by a straight route down x = %.2f um" \
    $clock $removed [ord::dbu_to_microns [lindex $xs $north_x]]]
}
