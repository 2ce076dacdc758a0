source [file join [file dirname [info script]] clock_balance.tcl]
set block [ord::get_db_block]

# LEAVES ACROSS A LANE
# The tree builder clusters the top's registers by distance (24 sinks within 40 um) and does not
# see the lanes between them. On top-band-3 the leaf clkbuf_leaf_6_clk_ring_top_net drove 15
# u_station flops in the channel below lane 0 and 9 in the top strip above it, so its net crossed
# the 23 um lane, and 22 clock pins reached 71.6 ps of slew at the typical corner (60 allowed).
# Each leaf whose registers lie on both sides of a lane keeps those on its driver's side, and a
# buffer of the same kind, fed from the leaf driver's own input, drives the others from their
# middle. The new leaf sits at the same depth as the one that it splits.

# Number of lanes that lie wholly below y
proc lanes_below {y} {
  set count 0
  for {set lane 0} {$lane < 8} {incr lane} {
    if {[[[[ord::get_db_block] findInst u_lane$lane] getBBox] yMax] <= $y} {
      incr count
    }
  }
  return $count
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_lane_leaves {clock} {
  set block [ord::get_db_block]
  set groups {}
  foreach iterm [top_registers ${clock}_top] {
    set net [$iterm getNet]
    set side [lanes_below [lindex [iterm_centre $iterm] 1]]
    dict lappend groups [$net getName] $side $iterm
  }
  set split 0
  dict for {name entries} $groups {
    set net [$block findNet $name]
    set driver [[$net getFirstOutput] getInst]
    set driver_box [$driver getBBox]
    set home [lanes_below [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]]
    set sides {}
    foreach {side iterm} $entries {
      if {$side != $home} {
        dict lappend sides $side $iterm
      }
    }
    dict for {side iterms} $sides {
      set xs [lmap iterm $iterms {lindex [iterm_centre $iterm] 0}]
      set ys [lmap iterm $iterms {lindex [iterm_centre $iterm] 1}]
      set x [expr {round([mean $xs])}]
      set y [expr {round([mean $ys])}]
      set master [$driver getMaster]
      lassign [free_site $x $y [$master getWidth]] site_x site_y
      if {[lanes_below [expr {$site_y + [$master getHeight] / 2}]] != $side} {
        utl::error FLW 94 "no free site for the split of $name on its registers' side of the lanes"
      }
      set buffer [odb::dbInst_create $block $master [$driver getName]_side$side]
      $buffer setLocation $site_x $site_y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block [$driver getName]_side${side}_net]
      $output setSigType CLOCK
      [$buffer findITerm A] connect [[$driver findITerm A] getNet]
      [$buffer findITerm Y] connect $output
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
      }
      utl::report "$clock: leaf $name keeps its registers on side $home of the lanes,\
        [$buffer getName] drives [llength $iterms] on side $side"
      incr split
    }
  }
  return $split
}

map_sites
set split 0
foreach clock {clk_core clk_sonet clk_ring} {
  incr split [split_lane_leaves $clock]
}
global_connect
utl::info FLW 95 "split $split leaves whose registers lay on both sides of a lane"

# SRAM CLOCKS
# Each SRAM gets its own clock buffer beside its clock pins, fed two levels above the leaf nearest
# to it, so that the SRAM's 50 ps of hold is met without hold buffers on its inputs. Hung on a leaf
# as a sink, the two clock pins and their wire took the leaf to 70 fF. The SRAM was then clocked
# 40 to 80 ps after the registers that write it, and with its own 50 ps of hold, 1,620 of its
# 1,712 inputs missed hold after the tree. The same leaves gave the worst clock slew on top-spine
# (97 ps at the typical corner).
# The SRAM buffers do not hang on the tree's own net at that level. On top-ring they did, and
# clknet_2_1_0 carried eight SRAM buffers along the die's north edge, up to 60 um from its driver,
# besides its eight tree buffers. The wire to the tree buffers grew with them, and the registers of
# counter units 0 to 2 were clocked up to 100 ps after the others: 505 ps against 321 ps at
# global route, and 488.4 ps at sign-off. Each such net now has a twin, a buffer of the same kind
# beside its driver and fed from the same net, which drives only the SRAM buffers. Placed amid
# the SRAM buffers instead, the twins stretched the root net from 200 to 253 um and made every
# register 16 to 27 ps later.
set ::sram_clock_master BUFx24_ASAP7_75t_SL
set ::sram_feed_master BUFx24_ASAP7_75t_SL
set leaves {}
foreach iterm [top_registers clk_core_top] {
  set net [$iterm getNet]
  if {![dict exists $leaves [$net getName]]} {
    set driver [[$net getFirstOutput] getInst]
    set feed [[$driver findITerm A] getNet]
    set upper [[$feed getFirstOutput] getInst]
    if {[string match BUF* [[$upper getMaster] getName]]} {
      set feed [[$upper findITerm A] getNet]
    }
    dict set leaves [$net getName] [list [$driver getLocation] $feed]
  }
}

