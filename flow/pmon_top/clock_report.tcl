source [file join [file dirname [info script]] clock_balance.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M6
if {[info exists ::env(CLOCK_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(CLOCK_SPEF)]
  }
} else {
  estimate_parasitics -$::env(CLOCK_PARASITICS)
}
set_propagated_clock [all_clocks]

# LIMITS
# Lane clock pins within 180 ps of the top pins, every register within 330 ps, clk_core
# registers within 80 ps of each other, and the eight lanes within 10 ps of each other.
set top_share 180.0
set insertion 330.0
set core_skew 80.0
set lane_spread 10.0

# Branches live in each mode
set mode $::env(CLOCK_MODE)
hold_other_branch [expr {$mode eq "sonet" ? "clk_sonet" : "clk_core"}]
set live {
  fab {clk_core {top pin gate flops} clk_sonet {top flops} clk_ring {top pin}}
  sonet {clk_core {top pin flops} clk_sonet {top gate flops} clk_ring {top pin}}
  shift {clk_core {top pin gate flops} clk_sonet {top flops} clk_ring {top pin}}
}

set failed 0
foreach side {max min} {
  set corner [expr {$side eq "max" ? "slow" : "fast"}]
  set lane_latency [lane_latency $corner]
  dict for {clock kinds} [dict get $live $mode] {
    set registers {}
    set lane_pins {}
    foreach branch [clock_branches $clock] {
      set kind [expr {$branch eq "top" ? "top" : [lindex [split $branch _] 1]}]
      if {$kind ni $kinds} continue
      if {$kind eq "top"} {
        sta::find_timing_cmd 0
        foreach iterm [top_registers ${clock}_top] {
          lappend registers [pin_latency [iterm_name $iterm] rise rise $side $clock]
        }
        continue
      }
      set latency [branch_latency $clock $branch $side]
      lappend registers $latency
      if {$kind in {pin gate}} {
        set pin [expr {$kind eq "gate" ? "clk_lane" : [dict get $::lane_clock_pins $clock]}]
        dict lappend lane_pins $pin [expr {$latency - [dict get $lane_latency $pin]}]
      }
    }
    set low [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}$registers]
    utl::report [format "%-6s %-4s %-9s registers mean %6.1f  min %6.1f  max %6.1f  skew %5.1f ps" \
      $mode $corner $clock [mean $registers] $low $high [expr {$high - $low}]]
    dict for {pin values} $lane_pins {
      set first [tcl::mathfunc::min {*}$values]
      set last [tcl::mathfunc::max {*}$values]
      utl::report [format "%-6s %-4s %-9s lane pins %-8s %6.1f to %6.1f ps, lanes 0 to 7: %s" \
        $mode $corner $clock $pin $first $last [join [lmap value $values {format %.1f $value}] " "]]
      if {$side eq "max" && $last > $top_share} {
        utl::warn FLW 81 "$mode $clock at $pin: top share [format %.1f $last] ps over $top_share"
        incr failed
      }
      if {$side eq "max" && $last - $first > $lane_spread} {
        utl::warn FLW 82 "$mode $clock at $pin: lanes [format %.1f [expr {$last - $first}]] ps apart, over $lane_spread"
        incr failed
      }
    }
    if {$side eq "max" && $high > $insertion} {
      utl::warn FLW 83 "$mode $clock: insertion [format %.1f $high] ps over $insertion"
      incr failed
    }
    if {$clock eq "clk_core" && $high - $low > $core_skew} {
      utl::warn FLW 84 "$mode $corner clk_core: skew [format %.1f [expr {$high - $low}]] ps over $core_skew"
      incr failed
    }
  }
}
if {$failed} {
  utl::error FLW 85 "$mode: $failed clock limits missed"
}
utl::report "$mode: clock limits met"
