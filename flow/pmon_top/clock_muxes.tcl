# CLOCK MUXES
# The mux cells of lane k sit in the channel rows right above the lane's clk_lane pin, the gates
# next to the lane and the select flops above them, and the first row, which touches the lane,
# stays free. They are fixed here, after the macro placer, which refuses fixed cells, and before
# the tap cells, which then keep clear of them. The glue gates in front of the flops and gates
# come along in the row above, because the placer drew one of them 160 um away into the top
# strip, towards the select register, and the path between the enables then missed its 1 ns.
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set mux_rows {
  {u_gate_core u_gate_lane u_gate_sonet u_invert_sonet}
  {u_core_enable u_core_first u_sonet_first u_sonet_enable}
}
set row_by_y {}
foreach row [$block getRows] {
  dict set row_by_y [lindex [$row getOrigin] 1] $row
}

for {set lane 0} {$lane < 8} {incr lane} {
  set pin_box [[[$block findInst u_lane$lane] findITerm clk_lane] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set lane_top [[[$block findInst u_lane$lane] getBBox] yMax]
  set mux_names $mux_rows

  set glue {}
  foreach pin {u_core_first/D u_sonet_first/D u_core_enable/D u_sonet_enable/D u_gate_core/B u_gate_sonet/B} {
    lassign [split $pin /] name terminal
    set driver [[[[$block findInst u_clock_mux$lane.$name] findITerm $terminal] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[$inst getMaster] ne "" && ![string match u_clock_mux* [$inst getName]] && ![[$inst getMaster] isSequential]} {
      lappend glue [$inst getName]
    }
  }
  lappend mux_names [lsort -unique $glue]

  foreach names $mux_names offset {1 2 3} {
    set row [dict get $row_by_y [expr {$lane_top + $offset * [$site getHeight]}]]
    set cells {}
    set total 0
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst u_clock_mux$lane.$name]
      }
      if {$inst eq "NULL"} {
        utl::error FLW 45 "clock mux cell u_clock_mux$lane.$name not found"
      }
      lappend cells $inst
      incr total [[$inst getMaster] getWidth]
    }
    set x [expr {(($pin_x - $total / 2) / $site_width) * $site_width}]
    foreach inst $cells {
      $inst setOrient [$row getOrient]
      $inst setLocation $x [lindex [$row getOrigin] 1]
      $inst setPlacementStatus FIRM
      incr x [[$inst getMaster] getWidth]
    }
  }
}
