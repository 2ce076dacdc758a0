# EDGE ROWS
# The rail on a lane's edge gets no via stack, because a stack there would meet the lane's M3 to
# M5 obstructions, so it is fed only from the die's edges. On the first routed top a clock buffer
# in such a row saw 19.6% of VSS drop. The rows that touch a lane stay free of cells. The
# blockages run between the tap and end cells, which the placement check would otherwise count
# as off their rows.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_bottom [[$block getCoreArea] yMin]
set edge_rows {}
for {set lane 0} {$lane < 8} {incr lane} {
  set box [[$block findInst u_lane$lane] getBBox]
  lappend edge_rows [$box yMax]
  if {[$box yMin] > $core_bottom} {
    lappend edge_rows [expr {[$box yMin] - $row_height}]
  }
}

set blockages 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] ni $edge_rows} continue
  set fixed {}
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$cell yMin] == [$box yMin] && [$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax]} {
      lappend fixed [list [$cell xMin] [$cell xMax]]
    }
  }
  set x [$box xMin]
  foreach span [lsort -integer -index 0 $fixed] {
    lassign $span low high
    if {$low > $x} {
      odb::dbBlockage_create $block $x [$box yMin] $low [$box yMax]
      incr blockages
    }
    set x [expr {max($x, $high)}]
  }
  if {$x < [$box xMax]} {
    odb::dbBlockage_create $block $x [$box yMin] [$box xMax] [$box yMax]
    incr blockages
  }
}
if {[llength $edge_rows] != 15} {
  utl::error FLW 50 "found [llength $edge_rows] lane edge rows, expected 15"
}
utl::info FLW 51 "$blockages blockages keep cells out of the 15 lane edge rows"
