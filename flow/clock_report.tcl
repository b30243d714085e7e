source $::env(FLOW_DIR)/common.tcl

set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "6_final"}]
if {[info exists ::env(INSERTION_LIMIT)]} { set clock_insertion_limit $::env(INSERTION_LIMIT) }
if {[info exists ::env(SKEW_LIMIT)]} { set clock_skew_limit $::env(SKEW_LIMIT) }
if {[info exists ::env(MACRO_LEAD)]} { set macro_clock_lead $::env(MACRO_LEAD) }
if {![file exists $build/$stage.odb]} { flow_error "no database $build/$stage.odb" }
load_stage $stage
set ::clock_tree_built 1
read_constraints
set_parasitics

# extracted wires once routed, placement estimates before
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    read_extracted $stage
    set parasitics "extracted, capacitance scaled per corner"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "global route estimate"
} else {
    set_wire_rc -clock -layer $clock_estimate_layer
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# With both corners loaded, the latest arrival at a pin is the slow corner's and the earliest the
# fast corner's, each with its derate.
proc arrival {pin corner} {
    set value [get_property $pin [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]]
    if {![string is double -strict $value]} { return "" }
    return $value
}

proc spread {values} {
    if {![llength $values]} { return {0 0 0 0} }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
    return [list $low $high $mean [llength $values]]
}

set handle [open $reports/$stage.clock.txt w]
proc say {text} {
    global handle
    puts $text
    puts $handle $text
}

say "clock tree of $stage, $parasitics"
set failures {}
foreach clock {clk pclk} {
    foreach corner {slow fast} {
        set registers {}
        set macros {}
        set gates {}
        set domains {}
        set slews {}
        foreach pin [get_pins -hierarchical {*/CLK */A_CLK}] {
            set clocks [get_property $pin clocks]
            if {[lsearch -exact [get_name $clocks] $clock] < 0} continue
            set value [arrival $pin $corner]
            if {$value eq ""} continue
            set inst [get_cells -of_objects $pin]
            set cell [get_property $inst ref_name]
            if {[string match RM_IHPSG13_* $cell]} {
                lappend macros $value
            } elseif {$cell eq $clock_gate_cell} {
                lappend gates $value
            } else {
                lappend registers $value
                if {$corner eq "slow"} { lappend slews [get_property $pin slew_max] }
                set net [get_full_name [get_nets -of_objects $pin]]
                if {[regexp {^clk_(.+)_l\d+_\d+$} $net -> domain]} { dict lappend domains $domain $value }
            }
        }
        lassign [spread $registers] low high mean count
        lassign [spread $macros] macro_low macro_high macro_mean macro_count
        set insertion [tcl::mathfunc::max $high $macro_high {*}$gates]
        set skew [expr {$high - $low}]
        say [format "%-4s %-4s insertion %.3f ns, registers %d from %.3f to %.3f (mean %.3f), skew %.3f ns" \
            $clock $corner $insertion $count $low $high $mean $skew]
        if {[llength $slews]} {
            say [format "%-4s %-4s largest register clock slew %.3f ns" $clock $corner [tcl::mathfunc::max {*}$slews]]
        }
        if {$macro_count} {
            say [format "%-4s %-4s macros %d from %.3f to %.3f, leading the register mean by %.3f to %.3f ns" \
                $clock $corner $macro_count $macro_low $macro_high [expr {$mean - $macro_high}] [expr {$mean - $macro_low}]]
            lassign $macro_clock_lead lead_low lead_high
            if {$corner eq "slow" && ($mean - $macro_high < $lead_low || $mean - $macro_low > $lead_high)} {
                lappend failures [format "%s macro lead %.3f to %.3f ns outside %.2f to %.2f" \
                    $clock [expr {$mean - $macro_high}] [expr {$mean - $macro_low}] $lead_low $lead_high]
            }
        }
        dict for {domain values} $domains {
            lassign [spread $values] domain_low domain_high domain_mean domain_count
            puts $handle [format "     %-4s %-10s %4d registers from %.3f to %.3f (mean %.3f)" \
                $corner $domain $domain_count $domain_low $domain_high $domain_mean]
        }
        if {$corner ne "slow"} continue
        if {$insertion > $clock_insertion_limit} {
            lappend failures [format "%s insertion %.3f ns over %.3f" $clock $insertion $clock_insertion_limit]
        }
        if {$skew > $clock_skew_limit} {
            lappend failures [format "%s register skew %.3f ns over %.3f" $clock $skew $clock_skew_limit]
        }
    }
}
close $handle

if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $failure" }
    exit 1
}
puts [format "pass: insertion within %.2f ns, register skew within %.2f ns and macro lead within %.2f to %.2f ns at the slow corner" \
    $clock_insertion_limit $clock_skew_limit {*}$macro_clock_lead]
