source eco/common.tcl

# the base, its cell and net lists, without fill
read_views
read_db $::env(BASE)/6_final.odb
write_cells $build/base.cells
write_nets $build/base.nets
remove_fillers
save_stage 0_start
set base [read_cells $build/base.cells]

# The port budgets refer to the register nearest the mean clock arrival, which the constraints pick
# from the parasitics that the session holds, so the extraction is read first, as sign-off does.
set ::clock_tree_built 1
set_parasitics
set_cell_limits
read_eco_parasitics
read_constraints
count_violations 0_start
with_test_ports_free { report_check_types -max_slew -max_capacitance -violators > $reports/0_start.electrical.txt }

# slew and load to the flight limits, on the extraction and then on the estimate
repair_extracted_slews flight_slew
count_violations 1_slew_extracted
with_clock_pin_cells_sized_back { with_test_ports_free { repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin } }
legalize_changed $base
read_eco_parasitics
count_violations 1_slew
report_changes 1_slew $base
save_stage 1_slew
