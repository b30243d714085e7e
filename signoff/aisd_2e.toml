# Two-engine derivative at 134.4 MHz, base revision: the flow's routed database of the derivative,
# timed with the 134.4 MHz grade's constraints.
include = ["signoff/aisd_2e.limits.toml", "signoff/aisd.common.toml"]
design = "design_2e.json"

[vars]
build = "build/aisd_2e"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/aisd_2e.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aisd_2e.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the back end; the RTL drives scan_out low and reads no scan_in"

# Workload power of the derivative: two engines at the busiest engine's power in release 1.1, the
# shared units, and the clock tree scaled by its sinks (specification, section Power).
[[goal]]
figure = "power_mw"
max = 47.0
