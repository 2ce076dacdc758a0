kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk_lane"
modes = ["fab"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "clk_lane"
modes = ["sonet"]
period_ns = 3.215
uncertainty_ns = [0.01, 0.10]

[[timing.clock]]
name = "clk_lane"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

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
name = "clk_ring"
modes = ["fab", "sonet", "shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.30]

# OUTLINE
# Set at RTL freeze from the routed cell area at 52% utilization: a strip of 277.4 x 22.95 um.
[[goal]]
figure = "die_area_um2"
max = 6370
