source $::env(FLOW_DIR)/common.tcl
load_stage 3_pdn
read_constraints
set_parasitics
set_cell_limits

set options [list -density $place_density]
if {$timing_driven} { lappend options -timing_driven }
global_placement {*}$options
global_connect

estimate_parasitics -placement
report_timing_summary 4_gpl
source $::env(FLOW_DIR)/scan_stitch.tcl
save_stage 4_gpl
