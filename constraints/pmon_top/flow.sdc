# CLOCKS
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_sonet -period 3215 [get_ports clk_sonet]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 100 [get_clocks clk_sonet]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [all_clocks]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register files have a typical view only, so their own delays carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 15 [get_ports lane*_out_*]
set_load 10 [get_ports {ring_out_* scan_out*}]

source /opt/signoff/sdc.tcl

# CHAINS BY CLOCK
# Chain 3k of lane k shifts on the lane clock, chains 3k+1 and 24 on clk_core, chains 3k+2 and 25 on
# clk_ring. Each scan port is timed on the clock of its chain, in every mode.
set lane_chains {}
set core_chains {24}
set ring_chains {25}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend lane_chains [expr {3 * $lane}]
  lappend core_chains [expr {3 * $lane + 1}]
  lappend ring_chains [expr {3 * $lane + 2}]
}
foreach group {lane core ring} {
  set ${group}_scan_in [get_ports [lmap chain [set ${group}_chains] {string cat "scan_in\[$chain\]"}]]
  set ${group}_scan_out [get_ports [lmap chain [set ${group}_chains] {string cat "scan_out\[$chain\]"}]]
}

# LANE CLOCK
# Both mux branches stay live, so lane registers see clk_core and clk_sonet. The lane ports are
# timed
# against clk_core, whose FAB budgets are the tighter ones.
set lane_clock [at_mean_arrival clk_core]
set west [concat [get_ports lane*_in_*] $lane_scan_in]
set east [concat [get_ports lane*_out_*] $lane_scan_out]
set_input_delay {*}$lane_clock -max 450 $west
set_input_delay {*}$lane_clock -min 0 $west
set_output_delay {*}$lane_clock -max 500 $east
set_output_delay {*}$lane_clock -min 0 $east

# The same ports get their SONET hold bound against the mean clk_sonet arrival, so that hold
# repair sees the lanes on clk_sonet too. Their SONET setup budgets are three times the FAB ones
# and are left out here, since clk_sonet to clk_core paths carry a 1 ns bound below.
set sonet_lane_clock [at_mean_arrival clk_sonet]
set_input_delay {*}$sonet_lane_clock -min 0 -add_delay $west
set_output_delay {*}$sonet_lane_clock -min 0 -add_delay $east

# CORE CHAINS ON CLK_CORE
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 450 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 500 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out

# RING AND RING CHAINS ON CLK_RING
set ring_clock [at_mean_arrival clk_ring]
set ring_inputs [concat [get_ports ring_in_*] $ring_scan_in]
set ring_outputs [concat [get_ports ring_out_*] $ring_scan_out]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
# Flow only. Ring input data may come 60 ps ahead of the reference edge. Flat timing takes the
# reference from a lane's ring register, 46.6 ps ahead of the top register that the flow takes
# (140.9 against 187.5 ps at the fast corner on top-coreflops), so flat hold at the ring inputs
# equals the flow's minus 46.6 ps plus this allowance. With 60 ps the flow's last hold target of
# 3 ps leaves about 16 ps flat. Sign-off keeps 0 ps.
set_input_delay {*}$ring_clock -min -60 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# TEST
# scan_en and test_mode stay free, so that shift paths and the reset bypass get setup and hold
# repair at the FAB clock. They are static inputs, timed from the core clock edge so that no scan
# enable pin is left unconstrained.
set_input_delay {*}$core_clock 0 [get_ports {scan_en test_mode}]

# RESETS
# Resets are asynchronous at the pins and enter through two-flop synchronizers in every clock and
# lane. The bound keeps the wire to the first stages short and needs no hold check.
set_input_delay 0 -clock clk_core [get_ports {rst_core_n rst_lane_n}]
set_input_delay 0 -clock clk_sonet [get_ports rst_sonet_n]
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_sonet_n rst_ring_n rst_lane_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_sonet_n rst_ring_n rst_lane_n}]

# CROSSINGS
# Clock selects, status, counter reads and the clock-stop detector cross between the three clocks
# through synchronizers. Every crossing is bounded to one core cycle and needs no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks {clk_sonet clk_ring}]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_sonet clk_ring}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_sonet] -to [get_clocks {clk_core clk_ring}]
set_false_path -hold -from [get_clocks clk_sonet] -to [get_clocks {clk_core clk_ring}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks {clk_core clk_sonet}]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks {clk_core clk_sonet}]
