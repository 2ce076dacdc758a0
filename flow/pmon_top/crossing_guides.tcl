# LANE CROSSING GUIDES
# A signal net with pins on both sides of a lane and no M7 guide has gone round the die's edge on
# the lower layers. Its guides are replaced by a straight route: a stack at every pin, M6 along
# each pin's GCell row, and an M7 column at the driver's GCell or the nearest GCell column that
# can take it. A column can take it when, in every row that the column spans, it has more M7
# tracks clear of the power straps (by the spacing table) than other nets' M7 guides in that row
# (review rows Z2 and D3), and no long clock guide runs in it or beside it (rows Z3 and D2). Lane
# pins lie just inside a lane's edge (0.096 um on the north face), so a pin within one GCell of a
# lane's edge counts as outside that lane (row Z1). The lane blocks M6 over that GCell row, so a
# lane pin's run takes the first row clear of the lane, reached on M5 (row D1). Top-level ports
# count as pins, an input port being its net's driver (row Z4).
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

proc crossing_point {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The x spans of the M7 straps, each widened by the spacing that the layer's spacing table asks of
# a wire beside it and by half a wire, and every M7 guide as {net x_min x_max y_min y_max clock}.
# CUGR splits a clock's run at its branch points, so a clock net's guides that touch in one column
# are joined into one run (row D5).
proc crossing_m7_shapes {m7} {
  set half [expr {[$m7 getWidth] / 2}]
  set straps {}
  set guides {}
  foreach net [[ord::get_db_block] getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] && [$wire getTechLayer] eq $m7} {
            set reach [expr {$half + [$m7 getSpacing [$wire getDX] [$wire getDY]]}]
            lappend straps [list [expr {[$wire xMin] - $reach}] [expr {[$wire xMax] + $reach}]]
          }
        }
      }
      continue
    }
    set boxes {}
    foreach guide [$net getGuides] {
      if {[$guide getLayer] ne $m7} continue
      set box [$guide getBox]
      lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
    if {$type ne "CLOCK"} {
      foreach box $boxes {
        lappend guides [list $net {*}$box 0]
      }
      continue
    }
    set run {}
    set boxes [lsort -integer -index 1 [lsort -integer -index 2 $boxes]]
    foreach box [lsort -integer -index 0 $boxes] {
      if {$run ne {} && [lindex $box 0] == [lindex $run 0] && [lindex $box 1] == [lindex $run 1]
          && [lindex $box 2] <= [lindex $run 3]} {
        lset run 3 [expr {max([lindex $run 3], [lindex $box 3])}]
        continue
      }
      if {$run ne {}} {
        lappend guides [list $net {*}$run 1]
      }
      set run $box
    }
    if {$run ne {}} {
      lappend guides [list $net {*}$run 1]
    }
  }
  return [list $straps $guides]
}

# Whether the column's box can take one more vertical M7 route. A clock guide of over 10 um in the
# column or beside it rules the column out, because the clock's wire can lie on its guide's edge
# track, one pitch from the next column. Row T1 measured 0.16 fF/um between neighbouring M7
# tracks, so a shorter run couples under about 1.6 fF.
proc crossing_column_free {box net tracks straps guides ys} {
  set clear 0
  foreach track $tracks {
    if {$track < [$box xMin] || $track >= [$box xMax]} continue
    set blocked 0
    foreach strap $straps {
      lassign $strap low high
      if {$track > $low && $track < $high} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      incr clear
    }
  }
  set width [$box dx]
  set long_clock [ord::microns_to_dbu 10.0]
  set users {}
  foreach guide $guides {
    lassign $guide other x0 x1 y0 y1 clock
    if {$other eq $net || $y1 <= [$box yMin] || $y0 >= [$box yMax]} continue
    if {$clock && $y1 - $y0 > $long_clock} {
      if {$x1 > [$box xMin] - $width && $x0 < [$box xMax] + $width} {
        return 0
      }
      continue
    }
    if {$x1 <= [$box xMin] || $x0 >= [$box xMax]} continue
    foreach row [crossing_rows $ys [expr {max($y0, [$box yMin])}] [expr {min($y1, [$box yMax])}]] {
      dict set users $row $other 1
    }
  }
  dict for {row nets} $users {
    if {[dict size $nets] >= $clear} {
      return 0
    }
  }
  return [expr {$clear > 0}]
}

# The GCell rows that a span from low to high covers
proc crossing_rows {ys low high} {
  set rows {}
  for {set row [crossing_gcell $ys $low]} {$row < [llength $ys] && [lindex $ys $row] < $high} {incr row} {
    lappend rows $row
  }
  return $rows
}

proc crossing_column {xs ys column low high net tracks straps guides} {
  set count [llength $xs]
  for {set step 0} {$step < $count} {incr step} {
    foreach candidate [lsort -integer -unique [list [expr {$column - $step}] [expr {$column + $step}]]] {
      if {$candidate < 0 || $candidate >= $count} continue
      if {[crossing_column_free [crossing_box $xs $ys $candidate $low $candidate $high] $net \
             $tracks $straps $guides $ys]} {
        return $candidate
      }
    }
  }
  utl::error FLW 115 "no GCell column can take the M7 route of lane crossing [$net getName]"
}

