set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

proc finish {} {
  global failures
  if {$failures} {
    puts "CHECK FAILED: $failures failures ($::env(CHECK_STAGE))"
    exit 1
  }
  puts "CHECK PASSED ($::env(CHECK_STAGE))"
  exit 0
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# TARGETS
set lane_width 277.344
set lane_rows 83
set placed_utilization_max 0.60
set floorplan_utilization 52.0
set floorplan_utilization_band 1.0
set floorplan_utilization_key targets-utilization
set slvt_share_max 0.35
set lane_layers {M1 M2 M3 M4 M5 M6}
set side_layer M4
set north_layer M5
set supply_layer M6
set north_span_max 100.0
set synchronizer_pattern {(^|[./])(u_sync_|u_reset_sync_|u_clock_mux)}

# PIN ORDER NOTE
# Each list-table row of the note gives a slot and the west, east or north pin in it. A cell such as
# in_data[0:63] stands for that many consecutive slots, and "A[0:15] interleaved with B[0:15]" for
# A[0], B[0], A[1] and so on.
proc expand {cell} {
  set cell [string trim [string map {`` ""} $cell]]
  if {$cell eq "" || $cell eq "empty"} {
    return [list ""]
  }
  if {[regexp {^(\S+) interleaved with (\S+)$} $cell -> first second]} {
    set one [expand $first]
    set other [expand $second]
    if {[llength $one] != [llength $other]} {
      fail "pin order note: '$cell' interleaves runs of unequal length"
    }
    set pins {}
    foreach a $one b $other {
      lappend pins $a $b
    }
    return $pins
  }
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $cell -> name low high]} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend bits "$name\[$bit\]"
    }
    return $bits
  }
  return [list $cell]
}

proc read_pin_order {file} {
  set text [read [set channel [open $file]]]
  close $channel
  set west {}
  set east {}
  set north {}
  set geometry {}
  set table ""
  set row {}
  foreach line [split $text "\n"] {
    if {[regexp {^\.\. list-table:: (.*)$} $line -> title]} {
      set table [string tolower [string trim $title]]
      set row {}
      continue
    }
    if {[regexp {^\s+\* - (.*)$} $line -> cell]} {
      set row [list $cell]
    } elseif {[regexp {^\s+- (.*)$} $line -> cell]} {
      lappend row $cell
    } else {
      continue
    }
    if {$table eq "west and east edges" && [llength $row] == 3 && [lindex $row 0] ne "Slots"} {
      set west_pins [expand [lindex $row 1]]
      set east_pins [expand [lindex $row 2]]
      if {[llength $west_pins] == 1 && [llength $east_pins] > 1} {
        set west_pins [lrepeat [llength $east_pins] ""]
      }
      if {[llength $west_pins] != [llength $east_pins]} {
        fail "pin order note: row '[join $row { | }]' has unequal west and east slots"
      }
      lappend west {*}$west_pins
      lappend east {*}$east_pins
    } elseif {$table eq "north edge" && [llength $row] == 2 && [lindex $row 0] ne "Position"} {
      lappend north {*}[expand [lindex $row 1]]
    } elseif {$table eq "edge slot geometry" && [llength $row] == 2 && [lindex $row 0] ne "Figure"} {
      dict set geometry [string trim [lindex $row 0]] [lindex [string trim [lindex $row 1]] 0]
    }
  }
  return [list $west $east $north $geometry]
}

