source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(FLOW_DIR)/diodes.tcl
# The repair rounds run in a session of their own, which reads the database as the first routing
# left it (ROUTE_ROUNDS_SESSION set); see below.
set rounds_session [info exists ::env(ROUTE_ROUNDS_SESSION)]
load_stage [expr {$rounds_session ? "6_4_repair" : "6_3_grt"}]
set ::clock_tree_built 1
read_constraints
set_parasitics
set_cell_limits
set block [ord::get_db_block]

# Metal1 only for pin access, nothing above Metal5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
set options [list -output_drc $reports/6_4_route_drc.rpt -drc_report_iter_step 10 -verbose 1]

# Wires that the router lengthened can break the antenna rule again, and each repair needs
# another routing pass.
proc route {} {
    global options reports antenna_cell route_antenna_rounds
    detailed_route {*}$options
    set round 0
    while {[check_antennas -report_file $reports/6_4_antennas.txt] && $round < $route_antenna_rounds} {
        repair_antennas $antenna_cell
        check_placement -verbose
        global_connect
        detailed_route {*}$options
        incr round
    }
    puts "antenna repair rounds after routing: $round"
}

# In the session that had routed and repaired antennas, the first repair round's incremental global
# route once ended in a crash (signal 11 in global_route -end_incremental, 150 MHz base of rel8);
# the same round replayed from the saved database in a new session passed. The first routing
# therefore saves the database and hands the rounds to a new session.
if {!$rounds_session} {
    route
    save_stage 6_4_repair
    set ::env(ROUTE_ROUNDS_SESSION) 1
    if {[catch {exec openroad -no_init -exit $::env(FLOW_DIR)/droute.tcl >@ stdout 2>@ stderr} message]} {
        flow_error "repair rounds session: $message"
    }
    exit 0
}

# Detours around the macro rows make some long nets far heavier than any estimate, so timing and
# slew are repaired on extracted wires and the changed nets routed again. The repair still
# estimates the nets it changes, hence the wide margins and further rounds.
proc signature {net} {
    return [lsort -integer [lmap term [$net getITerms] {$term getId}]]
}

# Nets that stay over the slew or load limit once repaired are detours that the repair takes
# for short wires, or nets driven by an SRAM output, which the repair leaves as they are. Each gets
# a strong buffer beside its driver, which then drives the net. The list of violators forgives a
# limit missed by a rounding error (an SRAM output at 64.07 fF against 64 fF was not listed), and
# with slew and load asked for together it came out empty, so each check is listed on its own and
# its worst pin is added whenever the worst slack is negative. Every row must name a pin or port.
# The design-level transition limit of the constraints, less route_detour_slew_margin percent,
# while the script runs: the repair rounds judge slews on extracted wires against it, so that the
# nets that the estimate read light keep that margin at sign-off, which reads the same extraction.
proc with_detour_slew_limit {script} {
    global route_detour_slew_margin
    set handle [open $::env(SDC_FILE)]
    set text [read $handle]
    close $handle
    if {![regexp {\nset_max_transition ([0-9.]+) \[current_design\]} $text -> limit]} {
        flow_error "no design-level set_max_transition in $::env(SDC_FILE)"
    }
    set_max_transition [expr {$limit * (1.0 - $route_detour_slew_margin / 100.0)}] [current_design]
    set failed [catch {uplevel 1 $script} result]
    set_max_transition $limit [current_design]
    if {$failed} { error $result }
    return $result
}

proc check_rows {args} {
    sta::redirect_string_begin
    report_check_types {*}$args
    set text [sta::redirect_string_end]
    set names {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+(\s+\(VIOLATED\))?\s*$} $line -> name]} {
            lappend names $name
        } elseif {[string match *VIOLATED* $line]} {
            flow_error "report_check_types $args: unparsed line '$line'"
        }
    }
    return $names
}

proc violating_nets {} {
    set nets {}
    foreach check {-max_slew -max_capacitance} {
        set slack [expr {$check eq "-max_slew" ? [sta::max_slew_check_slack] : [sta::max_capacitance_check_slack]}]
        set names [check_rows $check -violators]
        if {$slack < 0} {
            set worst [check_rows $check]
            if {![llength $worst]} { flow_error "report_check_types $check names no pin at a worst slack of $slack" }
            lappend names {*}$worst
        }
        foreach name $names {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} { set pin [get_ports -quiet $name] }
            if {$pin eq ""} { flow_error "report_check_types $check: no pin or port $name" }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} { flow_error "report_check_types $check: $name is on no net" }
            dict set nets [get_full_name $net] $net
        }
    }
    return $nets
}

proc buffer_detours {round} {
    global route_detour_buffer
    set nets [with_test_ports_free { with_detour_slew_limit { violating_nets } }]
    set count 0
    dict for {name net} $nets {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1 || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
            puts "detour $name: a clock net or not one driver, left to the repair"
            continue
        }
        set iterm [sta::sta_to_db_pin $driver]
        lassign [$iterm getAvgXY] found x y
        if {!$found} { flow_error "detour $name: driver [get_full_name $driver] has no location" }
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        insert_buffer -buffer_cell $route_detour_buffer -net $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name detour_${round}_$count -net_name detour_${round}_$count
        puts "detour $name: buffered beside [get_full_name $driver]"
        incr count
    }
    puts "detours: $count nets buffered beside their drivers"
}

