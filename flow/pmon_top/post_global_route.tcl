source [file join [file dirname [info script]] clock_balance.tcl]

# CLOCK BALANCE AFTER GLOBAL ROUTING
foreach clock {clk_core clk_sonet clk_ring} {
  report_clock_balance $clock
}
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap} -digits 1
report_check_types -max_slew -max_capacitance -violators
