# Base revision (engineering model): the flow's routed database, timed with the base constraints.
include = ["signoff/aisd.limits.toml", "signoff/aisd.common.toml"]
design = "design.json"

[vars]
build = "build/aisd"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/aisd.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aisd.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the back end; the RTL drives scan_out low and reads no scan_in"

# Workload power of release 1.1, in sign-off's own figure.
[[goal]]
figure = "power_mw"
max = 60.0
