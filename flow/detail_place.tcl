source $::env(FLOW_DIR)/common.tcl
load_stage 4_gpl
read_constraints
set_parasitics
set_cell_limits
source $::env(FLOW_DIR)/ties.tcl
estimate_parasitics -placement

with_test_ports_free {
    buffer_ports -inputs -outputs
    repair_design
}
repair_test_enables $test_enable_slew
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_timing_summary 5_repaired

if {$repair_timing_at_place} {
    repair_timing -setup -setup_margin $setup_margin
    detailed_placement
    estimate_parasitics -placement
}
optimize_mirroring
global_connect

# checks
check_placement -verbose
check_constraints
check_supply_pins
foreach net {VDD VSS} { check_power_grid -net $net }

report_area place
report_timing_summary 5_dpl
report_worst_paths 5_dpl 3
report_design_area
save_stage 5_dpl
