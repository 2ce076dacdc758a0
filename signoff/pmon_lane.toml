include = "signoff/pmon_lane.limits.toml"
design = "designs/pmon_lane.json"

[vars]
build = "build"

[files]
synth = "$build/pmon_lane/results/asap7/pmon_lane/base/1_2_yosys.v"
odb = "$build/pmon_lane/results/asap7/pmon_lane/base/6_final.odb"
gds = "$build/pmon_lane/results/asap7/pmon_lane/base/6_final.gds"

# MODES
[[mode]]
name = "fab"
sdc = ["constraints/pmon_lane/fab.sdc"]

[[mode]]
name = "sonet"
sdc = ["constraints/pmon_lane/sonet.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pmon_lane/shift.sdc"]

# LANE PORT BUDGETS
# The top's budgets plus its edge buffer and wire (45 ps in, 70 ps out at the slow corner).
[[timing.port]]
name = "in_*"
modes = ["fab"]
input_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "in_*"
modes = ["sonet"]
input_ns = [0.0, 1.50]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 4.05]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "out_*"
modes = ["fab"]
output_ns = [0.0, 0.57]
load_ff = 3

[[timing.port]]
name = "out_*"
modes = ["sonet"]
output_ns = [0.0, 1.68]
load_ff = 3

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 4.07]
load_ff = 3

# Records are registered on both sides. The top keeps 0.6 ns for the wire up to its counter unit.
[[timing.port]]
name = "rec_*"
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "lane_id*"
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"

# Chain ports are timed on the clock of their chain in every mode, at least as tightly as the data
# ports of that clock.
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.57]
load_ff = 5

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

# CROSSINGS
# Handshake and pointer bits into two-flop synchronizers. The top bit of the record FIFO's read
# pointer is the same in binary and Gray code, and synthesis keeps one register for both.
[[crossing]]
scheme = "synchroniser"
from = ["u_config.acknowledge", "u_config.enable", "u_record_fifo.read_binary[3]", "u_record_fifo.read_gray",
        "u_record_fifo.write_gray", "u_snapshot.acknowledge", "u_station.config_request", "u_station.snapshot_request"]
reason = "configuration copy, snapshot and record FIFO handshakes and Gray pointers, each through pmon_sync"

[[crossing]]
scheme = "reset"
from = ["rst_lane_n"]
to = ["u_reset_sync_lane.stage1"]
reason = "asynchronous lane reset pin into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_sync_core.stage1"]
reason = "asynchronous core reset pin into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["lane_reset_local", "u_record_fifo.read_reset", "u_record_fifo.write_reset", "u_reset_sync_core.stage2"]
reason = "each side of the record FIFO sees the other side's reset through a synchronizer before it leaves reset"

[[crossing]]
scheme = "qualified"
from = ["u_record_fifo.entries"]
to = ["u_record_fifo.read_data"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_station.config_transfer"]
to = ["u_config.bin_edges", "u_config.giant_max"]
reason = "transfer register held from request to acknowledge of the four-phase configuration handshake"

[[crossing]]
scheme = "qualified"
from = ["u_station.snapshot_select"]
to = ["u_snapshot.runt_select"]
reason = "snapshot select held while the synchronized snapshot request is high"

[[crossing]]
scheme = "qualified"
from = ["u_snapshot.value"]
to = ["u_station.snap_data"]
reason = "snapshot value held while the synchronized snapshot acknowledge is high"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
