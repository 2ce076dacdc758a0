# LIBERTY OF ONE CORNER
# Each corner runs in a session of its own. With several corners loaded, the fast model takes the
# slow clock-to-output and hides hold misses at the top.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 31 "one corner per session, got '$corner'"
}
source $::env(PLATFORM_TCL)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}

# LANE DATABASE
read_db $::env(LANE_DB)
read_sdc $::env(LANE_ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set stage [string index [file tail $::env(LANE_DB)] 0]
set spef [file rootname $::env(LANE_DB)].spef
if {[file exists $spef]} {
  read_spef $spef
} elseif {$stage >= 3} {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

# VIEWS
write_timing_model -scene $corner -library_name pmon_lane_$corner -cell_name pmon_lane \
  $::env(LANE_VIEWS)/pmon_lane_$corner.lib

# PIN LIMITS
# The timing model has no pin limits, so they are added from the corner's cell libraries.
proc liberty_limits {files masters} {
  set limits {}
  foreach path $files {
    set file [open $path]
    if {[string match *.gz $path]} {
      zlib push gunzip $file
    }
    set default {}
    set cell {}
    set pin {}
    while {[gets $file line] >= 0} {
      if {[string first "_unit" $line] >= 0} {
        if {[regexp {^\s*time_unit\s*:\s*"?([^";]+)"?\s*;} $line -> unit] && $unit ne "1ps"} {
          utl::error FLW 32 "$path: time unit $unit, not 1ps"
        }
        if {[regexp {^\s*capacitive_load_unit\s*\(\s*(\S+)\s*,\s*(\w+)\s*\)} $line -> scale unit] &&
            ($scale != 1 || [string tolower $unit] ne "ff")} {
          utl::error FLW 33 "$path: capacitance unit $scale $unit, not 1 fF"
        }
      } elseif {[string first "default_max_transition" $line] >= 0} {
        regexp {:\s*([-0-9.eE+]+)} $line -> default
      } elseif {[string first "cell" $line] >= 0 &&
                [regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
        set cell [expr {[dict exists $masters $name] ? $name : {}}]
        set pin {}
        if {$cell ne "" && $default ne ""} {
          dict set limits $cell * max_transition $default
        }
      } elseif {$cell eq ""} {
        continue
      } elseif {[string first "pin" $line] >= 0 && [regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
        set pin $name
      } elseif {$pin ne "" && [regexp {^\s*(max_transition|max_capacitance)\s*:\s*([-0-9.eE+]+)} $line -> kind value]} {
        dict set limits $cell $pin $kind $value
      }
    }
    close $file
  }
  return $limits
}

proc pin_limit {limits master pin kind} {
  foreach key [list $pin *] {
    if {[dict exists $limits $master $key $kind]} {
      return [dict get $limits $master $key $kind]
    }
  }
  utl::error FLW 34 "no $kind for $master/$pin in the corner's Liberty"
}

proc lane_port {name} {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    utl::error FLW 59 "no single timing port for $name"
  }
  return $port
}

proc timing_pin {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL"} {
    utl::error FLW 58 "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

set block [ord::get_db_block]
set masters {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach iterm [[$bterm getNet] getITerms] {
    dict set masters [[[$iterm getInst] getMaster] getName] 1
  }
}
set limits [liberty_limits $::env([string toupper $corner]_LIB_FILES) $masters]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}

# The model's clock latency is a constant from an ideal edge at the pin. At 100 ps of slew the
# root buffer (BUFx16f) is about 5 ps slower in rise than at 20 ps, so a clock pin takes 100 ps.
set clock_pin_slew 100.0

set pin_limits {}
set unlimited {}
set inputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    # write_timing_model writes the supply pins as plain inputs, which get no limit.
    dict set unlimited $name 1
  } elseif {[$bterm getIoType] eq "INPUT"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set limit [pin_limit $limits [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] max_transition]
      lappend loads [timing_pin $iterm] $limit
    }
    if {[dict exists $clock_ports $name]} {
      dict set pin_limits $name [format "max_transition : %.2f;" $clock_pin_slew]
    } elseif {[llength $loads] == 0} {
      utl::warn FLW 35 "lane input $name drives no cell and gets no limit"
      dict set unlimited $name 1
    } else {
      dict set inputs $name $loads
    }
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} {
      utl::error FLW 36 "lane output $name has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    set master [[[$driver getInst] getMaster] getName]
    set mterm [[$driver getMTerm] getName]
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} {
      utl::error FLW 54 "no timing net for lane output $name"
    }

    # The load is the lane's own wire and pins, without the load that the SDC puts on the port.
    set_load 0 [lane_port $name]
    set load [expr {[$sta_net capacitance [sta::cmd_scene] max] / 1e-15}]
    dict set pin_limits $name [format "max_transition : %.2f;\n      max_capacitance : %.2f;" \
      [pin_limit $limits $master $mterm max_transition] \
      [expr {[pin_limit $limits $master $mterm max_capacitance] - $load}]]
  } else {
    utl::error FLW 37 "lane pin $name is neither input nor output"
  }
}

