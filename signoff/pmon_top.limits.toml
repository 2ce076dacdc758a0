kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeregfile_32x46 = 1.0

[timing]
max_delay_ns = 1.0

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["fab", "sonet"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "clk_sonet"
modes = ["fab", "sonet"]
period_ns = 3.215
uncertainty_ns = [0.01, 0.10]

[[timing.clock]]
name = "clk_sonet"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.10]

[[timing.clock]]
name = "clk_ring"
modes = ["fab", "sonet", "shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.30]

# WEST: LANE INPUTS
[[timing.port]]
name = "lane*_in_*"
modes = ["fab"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "lane*_in_*"
modes = ["sonet"]
input_ns = [0.0, 1.45]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "lane*_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"

# EAST: LANE OUTPUTS
[[timing.port]]
name = "lane*_out_*"
modes = ["fab"]
output_ns = [0.0, 0.50]
load_ff = 15

[[timing.port]]
name = "lane*_out_*"
modes = ["sonet"]
output_ns = [0.0, 1.61]
load_ff = 15

[[timing.port]]
name = "lane*_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 15

# NORTH: RING AND SCAN
[[timing.port]]
name = "ring_*"
modes = ["fab", "sonet", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 10

[[goal]]
figure = "bench_lane_bytes_per_cycle"
min = 16.0

# OUTLINE
# Set at RTL freeze from the routed areas at 52% in the lanes and 54% in the top strip, with the
# channels and edge columns: a square die of about 282.6 um.
[[goal]]
figure = "die_area_um2"
max = 79900