map_sites
set hung 0
set srams {}
foreach entry $::sram_clock_pins {
  dict lappend srams [lindex $entry 0] [lindex $entry 1]
}
set master [[ord::get_db] findMaster $::sram_clock_master]
set feeds {}
dict for {name pins} $srams {
  set inst [$block findInst $name]
  set box [[$inst findITerm [lindex $pins 0]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  dict for {net entry} $leaves {
    lassign [lindex $entry 0] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list [lindex $entry 1] $distance]
    }
  }
  # The buffer goes in the channel that the SRAM's pins face, clear of its halo.
  set sram_box [$inst getBBox]
  set clearance [ord::microns_to_dbu 1.5]
  if {abs($x - [$sram_box xMax]) < abs($x - [$sram_box xMin])} {
    set channel_x [expr {[$sram_box xMax] + $clearance}]
  } else {
    set channel_x [expr {[$sram_box xMin] - $clearance - [$master getWidth]}]
  }
  set buffer [odb::dbInst_create $block $master ${name}_clock]
  lassign [free_site $channel_x $y [$master getWidth]] site_x site_y
  $buffer setLocation $site_x $site_y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clock_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  foreach pin $pins {
    [$inst findITerm $pin] connect $output
    incr hung
  }
  dict lappend feeds [[lindex $best 0] getName] $buffer
}

# A register on a level-5 net would make its leaf's feed the root net, one level early.
dict for {name buffers} $feeds {
  set driver [[[$block findNet $name] getFirstOutput] getInst]
  set parent [[$driver findITerm A] getNet]
  set above [[[[$parent getFirstOutput] getInst] findITerm A] getNet]
  if {[$above getName] ne "clk_core_top_net"} {
    utl::error FLW 77 "SRAM clock feed $name is not two levels below clk_core_top_net"
  }
}

set feed_master [[ord::get_db] findMaster $::sram_feed_master]
dict for {name buffers} $feeds {
  set feed [$block findNet $name]
  set driver [[$feed getFirstOutput] getInst]
  set parent [[$driver findITerm A] getNet]
  lassign [nearest_free_site {*}[$driver getLocation] [$feed_master getWidth]] site_x site_y
  set twin [odb::dbInst_create $block $feed_master sram_feed_[$driver getName]]
  $twin setLocation $site_x $site_y
  $twin setPlacementStatus PLACED
  set output [odb::dbNet_create $block [$twin getName]_net]
  $output setSigType CLOCK
  [$twin findITerm A] connect $parent
  [$twin findITerm Y] connect $output
  foreach buffer $buffers {
    [$buffer findITerm A] connect $output
  }
  utl::report "SRAM clocks: [$twin getName] beside [$feed getName] drives [llength $buffers] SRAM buffers"
}
if {$hung != 48} {
  utl::error FLW 73 "hung $hung SRAM clock pins on the tree, expected 48"
}
global_connect

# ROOT BUFFERS
# The tree builder moves each root buffer to the root of the tree that it builds. clk_core_top went
# from beside its trunk driver to 26 um lower and clk_ring_top to 104 um lower, into lane 3's
# channel, and the port net that the chip's driver sees ran that much further. Each root buffer
# goes back beside its trunk driver.
foreach clock {clk_core clk_sonet clk_ring} {
  set root [$block findInst ${clock}_top]
  set trunk [$block findInst ${clock}_trunk]
  lassign [nearest_free_site {*}[$trunk getLocation] [[$root getMaster] getWidth]] x y
  $root setLocation $x $y
}

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean register arrival, so the SDC is read again.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# test_mode is static, and every mode holds it by case analysis. Left free here, its timed edge
# at the clock mux gates asks for 200 ps of hold that no mode has, and stops hold repair.
set_false_path -from [get_ports test_mode] -to [get_pins u_clock_mux*.u_gate_core/B]

# BALANCE
# clk_core is balanced at the slow corner, where its 1 ns period binds, and its mux flops after
# the rest at the fast corner (clock_balance.tcl, core_flop_lead). clk_sonet is balanced at
# the fast corner, where hold binds: balanced at the slow one, its padded top registers came 70 ps
# ahead of the lanes at the fast corner, and 866 lane inputs missed hold in SONET on top-spine.
# The SONET mux flops are then padded to the latest lane's registers at the slow corner. They are
# 16 of the top's 19 clk_sonet registers, so they set its mean arrival, against which the port
# registers are held. Balanced at the fast corner with the rest, their ten RVT pads put them about
# 120 ps behind the lanes at the slow corner on the tree stage's estimate of top-flathold's
# placement.
balance_clock clk_core max {top pin gate} {top pin gate}
balance_clock clk_core min {flops} {gate} early
balance_clock clk_sonet min {top gate}
balance_clock clk_sonet max {flops} {gate}
balance_clock clk_ring max
detailed_placement
estimate_parasitics -placement
foreach clock {clk_core clk_sonet clk_ring} {
  report_clock_balance $clock
}

# REPAIR
# Hold is repaired at the fast corner with the margin from config.mk. The scan links and SRAM
# inputs took 14,569 hold buffers on the first tree, and the resizer's default cap stopped it at
# 7,843 (RSZ-0060).
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
