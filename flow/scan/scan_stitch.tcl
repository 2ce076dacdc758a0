set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set bands [expr {2 * max(1, round([ord::dbu_to_microns [$die dy]] / 6.0))}]  ;# even, about 3 um each
set band_height [expr {double([$die dy]) / $bands}]
set buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]  ;# placed at each scan port

# CLOCK OF EACH SCAN FLOP
# Walk back from the clock pin through buffers and inverters to a port.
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
    if {$driver eq ""} break
    set inputs {}
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock eq ""} {
    utl::error FLW 21 "no clock port found for scan flop [$inst getName]"
  }
  dict lappend domains $clock $inst
}

# ORDER BY LOCATION
# A chain starts and ends at the north pins in the middle of the edge. It runs through the west
# half in bands from north to south, turning at each band, and back north through the east half.
proc chain_order {flops middle band_height bands} {
  set bottom [[[ord::get_db_block] getDieArea] yMin]
  set west {}
  set east {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {min($bands - 1, int(($y - $bottom) / $band_height))}]
    set from_top [expr {$bands - 1 - $band}]
    if {$x < $middle} {
      set key [expr {$from_top % 2 ? $x : -$x}]
      lappend west [list $from_top $key $flop]
    } else {
      set key [expr {$band % 2 ? -$x : $x}]
      lappend east [list $band $key $flop]
    }
  }
  set order {}
  foreach half [list $west $east] {
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $half]] {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

proc place_near {inst bterm} {
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [expr {[$box yMin] - 2 * [[$inst getMaster] getHeight]}]
  $inst setPlacementStatus PLACED
}

# STITCH
# SCAN_CHAINS pairs each clock port with its chain, for example clk_lane:0. SDFH has only QN, so
# the data inverts at every stage.
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock chain
  if {![dict exists $domains $clock]} {
    utl::error FLW 22 "chain $chain: no scan flop is clocked by $clock"
  }
  set order [chain_order [dict get $domains $clock] $middle $band_height $bands]
  dict unset domains $clock

  # scan_in[k] through a port buffer to the first flop
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_net$chain"]
    $scan_in connect $port_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer$chain"]
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block "scan_in_buffered$chain"]
  [$buffer findITerm Y] connect $previous
  place_near $buffer $scan_in

  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }

  # The RTL ties scan_out[k] low. Its tie cell goes, and a port buffer drives the pin.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
      set tie [[lindex [$tied getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer$chain"]
  [$buffer findITerm A] connect $previous
  set out_net [odb::dbNet_create $block "scan_out_net$chain"]
  [$buffer findITerm Y] connect $out_net
  $scan_out connect $out_net
  place_near $buffer $scan_out

  utl::info FLW 23 "chain $chain on $clock: [llength $order] flops"
}

if {[dict size $domains]} {
  utl::error FLW 24 "scan flops on clocks without a chain: [dict keys $domains]"
}
global_connect
