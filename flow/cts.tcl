source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
load_stage 5_dpl
read_constraints
set_parasitics
set_cell_limits

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / $dbu}]
set core_ly [expr {[$core yMin] / $dbu}]

proc location {iterm} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

proc centroid {items} {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $items {
        set sum_x [expr {$sum_x + [lindex $item 1]}]
        set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

proc move_loads {items net} {
    foreach item $items {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
    }
}

# recursive bisection into groups of at most capacity items, each item {iterm x y}
proc partition {items capacity} {
    set count [llength $items]
    set groups [expr {($count + $capacity - 1) / $capacity}]
    if {$groups <= 1} { return [list $items] }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set low_groups [expr {$groups / 2}]
    set low_count [expr {round(double($count) * $low_groups / $groups)}]
    set low_count [expr {min($low_count, $low_groups * $capacity)}]
    set low_count [expr {max($low_count, $count - ($groups - $low_groups) * $capacity)}]
    return [concat [partition [lrange $sorted 0 $low_count-1] $capacity] \
        [partition [lrange $sorted $low_count end] $capacity]]
}

proc span {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# groups of registers on both sides of a macro are split where they are furthest apart
proc straddles {items} {
    global macro_boxes
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set lx [tcl::mathfunc::min {*}$xs]
    set ux [tcl::mathfunc::max {*}$xs]
    set ly [tcl::mathfunc::min {*}$ys]
    set uy [tcl::mathfunc::max {*}$ys]
    foreach box $macro_boxes {
        lassign $box box_lx box_ly box_ux box_uy
        if {$lx < $box_ux && $box_lx < $ux && $ly < $box_uy && $box_ly < $uy} { return 1 }
    }
    return 0
}

proc split_straddling {groups} {
    set result {}
    foreach group $groups {
        if {[llength $group] < 2 || ![straddles $group]} {
            lappend result $group
            continue
        }
        set best_gap -1
        foreach index {1 2} {
            set sorted [lsort -real -index $index $group]
            for {set cut 1} {$cut < [llength $sorted]} {incr cut} {
                set gap [expr {[lindex $sorted $cut $index] - [lindex $sorted $cut-1 $index]}]
                if {$gap > $best_gap} {
                    set best_gap $gap
                    set halves [list [lrange $sorted 0 $cut-1] [lrange $sorted $cut end]]
                }
            }
        }
        set result [concat $result [split_straddling $halves]]
    }
    return $result
}

# Every domain gets the same number of levels below its root, however many sinks it has, so that
# the branches stay balanced without a timing-driven builder.
proc leaf_level {domain root_net loads level} {
    global clock_leaf_levels clock_fanout clock_size_cells sized
    set next {}
    set index 0
    set groups [partition $loads $clock_fanout]
    if {$level == $clock_leaf_levels} { set groups [split_straddling $groups] }
    foreach group $groups {
        lassign [centroid $group] x y
        set name clk_${domain}_l${level}_$index
        set inst [clock_buffer clkbuf_${domain}_l${level}_$index [lindex $clock_size_cells 0] $x $y $root_net $name]
        move_loads $group [[$inst findITerm X] getNet]
        dict lappend sized $level $inst
        lappend next [list [$inst findITerm A] $x $y]
        incr index
    }
    return $next
}

# A gate from synthesis takes the place of a buffer, at the level from which its registers lie as
# many levels down as every other register of the domain.
proc gate_tree {domain gate} {
    global clock_leaf_levels clock_fanout dbu gate_count
    set gated [[$gate findITerm GCLK] getNet]
    $gated setSigType CLOCK
    set loads {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [list $iterm {*}[location $iterm]] }
    }
    set level $clock_leaf_levels
    set tag ${domain}_g[incr gate_count]
    while {[llength $loads] > $clock_fanout} {
        set loads [leaf_level $tag $gated $loads $level]
        incr level -1
    }

    if {$level < 1} { flow_error "gate [$gate getName] has too many registers for the tree" }

    # The gate has one size only, so it drives one buffer of the tree's own sizes, which drives its
    # registers or its subtree. A gate of a few registers moves up a level, in place of a leaf
    # buffer. A gate with a subtree keeps its level, one buffer deeper than the rest of its branch,
    # since the level above has no room left within the fanout limit.
    set leaf [expr {$level == $clock_leaf_levels}]
    set loads [leaf_level $tag $gated $loads $level]
    if {$leaf} { incr level -1 }
    lassign [centroid $loads] x y
    $gate setLocation [expr {round($x * $dbu) - [[$gate getMaster] getWidth] / 2}] [expr {round($y * $dbu)}]
    $gate setPlacementStatus PLACED
    return [list $level [list [$gate findITerm CLK] $x $y]]
}

proc leaf_tree {domain root_net sinks} {
    global clock_leaf_levels clock_gate_cell
    set loads {}
    set joining {}
    foreach item $sinks {
        set inst [[lindex $item 0] getInst]
        if {[[$inst getMaster] getName] eq $clock_gate_cell} {
            lassign [gate_tree $domain $inst] level gate_item
            dict lappend joining $level $gate_item
        } else {
            lappend loads $item
        }
    }
    for {set level $clock_leaf_levels} {$level >= 1} {incr level -1} {
        if {[dict exists $joining [expr {$level + 1}]]} { lappend loads {*}[dict get $joining [expr {$level + 1}]] }
        if {![llength $loads]} continue
        set loads [leaf_level $domain $root_net $loads $level]
        puts [format "tree %s: level %d, %d buffers" $domain $level [llength $loads]]
    }
    if {[dict exists $joining 1]} {
        foreach item [dict get $joining 1] { move_loads [list $item] $root_net }
        lappend loads {*}[dict get $joining 1]
    }
    return [llength $loads]
}

# engines, slices and gates
set engines {}
foreach inst [blocks] {
    regexp {u_engine_(\d+)/u_sram_(\w+)/u_macro$} [$inst getName] -> engine role
    dict set engines $engine $role $inst
}
set macro_boxes {}
foreach inst [blocks] {
    set box [$inst getBBox]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $dbu}}]
}
set west_edge [tcl::mathfunc::min {*}[lmap inst [blocks] {expr {[[$inst getBBox] xMin] / $dbu}}]]
set trunk_x [expr {($core_lx + $west_edge - $macro_halo_x) / 2}]
set band_y {}
dict for {engine roles} $engines {
    set south [expr {[[[dict get $roles demod_b] getBBox] yMax] / $dbu}]
    set north [expr {[[[dict get $roles demod_a] getBBox] yMin] / $dbu}]
    dict set band_y $engine [expr {($south + $north) / 2}]
}

