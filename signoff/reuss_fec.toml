# Reuss-FEC, flat block: implementation side of the sign-off configuration
include = "signoff/reuss_fec.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/reuss_fec/results/asap7/reuss_fec/base/1_2_yosys.v"
odb = "build/reuss_fec/results/asap7/reuss_fec/base/6_final.odb"
gds = "build/reuss_fec/results/asap7/reuss_fec/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# LLR buffer macro; the kit ships an empty stub, so the model is our own
[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "ring_scan_in", "ring_scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset_sync.stage1"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and feeds only the two-flop reset synchronizer of clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1"]
modes = ["func"]
reason = "ring_rst_n is asynchronous at the pin and feeds only the two-flop reset synchronizer of ring_clk"

# Handshake synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_threshold_crossing.request", "u_snapshot_crossing.request"]
to = ["u_threshold_crossing.u_request_sync.stage1", "u_snapshot_crossing.u_request_sync.stage1"]
reason = "Four-phase requests from ring_clk, each taken into clk by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_threshold_crossing.acknowledge", "u_snapshot_crossing.acknowledge"]
to = ["u_threshold_crossing.u_acknowledge_sync.stage1", "u_snapshot_crossing.u_acknowledge_sync.stage1"]
reason = "Four-phase acknowledges from clk, each taken into ring_clk by a two-flop synchronizer"

# Held data
[[crossing]]
scheme = "qualified"
from = ["u_ring_registers.threshold_send"]
to = ["threshold"]
reason = "THRESHOLD is held in the send register while its request is up, and the clk copy loads only on the strobe from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_counters.u_snapshot.g_group[*].stored"]
to = ["u_ring_registers.u_counter_copy.g_group[*].stored"]
reason = "The snapshot registers have no reset and load only at the strobe, at the edge that raises the acknowledge. The counter copies load only at the ring side's check edge, two ring_clk cycles after the request dropped and only if the synchronized acknowledge is still up. A strobe after a clk reset comes at most three clk cycles after the request drops, so the snapshot registers have stood still for at least seven clk cycles when they are copied"

[power]
mode = "func"
workload = "test=workload"

[[coverage.exclude]]
module = "fec_pkg"
reason = "the package's functions only build constant tables and segment bounds at elaboration, so no simulation cycle runs them"

# Power on the workload at TT: 10% under release 1.1's 99.88 mW, the
# locked SRAM power included
[[goal]]
figure = "power_mw"
max = 89.9