# CLOCK PORT BEHIND A PIN
# Walks back from a clock pin through buffers and inverters to a port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Follows a net through single-input buffers to the pins that it finally feeds.
proc loads_through_buffers {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend loads {*}[loads_through_buffers [$output getNet]]
      }
    } else {
      lappend loads $term
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

proc is_bterm {object} {
  return [string match *dbBTerm* $object]
}

# PENDING LIST
# A miss that stands in the sign-off pending list is reported and does not fail the check.
proc pending_row {key} {
  set path $::env(CHECK_PENDING)
  if {![file exists $path]} {
    fail "no pending list $path"
    return ""
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  foreach line [split $text "\n"] {
    if {[lindex [split [string trim $line]] 0] eq $key} {
      return [string trim $line]
    }
  }
  return ""
}

# UTILIZATION AT THE FLOORPLAN
# Logic cells of the floorplan database, after the scan swap and before placement, over the core.
# Taps and fill hold no logic.
proc check_floorplan_utilization {} {
  global floorplan_utilization floorplan_utilization_band floorplan_utilization_key
  set path $::env(CHECK_FLOORPLAN_ODB)
  if {![file exists $path]} {
    fail "no floorplan database $path"
    return
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} continue
    if {[string match FILLER* [$master getName]]} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  odb::dbDatabase_destroy $database
  if {$cell_area == 0.0} {
    fail "floorplan database $path holds no logic cell"
    return
  }
  set utilization [expr {100.0 * $cell_area / $core_area}]
  set low [expr {$floorplan_utilization - $floorplan_utilization_band}]
  set text [format "utilization at the floorplan %.1f%%, design point %.0f%% (%.1f to %.1f%%)" \
    $utilization $floorplan_utilization $low $floorplan_utilization]
  if {$utilization >= $low && $utilization <= $floorplan_utilization} {
    pass $text
    return
  }
  set row [pending_row $floorplan_utilization_key]
  if {$row eq ""} {
    fail "$text, and no '$floorplan_utilization_key' row in the pending list"
  } else {
    puts "miss $text, listed as '$floorplan_utilization_key' in the pending list"
  }
}

# LAYOUT
proc check_layout {} {
  global lane_width lane_rows placed_utilization_max slvt_share_max lane_layers side_layer north_layer supply_layer
  global north_span_max synchronizer_pattern
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # Floorplan
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  if {abs($width - $lane_width) > 1e-6} {
    fail "die is $width um wide, not $lane_width"
  } else {
    pass "die $width x $height um"
  }
  set rows [llength [$block getRows]]
  if {$rows != $lane_rows} {
    fail "$rows rows, not $lane_rows"
  } else {
    pass "$rows rows"
  }

  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cell_area 0.0
  set cells 0
  set flops 0
  set slvt 0
  set outside 0
  set unplaced 0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros $inst
      continue
    }
    if {![$inst isPlaced]} {
      incr unplaced
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      incr outside
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getType] ne "CORE_WELLTAP"} {
      incr cells
      incr flops [$master isSequential]
      incr slvt [string match *_SL [$master getName]]
    }
  }
  set share [expr {double($slvt) / $cells}]
  if {$share > $slvt_share_max} {
    fail [format "SLVT cells %.1f%% of %d, over %.0f%%" [expr {100 * $share}] $cells [expr {100 * $slvt_share_max}]]
  } else {
    pass [format "%d cells, %d flops, SLVT %.1f%%" $cells $flops [expr {100 * $share}]]
  }
  set utilization [expr {$cell_area / $core_area}]
  if {$utilization > $placed_utilization_max} {
    fail [format "placed density %.1f%% over %.0f%%" [expr {100 * $utilization}] [expr {100 * $placed_utilization_max}]]
  } else {
    pass [format "placed density %.1f%% (%.0f of %.0f um2)" [expr {100 * $utilization}] $cell_area $core_area]
  }
  check_floorplan_utilization

  # Keep-outs
  if {$unplaced} {
    fail "$unplaced cells not placed"
  }
  if {$outside} {
    fail "$outside cells outside the core"
  } else {
    pass "every cell inside the core"
  }
  set blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [$blockage isSoft]} continue
      set cell [$inst getBBox]
      if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
        incr blocked
      }
    }
  }
  if {$blocked} {
    fail "$blocked cells on placement blockages"
  } else {
    pass "[llength [$block getBlockages]] placement blockages kept clear"
  }

  # Supply straps by layer, as boxes
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        dict lappend straps [[$wire getTechLayer] getName] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }

  # Pins
  lassign [read_pin_order $::env(PIN_ORDER)] west east north geometry
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set boxes [$bterm getBPins]
    if {[llength $boxes] != 1 || [llength [[lindex $boxes 0] getBoxes]] != 1} {
      fail "pin [$bterm getName] has no single shape"
      continue
    }
    set shape [lindex [[lindex $boxes 0] getBoxes] 0]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    if {[$shape xMin] == [$die xMin]} {
      set side west
    } elseif {[$shape xMax] == [$die xMax]} {
      set side east
    } elseif {[$shape yMax] == [$die yMax]} {
      set side north
    } elseif {[$shape yMin] == [$die yMin]} {
      set side south
    } else {
      set side inside
    }
    dict set pins [$bterm getName] [list $side [[$shape getTechLayer] getName] [microns $x] [microns $y] $shape]
  }
  set documented [lsearch -all -inline -not -exact [concat $west $east $north] ""]
  foreach name [dict keys $pins] {
    if {$name ni $documented} {
      fail "pin $name is not in the pin order note"
    }
  }
  foreach name $documented {
    if {![dict exists $pins $name]} {
      fail "pin $name of the pin order note is not in the layout"
    }
  }
  if {![dict exists $geometry {Slot 0 height}] || ![dict exists $geometry {Slot pitch}]} {
    fail "pin order note gives no slot geometry"
    dict set geometry {Slot 0 height} 0
    dict set geometry {Slot pitch} 0
  }
  set misplaced 0
  foreach side {west east} names [list $west $east] {
    set slot 0
    foreach name $names {
      if {$name ne "" && [dict exists $pins $name]} {
        lassign [dict get $pins $name] edge layer x y
        set expected [expr {[dict get $geometry {Slot 0 height}] + $slot * [dict get $geometry {Slot pitch}]}]
        if {$edge ne $side || $layer ne $side_layer || abs($y - $expected) > 0.001} {
          incr misplaced
          if {$misplaced <= 10} {
            fail [format "pin %s on %s %s at y %.3f um, not on %s %s at %.3f" $name $edge $layer $y $side $side_layer $expected]
          }
        }
      }
      incr slot
    }
  }
  set previous -1
  set lowest 1e9
  set highest -1e9
  foreach name $north {
    if {![dict exists $pins $name]} continue
    lassign [dict get $pins $name] edge layer x y
    if {$edge ne "north" || $layer ne $north_layer} {
      fail "pin $name on $edge $layer, not north $north_layer"
      incr misplaced
    }
    if {$x <= $previous} {
      fail "north pin $name out of order at x $x um"
      incr misplaced
    }
    set previous $x
    set lowest [expr {min($lowest, $x)}]
    set highest [expr {max($highest, $x)}]
  }
  if {$highest - $lowest > $north_span_max || $lowest > $width / 2 || $highest < $width / 2} {
    fail [format "north pins span %.1f to %.1f um, not within %.0f um around the centre" $lowest $highest $north_span_max]
    incr misplaced
  }
  set touching 0
  dict for {name pin} $pins {
    lassign $pin edge layer x y shape
    if {![dict exists $straps $layer]} continue
    set clearance [[$tech findLayer $layer] getSpacing]
    foreach strap [dict get $straps $layer] {
      lassign $strap x0 y0 x1 y1
      if {[$shape xMin] < $x1 + $clearance && [$shape xMax] > $x0 - $clearance && [$shape yMin] < $y1 + $clearance && [$shape yMax] > $y0 - $clearance} {
        fail "pin $name is within spacing of a supply strap on $layer"
        incr touching
      }
    }
  }
  if {$misplaced > 10} {
    fail "$misplaced pins away from the place that the pin order note gives"
  }
  if {!$misplaced && !$touching} {
    pass [format "[dict size $pins] pins as in the pin order note, north pins from %.1f to %.1f um" $lowest $highest]
  }

  # Macros
  if {[llength $macros]} {
    fail "the lane holds [llength $macros] macros, and its floorplan has none"
  } else {
    pass "no macros, as planned"
  }

  # Layers
  set top_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  if {$::env(MAX_ROUTING_LAYER) ne [lindex $lane_layers end] || $::env(MIN_ROUTING_LAYER) ne "M2"} {
    fail "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not M2 to [lindex $lane_layers end]"
  }
  set high 0
  dict for {layer boxes} $straps {
    if {$layer ni $lane_layers} {
      incr high [llength $boxes]
    }
  }
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [odb::getWireShapes $wire] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_layer} {
        incr high
      }
    }
  }
  if {$high} {
    fail "$high wires above [lindex $lane_layers end]"
  }
  set supply_pins 0
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      fail "no $name pin"
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr supply_pins
        if {[[$box getTechLayer] getName] ne $supply_layer} {
          fail "$name pin on [[$box getTechLayer] getName], not $supply_layer"
        }
      }
    }
  }
  if {!$high} {
    pass "no wire above [lindex $lane_layers end], $supply_pins supply pin shapes on $supply_layer"
  }

  # Supplies
  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        incr floating
        if {$floating <= 10} {
          fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
      }
    }
  }
  if {!$floating} {
    pass "every supply pin on VDD or VSS"
  } else {
    fail "$floating supply pins unconnected"
  }

  # Scan chains
  set scan_flops {}
  set chained {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict set scan_flops [$inst getName] $inst
    }
    if {[regexp {^DFF[HL]QN} [[$inst getMaster] getName]] && ![regexp $synchronizer_pattern [$inst getName]]} {
      fail "functional flop [$inst getName] was not swapped to a scan flop"
    }
  }
  foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] clock chain
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    set length 0
    set ended 0
    while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
      set loads [loads_through_buffers $net]
      set next ""
      foreach load $loads {
        if {[is_bterm $load]} {
          if {$load eq $scan_out} {
            set ended 1
          }
        } elseif {[[$load getMTerm] getName] eq "SI"} {
          if {$next ne ""} {
            fail "chain $chain forks at [[$load getInst] getName]"
          }
          set next [$load getInst]
        }
      }
      if {$ended || $next eq ""} break
      set name [$next getName]
      if {[dict exists $chained $name]} {
        fail "flop $name is on chains [dict get $chained $name] and $chain"
        break
      }
      dict set chained $name $chain
      if {[regexp $synchronizer_pattern $name]} {
        fail "synchronizer flop $name is on chain $chain"
      }
      set flop_clock [clock_port [$next findITerm CLK]]
      if {$flop_clock ne $clock} {
        fail "flop $name on chain $chain ($clock) is clocked by '$flop_clock'"
      }
      set enable [clock_port [$next findITerm SE]]
      if {$enable ne "scan_en"} {
        fail "flop $name has SE from '$enable', not scan_en"
      }
      incr length
      set net [[$next findITerm QN] getNet]
    }
    if {!$ended} {
      fail "chain $chain does not reach scan_out\[$chain\] after $length flops"
    } else {
      pass "chain $chain on $clock: $length flops from scan_in\[$chain\] to scan_out\[$chain\]"
    }
  }
  set left [expr {[dict size $scan_flops] - [dict size $chained]}]
  if {$left} {
    fail "$left scan flops on no chain"
  } else {
    pass "all [dict size $scan_flops] scan flops on a chain"
  }
}

