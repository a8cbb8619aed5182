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

[power]
mode = "func"
workload = "test=workload"

[[coverage.exclude]]
module = "fec_pkg"
reason = "the package's functions only build constant tables and segment bounds at elaboration, so no simulation cycle runs them"
