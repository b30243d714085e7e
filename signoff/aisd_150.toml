# 150 MHz grade, base revision: the flow's routed database of the grade, timed with its constraints.
include = ["signoff/aisd_150.limits.toml", "signoff/aisd.common.toml"]
design = "design_150.json"

[vars]
build = "build/aisd_150"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/aisd_150.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aisd_150.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the back end; the RTL drives scan_out low and reads no scan_in"

# Workload power of the 150 MHz grade: the 134.4 MHz grade's 60.0 mW at the same energy per cycle.
[[goal]]
figure = "power_mw"
max = 67.0
