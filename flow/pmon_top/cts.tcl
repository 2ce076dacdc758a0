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

proc clock_buffer {name master location input} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign $location x y
  $inst setLocation [expr {$x / $site_width * $site_width}] $y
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
# Each clock drops from its north pin straight down the die. The trunk driver sits in the first
# free row under the pin, beside the root of the top's own tree. The trunk is one net, loaded
# only by a small tap buffer in the channel above each lane, and each tap drives its lane's sinks
# close by. Balancing pads go in between later.
set trunk_master BUFx16f_ASAP7_75t_SL
set root_master BUFx16f_ASAP7_75t_SL
set tap_master BUFx4_ASAP7_75t_SL
set trunk_width [[$db findMaster $trunk_master] getWidth]
set tap_rows {clk_core 3 clk_sonet 4 clk_ring 5}

# The mux gates are the kit's AND2 and OR2 as the RTL names them, in SLVT. From the tap to the
# lane 7 clock pin the RVT pair and its wires took 67 ps at the slow corner and the SLVT pair 41,
# and that path is the latest branch, which every register must meet.
set gates 0
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_mux\d[.]u_gate_(core|sonet|lane)$} [$inst getName]]} {
    replace_cell [$inst getName] [string map {_75t_R _75t_SL} [[$inst getMaster] getName]]
    incr gates
  }
}
if {$gates != 24} {
  utl::error FLW 65 "found $gates clock mux gates, expected 24"
}

set top_nets {}
set drivers {}
foreach clock {clk_core clk_sonet clk_ring} {
  set port_net [[$block findBTerm $clock] getNet]
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $trunk_width / 2}]

  set spot [free_spot $x [[$block getDieArea] yMax] $trunk_width]
  set trunk [clock_buffer ${clock}_trunk $trunk_master $spot $port_net]
  set spot [free_spot $x [expr {[lindex $spot 1] - $row_height}] $trunk_width]
  dict set drivers "$clock top" [clock_buffer ${clock}_top $root_master $spot $port_net]
  lappend top_nets ${clock}_top_net

  for {set lane 0} {$lane < 8} {incr lane} {
    set lane_top [[[$block findInst u_lane$lane] getBBox] yMax]
    set location [list $x [expr {$lane_top + [dict get $tap_rows $clock] * $row_height}]]
    set tap [clock_buffer ${clock}_tap$lane $tap_master $location $trunk]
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
# The tree builder sees only the top's own registers. SLVT buffers, clusters of up to 60 sinks
# and buffers no closer than 100 um took the tree from 303 to 237 ps at the slow corner on the
# first placed top, so that the top's registers need not set the common insertion. Upper clock
# nets route on M6 and M7, so their wires are estimated on M6.
set_wire_rc -clock -layer M6
set ::env(CTS_ARGS) [list -clk_nets $top_nets -sink_clustering_enable -sink_clustering_size 60 \
  -sink_clustering_max_diameter 100 -distance_between_buffers 100 -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}]
utl::info FLW 64 "clock trunks built, [llength $::sram_clock_pins] SRAM clock pins taken off, tree on $top_nets"
