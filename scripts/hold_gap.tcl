source $::env(FLOW_DIR)/common.tcl

# slack of every endpoint at one corner, timed as the flow times its final stage, or for the
# flight as eco/timing.tcl does, with three corners
if {[info exists eco_corners]} {
    set corners $eco_corners
    set corner_cap_scale $eco_cap_scale
}
set side [expr {[info exists ::env(GAP_SIDE)] ? $::env(GAP_SIDE) : "min"}]
set corner [expr {[info exists ::env(GAP_CORNER)] ? $::env(GAP_CORNER) : "fast"}]
if {$side ni {min max} || ![dict exists $corners $corner]} { flow_error "no side $side or corner $corner" }
read_views
read_db $build/6_final.odb
set ::clock_tree_built 1
read_constraints
set_parasitics
dict for {spef_corner scale} $corner_cap_scale {
    if {![file exists $build/6_final.$spef_corner.spef]} { flow_error "no $build/6_final.$spef_corner.spef" }
    read_spef -corner $spef_corner $build/6_final.$spef_corner.spef
}
set flow {}
foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
    set slack [get_property $path slack]
    if {![dict exists $flow $endpoint] || $slack < [dict get $flow $endpoint]} { dict set flow $endpoint $slack }
}
if {![dict size $flow]} { flow_error "no $side endpoints in the flow's timing" }

# sign-off's slack of the same endpoints, one row an endpoint; its worst row must match
set file $::env(HOLD_GAP_SIGNOFF)
if {![file exists $file]} { flow_error "no sign-off timing table $file" }
set handle [open $file]
set signoff {}
set worst ""
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[lrange $fields 0 1] eq [list worst $side]} { set worst [lindex $fields 2] }
    if {[lrange $fields 0 1] ne [list slack $side]} continue
    lassign $fields - - check - slack endpoint
    if {[llength $fields] != 7 || ![string is double -strict $slack] || $endpoint eq ""} { flow_error "not parsed: $line" }
    # an endpoint that two clocks reach has a row for each, and its worst counts as the flow's does
    if {[dict exists $signoff $endpoint] && [dict get $signoff $endpoint] <= $slack} continue
    dict set signoff $endpoint $slack
}
close $handle
if {![dict size $signoff]} { flow_error "no $side rows in $file" }
if {$worst eq "" || abs($worst - [tcl::mathfunc::min {*}[dict values $signoff]]) > 1e-6} {
    flow_error "the worst $side slack of $file ($worst) is not among its rows"
}

# gap = flow slack - sign-off slack, positive where the flow is the more optimistic; near the bar
# means hold slack under 0.1 ns, or setup slack within 0.2 ns of sign-off's worst
set near_bar [expr {$side eq "min" ? 0.1 : [tcl::mathfunc::min {*}[dict values $signoff]] + 0.2}]
set gaps {}
set near {}
set unmatched {}
dict for {endpoint slack} $flow {
    if {![dict exists $signoff $endpoint]} { lappend unmatched $endpoint; continue }
    set gap [expr {$slack - [dict get $signoff $endpoint]}]
    lappend gaps $gap
    if {[dict get $signoff $endpoint] < $near_bar} { lappend near $gap }
}
set missing [expr {[dict size $signoff] - [llength $gaps]}]
if {[llength $unmatched] || $missing} {
    flow_error "[llength $unmatched] flow endpoints not in sign-off ([lrange $unmatched 0 4]), $missing sign-off endpoints not in the flow"
}

proc percentile {sorted fraction} {
    return [lindex $sorted [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]]
}

puts [format "%-28s %9s %9s %9s %9s %9s %9s" endpoints count least median 95% 99% worst]
foreach {label values} [list "all" $gaps [format "sign-off slack < %.3f ns" $near_bar] $near] {
    if {![llength $values]} { flow_error "no endpoints in $label" }
    set sorted [lsort -real $values]
    puts [format "%-28s %9d %9.4f %9.4f %9.4f %9.4f %9.4f" $label [llength $sorted] [lindex $sorted 0] \
        [percentile $sorted 0.5] [percentile $sorted 0.95] [percentile $sorted 0.99] [lindex $sorted end]]
}

# worst slack on each side, and the endpoints of the largest gaps
set flow_worst [tcl::mathfunc::min {*}[dict values $flow]]
set signoff_worst [tcl::mathfunc::min {*}[dict values $signoff]]
puts [format "worst %s slack at %s: flow %.4f ns, sign-off %.4f ns, gap %.4f ns" $side $corner $flow_worst $signoff_worst \
    [expr {$flow_worst - $signoff_worst}]]
set ranked [lsort -real -index 1 [lmap {endpoint slack} $flow {list $endpoint [expr {$slack - [dict get $signoff $endpoint]}]}]]
foreach row [concat [lrange $ranked 0 4] [lrange $ranked end-4 end]] {
    lassign $row endpoint gap
    puts [format "gap %+.4f ns at %s (sign-off %.4f ns)" $gap $endpoint [dict get $signoff $endpoint]]
}
