source eco/common.tcl

# each mode in a session of its own, every corner, on the final extraction
set corners $eco_corners
set corner_cap_scale $eco_cap_scale
read_views
read_db $build/6_final.odb
set ::clock_tree_built 1
read_constraints
set_parasitics
dict for {corner scale} $corner_cap_scale {
    if {![file exists $build/6_final.$corner.spef]} {
        exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $build/6_final.spef > $build/6_final.$corner.spef
    }
    read_spef -corner $corner $build/6_final.$corner.spef
}

set mode $::env(ECO_MODE)
set handle [open $reports/eco_timing.$mode.txt w]
set open_nets [partial_nets]
puts $handle "$mode: [llength $open_nets] nets open on the extraction"
foreach corner [dict keys $corners] {
    set setup [worst_slack max $corner]
    set hold [worst_slack min $corner]
    set failing 0
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
        incr failing
    }
    set text [format "%s %s: setup wns %s ns, hold wns %s ns, %d hold endpoints failing" $mode $corner $setup $hold $failing]
    puts $text
    puts $handle $text
}
sta::redirect_string_begin
with_test_ports_free { report_check_types -max_slew -max_capacitance -violators }
set electrical [sta::redirect_string_end]
set over [regexp -all -line {\(VIOLATED\)} $electrical]
puts $handle "$mode: $over slew or capacitance pins over at any corner"
puts "$mode: $over slew or capacitance pins over at any corner"
close $handle
