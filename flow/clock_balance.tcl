# Clock tree balancing, shared by the tree stage (placement estimate) and the global-route stage
# (estimate from the global routes, which follow the layers and widths that the clock nets get).

# a buffer at x y (um) whose output drives a new net of the given name
proc clock_buffer {name cell x y input net_name} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { flow_error "no cell $cell" }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} { flow_error "cannot create $name, a cell of that name exists" }
    set half_width [expr {[$master getWidth] / 2}]
    $inst setLocation [expr {round($x * $dbu) - $half_width}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block $net_name]
    if {$output eq "NULL"} { flow_error "cannot create net $net_name, a net of that name exists" }
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    return $inst
}

# register clock pins below a clock net, through buffers and gates of the tree
proc registers_below {net} {
    global clock_gate_cell
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        # diodes that the antenna repair put on clock nets
        if {[string match *antenna* [[$inst getMaster] getName]]} continue
        if {[[$inst getMaster] getName] eq $clock_gate_cell} {
            lappend pins {*}[registers_below [[$inst findITerm GCLK] getNet]]
        } elseif {[string match clkbuf_* [$inst getName]]} {
            lappend pins {*}[registers_below [[$inst findITerm X] getNet]]
        } else {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    return [expr {$sum / [llength $pins]}]
}

# the clock input and output of a cell of the tree: a buffer's A and X, a gate's CLK and GCLK
proc tree_input {inst} {
    global clock_gate_cell
    return [$inst findITerm [expr {[[$inst getMaster] getName] eq $clock_gate_cell ? "CLK" : "A"}]]
}

proc tree_output {inst} {
    global clock_gate_cell
    return [$inst findITerm [expr {[[$inst getMaster] getName] eq $clock_gate_cell ? "GCLK" : "X"}]]
}

# buffers and gates of the tree that a clock net drives
proc tree_children {net} {
    global clock_gate_cell
    set children {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $clock_gate_cell || [string match clkbuf_* [$inst getName]]} {
            lappend children $inst
        }
    }
    return $children
}

# stages in front of the clock input of a buffer or gate, beside it
proc delay_stages {inst count tag} {
    global clock_delay_cell
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set input_term [tree_input $inst]
    set input [$input_term getNet]
    set box [$inst getBBox]
    set x [expr {[$box xMin] / $dbu}]
    set y [expr {[$box yMin] / $dbu}]
    set tag [string map {/ _ . _} $tag]
    for {set index 0} {$index < $count} {incr index} {
        set stage [clock_buffer clkbuf_${tag}_$index $clock_delay_cell $x $y $input clk_${tag}_$index]
        set input [[$stage findITerm X] getNet]
    }
    $input_term disconnect
    $input_term connect $input
}

proc estimate_clock {estimate} {
    if {$estimate eq "placement"} {
        estimate_parasitics -placement
    } elseif {$estimate eq "global_routing"} {
        estimate_parasitics -global_routing
    } elseif {$estimate ne "extracted"} {
        flow_error "no clock estimate $estimate"
    }
}

# a global route as the routing stage makes it, for the estimate only
proc route_for_balance {} {
    global signal_layers clock_trunk_layers route_adjustments
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    pin_access
    global_route
}

# New stages are legalized and routed at once where the estimate comes from the global routes.
# They are routed by a new global route: the incremental one crashed in detailed_placement on the
# nets of buffers made before it started (GlobalRouter::addDirtyNet), and the whole takes 16 s.
proc settle_clock {estimate} {
    if {$estimate ne "global_routing"} return
    detailed_placement
    global_route
}

# The root buffer of each branch of clk: the buffer after each slice's gate and the last stage of
# each free branch. The tree stage names them so.
proc clock_domain_roots {} {
    global clock_free_cells
    set free_root free_[expr {[llength $clock_free_cells] - 1}]
    set roots {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clkbuf_e\d+_([a-z]+|free_\d+)$} [$inst getName] -> kind] &&
            ([string match free_* $kind] ? $kind eq $free_root : 1)} {
            lappend roots $inst
        }
    }
    return $roots
}

# Every branch whose registers' mean arrival at the slow corner is earlier than the latest gets
# stages of clock_delay_cell in front of its root, as many whole stages of clock_delay_stage as
# the difference holds, so that no branch passes the latest, checked again after each pass. With
# trim set, the subtrees whose registers stay early are then delayed (trim_clock_tree). Last, each
# macro's chain grows by the nearest whole number of stages until the macro leads the registers'
# mean by the middle of the planned lead. Returns the number of stages added. estimate is
# placement or global_routing; tag names the stages.
proc balance_clock_tree {roots estimate tag {trim 0}} {
    global clock_delay_stage macro_clock_lead
    if {![llength $roots]} { flow_error "no clock branches to balance" }
    set domain_pins {}
    foreach root $roots {
        set pins [registers_below [[$root findITerm X] getNet]]
        if {![llength $pins]} { flow_error "clock branch [$root getName] reaches no register" }
        dict set domain_pins [$root getName] $pins
    }
    set added 0
    for {set pass 1} {$pass <= 4} {incr pass} {
        estimate_clock $estimate
        set means {}
        foreach root $roots { dict set means [$root getName] [mean_arrival [dict get $domain_pins [$root getName]]] }
        set latest [tcl::mathfunc::max {*}[dict values $means]]
        set inserted 0
        foreach root $roots {
            set name [$root getName]
            set count [expr {int(($latest - [dict get $means $name]) / $clock_delay_stage)}]
            if {$count > 0} {
                delay_stages $root $count ${name}_${tag}$pass
                incr inserted $count
            }
            puts [format "balance %s pass %d: %s mean %.3f ns, latest %.3f ns, %d stages" \
                $tag $pass $name [dict get $means $name] $latest $count]
        }
        incr added $inserted
        if {!$inserted} break
        settle_clock $estimate
    }

    if {$trim} {
        global clock_trim_window
        incr added [trim_clock_tree $roots $estimate trim $clock_trim_window]
    }

    incr added [lead_macros [concat {*}[dict values $domain_pins]] $estimate $tag 3]
    return $added
}

