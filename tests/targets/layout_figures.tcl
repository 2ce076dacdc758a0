set level $::env(TARGETS_LEVEL)
set rows {}
set failures {}

# LIMITS
set slvt_share_max 35.0
# Utilization is a design point, not a ceiling, so the floorplan must come within one point below it.
set utilization [dict create lane 52.0 top 54.0]
set utilization_band 1.0
set channel_max 10.0

proc row {figure limit value verdict} {
  global rows
  lappend rows [list $figure $limit $value $verdict]
}

proc at_most {figure limit value unit text} {
  global failures
  set shown "[format %.1f $value] $unit$text"
  if {$value <= $limit} {
    row $figure "at most $limit $unit" $shown pass
  } else {
    row $figure "at most $limit $unit" $shown FAIL
    lappend failures "$figure [format %.2f $value] $unit over $limit"
  }
}

proc near {figure target band value unit} {
  global failures
  set low [expr {$target - $band}]
  set shown "[format %.1f $value] $unit"
  set limit "$target $unit ([format %.1f $low] to [format %.1f $target])"
  if {$value >= $low && $value <= $target} {
    row $figure $limit $shown pass
  } else {
    row $figure $limit $shown FAIL
    lappend failures "$figure [format %.2f $value] $unit outside [format %.1f $low] to [format %.1f $target]"
  }
}

