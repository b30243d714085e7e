# Two-engine derivative, flight revision: a timing ECO on the derivative base's routed database,
# with hold uncertainty 0.06 ns and a max transition of 0.8 ns, which its own constraints carry
# (the limits below are the base's).
include = ["signoff/aisd_2e.limits.toml", "signoff/aisd.common.toml"]
design = "design_2e.json"

[vars]
base = "build/aisd_2e"
build = "build/aisd_2e_flight"

# The base's final netlist is the reference, so that equiv proves the ECO equal to it.
[files]
synth = "$base/6_final.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/aisd_2e_flight.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aisd_2e_flight.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan chains are stitched in the base's back end, so the reference netlist has them and equiv compares them too; the RTL drives scan_out low and reads no scan_in"

[frozen]
start = "$base/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the flight revision changes timing only: cells are sized, and hold and slew buffers added, on the base's logic, ports, pins, outline and clock tree"

# The flight budget: at most 4% of the derivative base's 32,379 cells (first routed build of the
# derivative, macros left out) added or resized, and at most 2% moved.
[[goal]]
figure = "cells_added"
max = 1295

[[goal]]
figure = "cells_resized"
max = 1295

[[goal]]
figure = "cells_moved"
max = 647

[[goal]]
figure = "cells_changed"
value = "cells_added + cells_resized"
max = 1295

# Workload power of the derivative, as for its base.
[[goal]]
figure = "power_mw"
max = 47.0
