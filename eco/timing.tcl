source eco/common.tcl

# Each mode and each corner in a session of its own, on the final extraction, as sign-off times
# them: the port budgets refer to the register nearest the mean clock arrival, which depends on
# the corners loaded and on the parasitics read before the constraints.
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
if {![dict exists $eco_corners $corner]} { flow_error "no flight corner $corner" }
set corners [dict filter $eco_corners key $corner]
set corner_cap_scale [dict filter $eco_cap_scale key $corner]
read_views
read_db $build/6_final.odb
set ::clock_tree_built 1
set_parasitics
set scale [dict get $corner_cap_scale $corner]
if {![file exists $build/6_final.$corner.spef]} {
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $build/6_final.spef > $build/6_final.$corner.spef
}
read_spef -corner $corner $build/6_final.$corner.spef
read_constraints

set handle [open $reports/eco_timing.$mode.$corner.txt w]
set open_nets [partial_nets]
puts $handle "$mode $corner: [llength $open_nets] nets open on the extraction"
set setup [worst_slack max $corner]
set hold [worst_slack min $corner]
set failing 0
foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    incr failing
}
set text [format "%s %s: setup wns %s ns, hold wns %s ns, %d hold endpoints failing" $mode $corner $setup $hold $failing]
puts $text
puts $handle $text
sta::redirect_string_begin
with_test_ports_free { report_check_types -max_slew -max_capacitance -violators }
set electrical [sta::redirect_string_end]
set over [regexp -all -line {\(VIOLATED\)} $electrical]
puts $handle "$mode $corner: $over slew or capacitance pins over"
puts "$mode $corner: $over slew or capacitance pins over"
close $handle
