source [file join [file dirname [info script]] clock_balance.tcl]

# CLOCK BALANCE AFTER GLOBAL ROUTING
# Where CUGR's trees miss a pin the routes cannot be estimated, and placement estimates stand in.
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M6
if {[catch {estimate_parasitics -global_routing} message]} {
  utl::warn FLW 76 "placement estimates stand in for the routes: $message"
  estimate_parasitics -placement
}
foreach clock {clk_core clk_sonet clk_ring} {
  report_clock_balance $clock
}
report_tns
report_wns
report_worst_slack -min