# CONSTRAINTS OF ONE MODE
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(CHECK_SDC)
  set log [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
  foreach line $unmatched {
    fail "$::env(CHECK_MODE): $line"
  }
  if {![llength $unmatched]} {
    pass "$::env(CHECK_MODE): every constraint of [file tail $::env(CHECK_SDC)] matches"
  }
}

proc clocks_at {pin} {
  return [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

proc check_constraints {} {
  read_constraints
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement

  utl::teeStringBegin
  check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -multiple_clock -no_clock \
    -loops -generated_clocks
  set log [utl::teeStringEnd]
  set problems [regexp -all -inline -line {^Warning: .*$} $log]
  foreach line $problems {
    fail "$::env(CHECK_MODE): $line"
  }
  if {![llength $problems]} {
    pass "$::env(CHECK_MODE): no unconstrained endpoint, unclocked register, loop or multiple clock"
  }

  # Each register is clocked by the clock of the port that drives its clock pin.
  set wrong 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || ![[$inst getMaster] isSequential]} continue
    set expected [clock_port $iterm]
    set found [clocks_at [get_pins [$inst getName]/CLK]]
    incr count
    if {$found ne [list $expected]} {
      incr wrong
      if {$wrong <= 10} {
        fail "$::env(CHECK_MODE): [$inst getName] is clocked by '$found', not $expected"
      }
    }
  }
  if {!$wrong} {
    pass "$::env(CHECK_MODE): each of $count registers carries the clock of its port"
  }
  set sources [lmap source [get_property [get_clocks clk_lane] sources] {get_full_name $source}]
  if {$sources ne "clk_lane"} {
    fail "$::env(CHECK_MODE): clock clk_lane comes from '$sources', not the clk_lane pin"
  }
}

