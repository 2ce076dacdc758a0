# ONE MODE AND ONE CORNER
# A session holds one corner, as sign-off does, so that no figure mixes corners.
set corner $::env(REPORT_CORNER)
source $::env(PLATFORM_TCL)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(REPORT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# Routed databases are extracted. Earlier stages use the estimate of their stage, with clock wires
# as M5 from the tree onwards.
set name [file rootname [file tail $::env(REPORT_ODB)]]
set stage [string index $name 0]
set ::clock_tree_built [expr {$stage >= 4}]
if {$stage == 6 || [string match {5_[23r]*} $name]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(REPORT_FILE).$corner.spef
  write_spef $spef
  read_spef $spef
  set parasitics extracted
} else {
  set_wire_rc -clock -layer M5
  set parasitics [expr {$stage >= 5 ? "global_routing" : "placement"}]
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {$parasitics ne "extracted"} {
  estimate_parasitics -$parasitics
}
source $::env(REPORT_SDC)

# SLACK
set mode [file rootname [file tail $::env(REPORT_SDC)]]
set scene [sta::find_scene $corner]
set line [format "%-9s %-6s %-5s setup %7.1f  tns %9.1f  hold %7.1f" $name \
  $mode $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]

# CLOCKS
# Each register's arrival is taken midway between its early and late arrival. Port registers
# are those that a data port reaches or that drive one.
set data_inputs [get_ports -quiet {in_* rec_ready ring_in_* lane_id* scan_in*}]
set data_outputs [get_ports -quiet {out_* rec_valid rec_chan* rec_class* rec_bin* rec_length* ring_out_* scan_out*}]
set port_pins {}
foreach path_end [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set port_pins [regsub {/[^/]+$} [get_full_name [$path_end pin]] {}] 1
}
foreach path_end [find_timing_paths -to $data_outputs -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] {
  dict set port_pins [regsub {/[^/]+$} [get_full_name [lindex [[$path_end path] pins] 0]] {}] 1
}
foreach clock {clk_lane clk_core clk_ring} {
  set arrivals {}
  set port_arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} continue
    set arrival [expr {($early + $late) / 2.0}]
    lappend arrivals $arrival
    if {[dict exists $port_pins [regsub {/[^/]+$} [get_full_name $pin] {}]]} {
      lappend port_arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    append line "  $clock ideal"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  set port_offset 0.0
  foreach arrival $port_arrivals {
    set port_offset [expr {max($port_offset, abs($arrival - $mean))}]
  }
  append line [format "  %s %5.1f/%4.1f/%4.1f" $clock $mean $skew $port_offset]
}

set report [open $::env(REPORT_FILE) a]
puts $report $line
close $report
puts $line
