include = ["signoff/ufd_top.limits.toml", "signoff/ufd_top_bumps.toml"]
design = "designs/ufd_top.json"
patience = 3

[files]
synth = "build/top/results/asap7/ufd_top/base/1_2_yosys.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ufd_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ufd_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# PORTS THE LIMITS LEAVE OPEN
[[timing.port]]
name = "clk*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

# Scan ports keep a budget in functional mode too, so that no exception is
# needed there.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 5

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "ufd_tile"
lef = "build/tile/views/ufd_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/views/ufd_tile_ss.lib", typical = "build/tile/views/ufd_tile_tt.lib", fast = "build/tile/views/ufd_tile_ff.lib" }

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["syn*_data[28]", "syn*_data[29]", "syn*_data[30]", "syn*_data[31]"]
reason = "bits 31 to 28 of a stream word are ignored by the interface"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.meta", "u_core_reset_sync.stable"]
reason = "asserted asynchronously and released through the core's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset_sync.meta", "u_ring_reset_sync.stable"]
reason = "asserted asynchronously and released through the ring's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_request", "u_ring.config_ack", "u_ring.status_request", "u_ring.status_ack", "u_ring.core_ready"]
reason = "each held until the other side answers, through both resets: the configuration request and acknowledge are four-phase levels, which a ring reset only lowers and a core reset does not touch, the acknowledge copying the synchronized request also then; the status request follows the synchronized acknowledge with no reset, and a ring reset holds the status acknowledge at 0, which the core answers with one more toggle; core_ready falls in a core reset and rises only with a taken transfer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.transfer"]
reason = "the ring loads the transfer register only in an edge before which its request and the synchronized acknowledge are both low, so two clk_ring edges or more after the request last rose, and raises the request in that edge unless the ring reset holds it low; a request stays high for a clk_ring cycle or more, and the core takes the register only in the first cycle in which its synchronized request is high, out of core reset, a few clk cycles after the rise"

[[crossing]]
scheme = "qualified"
from = ["u_ring.snapshot"]
reason = "the core loads the snapshot only in the edge that toggles its request, when the synchronized acknowledge equals the request, also in a core reset, which touches neither; the ring takes it only while its synchronized request differs from its acknowledge, and its reset only holds the acknowledge at 0, so the core loads the next snapshot only after the ring has taken or given up the last one"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# FAULTS
# The probes run as an own check, since the sign-off bench does not reach the tile ports.
[[fault]]
patch = "tests/faults/detector_stage.patch"
command = "make check-probes"
says = "as detector bits"