# Balancing the branches' means leaves the registers of a branch spread: a gate that synthesis put
# in front of a bank, with a subtree of its own, sits one stage deeper than the rest of its branch
# and clocks its registers a stage later. Each pass finds, from the branch roots down, the largest
# subtrees whose earliest register is more than window before the latest register of the clock
# and puts in front of each as many stages of clock_delay_cell as bring its earliest register
# within the window, but no more than keep its latest register a stage and a half (the guard for
# a stage's delay into a strong buffer) before the latest of the clock, counting clock_delay_stage
# a stage. Where that leaves registers of a subtree early, its children are looked at in turn,
# counting the stages already put above them. The last pass only measures. On extracted wires
# the new stages' nets, each a few microns beside its load, have no parasitics, and later passes
# read them so. Returns the number of stages added.
proc trim_clock_tree {roots estimate tag window {passes 5}} {
    global clock_delay_stage
    set guard [expr {1.5 * $clock_delay_stage}]
    set added 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        estimate_clock $estimate
        set arrivals {}
        foreach root $roots {
            foreach pin [registers_below [[tree_output $root] getNet]] {
                dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
            }
        }
        set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
        set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
        set threshold [expr {$latest - $window}]
        set delayed {}
        set queue [lmap root $roots {list $root 0.0}]
        while {[llength $queue]} {
            lassign [lindex $queue 0] inst offset
            set queue [lrange $queue 1 end]
            set net [[tree_output $inst] getNet]
            set values [lmap pin [registers_below $net] {expr {[dict get $arrivals [get_full_name $pin]] + $offset}}]
            if {![llength $values]} continue
            set low [tcl::mathfunc::min {*}$values]
            if {$low >= $threshold} continue
            set need [expr {int(ceil(($threshold - $low) / $clock_delay_stage))}]
            set room [expr {int(floor(($latest - [tcl::mathfunc::max {*}$values] - $guard) / $clock_delay_stage)) + 1}]
            set room [expr {max($room, 0)}]
            if {$room > 0} { dict set delayed $inst [expr {min($need, $room)}] }
            if {$need > $room} {
                set below [expr {$offset + $room * $clock_delay_stage}]
                foreach child [tree_children $net] { lappend queue [list $child $below] }
            }
        }
        set stages [::tcl::mathop::+ 0 {*}[dict values $delayed]]
        puts [format "trim %s pass %d: registers from %.3f to %.3f ns, skew %.3f ns, %d stages in front of %d subtrees" \
            $tag $pass $earliest $latest [expr {$latest - $earliest}] $stages [dict size $delayed]]
        if {![dict size $delayed] || $pass == $passes} break
        dict for {inst count} $delayed { delay_stages $inst $count [$inst getName]_${tag}$pass }
        incr added $stages
        settle_clock $estimate
    }
    return $added
}

# Each macro's chain grows by the nearest whole number of stages until the macro leads the mean of
# the given register clock pins by the middle of the planned lead, in at most passes passes.
# Returns the number of stages added.
proc lead_macros {register_pins estimate tag passes} {
    global clock_delay_stage macro_clock_lead
    set added 0
    set lead [expr {([lindex $macro_clock_lead 0] + [lindex $macro_clock_lead 1]) / 2}]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        estimate_clock $estimate
        set register_mean [mean_arrival $register_pins]
        set inserted 0
        foreach macro [blocks] {
            set clock_pin [get_pins [$macro getName]/A_CLK]
            set macro_lead [expr {$register_mean - [get_property $clock_pin arrival_max_rise]}]
            set count [expr {int(round(($macro_lead - $lead) / $clock_delay_stage))}]
            if {$count > 0} {
                delay_stages [[[[$macro findITerm A_CLK] getNet] getFirstOutput] getInst] $count \
                    [string map {/ _ . _} [$macro getName]]_${tag}$pass
                incr inserted $count
            }
            puts [format "macro lead %s pass %d: %s %.3f ns, %d stages" $tag $pass [$macro getName] \
                $macro_lead [expr {max($count, 0)}]]
        }
        incr added $inserted
        if {!$inserted} break
        settle_clock $estimate
    }
    return $added
}
