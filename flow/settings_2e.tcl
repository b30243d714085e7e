source [file join [file dirname [info script]] settings.tcl]

# macros
# Two slices in a core about 1,740 um wide leave no room for the three-macro north row of the
# three-engine block, so each row holds at most three macros around the demod column. Of the two
# arrangements placed, this one had the shorter wires and the better setup at global route.
set north_row {sample demod_a}
set south_row {frame demod_b ext}