# The GCell row where a pin's M6 run lies, or {} for a lane pin on a lane's west or east face. The
# SRAMs are blocks too, and their pins take their own row (row D6).
proc crossing_run_row {ys iterm y margin} {
  set row [crossing_gcell $ys $y]
  if {$iterm eq {} || [[[$iterm getInst] getMaster] getName] ne "pmon_lane"} {
    return $row
  }
  set lane [[$iterm getInst] getBBox]
  if {$y >= [$lane yMax] - $margin} {
    while {$row < [llength $ys] - 1 && [lindex $ys $row] < [$lane yMax]} {
      incr row
    }
    return $row
  }
  if {$y <= [$lane yMin] + $margin} {
    while {$row > 0 && [lindex $ys [expr {$row + 1}]] > [$lane yMin]} {
      incr row -1
    }
    return $row
  }
  return {}
}

proc straighten_crossings {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set layers [lmap name {M1 M2 M3 M4 M5 M6 M7} {$tech findLayer $name}]
  set m5 [$tech findLayer M5]
  set m6 [$tech findLayer M6]
  set m7 [$tech findLayer M7]
  set tracks [[$block findTrackGrid $m7] getGridX]
  set margin [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set lanes {}
  for {set lane 0} {$lane < 8} {incr lane} {
    set box [[$block findInst u_lane$lane] getBBox]
    lappend lanes [list [expr {[$box yMin] + $margin}] [expr {[$box yMax] - $margin}]]
  }
  set shapes {}
  set crossings 0
  set fixed 0

  # PINS OF EACH NET
  # A point is {x y iterm}, with no iterm for a port.
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set points {}
    set driver {}
    foreach iterm [$net getITerms] {
      lappend points [list {*}[crossing_point [$iterm getBBox]] $iterm]
      if {[$iterm isOutputSignal]} {
        set driver [lindex $points end]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend points [list {*}[crossing_point [$bterm getBBox]] {}]
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [lindex $points end]
      }
    }
    if {[llength $points] < 2 || $driver eq {}} continue
    set ys_of_pins [lmap point $points {lindex $point 1}]
    set crosses 0
    foreach lane $lanes {
      lassign $lane low high
      if {[tcl::mathfunc::min {*}$ys_of_pins] < $low && [tcl::mathfunc::max {*}$ys_of_pins] > $high} {
        set crosses 1
      }
    }
    if {!$crosses} continue
    incr crossings
    if {[lsearch -exact [lmap guide [$net getGuides] {$guide getLayer}] $m7] >= 0} continue

    # COLUMN
    set rows {}
    foreach point $points {
      lassign $point x y iterm
      lappend rows [crossing_run_row $ys $iterm $y $margin]
    }
    if {[lsearch -exact $rows {}] >= 0} {
      utl::warn FLW 116 "lane crossing [$net getName] has a pin on a lane's west or east face and keeps its guides"
      continue
    }
    if {$shapes eq {}} {
      set shapes [crossing_m7_shapes $m7]
    }
    lassign $shapes straps guides
    set low [tcl::mathfunc::min {*}$rows]
    set high [tcl::mathfunc::max {*}$rows]
    set column [crossing_column $xs $ys [crossing_gcell $xs [lindex $driver 0]] $low $high \
      $net $tracks $straps $guides]

    # GUIDES
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach point $points row $rows {
      set x [crossing_gcell $xs [lindex $point 0]]
      set y [crossing_gcell $ys [lindex $point 1]]
      set top [expr {$row == $y ? 6 : 4}]
      for {set index 0} {$index < $top} {incr index} {
        odb::dbGuide_create $net [lindex $layers $index] [lindex $layers [expr {$index + 1}]] \
          [crossing_box $xs $ys $x $y $x $y] 0
      }
      if {$row != $y} {
        odb::dbGuide_create $net $m5 $m6 [crossing_box $xs $ys $x $y $x $row] 0
      }
      odb::dbGuide_create $net $m6 $m7 [crossing_box $xs $ys $x $row $column $row] 0
      odb::dbGuide_create $net $m7 $m7 [crossing_box $xs $ys $column $row $column $row] 0
    }
    odb::dbGuide_create $net $m7 $m7 [crossing_box $xs $ys $column $low $column $high] 0
    set box [crossing_box $xs $ys $column $low $column $high]
    lappend guides [list $net [$box xMin] [$box xMax] [$box yMin] [$box yMax] 0]
    set shapes [list $straps $guides]
    incr fixed
    utl::report [format "lane crossing %s: %d pins, M7 column at %.2f um (driver's at %.2f um)" \
      [$net getName] [llength $points] [ord::dbu_to_microns [lindex $xs $column]] \
      [ord::dbu_to_microns [lindex $xs [crossing_gcell $xs [lindex $driver 0]]]]]
  }
  utl::info FLW 114 "$fixed of $crossings lane crossings had no M7 guide and take a straight route"
}
straighten_crossings
