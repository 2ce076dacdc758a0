source [file join [file dirname [info script]] clock_balance.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Highest row at or below y that holds a cell of this width at x, which keeps the trunk drivers
# out of the rows that are cut around the SRAMs.
proc free_spot {x y width} {
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] > $y || [$box xMin] > $x || [$box xMax] < $x + $width} continue
    if {$best eq {} || [$box yMin] > [lindex $best 1]} {
      set best [list $x [$box yMin]]
    }
  }
  if {$best eq {}} {
    utl::error FLW 61 "no row below [ord::dbu_to_microns $y] um takes a cell at [ord::dbu_to_microns $x] um"
  }
  return $best
}

# A location from the site search is used as it is, any other is snapped to the site width.
proc clock_buffer {name master location input {snap 1}} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign $location x y
  if {$snap} {
    set x [expr {$x / $site_width * $site_width}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  # A net named as its driver would share a name with an instance in the written Verilog.
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# SINKS
# Lane pins, mux gates and mux flops get a branch each per lane, the SRAMs come off for now, and
# every other sink stays with the top's own tree.
set ::sram_clock_pins {}
set sinks {}
foreach clock {clk_core clk_sonet clk_ring} {
  set net [[$block findBTerm $clock] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq "pmon_lane" && [regexp {^u_lane(\d)$} $name -> lane]} {
      set branch lane${lane}_pin
    } elseif {[regexp {^u_clock_mux(\d)[.]u_gate_(core|sonet)$} $name -> lane]} {
      set branch lane${lane}_gate
    } elseif {[regexp {^u_clock_mux(\d)[.]u_(core_first|core_enable|invert_sonet)$} $name -> lane]} {
      set branch lane${lane}_flops
    } elseif {[string match fakeregfile* $master]} {
      lappend ::sram_clock_pins [list $name [[$iterm getMTerm] getName]]
      $iterm disconnect
      continue
    } else {
      set branch top
    }
    dict lappend sinks "$clock $branch" $iterm
  }
}

set kinds {clk_core {pin gate flops} clk_sonet {gate flops} clk_ring {pin}}
set wanted {}
dict for {clock names} $kinds {
  lappend wanted "$clock top"
  for {set lane 0} {$lane < 8} {incr lane} {
    foreach kind $names {
      lappend wanted "$clock lane${lane}_$kind"
    }
  }
}
if {[lsort [dict keys $sinks]] ne [lsort $wanted]} {
  utl::error FLW 62 "clock branches {[lsort [dict keys $sinks]]}, expected {[lsort $wanted]}"
}
if {[llength $::sram_clock_pins] != 48} {
  utl::error FLW 63 "took [llength $::sram_clock_pins] SRAM clock pins off the tree, expected 48"
}

# TRUNKS
# The lane crossings fill M7 over the lanes from x = 120 to 155 um, around the clock pins. On the
# first routed top the trunk, one net from the top strip to lane 7, jogged on M6 round them and
# reached lane 7 186 ps after lane 0. Each trunk driver sits under its pin, which keeps the port
# net short (52 ps at the pin with the driver 27 um away), and its net drops 27 um west of the
# pins to two spine buffers in the channel above lane 4. One feeds the taps of lanes 0 to 3, the
# other those of lanes 4 to 7, so no tap hangs more than four lanes from its driver. The trunk and
# spine nets keep the default width, since the kit's width table allows only 32 or 160 nm on M6
# and M7. Each tap drives its lane's sinks along its channel.
# The top's root buffer takes the nearest free site to the trunk driver, and goes back there
# after the tree builder (post_cts.tcl). With both drivers beside the pin instead, the longer trunk
# net put every lane 23 ps later at the tree stage.
set trunk_master BUFx16f_ASAP7_75t_SL
set root_master BUFx16f_ASAP7_75t_SL
set spine_master BUFx16f_ASAP7_75t_SL
set tap_master BUFx6f_ASAP7_75t_SL
set trunk_width [[$db findMaster $trunk_master] getWidth]
set tap_rows {clk_core 3 clk_sonet 4 clk_ring 5}
set spine_rows {clk_core 8 clk_sonet 9 clk_ring 10}
set spine_shift [ord::microns_to_dbu 27.0]

# The mux gates are the kit's AND2 and OR2 as the RTL names them, in SLVT. From the tap to the
# lane 7 clock pin the RVT pair and its wires took 67 ps at the slow corner and the SLVT pair 41,
# and that path is the latest branch, which every register must meet. The core side's mux flops
# take SLVT too. They are padded about 200 ps behind their gate at the slow corner, and with the
# RVT flop's 155 ps from clock to output the enable met its gating setup at lane 3 by 31 ps.
set gates 0
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_mux\d[.]u_(gate_(core|sonet|lane)|core_(first|enable))$} [$inst getName]]} {
    replace_cell [$inst getName] [string map {_75t_R _75t_SL} [[$inst getMaster] getName]]
    incr gates
  }
}
if {$gates != 40} {
  utl::error FLW 65 "found $gates clock mux gates and core-side flops, expected 40"
}

map_sites
set top_nets {}
set drivers {}
set spine_top [[[$block findInst u_lane4] getBBox] yMax]
foreach clock {clk_core clk_sonet clk_ring} {
  set port_net [[$block findBTerm $clock] getNet]
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $trunk_width / 2}]
  set x [expr {$pin_x - $spine_shift}]

  set spot [nearest_free_site {*}[free_spot $pin_x [[$block getDieArea] yMax] $trunk_width] $trunk_width]
  set trunk [clock_buffer ${clock}_trunk $trunk_master $spot $port_net 0]
  set spot [nearest_free_site {*}$spot [[$db findMaster $root_master] getWidth]]
  dict set drivers "$clock top" [clock_buffer ${clock}_top $root_master $spot $port_net 0]
  lappend top_nets ${clock}_top_net

  set y [expr {$spine_top + [dict get $spine_rows $clock] * $row_height}]
  set north [clock_buffer ${clock}_spine_north $spine_master [list [expr {$x - 2 * $trunk_width}] $y] $trunk]
  set south [clock_buffer ${clock}_spine_south $spine_master [list [expr {$x + 2 * $trunk_width}] $y] $trunk]

  for {set lane 0} {$lane < 8} {incr lane} {
    set lane_top [[[$block findInst u_lane$lane] getBBox] yMax]
    set location [list $x [expr {$lane_top + [dict get $tap_rows $clock] * $row_height}]]
    set tap [clock_buffer ${clock}_tap$lane $tap_master $location [expr {$lane < 4 ? $north : $south}]]
    foreach kind {pin gate flops} {
      dict set drivers "$clock lane${lane}_$kind" $tap
    }
  }
}

dict for {key iterms} $sinks {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect [dict get $drivers $key]
  }
}
global_connect

# TOP TREES
# The tree builder sees only the top's own registers, with SLVT buffers. Clusters of up to 60
# sinks over 100 um gave 237 ps of insertion on the first placed top, but clock pins then saw up
# to 265 ps of slew at the typical corner, where 60 is allowed, so clusters now stay within
# 24 sinks and 40 um. Upper clock nets route on M6 and M7, so their wires are estimated on M6.
set_wire_rc -clock -layer M6
set ::env(CTS_ARGS) [list -clk_nets $top_nets -sink_clustering_enable -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 -distance_between_buffers 100 -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}]
utl::info FLW 64 "clock trunks built, [llength $::sram_clock_pins] SRAM clock pins taken off, tree on $top_nets"
