# LANE CROSSING GUIDES
# A signal net with pins on both sides of a lane and no M7 guide has gone round the die's edge on
# the lower layers. Its guides are replaced by a straight route: a stack at every pin, M6 along
# each pin's GCell row, and an M7 column at the driver's GCell.
proc crossing_gcell {lines value} {
  set index 0
  for {set i 0} {$i < [llength $lines]} {incr i} {
    if {[lindex $lines $i] <= $value} {
      set index $i
    }
  }
  return $index
}

proc crossing_box {xs ys first_x first_y last_x last_y} {
  set die [[ord::get_db_block] getDieArea]
  set x0 [expr {min($first_x, $last_x)}]
  set x1 [expr {max($first_x, $last_x)}]
  set y0 [expr {min($first_y, $last_y)}]
  set y1 [expr {max($first_y, $last_y)}]
  set x_end [expr {$x1 + 1 < [llength $xs] ? [lindex $xs [expr {$x1 + 1}]] : [$die xMax]}]
  set y_end [expr {$y1 + 1 < [llength $ys] ? [lindex $ys [expr {$y1 + 1}]] : [$die yMax]}]
  return [odb::new_Rect [lindex $xs $x0] [lindex $ys $y0] $x_end $y_end]
}

proc crossing_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc straighten_crossings {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set layers [lmap name {M1 M2 M3 M4 M5 M6 M7} {$tech findLayer $name}]
  set m6 [$tech findLayer M6]
  set m7 [$tech findLayer M7]
  set lanes {}
  for {set lane 0} {$lane < 8} {incr lane} {
    set box [[$block findInst u_lane$lane] getBBox]
    lappend lanes [list [$box yMin] [$box yMax]]
  }
  set crossings 0
  set fixed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set points {}
    set driver {}
    foreach iterm [$net getITerms] {
      lappend points [crossing_point $iterm]
      if {[$iterm isOutputSignal]} {
        set driver [crossing_point $iterm]
      }
    }
    if {[llength $points] < 2 || $driver eq {}} continue
    set crosses 0
    foreach lane $lanes {
      lassign $lane low high
      set ys_of_pins [lmap point $points {lindex $point 1}]
      if {[tcl::mathfunc::min {*}$ys_of_pins] < $low && [tcl::mathfunc::max {*}$ys_of_pins] > $high} {
        set crosses 1
      }
    }
    if {!$crosses} continue
    incr crossings
    if {[lsearch -exact [lmap guide [$net getGuides] {$guide getLayer}] $m7] >= 0} continue

    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    set column [crossing_gcell $xs [lindex $driver 0]]
    set rows {}
    foreach point $points {
      set x [crossing_gcell $xs [lindex $point 0]]
      set y [crossing_gcell $ys [lindex $point 1]]
      lappend rows $y
      for {set index 0} {$index < 6} {incr index} {
        odb::dbGuide_create $net [lindex $layers $index] [lindex $layers [expr {$index + 1}]] \
          [crossing_box $xs $ys $x $y $x $y] 0
      }
      odb::dbGuide_create $net $m6 $m7 [crossing_box $xs $ys $x $y $column $y] 0
      odb::dbGuide_create $net $m7 $m7 [crossing_box $xs $ys $column $y $column $y] 0
    }
    odb::dbGuide_create $net $m7 $m7 [crossing_box $xs $ys $column [tcl::mathfunc::min {*}$rows] \
      $column [tcl::mathfunc::max {*}$rows]] 0
    incr fixed
    utl::report [format "lane crossing %s: %d pins, M7 column at %.2f um" [$net getName] [llength $points] \
      [ord::dbu_to_microns [lindex $xs $column]]]
  }
  utl::info FLW 114 "$fixed of $crossings lane crossings had no M7 guide and take a straight route"
}
straighten_crossings
