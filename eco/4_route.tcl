source eco/common.tcl
load_stage $::env(ECO_FROM)
set stage $::env(ECO_STAGE)
set ::clock_tree_built 1
read_constraints
set_parasitics
set_cell_limits
set base [read_cells $build/base.cells]
set routed [read_cells $build/$::env(ECO_ROUTED).cells]
set routed_nets [read_nets $build/$::env(ECO_ROUTED).nets]
set block [ord::get_db_block]
source $::env(FLOW_DIR)/diodes.tcl

# the edits' new cells at the macros' pins get their diodes (flow/diodes.tcl)
if {[macro_diodes 0]} {
    legalize_changed $base
    global_connect
}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Signal nets whose pins changed since the last routing, and every signal net of a cell that is
# new, resized or moved since then. Clock nets keep the base's wires, so a clock net whose pins
# changed stops the step.
set changes [cell_changes $routed]
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    if {[dict exists $routed_nets $name] && [dict get $routed_nets $name] eq [net_signature $net]} continue
    if {[$net getSigType] eq "CLOCK"} { flow_error "clock net $name changed its pins" }
    dict set touched $name $net
}
set changed_cells [lsort -unique [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]]]
foreach name $changed_cells {
    foreach term [[$block findInst $name] getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
    }
}
puts "route: [llength $changed_cells] changed cells, [dict size $touched] nets to route again"
set handle [open $reports/$stage.touched.txt w]
puts $handle [join [dict keys $touched] \n]
close $handle
if {![dict size $touched]} {
    report_changes $stage $base
    write_cells $build/$stage.cells
    write_nets $build/$stage.nets
    save_stage $stage
    exit
}

# The incremental global router knows only nets that change in its own session, and the edits
# were made in earlier ones, so the old wires of the touched nets are removed and guides are made
# again for every net. The detailed router keeps the wires that are still there.
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -congestion_report_file $reports/${stage}_congestion.rpt

# Detailed route and antennas, as the base's routing does them. The clock nets are held on FIXED
# copies of their wires, because the router otherwise reroutes clock wires next to its violations.
set options [list -output_drc $reports/6_4_route_drc.rpt -drc_report_iter_step 10 -verbose 1]
proc route_detailed {} {
    global options held
    puts "route: [expr {[llength $held] / 2}] clock nets held, [renew_clock_copies $held] copies made again"
    if {[catch {detailed_route {*}$options} message]} { puts "detailed_route: $message" }
}
set held [hold_clock_wires]
route_detailed
set round 0
while {[check_antennas -report_file $reports/6_4_antennas.txt] && $round < $route_antenna_rounds} {
    repair_antennas $antenna_cell
    legalize_changed $base
    global_connect
    route_detailed
    incr round
}
puts "antenna repair rounds after routing: $round"
release_clock_wires $held

# signal nets left open are routed again from their guides
for {set round 1} {$round <= 3} {incr round} {
    save_stage ${stage}_open
    read_extracted ${stage}_open
    set open_nets [partial_nets]
    puts "route: [llength $open_nets] nets open on the extraction: $open_nets"
    if {![llength $open_nets] || $round == 3} break
    foreach name $open_nets {
        set net [$block findNet $name]
        if {[$net getSigType] eq "CLOCK"} { flow_error "clock net $name is open" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set held [hold_clock_wires]
    route_detailed
    release_clock_wires $held
}
if {[llength $open_nets]} { flow_error "[llength $open_nets] nets still open: $open_nets" }
file delete $build/${stage}_open.odb

# every net with two pins or more must have a wire
set open {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend open [$net getName] }
}
if {[llength $open]} { flow_error "[llength $open] nets without wires: [lrange $open 0 9]" }

set violations 0
if {[file exists $reports/6_4_route_drc.rpt]} {
    set handle [open $reports/6_4_route_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
puts "router violations: $violations"
if {$violations} { flow_error "the router left $violations violations" }
if {[check_antennas -report_file $reports/6_4_antennas.txt]} { flow_error "antenna violations remain" }
set missing [macro_pins_without_diode]
if {[llength $missing]} { flow_error "[llength $missing] macro pins without a diode: [lrange $missing 0 4]" }
report_changes $stage $base
write_cells $build/$stage.cells
write_nets $build/$stage.nets
save_stage $stage
