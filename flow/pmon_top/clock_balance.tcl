set ::pad_master BUFx2_ASAP7_75t_R
set ::lane_clock_pins {clk_core clk_core clk_ring clk_ring}
array set ::clock_cases {clk_core {u_gate_core u_gate_sonet} clk_sonet {u_gate_sonet u_gate_core}}
set ::branch_kinds {clk_core {pin gate flops} clk_sonet {gate flops} clk_ring {pin}}

# New pads are legalized and their wires estimated before they are measured.
proc refresh_parasitics {} {
  detailed_placement
  estimate_parasitics -placement
}

# Mean register latency behind each lane clock pin, from the lane's view of that corner
proc lane_latency {corner} {
  set file [open $::env(LANE_VIEWS)/pmon_lane_$corner.latency]
  set latency {}
  while {[gets $file line] >= 0} {
    dict set latency {*}$line
  }
  close $file
  return $latency
}

# Latency in ps of one edge of a clock at a pin, counted from the source edge that causes it.
# Data paths through the mux enables reach the lane pins too, so only clock paths count.
proc pin_latency {name edge source_edge side clock} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    utl::error FLW 70 "no pin $name"
  }
  set best {}
  set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![string match "* $clock * (clock prop) *" [$path tag]]} continue
    set arrival [$path arrival]
    if {$best eq {} || ($side eq "max" ? $arrival > $best : $arrival < $best)} {
      set best $arrival
    }
  }
  $paths finish
  if {$best eq {}} {
    utl::error FLW 71 "$clock does not reach $name"
  }
  set best [sta::time_sta_ui $best]
  if {$source_edge eq "fall"} {
    set best [expr {$best - [get_property [get_clocks $clock] period] / 2}]
  }
  return $best
}

