name,figure,value
pmon_lane,bench_cycles,105094
pmon_lane,bench_lane_bytes_per_cycle,16
pmon_lane,bench_read_latency_ns,240
pmon_lane,cell_area_um2,3045.4
pmon_lane,core_area_um2,6212.86
pmon_lane,die_area_um2,6365.04
pmon_lane,excepted_endpoints,902
pmon_lane,exceptions,30
pmon_lane,hold_slack_ns,0.005118
pmon_lane,max_delays_ns,1
pmon_lane,period_ns,1
pmon_lane,power_mw,6.53025
pmon_lane,setup_slack_ns,0.037918
pmon_lane,synth_cells,18857
pmon_lane,timed_endpoints,21013
pmon_lane,wire_length_um,137834
pmon_top,bench_cycles,105094
pmon_top,bench_lane_bytes_per_cycle,16
pmon_top,bench_read_latency_ns,240
pmon_top,cell_area_um2,5620.08
pmon_top,core_area_um2,79105
pmon_top,die_area_um2,79791.6
pmon_top,excepted_endpoints,2268
pmon_top,exceptions,32
pmon_top,hold_slack_ns,0.014424
pmon_top,max_delays_ns,1
pmon_top,period_ns,1
pmon_top,power_mw,233.796
pmon_top,setup_slack_ns,0.136507
pmon_top,synth_cells,29457
pmon_top,timed_endpoints,51090
pmon_top,wire_length_um,252849