# An input buffer can sit up to 70 um from its pin, and its own wire adds up to 35 ps of slew.
# Each input therefore takes the largest slew at the pin, found by bisection, that leaves every
# lane cell on the net within its own limit.
set low {}
set high {}
dict for {name loads} $inputs {
  dict set low $name 0.0
  dict set high $name [tcl::mathfunc::min {*}[dict values $loads]]
}
for {set step 0} {$step <= 10} {incr step} {
  dict for {name loads} $inputs {
    set slew [expr {$step == 0 ? [dict get $high $name] : ([dict get $low $name] + [dict get $high $name]) / 2}]
    set_input_transition $slew [lane_port $name]
    dict set trial $name $slew
  }
  dict for {name loads} $inputs {
    set slew [dict get $trial $name]
    set within 1
    foreach {pin limit} $loads {
      if {[get_property $pin slew_max] > $limit} {
        set within 0
      }
    }
    if {$within} {
      dict set low $name $slew
      if {$step == 0} {
        dict set inputs $name {}
      }
    } elseif {$step > 0} {
      dict set high $name $slew
    }
  }
  set inputs [dict filter $inputs value ?*]
}
dict for {name slew} $low {
  dict set pin_limits $name [format "max_transition : %.2f;" [expr {floor($slew)}]]
}

# The limits go in after each pin's direction, in the lane's Liberty units of ps and fF.
set path $::env(LANE_VIEWS)/pmon_lane_$corner.lib
set source [open $path]
set text [read $source]
close $source
if {![regexp {time_unit\s*:\s*"1ps"} $text] || ![regexp {capacitive_load_unit\s*\(1,fF\)} $text]} {
  utl::error FLW 38 "$path is not in ps and fF"
}
set written {}
set lines {}
set pin {}
foreach line [split $text "\n"] {
  lappend lines $line
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
    set pin $name
  } elseif {$pin ne "" && [regexp {^\s*direction\s*:} $line]} {
    if {[dict exists $unlimited $pin]} {
      set pin {}
      continue
    }
    if {![dict exists $pin_limits $pin]} {
      utl::error FLW 39 "Liberty pin $pin is not a lane pin"
    }
    lappend lines "      [dict get $pin_limits $pin]"
    dict set written $pin 1
    set pin {}
  }
}
if {[dict size $written] != [dict size $pin_limits]} {
  utl::error FLW 52 "limits written for [dict size $written] of [dict size $pin_limits] lane pins"
}
set target [open $path w]
puts -nonewline $target [join $lines "\n"]
close $target
utl::info FLW 53 "$corner: limits on [dict size $written] lane pins"

# CLOCK INSERTION
# The top balances its own registers against the lane's, so the mean register latency behind
# each lane clock pin goes out beside the Liberty view. It is zero until the lane has a tree.
set latency [open $::env(LANE_VIEWS)/pmon_lane_$corner.latency w]
foreach clock {clk_lane clk_core clk_ring} {
  set value [expr {$stage >= 4 ? [mean_clock_arrival $clock] : 0.0}]
  puts $latency [format "%s %.1f" $clock $value]
}
close $latency

if {[info exists ::env(LANE_LEF)]} {
  set lef $::env(LANE_LEF)
  write_abstract_lef -bloat_occupied_layers $lef.full

  # The bloated obstructions can reach past the outline (22 nm on the first views) and would cut
  # the rails of the channel rows that abut the lane, so they are clipped to the outline.
  set block [ord::get_db_block]
  set width [ord::dbu_to_microns [[$block getDieArea] dx]]
  set height [ord::dbu_to_microns [[$block getDieArea] dy]]
  set source [open $lef.full]
  set target [open $lef w]
  # The channel rows' M1 and M2 rails run along the lane's north and south edges and reach half
  # a rail into the lane, where they meet the lane's own rails of the same net. The M1 and M2
  # obstructions stop a rail's width short of both edges, or each channel rail reads as a short.
  set rail 0.018
  # The lane keeps its M6 wiring out of bands along its west and east edges, and the M6
  # obstructions leave those bands open for the top's routes beside the lane.
  set band $::env(LANE_EDGE_BAND)
  set in_obstruction 0
  set layer {}
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    }
    regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
    if {$in_obstruction && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      set margin [expr {$layer in {M1 M2} ? $rail : 0.0}]
      set side [expr {$layer eq "M6" ? $band : 0.0}]
      set x1 [expr {max($side, $x1)}]
      set y1 [expr {max($margin, $y1)}]
      set x2 [expr {min($width - $side, $x2)}]
      set y2 [expr {min($height - $margin, $y2)}]
      if {$x2 <= $x1 || $y2 <= $y1} {
        continue
      }
      set line [format "%s%.3f %.3f %.3f %.3f ;" $indent $x1 $y1 $x2 $y2]
    }
    puts $target $line
  }
  close $source
  close $target
  file delete $lef.full
}