# unit gates from the rtl, and the gates that synthesis put in front of register banks
set gates {}
set unit_gates {}
set gate_count 0
set sized {}
set domain_roots {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
    if {[string match */clock_gate_* [$inst getName]]} continue
    if {![regexp {u_engine_(\d+)/u_icg_(\w+)/} [$inst getName] -> engine kind]} {
        flow_error "clock gate [$inst getName] belongs to no engine"
    }
    dict set gates $engine $kind $inst
    dict set unit_gates [$inst getName] 1
}
if {[lsort [dict keys $gates]] ne [lsort [dict keys $engines]]} { flow_error "engines without clock gates" }

# sinks of clk, by slice
# Cells outside the engines (loader, packer, register side) join the slice whose band is nearest.
set clk_net [[$block findBTerm clk] getNet]
$clk_net setSigType CLOCK
set free_sinks {}
set macro_sinks {}
foreach iterm [$clk_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $unit_gates [$inst getName]]} continue
    lassign [location $iterm] x y
    if {![regexp {u_engine_(\d+)/} [$inst getName] -> engine]} {
        set engine [lindex [lsort -real -index 1 [lmap {slice center} $band_y {list $slice [expr {abs($y - $center)}]}]] 0 0]
    }
    if {[[$inst getMaster] isBlock]} {
        dict lappend macro_sinks $engine [list $iterm $x $y]
    } else {
        dict lappend free_sinks $engine [list $iterm $x $y]
    }
}

# Each slice's tap is where its sinks are centred, on the middle of its band.
set tap_x {}
dict for {engine kinds} $gates {
    set sinks [dict get $free_sinks $engine]
    dict for {kind gate} $kinds {
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} { lappend sinks [list $iterm {*}[location $iterm]] }
        }
    }
    dict set tap_x $engine [lindex [centroid $sinks] 0]
}

# trunk: root at the pin, a spine up the west column, one leg along each band
set clk_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_x [expr {([[$clk_pin getBBox] xMin] + [[$clk_pin getBBox] xMax]) / 2 / $dbu}]
set root [clock_buffer clkbuf_root $clock_trunk_cell [expr {max($pin_x, $trunk_x)}] [expr {$core_ly + 2.0}] $clk_net clk_spine]
set spine [[$root findITerm X] getNet]
set trunk_nets [list $spine]
dict for {engine center} $band_y {
    set leg [clock_buffer clkbuf_spine_$engine $clock_trunk_cell $trunk_x $center $spine clk_band_$engine]
    lappend trunk_nets [[$leg findITerm X] getNet]
}

