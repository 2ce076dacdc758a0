# CLOCKS
create_clock -name clk_lane -period 1000 [get_ports clk_lane]
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

set_clock_uncertainty -setup 30 [get_clocks {clk_lane clk_core}]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [all_clocks]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [get_ports out_*]
set_load 5 [get_ports {rec_valid rec_chan* rec_class* rec_bin* rec_length* ring_out_* scan_out*}]

source /opt/signoff/sdc.tcl

# WEST AND EAST ON CLK_LANE
set lane_clock [at_mean_arrival clk_lane]
set west [get_ports {in_data* in_valid in_chan* scan_in[0]}]
set east [get_ports {out_* scan_out[0]}]
set_input_delay {*}$lane_clock -max 500 $west
set_input_delay {*}$lane_clock -min 0 $west
set_output_delay {*}$lane_clock -max 570 $east
set_output_delay {*}$lane_clock -min 0 $east

# RECORDS ON CLK_CORE
set core_clock [at_mean_arrival clk_core]
set core_inputs [get_ports {rec_ready scan_in[1]}]
set core_outputs [get_ports {rec_valid rec_chan* rec_class* rec_bin* rec_length* scan_out[1]}]
set_input_delay {*}$core_clock -max 600 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 600 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# RING ON CLK_RING
set ring_clock [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_* lane_id* scan_in[2]}]
set ring_outputs [get_ports {ring_out_* scan_out[2]}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# TEST
# scan_en and test_mode stay free, so that shift paths and the reset bypass get setup and hold
# repair at the FAB clock. They are static inputs, timed from the core clock edge so that no scan
# enable pin is left unconstrained.
set_input_delay {*}$core_clock 0 [get_ports {scan_en test_mode}]

# RESETS
# Resets are asynchronous at the pins and enter through two-flop synchronizers. The bound keeps the
# wire to the first stage short and needs no hold check.
set_input_delay 0 -clock clk_lane [get_ports rst_lane_n]
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_lane_n rst_core_n}]
set_false_path -hold -from [get_ports {rst_lane_n rst_core_n}]

# CROSSINGS
# The record FIFO, the ring station and the configuration copy cross between the three clocks
# through synchronizers. Every crossing is bounded to one core cycle and needs no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_lane] -to [get_clocks {clk_core clk_ring}]
set_false_path -hold -from [get_clocks clk_lane] -to [get_clocks clk_ring]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks {clk_lane clk_ring}]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# FIRST STAGES BETWEEN CLK_LANE AND CLK_CORE
# Flow only. In FAB and shift clk_lane comes from clk_core through the top's clock mux, so timed
# flat the record FIFO's synchronizer first stages have a hold check, which missed by up to
# 15.1 ps on top-twins. Each first stage therefore needs 80 ps plus its hold time from the
# launching clock pin, against at most 88.9 ps that flat timing asked for there (slow corner, hold
# time included). Sign-off keeps the crossing free of hold, since the clocks are asynchronous in
# SONET, and so does the flow for every other path. The inputs timed on the other clock stay
# exempt at the first stages.
set crossing_inputs [dict create clk_core [concat $core_inputs [get_ports {scan_en test_mode}]] clk_lane $west]
foreach {from to ends} [list clk_core clk_lane [get_ports {out_* scan_out[0]}] clk_lane clk_core $core_outputs] {
  set first_stages {}
  set others $ends
  foreach pin [all_registers -clock $to -data_pins] {
    if {[string match {u_record_fifo.u_sync_*.stage1*} [get_full_name [get_cells -of_objects $pin]]]} {
      lappend first_stages $pin
    } else {
      lappend others $pin
    }
  }
  if {[llength $first_stages] == 0} {
    error "flow.sdc: no record FIFO synchronizer first stage on $to"
  }
  set_false_path -hold -from [dict get $crossing_inputs $from] -to $first_stages
  set_false_path -hold -from [get_clocks $from] -to $others
  set_min_delay 80 -ignore_clock_latency -from [get_clocks $from] -to $first_stages
}
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks {clk_lane clk_core}]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks {clk_lane clk_core}]
