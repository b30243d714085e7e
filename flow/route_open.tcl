source eco/common.tcl
load_stage 6_4_route
set ::clock_tree_built 1
read_constraints
set_parasitics
set_cell_limits
set block [ord::get_db_block]

# Nets that the routing left open are found on the extraction, and routed again from new guides on
# the routed database. The route stage checks only that every net has wires, and its repair rounds
# left each band's clock trunk open at the gates of its tap: clk_band_0 of the derivative's base
# in three pieces, the smallest with engine 0's ctrl gate, and the same trunk nets of the grades.
# Every other clock net is held on FIXED copies of its wires while the router works, as in the
# flight ECO, since the router otherwise reroutes clock wires next to its violations.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
file delete $reports/6_5_open_drc.rpt
set options [list -output_drc $reports/6_5_open_drc.rpt -drc_report_iter_step 10 -verbose 1]

proc route_held {} {
    global options held
    puts "open: [expr {[llength $held] / 2}] clock nets held, [renew_clock_copies $held] copies made again"
    detailed_route {*}$options
}

set rounds 3
for {set round 1} {1} {incr round} {
    save_stage 6_5_open
    read_extracted 6_5_open
    set open_nets [partial_nets]
    puts "open round $round: [llength $open_nets] nets open on the extraction: $open_nets"
    if {![llength $open_nets]} break
    if {$round > $rounds} { flow_error "[llength $open_nets] nets still open after $rounds rounds: $open_nets" }
    foreach name $open_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} { flow_error "no net $name in the database" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -congestion_report_file $reports/6_5_open_congestion.rpt
    set held [hold_clock_wires]
    route_held
    set antenna_round 0
    while {[check_antennas -report_file $reports/6_5_open_antennas.txt] && $antenna_round < $route_antenna_rounds} {
        repair_antennas $antenna_cell
        check_placement -verbose
        global_connect
        route_held
        incr antenna_round
    }
    puts "open round $round: antenna repair rounds $antenna_round"
    release_clock_wires $held
}
foreach stage_file [glob -nocomplain $build/6_5_open.*spef] { file delete $stage_file }

# every net with more than one pin has its wires
set unwired {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unwired [$net getName]
    }
}
if {[llength $unwired]} { flow_error "[llength $unwired] nets without wires: [lrange $unwired 0 9]" }

set violations 0
if {[file exists $reports/6_5_open_drc.rpt]} {
    set handle [open $reports/6_5_open_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
puts "open: router violations $violations"
report_design_area
save_stage 6_5_open