# gates at each tap, a strong buffer after each
dict for {engine kinds} $gates {
    set x [dict get $tap_x $engine]
    set y [dict get $band_y $engine]
    set band [$block findNet clk_band_$engine]
    dict for {kind gate} $kinds {
        set gated [[$gate findITerm GCLK] getNet]
        $gated setSigType CLOCK
        set sinks {}
        foreach iterm [$gated getITerms] {
            if {[$iterm isInputSignal]} { lappend sinks [list $iterm {*}[location $iterm]] }
        }
        set master [$gate getMaster]
        $gate setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu)}]
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $band
        set strong [clock_buffer clkbuf_e${engine}_$kind $clock_gate_buffer $x $y $gated clk_e${engine}_$kind]
        lappend domain_roots $strong
        set count [leaf_tree e${engine}_$kind [[$strong findITerm X] getNet] $sinks]
        puts [format "slice %d: gate %s, %d sinks, %d first-level buffers" $engine $kind [llength $sinks] $count]
    }

    # The free branch takes a second buffer in place of the gate, and the macros hang on the first.
    set input $band
    set index 0
    foreach cell $clock_free_cells {
        set stage [clock_buffer clkbuf_e${engine}_free_$index $cell $x $y $input clk_e${engine}_free_$index]
        set input [[$stage findITerm X] getNet]
        if {$index == 0} { set macro_root $input }
        if {$index == [llength $clock_free_cells] - 1} { lappend domain_roots $stage }
        incr index
    }
    set count [leaf_tree e${engine}_free $input [dict get $free_sinks $engine]]
    puts [format "slice %d: free, %d sinks, %d first-level buffers" $engine [llength [dict get $free_sinks $engine]] $count]

    # Macros are served through a short chain beside each clock pin, so that they lead the
    # registers for the read path.
    set root $macro_root
    foreach item [dict get $macro_sinks $engine] {
        lassign $item iterm mx my
        set name [regsub {/u_macro$} [[$iterm getInst] getName] {}]
        set name [regsub -all {[./]} [regsub {^.*u_engine_\d+/u_sram_} $name {}] _]
        set input $root
        set index 0
        foreach cell $clock_macro_cells {
            set stage [clock_buffer clkbuf_e${engine}_${name}_$index $cell $mx $my $input clk_e${engine}_${name}_$index]
            set input [[$stage findITerm X] getNet]
            incr index
        }
        move_loads [list $item] $input
    }
}

# pclk, a root beside its pin and the same leaf tree
set pclk_net [[$block findBTerm pclk] getNet]
$pclk_net setSigType CLOCK
set sinks {}
foreach iterm [$pclk_net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks [list $iterm {*}[location $iterm]] }
}
set pclk_pin [lindex [[$block findBTerm pclk] getBPins] 0]
set px [expr {([[$pclk_pin getBBox] xMin] + [[$pclk_pin getBBox] xMax]) / 2 / $dbu}]
set py [expr {[$core yMax] / $dbu - 2.0}]
set proot [clock_buffer clkbuf_pclk_root $clock_trunk_cell $px $py $pclk_net clk_pclk_root]
leaf_tree pclk [[$proot findITerm X] getNet] $sinks

# double width and spacing on the trunk
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name $clock_trunk_layers {
    set layer [$tech findLayer $name]
    lappend widths $name [expr {$clock_trunk_ndr_multiple * [$layer getWidth] / $dbu}]
    lappend spacings $name [expr {$clock_trunk_ndr_multiple * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $trunk_nets { assign_ndr -ndr clock_trunk -net [$net getName] }

# fanout within the kit's limit
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads > $clock_fanout} { flow_error "clock net [$net getName] drives $loads loads" }
}

global_connect
detailed_placement
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement

# Leaf tree buffers start at the smallest size, and each pass upsizes by one step those whose net
# misses the slew target at any pin, since a driver's size changes the wire estimate of no net.
proc net_slew {inst} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/X]]] {
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}
set buffers {}
set targets {}
dict for {level insts} $sized {
    lappend buffers {*}$insts
    foreach inst $insts {
        dict set targets [$inst getName] [expr {$level == $clock_leaf_levels ? $clock_slew_target : $clock_branch_slew_target}]
    }
}
for {set pass 1} {$pass <= 2 * [llength $clock_size_cells]} {incr pass} {
    estimate_parasitics -placement
    set upsized 0
    set slow {}
    foreach inst $buffers {
        set slew [net_slew $inst]
        if {$slew <= [dict get $targets [$inst getName]]} continue
        set index [lsearch -exact $clock_size_cells [[$inst getMaster] getName]]
        if {$index + 1 < [llength $clock_size_cells]} {
            replace_cell [$inst getName] [lindex $clock_size_cells $index+1]
            incr upsized
        } else {
            lappend slow [format "%s %.3f" [$inst getName] $slew]
        }
    }
    puts "clock sizing pass $pass: $upsized buffers upsized"
    if {!$upsized} break
}
set counts {}
foreach inst $buffers { dict incr counts [[$inst getMaster] getName] }
puts "clock leaf tree sizes: $counts"
if {[llength $slow]} { puts "clock buffers over the slew target at the largest size: $slow" }

# Branches are balanced on their mean register arrival with the placement estimate, which gives
# every clock net the resistance of a plain Metal4 wire, and then on a global route of the legal
# placement, which gives the trunk its double width and the leaf nets their own layers
# (flow/clock_balance.tcl). The routes are the flow's own; the routing stage routes again.
balance_clock_tree $domain_roots placement cts
detailed_placement
route_for_balance
balance_clock_tree $domain_roots global_routing grt 1

check_placement -verbose
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 3
report_timing_summary 6_1_cts
save_stage 6_1_cts
