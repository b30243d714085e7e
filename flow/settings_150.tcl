source [file join [file dirname [info script]] settings.tcl]

# synthesis
set clock_period_ps 6667

# floorplan
# The die is that of the 134.4 MHz grade, so that the chip can take either grade in the same place.
set die_size {2137.44 1425.06}

# timing repair
# Sizing down saved under 0.1 mW at 134.4 MHz and took 0.08 ns from the worst path at 150 MHz
# (placement estimate), so the grade leaves it out.
set recover_power_percent 0

# route repair
# A fourth round: in the third round of rel10 the engine 1 sample macro led by 0.620 ns. Its lead
# had read 0.559 ns in the second round, under half a stage over the middle, and the stages that
# the same round put in front of early register subtrees came out later once extracted.
set route_repair_rounds 4
