include = "signoff/pmon_top.limits.toml"
design = "designs/pmon_top.json"
patience = 4

[vars]
build = "build"

[files]
synth = "$build/pmon_top/results/asap7/pmon_top/base/1_2_yosys.v"
odb = "$build/pmon_top/results/asap7/pmon_top/base/6_final.odb"
gds = "$build/pmon_top/results/asap7/pmon_top/base/6_final.gds"

# MODES
[[mode]]
name = "fab"
sdc = ["constraints/pmon_top/fab.sdc"]

[[mode]]
name = "sonet"
sdc = ["constraints/pmon_top/sonet.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pmon_top/shift.sdc"]

# PORTS BEYOND THE SPECIFICATION'S BUDGETS
# In the functional modes each chain port is timed on the clock of its chain, at least as tightly
# as the lane ports.
[[timing.port]]
name = "scan_in*"
modes = ["fab", "sonet"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["fab", "sonet"]
output_ns = [0.0, 0.50]
load_ff = 10

# Clocks, resets and the static test inputs have a driver only.
[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_R"

# MACROS
# The kit's register file models have other pins than their LEFs, so our own models stand in.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

# The lane's views come from its own build, one Liberty file per corner.
[[macro]]
name = "pmon_lane"
lef = "$build/pmon_lane/views/pmon_lane.lef"
gds = "$build/pmon_lane/results/asap7/pmon_lane/base/6_final.gds"
lib = { slow = "$build/pmon_lane/views/pmon_lane_slow.lib", typical = "$build/pmon_lane/views/pmon_lane_typical.lib", fast = "$build/pmon_lane/views/pmon_lane_fast.lib" }

# CROSSINGS
# Two-flop synchronizers for status, handshakes and the clk_sonet toggle.
[[crossing]]
scheme = "synchroniser"
from = ["u_sonet_watch.sonet_stopped", "u_sonet_watch.toggle", "u_station.acknowledge_core", "u_station.busy_core",
        "u_station.request", "u_clock_mux*.u_core_enable", "u_clock_mux*.u_sonet_enable"]
to = ["u_sonet_watch.u_sync_toggle.stage1", "u_station.u_sync_acknowledge.stage1", "u_station.u_sync_busy.stage1",
      "u_station.u_sync_clock_status.stage1", "u_station.u_sync_request.stage1"]
reason = "clock status, counter read handshake and the clock-stop detector's toggle, each through pmon_sync"

# Reset pins into their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_lane_n", "rst_ring_n", "rst_sonet_n"]
to = ["u_sonet_watch.u_reset_sync_power_core.stage1", "u_sonet_watch.u_reset_sync_power_sonet.stage1",
      "u_station.u_reset_sync_power.stage1"]
reason = "power-on is the four pins asserted together, synchronized into clk_core and clk_sonet for the clock-stop detector and into clk_ring for the station. Each domain decides alone, which the reset limit of the specification (section Resets) makes safe. All four are asserted together only for a power-on, for at least 300 ns, and while two are asserted a third is asserted no sooner than 10 ns after the fourth is released."

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_sync_core.stage1"]
reason = "asynchronous core reset pin into the counter units' reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_station.u_reset_sync_ring.stage1"]
reason = "asynchronous ring reset pin into the station's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_sonet_n"]
to = ["u_station.u_reset_sync_sonet.stage1"]
reason = "asynchronous SONET reset pin into its synchronizer on clk_ring, which sets the lanes' SONET reset flops"

[[crossing]]
scheme = "reset"
from = ["u_sonet_watch.sonet_stopped"]
reason = "a stopped clk_sonet clears the SONET enables of every clock mux asynchronously"

# Lane reset pins
# The lanes are hardened, so the reset synchronizers behind these pins are out of sight here. The
# lane's own crossing check proves rst_lane_n and rst_core_n into them.
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_lane*.rst_core_n"]
reason = "each lane takes rst_core_n into its own reset synchronizer on clk_core"

[[crossing]]
scheme = "other"
from = ["rst_lane_n", "u_station.lane_sonet_reset"]
to = ["u_lane*.rst_lane_n"]
reason = "a lane's rst_lane_n is the pin gated by the station's SONET reset flop, and the lane synchronizes it into its own clock. The flop stays set for at least 30 ring cycles, so the lane never sees a pulse shorter than its synchronizer needs"

# Held data, read only after a synchronized handshake.
[[crossing]]
scheme = "qualified"
from = ["u_counter_unit*.snapshot"]
to = ["u_station.chain_out_data"]
reason = "counter snapshot held until the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_station.transfer"]
to = ["u_counter_unit*.pending_bank", "u_counter_unit*.pending_index", "u_counter_unit*.read_pending",
      "u_counter_unit*.request_seen", "u_counter_unit*.snapshot_ready"]
reason = "counter address held from the request until the synchronized acknowledge"

# Glitch-free clock muxes
# Each branch's first falling-edge flop takes the OR of the select and the other branch's enable.
# The two change in turn during a switch, so the OR changes once. The select goes under gated_by.
[[crossing]]
scheme = "synchroniser"
from = ["u_station.clock_select", "u_clock_mux*.u_core_enable", "u_clock_mux*.u_sonet_enable"]
to = ["u_clock_mux*.u_core_first", "u_clock_mux*.u_sonet_first"]
gated_by = ["u_station.clock_select"]
reason = "select and the other branch's enable pass two falling-edge flops of each source clock, so that one branch is off before the other turns on"

# Scan shift bypasses every reset synchronizer.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_lane_n", "rst_ring_n", "rst_sonet_n"]
reason = "test_mode drives the synchronous resets straight from the pins"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
