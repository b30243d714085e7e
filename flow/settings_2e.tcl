source [file join [file dirname [info script]] settings.tcl]

# macros
# Two slices in a core about 1,740 um wide leave no room for the three-macro north row of the
# three-engine block, so each row holds at most three macros around the demod column.
set north_row {frame demod_a}
set south_row {sample demod_b ext}
