source eco/common.tcl

# the flight's change against its budget, setup and the router
read_views
read_db $build/6_final.odb
set base [read_cells $build/base.cells]
set changes [report_changes eco $base]
set total [dict size $base]
set changed [expr {[llength [dict get $changes added]] + [llength [dict get $changes resized]]}]
set moved [llength [dict get $changes moved]]
set failures {}
if {100.0 * $changed / $total > $eco_change_percent} { lappend failures "$changed cells added or resized" }
if {100.0 * $moved / $total > $eco_move_percent} { lappend failures "$moved cells moved" }

foreach mode {func shift} {
    foreach corner [dict keys $eco_corners] {
        set file $reports/eco_timing.$mode.$corner.txt
        if {![file exists $file]} { lappend failures "no timing of $mode at $corner"; continue }
        set handle [open $file]
        set text [read $handle]
        close $handle
        if {![regexp -line {^\S+ \S+: (\d+) nets open} $text -> open] || $open} { lappend failures "nets open in $mode at $corner" }
        if {![regexp -line {^\S+ \S+: setup wns (\S+) ns, hold wns (\S+) ns} $text -> setup hold]} {
            lappend failures "no slack of $mode at $corner"
            continue
        }
        if {$setup eq "none" || $setup < 0} { lappend failures "setup $setup ns in $mode at $corner" }
        if {$hold eq "none" || $hold < 0} { lappend failures "hold $hold ns in $mode at $corner" }
        if {![regexp -line {^\S+ \S+: (\d+) slew or capacitance pins over} $text -> over] || $over} {
            lappend failures "slew or capacitance over in $mode at $corner"
        }
    }
}

set handle [open $reports/6_4_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
if {$violations} { lappend failures "$violations router violations" }

if {[llength $failures]} { flow_error "flight eco: [join $failures {, }]" }
puts "flight eco: within budget, setup and hold met in both modes at every corner, router clean"