# LANE CLOCK PINS AT THE TOP
proc check_top_clocks {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  foreach lef $::env(CHECK_MACRO_LEFS) {
    read_lef $lef
  }
  read_lef $::env(CHECK_LANE_LEF)
  foreach lib [concat $::env(SLOW_LIB_FILES) $::env(CHECK_MACRO_LIBS)] {
    read_liberty $lib
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design pmon_top
  read_constraints

  set expected [dict get {fab clk_core sonet clk_sonet shift clk_core} $::env(CHECK_MODE)]
  set lanes 0
  foreach pin [get_pins u_lane*/clk_lane] {
    incr lanes
    set found [clocks_at $pin]
    if {$found ne $expected} {
      fail "$::env(CHECK_MODE): [get_full_name $pin] carries '$found', not $expected"
    }
  }
  if {$lanes != 8} {
    fail "$::env(CHECK_MODE): $lanes clk_lane pins found, not 8"
  } else {
    pass "$::env(CHECK_MODE): the clk_lane pins of the eight lanes carry $expected"
  }
}

# STAGES
# Each stage runs in its own openroad session under ORFS (make run), because a session holds
# one SDC. Every failure prints FAIL, and a failed stage exits with 1.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
switch $::env(CHECK_STAGE) {
  layout {
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(CHECK_ODB)
    check_layout
    if {[info exists ::env(CHECK_WRITE_LEF)]} {
      write_abstract_lef $::env(CHECK_WRITE_LEF)
    }
  }
  constraints {
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(CHECK_ODB)
    check_constraints
  }
  top_clocks {
    check_top_clocks
  }
  default {
    fail "unknown CHECK_STAGE '$::env(CHECK_STAGE)'"
  }
}
finish