proc iterm_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Register clock pins of the top's own tree under its root buffer, as odb terminals
proc top_registers {root} {
  set block [ord::get_db_block]
  set pins {}
  set nets [list [[[$block findInst $root] findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        # The tree builder's dummy loads drive nothing.
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc clock_branches {clock} {
  set branches [list top]
  for {set lane 0} {$lane < 8} {incr lane} {
    foreach kind [dict get $::branch_kinds $clock] {
      lappend branches lane${lane}_$kind
    }
  }
  return $branches
}

# Pins that a branch drives when it has no pad buffer
proc branch_sinks {clock branch} {
  if {$branch eq "top"} {
    return [list ${clock}_top/A]
  }
  regexp {^lane(\d)_(\w+)$} $branch -> lane kind
  set mux u_clock_mux$lane
  switch $clock,$kind {
    clk_core,pin - clk_ring,pin {
      return [list u_lane$lane/[dict get $::lane_clock_pins $clock]]
    }
    clk_core,gate {
      return [list $mux.u_gate_core/A]
    }
    clk_sonet,gate {
      return [list $mux.u_gate_sonet/A]
    }
    clk_core,flops {
      return [list $mux.u_core_first/CLK $mux.u_core_enable/CLK]
    }
    clk_sonet,flops {
      # The flow may clone the inverter next to each flop, so its inputs are found from the flops.
      set block [ord::get_db_block]
      set pins {}
      foreach flop {u_sonet_first u_sonet_enable} {
        set driver [[[[$block findInst $mux.$flop] findITerm CLK] getNet] getFirstOutput]
        lappend pins [[$driver getInst] getName]/A
      }
      return [lsort -unique $pins]
    }
  }
}

# The input of the branch's first pad buffer, or its sinks
proc branch_head {clock branch} {
  set count [pad_count $clock $branch]
  if {$count} {
    return [list ${clock}_${branch}_pad$count/A]
  }
  return [branch_sinks $clock $branch]
}

proc sink_location {name} {
  regexp {^(.*)/([^/]+)$} $name -> inst pin
  set box [[[ord::get_db_block] findInst $inst] findITerm $pin]
  set box [$box getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pad_count {clock branch} {
  set block [ord::get_db_block]
  set count 0
  while {[$block findInst ${clock}_${branch}_pad[expr {$count + 1}]] ne "NULL"} {
    incr count
  }
  return $count
}

# Latency in ps that the registers behind one branch see, at the slow corner late or the fast
# corner early
proc branch_latency {clock branch side} {
  # Arrivals are brought up to date first.
  sta::find_timing_cmd 0
  set lane_latency [lane_latency [expr {$side eq "max" ? "slow" : "fast"}]]
  if {$branch eq "top"} {
    return [mean [lmap iterm [top_registers ${clock}_top] {pin_latency [iterm_name $iterm] rise rise $side $clock}]]
  }
  regexp {^lane(\d)_(\w+)$} $branch -> lane kind
  switch $kind {
    pin {
      set pin [dict get $::lane_clock_pins $clock]
      return [expr {[pin_latency u_lane$lane/$pin rise rise $side $clock] + [dict get $lane_latency $pin]}]
    }
    gate {
      return [expr {[pin_latency u_lane$lane/clk_lane rise rise $side $clock] + [dict get $lane_latency clk_lane]}]
    }
    flops {
      # The mux flops take the falling edge of their clock (the SONET ones through an inverter),
      # so their latency is that of the falling edge at their clock pins.
      if {$clock eq "clk_core"} {
        set pins [list u_clock_mux$lane.u_core_first/CLK u_clock_mux$lane.u_core_enable/CLK]
        return [mean [lmap pin $pins {pin_latency $pin fall fall $side $clock}]]
      }
      set pins [list u_clock_mux$lane.u_sonet_first/CLK u_clock_mux$lane.u_sonet_enable/CLK]
      return [mean [lmap pin $pins {pin_latency $pin rise fall $side $clock}]]
    }
  }
}

# The core side's mux flops are padded to 25 ps ahead of the latest lane at the fast corner. Their
# enable changes on the falling edge and must settle at the gate before the next rising edge, and
# at their gate they put the clk_core spread at 246.2 ps on top-sonetflops. Routed, the other
# registers lie 72 ps apart at both corners and leave the flops a window of about 327 to 407 ps
# slow and 194 to 283 ps fast. A BUFx2 chain keeps 0.42 (RVT) to 0.5 (SLVT) of its slow delay at
# the fast corner, against about 0.65 for the taps and trees, so a chain balanced at the slow
# corner left the flops early at the fast one. Balanced at the fast corner with SLVT pads, and
# rounded towards early, they land near the middle of both windows.
set ::core_flop_lead 25.0

# Latency that the balance pads a branch to the target with
proc balance_latency {clock branch side} {
  set value [branch_latency $clock $branch $side]
  if {$clock eq "clk_core" && [string match *_flops $branch]} {
    set value [expr {$value + $::core_flop_lead}]
  }
  return $value
}

proc pad_master {clock branch} {
  if {$clock eq "clk_core" && [string match *_flops $branch]} {
    return BUFx2_ASAP7_75t_SL
  }
  return $::pad_master
}

# While a clock is measured, the other branch of every clock mux is held off, as in its mode,
# and its own branch on. The enable would otherwise carry data arrivals onto the lane clock pin.
proc hold_other_branch {clock} {
  if {[info exists ::clock_cases($clock)]} {
    lassign $::clock_cases($clock) own other
    set_case_analysis 1 [get_pins u_clock_mux*.$own/B]
    set_case_analysis 0 [get_pins u_clock_mux*.$other/B]
  }
}

proc release_other_branch {clock} {
  if {[info exists ::clock_cases($clock)]} {
    unset_case_analysis [get_pins [lmap gate $::clock_cases($clock) {string cat u_clock_mux*. $gate /B}]]
  }
}

# Free sites by row, so that each pad lands on a legal site and legalization leaves the chain
# where its delay was measured
proc map_sites {} {
  set block [ord::get_db_block]
  set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set ::row_boxes {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::row_boxes [list [$box yMin] [$box xMin] [$box xMax]]
  }
  set ::used {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend ::used [$box yMin] [list [$box xMin] [$box xMax]]
  }

  # Rows under a placement blockage count as taken.
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach row $::row_boxes {
      set row_y [lindex $row 0]
      if {$row_y >= [$box yMin] && $row_y < [$box yMax]} {
        dict lappend ::used $row_y [list [$box xMin] [$box xMax]]
      }
    }
  }
}

proc free_site {x y width} {
  set rows [lsort -real -index 0 [lmap row $::row_boxes {
    lassign $row row_y low high
    if {abs($row_y - $y) > 40 * 270 || $x < $low || $x > $high} continue
    list [expr {abs($row_y - $y)}] $row_y $low $high
  }]]
  foreach row $rows {
    lassign $row distance row_y low high
    set used [expr {[dict exists $::used $row_y] ? [dict get $::used $row_y] : {}}]
    for {set step 0} {$step < 800} {incr step} {
      set offset [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $::site_width}]
      set left [expr {$low + (($x - $low) / $::site_width) * $::site_width + $offset}]
      set right [expr {$left + $width}]
      if {$left < $low || $right > $high} continue
      set clear 1
      foreach span $used {
        if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        dict lappend ::used $row_y [list $left $right]
        return [list $left $row_y]
      }
    }
  }
  utl::error FLW 75 "no free site near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
}

# Nearest free site to a point in any row within reach, by the sum of the x and y distances. The
# clock pins sit in a 2 um gap between two SRAM columns, where no row runs, so the site may lie in
# a row that ends short of x.
proc nearest_free_site {x y width {reach 20.0}} {
  set reach [ord::microns_to_dbu $reach]
  set best {}
  foreach row $::row_boxes {
    lassign $row row_y low high
    if {abs($row_y - $y) > $reach || $high - $low < $width} continue
    set used [expr {[dict exists $::used $row_y] ? [dict get $::used $row_y] : {}}]
    set start [expr {min(max($x, $low), $high - $width)}]
    set start [expr {$low + (($start - $low) / $::site_width) * $::site_width}]
    foreach direction {-1 1} {
      for {set left $start} {$left >= $low && $left + $width <= $high} {incr left [expr {$direction * $::site_width}]} {
        set distance [expr {abs($left - $x) + abs($row_y - $y)}]
        if {$best ne {} && $distance >= [lindex $best 0]} break
        set clear 1
        foreach span $used {
          if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set best [list $distance $left $row_y]
          break
        }
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 76 "no free site within reach of [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
  }
  lassign $best distance left row_y
  dict lappend ::used $row_y [list $left [expr {$left + $width}]]
  return [list $left $row_y]
}

# Pads are made in odb, as the trunks are. insert_buffer stopped with EST-0104 once the parasitics
# had been estimated again in the same session.
proc add_pad {clock branch} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [pad_master $clock $branch]]
  lassign [sink_location [lindex [branch_sinks $clock $branch] 0]] x y
  lassign [free_site [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] [$master getWidth]] x y

  set head {}
  foreach name [branch_head $clock $branch] {
    regexp {^(.*)/([^/]+)$} $name -> inst pin
    lappend head [[$block findInst $inst] findITerm $pin]
  }
  set input [[lindex $head 0] getNet]
  set name ${clock}_${branch}_pad[expr {[pad_count $clock $branch] + 1}]
  set pad [odb::dbInst_create $block $master $name]
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $head {
    $iterm disconnect
    $iterm connect $output
  }
  [$pad findITerm A] connect $input
  [$pad findITerm Y] connect $output
}

# The first pad of each branch takes the flavour that brings the branch nearest the target. A
# swapped master drops the estimated wires of the pad's nets, and the top branch's first pad sits
# on the port net, so every branch read 26 to 33 ps early at the slow corner until the next
# estimate. Each flavour is therefore tried on every branch at once, with one estimate.
proc trim_pads {clock branches target side rounding} {
  set block [ord::get_db_block]
  set pads {}
  foreach branch $branches {
    set count [pad_count $clock $branch]
    if {$count} {
      dict set pads $branch [$block findInst ${clock}_${branch}_pad$count]
    }
  }
  if {![dict size $pads]} {
    return
  }
  set best {}
  foreach flavour {R L SL} {
    dict for {branch pad} $pads {
      $pad swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavour]
    }
    estimate_parasitics -placement
    dict for {branch pad} $pads {
      set value [balance_latency $clock $branch $side]
      set miss [expr {abs($value - $target)}]
      if {$rounding eq "early" && $value > $target} {
        set miss [expr {1e6 + $value}]
      }
      if {![dict exists $best $branch] || $miss < [lindex [dict get $best $branch] 1]} {
        dict set best $branch [list $flavour $miss]
      }
    }
  }
  dict for {branch pad} $pads {
    $pad swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_[lindex [dict get $best $branch] 0]]
  }
  estimate_parasitics -placement
}

# Pads every branch of a clock with buffers in front of its sinks until its registers meet the
# latest unpadded branch, late at the slow corner (side max) or early at the fast one (side min).
# Pads go in by rounds, with fresh parasitics before each measurement, because new nets are timed
# without their wires until the next estimate. The first round counts more per pad than a pad
# takes, so that it stops short, because no pad is taken off again.
# With kinds given (top, pin, gate, flops), only branches of those kinds are padded. With against
# given, the target is the latest branch of those kinds, padded or not. Pad counts and the last
# pad's flavour go to the nearest figure, or with rounding early never past the target.
proc balance_clock {clock {side max} {kinds {}} {against {}} {rounding nearest}} {
  map_sites
  hold_other_branch $clock
  set latency {}
  set target {}
  foreach branch [clock_branches $clock] {
    set value [balance_latency $clock $branch $side]
    set kind $branch
    regexp {^lane\d_(\w+)$} $branch -> kind
    if {![llength $kinds] || $kind in $kinds} {
      dict set latency $branch $value
    }
    if {[llength $against] ? $kind in $against : ![pad_count $clock $branch]} {
      if {$target eq {} || $value > $target} {
        set target $value
        set latest $branch
      }
    }
    utl::report [format "%-10s %-12s %7.1f ps before padding, %d pads" $clock $branch $value \
      [pad_count $clock $branch]]
  }
  if {$target eq {}} {
    utl::error FLW 78 "$clock: no branch sets a target"
  }
  utl::report [format "%-10s target %.1f ps (%s), set by %s" $clock $target $side $latest]

  set added 0
  set steps {}
  for {set round 0} {$round < 4} {incr round} {
    set changed {}
    dict for {branch value} $latency {
      set step [expr {[dict exists $steps $branch] ? [dict get $steps $branch] : ($side eq "max" ? 35.0 : 16.0)}]
      set count [expr {int(floor(($target - $value) / $step + ($rounding eq "early" ? 0.0 : 0.5)))}]
      for {set pad 0} {$pad < $count} {incr pad} {
        if {[pad_count $clock $branch] == 30} {
          utl::error FLW 74 "$clock $branch still [format %.1f [expr {$target - $value}]] ps early after 30 pads"
        }
        add_pad $clock $branch
        incr added
      }
      if {$count > 0} {
        dict set changed $branch $count
      }
    }
    if {![dict size $changed]} {
      break
    }
    global_connect
    refresh_parasitics

    # Every branch is measured again, because pads on one branch change the load on the tap that
    # it shares with the others.
    dict for {branch before} $latency {
      set value [balance_latency $clock $branch $side]
      if {[dict exists $changed $branch]} {
        dict set steps $branch [expr {max(3.0, ($value - $before) / [dict get $changed $branch])}]
      }
      dict set latency $branch $value
    }
  }

  trim_pads $clock [dict keys $latency] $target $side $rounding
  release_other_branch $clock
  utl::info FLW 72 "$clock[expr {[llength $kinds] ? " $kinds" : ""}]: [format %.1f $target] ps target ($side), $added pads added"
}

# One line per branch: slow-late and fast-early latency of its registers
proc report_clock_balance {clock} {
  hold_other_branch $clock
  set rows {}
  foreach branch [clock_branches $clock] {
    lappend rows [list $branch [branch_latency $clock $branch max] [branch_latency $clock $branch min] \
      [pad_count $clock $branch]]
  }
  release_other_branch $clock
  set slow [lmap row $rows {lindex $row 1}]
  set fast [lmap row $rows {lindex $row 2}]
  foreach row $rows {
    utl::report [format "%-10s %-12s slow %7.1f ps  fast %7.1f ps  %2d pads" $clock {*}$row]
  }
  utl::report [format "%-10s %-12s slow %7.1f ps  fast %7.1f ps" $clock spread \
    [expr {[tcl::mathfunc::max {*}$slow] - [tcl::mathfunc::min {*}$slow]}] \
    [expr {[tcl::mathfunc::max {*}$fast] - [tcl::mathfunc::min {*}$fast]}]]
}
