# CLOCKS
create_clock -name clk_lane -period 10000 [get_ports clk_lane]
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

set_clock_uncertainty -setup 30 [get_clocks {clk_lane clk_core}]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [all_clocks]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Shift moves the chains, with the reset synchronizers bypassed by test_mode.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [get_ports out_*]
set_load 5 [get_ports {rec_valid rec_chan* rec_class* rec_bin* rec_length* ring_out_* scan_out*}]

source /opt/signoff/sdc.tcl

# WEST AND EAST ON CLK_LANE
set lane_clock [at_mean_arrival clk_lane]
set west [get_ports {in_data* in_valid in_chan*}]
set east [get_ports out_*]
set_input_delay {*}$lane_clock -max 4050 $west
set_input_delay {*}$lane_clock -min 0 $west
set_output_delay {*}$lane_clock -max 4070 $east
set_output_delay {*}$lane_clock -min 0 $east
set_input_delay {*}$lane_clock -max 4000 [get_ports {scan_in[0]}]
set_input_delay {*}$lane_clock -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$lane_clock -max 4000 [get_ports {scan_out[0]}]
set_output_delay {*}$lane_clock -min 0 [get_ports {scan_out[0]}]

# RECORDS ON CLK_CORE
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 600 [get_ports rec_ready]
set_input_delay {*}$core_clock -min 0 [get_ports rec_ready]
set records [get_ports {rec_valid rec_chan* rec_class* rec_bin* rec_length*}]
set_output_delay {*}$core_clock -max 600 $records
set_output_delay {*}$core_clock -min 0 $records
set_input_delay {*}$core_clock -max 4000 [get_ports {scan_in[1]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$core_clock -max 4000 [get_ports {scan_out[1]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[1]}]

# RING ON CLK_RING
set ring_clock [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_* lane_id* scan_in[2]}]
set ring_outputs [get_ports {ring_out_* scan_out[2]}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# RESETS
# Resets are asynchronous at the pins. In shift they reach the synchronizer flops only, because
# scan_en blocks every functional D input. The bound needs no hold check.
set_input_delay 0 -clock clk_lane [get_ports rst_lane_n]
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_lane_n rst_core_n}]
set_false_path -hold -from [get_ports {rst_lane_n rst_core_n}]

# CROSSINGS
# The record FIFO, the ring station and the configuration copy cross between the three clocks
# through synchronizers. Chains never cross clocks, so in shift only the synchronizer stages, which
# stay out of the chains, see these paths. Every crossing is bounded to one core cycle and needs no
# hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_lane] -to [get_clocks {clk_core clk_ring}]
set_false_path -hold -from [get_clocks clk_lane] -to [get_clocks {clk_core clk_ring}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks {clk_lane clk_ring}]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_lane clk_ring}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks {clk_lane clk_core}]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks {clk_lane clk_core}]