for {set round 1} {$round <= $route_repair_rounds} {incr round} {
    save_stage 6_4_repair
    estimate_parasitics -placement
    read_extracted 6_4_repair
    report_timing_summary 6_4_extracted_$round
    # The violation counts forgive a limit missed by a rounding error, which sign-off does not: an
    # SRAM output at 64.07 fF against 64 fF counted as none. The worst check slack decides too.
    lassign [with_test_ports_free { with_detour_slew_limit {
        list [expr {max([sta::max_slew_violation_count], [sta::max_slew_check_slack] < 0)}] \
            [expr {max([sta::max_capacitance_violation_count], [sta::max_capacitance_check_slack] < 0)}]
    } }] slews loads
    puts "round $round: $slews slew (limit less $route_detour_slew_margin%) and $loads capacitance violations"
    set hold [list [worst_slack min slow] [worst_slack min fast]]
    set shift_hold [in_shift_mode { list [worst_slack min slow] [worst_slack min fast] }]
    puts "round $round: shift hold [join $shift_hold { ns (slow), }] ns (fast)"
    set held [expr {[lindex $hold 0] >= 0 && [lindex $hold 1] >= 0 && [lindex $shift_hold 0] >= 0 && [lindex $shift_hold 1] >= 0}]
    # The tree was balanced on global-route estimates, which read the long Metal5 branch nets light:
    # one engine's free branch, which also clocks the loader across the core, came out 0.24 to
    # 0.37 ns later once extracted. The extracted register skew decides whether the tree is
    # trimmed again here, in any round but the last, whose changes no later round measures. The
    # new stages' nets are then estimated and the extraction read again, since the repair stopped
    # on cells added outside it (EST-0104); the next round extracts them.
    set clock_roots [clock_domain_roots]
    set clock_pins [concat {*}[lmap root $clock_roots {registers_below [[$root findITerm X] getNet]}]]
    set clock_arrivals [lmap pin $clock_pins {get_property $pin arrival_max_rise}]
    set skew [expr {[tcl::mathfunc::max {*}$clock_arrivals] - [tcl::mathfunc::min {*}$clock_arrivals]}]
    set trim [expr {$skew > $clock_route_trim_window && $round < $route_repair_rounds}]
    puts [format "round %d: register clock skew %.3f ns, window %.3f ns" $round $skew $clock_route_trim_window]
    # The macros' lead over the register mean moves with every trim and with the extraction of the
    # stages added before, so it is measured in every round, and a macro that leads by half a
    # stage more than the middle of the plan's range gets its stages (lead_macros) in any round but
    # the last. The rel3 bases, led in the first round only, ended at 0.524 to 0.630 ns.
    set register_mean [mean_arrival $clock_pins]
    set leads [lmap macro [blocks] {
        expr {$register_mean - [get_property [get_pins [$macro getName]/A_CLK] arrival_max_rise]}
    }]
    set middle [expr {([lindex $macro_clock_lead 0] + [lindex $macro_clock_lead 1]) / 2}]
    set lead [expr {[llength $leads] && [tcl::mathfunc::max {*}$leads] - $middle > $clock_delay_stage / 2
        && $round < $route_repair_rounds}]
    if {[llength $leads]} {
        puts [format "round %d: macro clock lead %.3f to %.3f ns, range %.3f to %.3f ns" $round \
            [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] {*}$macro_clock_lead]
    }
    if {$slews == 0 && $loads == 0 && [worst_slack max slow] >= 0 && $held && !$trim && !$lead} break

    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK}} { dict set pins [$net getName] [signature $net] }
    }

    # The incremental global route starts before the clock stages are added: it routes only the
    # nets that it sees created or changed, and the stages' nets made before it stayed unrouted
    # (ten open clock nets in the rel3 bases).
    global_route -start_incremental
    if {$trim || $lead} {
        if {$trim} { trim_clock_tree $clock_roots extracted route$round $clock_route_trim_window 3 }
        lead_macros $clock_pins extracted route$round 1
        estimate_parasitics -placement
        dict for {corner scale} $corner_cap_scale { read_spef -corner $corner $build/6_4_repair.$corner.spef }
    }
    with_test_ports_free { repair_design -slew_margin $route_repair_slew_margin -cap_margin $route_repair_cap_margin }
    buffer_detours $round
    # No buffer is removed here: inside the incremental global route, removing one merges the
    # routes of its two nets, and that merge can fail (GRT-0703) and stop the session.
    repair_timing -setup -setup_margin $route_repair_setup_margin -skip_buffer_removal
    with_test_ports_free { repair_design -slew_margin $route_repair_slew_margin -cap_margin $route_repair_cap_margin }
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
    in_shift_mode { repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent }
    # the repair's new cells at the macros' pins get their diodes
    macro_diodes
    detailed_placement
    global_connect

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $cells $name] && [dict get $cells $name] eq $now} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set name [$net getName]
        if {![dict exists $pins $name] || [dict get $pins $name] ne [signature $net]} { dict set touched $name $net }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "round $round: [dict size $touched] nets to route again"
    global_route -end_incremental
    if {![dict size $touched]} break
    route
}

# Every net with more than one pin has its wires: a net left out of the incremental global route
# has no guides, and the detailed router leaves it open without a violation.
set open {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend open [$net getName]
    }
}
if {[llength $open]} {
    flow_error "[llength $open] nets without wires after routing: [lrange $open 0 9]"
}
puts "open nets after routing: 0"
set missing [macro_pins_without_diode]
if {[llength $missing]} { flow_error "[llength $missing] macro pins without a diode: [lrange $missing 0 4]" }

set violations 0
if {[file exists $reports/6_4_route_drc.rpt]} {
    set handle [open $reports/6_4_route_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
puts "router violations: $violations"
report_design_area
save_stage 6_4_route
