# LIBERTY PIN LIMITS
# write_timing_model writes no pin limits. An output takes its driver's max_transition and that
# driver's max_capacitance less the block's own load, an input the largest slew that keeps every
# cell on its net within its own limit, and a clock pin a fixed slew.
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
    set units {}
    while {[gets $file line] >= 0} {
      if {[string first "_unit" $line] >= 0} {
        # A library in other units (the register files') may be read, but none of its cells used.
        if {[regexp {^\s*time_unit\s*:\s*"?([^";]+)"?\s*;} $line -> unit] && $unit ne "1ps"} {
          lappend units [list 32 "$path: time unit $unit, not 1ps"]
        }
        if {[regexp {^\s*capacitive_load_unit\s*\(\s*(\S+)\s*,\s*(\w+)\s*\)} $line -> scale unit] &&
            ($scale != 1 || [string tolower $unit] ne "ff")} {
          lappend units [list 33 "$path: capacitance unit $scale $unit, not 1 fF"]
        }
      } elseif {[string first "default_max_transition" $line] >= 0} {
        regexp {:\s*([-0-9.eE+]+)} $line -> default
      } elseif {[string first "cell" $line] >= 0 &&
                [regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
        set cell [expr {[dict exists $masters $name] ? $name : {}}]
        set pin {}
        if {$cell ne "" && [llength $units] > 0} {
          utl::error FLW [lindex $units 0 0] "[lindex $units 0 1] (cell $cell)"
        }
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

proc block_port {name} {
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

proc write_pin_limits {corner lib_files path level clock_pin_slew} {
  set block [ord::get_db_block]
  set masters {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach iterm [[$bterm getNet] getITerms] {
      dict set masters [[[$iterm getInst] getMaster] getName] 1
    }
  }
  set limits [liberty_limits $lib_files $masters]

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] 1
    }
  }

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
        utl::warn FLW 35 "$level input $name drives no cell and gets no limit"
        dict set unlimited $name 1
      } else {
        dict set inputs $name $loads
      }
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
      if {[llength $drivers] != 1} {
        utl::error FLW 36 "$level output $name has [llength $drivers] drivers"
      }
      set driver [lindex $drivers 0]
      set master [[[$driver getInst] getMaster] getName]
      set mterm [[$driver getMTerm] getName]
      set sta_net [sta::find_net [$net getName]]
      if {$sta_net eq "NULL"} {
        utl::error FLW 54 "no timing net for $level output $name"
      }

      # The load is the block's own wire and pins, without the load that the SDC puts on the port.
      set_load 0 [block_port $name]
      set load [expr {[$sta_net capacitance [sta::cmd_scene] max] / 1e-15}]
      dict set pin_limits $name [format "max_transition : %.2f;\n      max_capacitance : %.2f;" \
        [pin_limit $limits $master $mterm max_transition] \
        [expr {[pin_limit $limits $master $mterm max_capacitance] - $load}]]
    } else {
      utl::error FLW 37 "$level pin $name is neither input nor output"
    }
  }

  # An input buffer can sit far from its pin (up to 70 um in the lane, whose own wire then adds up
  # to 35 ps of slew). Each input therefore takes the largest slew at the pin, found by bisection,
  # that leaves every cell of the block on the net within its own limit.
  set low {}
  set high {}
  dict for {name loads} $inputs {
    dict set low $name 0.0
    dict set high $name [tcl::mathfunc::min {*}[dict values $loads]]
  }
  for {set step 0} {$step <= 10} {incr step} {
    dict for {name loads} $inputs {
      set slew [expr {$step == 0 ? [dict get $high $name] : ([dict get $low $name] + [dict get $high $name]) / 2}]
      set_input_transition $slew [block_port $name]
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

  # The limits go in after each pin's direction, in the view's Liberty units of ps and fF.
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
        utl::error FLW 39 "Liberty pin $pin is not a $level pin"
      }
      lappend lines "      [dict get $pin_limits $pin]"
      dict set written $pin 1
      set pin {}
    }
  }
  if {[dict size $written] != [dict size $pin_limits]} {
    utl::error FLW 52 "limits written for [dict size $written] of [dict size $pin_limits] $level pins"
  }
  set target [open $path w]
  puts -nonewline $target [join $lines "\n"]
  close $target
  utl::info FLW 53 "$corner: limits on [dict size $written] $level pins"
}
