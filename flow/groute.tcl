source $::env(FLOW_DIR)/common.tcl
load_stage 6_2_repair
set ::clock_tree_built 1
read_constraints
set_parasitics
set_cell_limits
source $::env(FLOW_DIR)/diodes.tcl

# diodes beside the macros' pins (see diodes.tcl), legalized before the first route
macro_diodes
detailed_placement
global_connect

# The clock layer range binds only the tree's upper nets, those that drive buffers and gates.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $reports/6_3_congestion.rpt -verbose

# Antennas come first, so that the repair below sees the diodes' load. Parasitics estimated
# before this repair stop repair_design afterwards (EST-0104), so none are.
repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
estimate_parasitics -global_routing
report_timing_summary 6_3_routed

# Repair what the routes broke. Legalizing and rerouting the repaired nets can take back a few
# picoseconds of hold, so a second round may follow.
set round 0
while {$round == 0 || ($round < 2 && ([worst_slack max slow] < 0 || [worst_slack min slow] < 0 || [worst_slack min fast] < 0))} {
    incr round
    with_test_ports_free { repair_design -slew_margin $route_slew_margin }
    repair_timing -setup -setup_margin 0.0
    with_test_ports_free { repair_design -slew_margin $route_slew_margin }
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
    in_shift_mode { repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent }
    global_route -start_incremental
    macro_diodes
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/6_3_congestion_repair.rpt
    estimate_parasitics -global_routing
    report_timing_summary 6_3_repaired_$round
}

# antennas on the nets that the repair rerouted
repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose
global_connect
check_antennas -report_file $reports/6_3_antennas.txt
set missing [macro_pins_without_diode]
if {[llength $missing]} { flow_error "[llength $missing] macro pins without a diode: [lrange $missing 0 4]" }

estimate_parasitics -global_routing
report_timing_summary 6_3_grt
report_tns -max -digits 3
report_tns -min -digits 3
report_worst_paths 6_3_grt 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_area groute
save_stage 6_3_grt
