include = "signoff/ufd_tile.limits.toml"
design = "designs/ufd_tile.json"

[files]
synth = "build/tile/results/asap7/ufd_tile/base/1_2_yosys.v"
def = "build/tile/final.def"
gds = "build/tile/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ufd_tile.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ufd_tile.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# PORT BUDGETS
# Link outputs leave a flip-flop and reach the pin within 0.2 ns of the mean
# clock arrival, so the receiving tile keeps about 1.0 ns for its minimum.
[[timing.port]]
name = "link_*_out*"
modes = ["func", "shift"]
output_ns = [0.0, 1.05]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "link_*_in*"
modes = ["func", "shift"]
input_ns = [0.02, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "link_*_boundary"
modes = ["func", "shift"]
input_ns = [0.02, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "spine_*"
modes = ["func", "shift"]
input_ns = [0.02, 0.45]
output_ns = [0.0, 0.80]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan ports keep 40% of their chain's period in both modes: chains 0 to 2
# shift on clk and chain 3 on clk_ring.
[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "clk*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

# CROSSINGS
# The status of the tile crosses from clk to clk_ring by a request and
# acknowledge handshake, each control bit through a two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request*", "u_ring.acknowledge*"]
reason = "handshake toggles, each held until the other side answers through both resets: the request follows the synchronized acknowledge with no reset, and a ring reset only holds the acknowledge at 0, which the core side answers with one more toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring.snapshot*"]
reason = "the snapshot is loaded only in the edge that toggles the request, when the synchronized acknowledge equals the request, also in a core reset, which touches neither; the ring side takes it out of ring reset only while its synchronized request differs from its acknowledge, and its reset only holds the acknowledge at 0"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# VIEWS
# The committed pin order is made from the handed-over LEF by make tile-views.
[[rebuilt]]
committed = "doc/tile_pin_order.txt"
built = "build/tile/views/tile_pin_order.txt"

# FAULTS
# The probes run as an own check, since the sign-off bench does not reach the tile ports.
[[fault]]
patch = "tests/faults/link_stage.patch"
command = "make check-probes"
says = "took ID"