proc reported {figure value} {
  row $figure reported [format "%.1f %%" $value] pass
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc box_area {x0 y0 x1 y1} {
  return [expr {[microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
}

proc area {box} {
  return [box_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Fill and decap cells hold no logic. Taps count in a region's area, not as logic cells.
proc is_fill {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* [$master getName]]}]
}

proc is_logic {master} {
  return [expr {[string match CORE* [$master getType]] && [$master getType] ne "CORE_WELLTAP" && ![is_fill $master]}]
}

proc is_lane {master} {
  return [expr {[$master getName] eq "pmon_lane"}]
}

proc open_block {path} {
  if {![file exists $path]} {
    error "no database $path"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "$path holds no block"
  }
  return [$chip getBlock]
}

# The floorplan's sizing: logic cells after the scan swap and before placement, with the macros.
proc sized_area {path} {
  set area 0.0
  foreach inst [[open_block $path] getInsts] {
    set master [$inst getMaster]
    if {[is_lane $master] || !([is_logic $master] || [$master isBlock])} continue
    set area [expr {$area + [master_area $master]}]
  }
  if {$area == 0.0} {
    error "$path holds no logic cell"
  }
  return $area
}

if {[catch {
  read_db $::env(TARGETS_ODB)
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "$::env(TARGETS_ODB) holds no block"
  }
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # SLVT SHARE
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic $master]} continue
    incr cells
    incr slvt [string match *_SL [$master getName]]
  }
  if {!$cells} {
    error "no logic cell in the block"
  }
  at_most "SLVT share, $level" $slvt_share_max [expr {100.0 * $slvt / $cells}] % " of $cells cells"

  if {$level eq "lane"} {
    # LANE STRIP
    set strip [box_area [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    near "utilization at floorplan, lane strip" [dict get $utilization lane] $utilization_band \
      [expr {100.0 * [sized_area $::env(TARGETS_FLOORPLAN_ODB)] / $strip}] %
    set used 0.0
    foreach inst [$block getInsts] {
      if {![is_fill [$inst getMaster]]} {
        set used [expr {$used + [area [$inst getBBox]]}]
      }
    }
    reported "utilization routed, lane strip" [expr {100.0 * $used / $strip}]
  } else {
    # LANES AND CHANNELS
    # Lane 0 lies nearest the top strip. The channel above it is as tall as the others, so the top
    # strip starts one lane pitch above the bottom of lane 0.
    set lanes {}
    foreach inst [$block getInsts] {
      if {[is_lane [$inst getMaster]]} {
        lappend lanes [list [[$inst getBBox] yMin] $inst]
      }
    }
    if {[llength $lanes] != 8} {
      error "found [llength $lanes] lanes, expected 8"
    }
    set lanes [lmap entry [lsort -integer -decreasing -index 0 $lanes] {lindex $entry 1}]
    set boxes [lmap inst $lanes {$inst getBBox}]
    set west [[lindex $boxes 0] xMin]
    set east [[lindex $boxes 0] xMax]
    set pitches {}
    set gaps {}
    foreach upper [lrange $boxes 0 end-1] lower [lrange $boxes 1 end] {
      if {[$upper xMin] != $west || [$lower xMin] != $west} {
        error "lanes are not stacked in one column"
      }
      lappend pitches [expr {[$upper yMin] - [$lower yMin]}]
      lappend gaps [microns [expr {[$upper yMin] - [$lower yMax]}]]
    }
    if {[llength [lsort -unique $pitches]] != 1} {
      error "lanes are not on one pitch: [lmap pitch $pitches {microns $pitch}] um"
    }
    at_most "channel height" $channel_max [tcl::mathfunc::max {*}$gaps] um " (all 8 channels)"
    set strip_bottom [expr {[[lindex $boxes 0] yMin] + [lindex $pitches 0]}]

    # REGIONS
    set regions [dict create]
    dict set regions "top strip" [list [$die xMin] $strip_bottom [$die xMax] [$die yMax]]
    set above $strip_bottom
    foreach inst $lanes box $boxes {
      dict set regions "channel above [$inst getName]" [list $west [$box yMax] $east $above]
      set above [$box yMin]
    }
    dict set regions "south margin" [list $west [$die yMin] $east $above]
    dict set regions "west column" [list [$die xMin] [$die yMin] $west $strip_bottom]
    dict set regions "east column" [list $east [$die yMin] [$die xMax] $strip_bottom]

    set used [dict map {name region} $regions {expr 0.0}]
    set outside {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[is_lane $master] || [is_fill $master]} continue
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set home ""
      dict for {name region} $regions {
        lassign $region x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          set home $name
          break
        }
      }
      if {$home eq ""} {
        lappend outside [$inst getName]
        continue
      }
      dict set used $home [expr {[dict get $used $home] + [area $box]}]
    }
    if {[llength $outside]} {
      error "[llength $outside] cells lie over a lane, such as [lindex $outside 0]"
    }

    # UTILIZATION
    set shares [dict map {name region} $regions {
      expr {100.0 * [dict get $used $name] / [box_area {*}$region]}
    }]
    dict for {name share} $shares {
      puts [format "  %-24s %8.1f um2 %6.1f%%" $name [box_area {*}[dict get $regions $name]] $share]
    }
    near "utilization at floorplan, top strip" [dict get $utilization top] $utilization_band \
      [expr {100.0 * [sized_area $::env(TARGETS_FLOORPLAN_ODB)] / [box_area {*}[dict get $regions "top strip"]]}] %
    reported "utilization routed, top strip" [dict get $shares "top strip"]
    set channels [lmap name [dict keys $shares] {expr {[string match channel* $name] ? [dict get $shares $name] : [continue]}}]
    row "utilization routed, channels" reported \
      [format "%.1f to %.1f %%" [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels]] pass
    foreach name {"west column" "east column" "south margin"} {
      reported "utilization routed, $name" [dict get $shares $name]
    }
  }
} message]} {
  lappend failures "cannot run: [lindex [split $message "\n"] 0]"
  row "layout figures, $level" "as specified" "not measured" FAIL
}

set channel [open $::env(TARGETS_RESULTS) a]
foreach entry $rows {
  puts $channel "[join $entry \t]\t$::env(TARGETS_RUN)"
}
close $channel
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "LAYOUT FIGURES FAILED ($level)"
  exit 1
}
puts "LAYOUT FIGURES PASSED ($level)"
exit 0
