# setup slack of every endpoint at one corner, sorted into classes, timed as sign-off times a
# routed block: one corner, the given Liberty files and parasitics, propagated clocks
foreach name {CLASS_ODB CLASS_SPEF CLASS_SDC CLASS_LIBERTY CLASS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { puts "ERROR: $name is not set"; exit 1 }
}
foreach file [concat $::env(CLASS_ODB) $::env(CLASS_SPEF) $::env(CLASS_SDC) $::env(CLASS_LIBERTY)] {
    if {![file exists $file]} { puts "ERROR: no $file"; exit 1 }
}
set threads [expr {[info exists ::env(CLASS_THREADS)] ? $::env(CLASS_THREADS) : 2}]
set_thread_count $threads
suppress_message STA 1212

foreach lib $::env(CLASS_LIBERTY) { read_liberty $lib }
read_db $::env(CLASS_ODB)

# a flat layout may carry a slash inside a name, and its parasitics then use another divider
set divider [lindex [exec grep -m1 DIVIDER $::env(CLASS_SPEF)] 1]
sta::set_path_divider $divider
sta::redirect_string_begin
read_spef $::env(CLASS_SPEF)
set spef_messages [sta::redirect_string_end]
sta::set_path_divider /
if {[regexp {Warning|Error} $spef_messages]} {
    puts $spef_messages
    puts "ERROR: the parasitics did not read cleanly"
    exit 1
}

set ::clock_tree_built 1
source $::env(CLASS_SDC)
foreach clock [all_clocks] { set_propagated_clock $clock }
sta::set_analysis_type_cmd on_chip_variation

# an unannotated driver would time as an ideal wire
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts $annotation
    puts "ERROR: no annotation count"
    exit 1
}

# class of one path
proc port_class {name} {
    switch -glob -- $name {
        smp_ready { return "smp_ready out" }
        smp_* { return "smp_* in" }
        msg_tready { return "msg_tready in" }
        msg_* { return "message outputs" }
        apb_* - pclk - presetn { return "APB" }
        default { return "test and reset ports" }
    }
}

proc bus_of {name} {
    regsub {(\[\d+\])?_reg(\[\d+\])?/[A-Z_]+$} $name {} name
    regsub {\[\d+\]$} $name {} name
    return $name
}

proc path_class {start end start_cell end_cell} {
    if {[llength [get_ports -quiet $start]]} { return [port_class $start] }
    if {[llength [get_ports -quiet $end]]} { return [port_class $end] }
    if {[string match RM_IHPSG13_* $start_cell]} { return "SRAM reads" }
    if {[string match RM_IHPSG13_* $end_cell]} { return "SRAM writes" }
    if {[string match */GATE $end]} { return "clock gate enables" }
    set start_bus [bus_of $start]
    set end_bus [bus_of $end]
    if {[regexp {/u_(demod|frame)[^/]*/(metric|staging)$} $end_bus] && $start_bus eq $end_bus} {
        return "recursion"
    }
    if {[regexp {/u_demod[^/]*/(sum|best|extrinsic)_} $end_bus] || [regexp {/u_frame[^/]*/(soft|out)_} $end_bus]} {
        return "soft output"
    }
    return "rest"
}

proc cell_of {pin} {
    if {[llength [get_ports -quiet $pin]]} { return "" }
    return [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
}

set classes {"recursion" "soft output" "SRAM reads" "SRAM writes" "clock gate enables" "smp_* in" "smp_ready out"
    "msg_tready in" "message outputs" "APB" "test and reset ports" "rest"}
foreach class $classes {
    dict set count $class 0
    dict set failing $class 0
    dict set tns $class 0.0
    dict set worst $class ""
}
set rows {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} continue
    set start [string map {\\ {}} [get_full_name [get_property $path startpoint]]]
    set end [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
    set class [path_class $start $end [cell_of $start] [cell_of $end]]
    dict incr count $class
    if {$slack < 0} {
        dict incr failing $class
        dict set tns $class [expr {[dict get $tns $class] + $slack}]
    }
    if {[dict get $worst $class] eq ""} { dict set worst $class [list $slack $start $end] }
    lappend rows [list $class $slack $start $end]
}
if {![llength $rows]} { puts "ERROR: no setup paths"; exit 1 }

set handle [open $::env(CLASS_OUT) w]
puts $handle [format "%-22s %9s %9s %10s %9s  %s" class endpoints failing "tns (ns)" "worst" "worst path"]
foreach class $classes {
    lassign [dict get $worst $class] slack start end
    if {$slack eq ""} {
        puts $handle [format "%-22s %9d %9s %10s %9s" $class 0 - - -]
        continue
    }
    puts $handle [format "%-22s %9d %9d %10.3f %9.3f  %s -> %s" $class [dict get $count $class] \
        [dict get $failing $class] [dict get $tns $class] $slack $start $end]
}
puts $handle "unannotated drivers: $unannotated"
close $handle
puts [exec cat $::env(CLASS_OUT)]

# the worst path of each class in full
set report [file rootname $::env(CLASS_OUT)].paths.txt
file delete $report
foreach class $classes {
    lassign [dict get $worst $class] slack start end
    if {$slack eq ""} continue
    set from [expr {[llength [get_ports -quiet $start]] ? [get_ports $start] : [get_pins $start]}]
    set to [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
    sta::redirect_file_append_begin $report
    puts "class: $class"
    report_checks -path_delay max -from $from -to $to -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 3
    sta::redirect_file_end
}

# every endpoint, for comparisons
set table [file rootname $::env(CLASS_OUT)].endpoints.tsv
set handle [open $table w]
foreach row $rows { puts $handle [join $row \t] }
close $handle
