source [file join [file dirname [info script]] settings.tcl]

# synthesis
set clock_period_ps 6667

# floorplan
# The die is that of the 134.4 MHz grade, so that the chip can take either grade in the same place.
set die_size {2137.44 1425.06}
