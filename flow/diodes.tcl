# Antenna diodes at the edges of hardened blocks: the SRAM macros inside, and the block itself.
#
# A macro's abstract gives each pin only the wire and the gate area of its pin layer. In the
# macro's layout an input's gates are joined through further wiring, which takes up to 41% of the
# antenna ratio's limit, and an output's driver is joined to the pin only through the macro's own
# wiring, so the gates that the output drives are not protected by it on the lower metals. The
# flow's check_antennas reads the abstracts and passes nets into and out of the macros that break
# the rule in the GDS. In the same way the wire that joins an input port in the level above adds to
# the ratio of the gates that the port drives here, and no check of this level sees it.
#
# So a diode ($antenna_cell) is put on the net beside each of these pins:
# - every input of a macro, and every cell input that a macro output drives;
# - every input port that drives a cell, and every cell input that an input port drives (an input
#   that nothing reads joins no gate and gets none).
# A diode serves one pin only, the nearest within $macro_diode_reach um, and only pins that have
# none get a new one: the procedure is called again after every step that changes the pins of
# those nets, and the diodes that the antenna repair adds beside a pin count as well.
#
# A pin is a list {iterm OBJECT} or {bterm OBJECT}. macro_diodes returns the number of diodes added;
# the caller legalizes them (those of input pins are legalized here, see below), connects their
# supplies and routes their nets.

proc diode_cell_input {iterm} {
    global antenna_cell
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"} { return 0 }
    if {[$master getName] eq $antenna_cell} { return 0 }
    return [expr {[[$iterm getMTerm] getIoType] eq "INPUT"}]
}

proc macro_diode_pins {} {
    set block [ord::get_db_block]
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set direction [[$iterm getMTerm] getIoType]
            if {$direction eq "INPUT"} {
                lappend pins [list iterm $iterm]
            } elseif {$direction eq "OUTPUT"} {
                foreach load [$net getITerms] {
                    if {[diode_cell_input $load]} { lappend pins [list iterm $load] }
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getIoType] ne "INPUT"} continue
        set loads [lmap load [$net getITerms] {expr {[diode_cell_input $load] ? $load : [continue]}}]
        if {![llength $loads]} continue
        lappend pins [list bterm $bterm]
        foreach load $loads { lappend pins [list iterm $load] }
    }
    return [lsort -unique $pins]
}

proc diode_pin_key {pin} {
    lassign $pin kind object
    return "$kind[$object getId]"
}

proc diode_pin_name {pin} {
    lassign $pin kind object
    if {$kind eq "bterm"} { return "port [$object getName]" }
    return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

proc diode_pin_net {pin} {
    return [[lindex $pin 1] getNet]
}

proc diode_pin_xy {pin} {
    lassign $pin kind object
    if {$kind eq "bterm"} {
        set box [$object getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [$object getAvgXY] found x y
    if {!$found} {
        set box [[$object getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc diode_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# diodes on the net of each pin, matched to the pins within reach so that as many pins as possible
# have one (augmenting paths, each pin trying its nearest diodes first); returns a dict from pin key
# to diode instance, for the pins that have one
proc diode_augment {key seen_name} {
    upvar 1 $seen_name seen
    global diode_candidates diode_owner
    foreach diode [dict get $diode_candidates $key] {
        set name [$diode getName]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        if {![dict exists $diode_owner $name] || [diode_augment [lindex [dict get $diode_owner $name] 0] seen]} {
            dict set diode_owner $name [list $key $diode]
            return 1
        }
    }
    return 0
}

proc assign_macro_diodes {pins} {
    global antenna_cell macro_diode_reach diode_candidates diode_owner
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set reach [expr {$macro_diode_reach * $dbu}]
    set by_net {}
    foreach pin $pins { dict lappend by_net [[diode_pin_net $pin] getId] $pin }
    set served {}
    dict for {id net_pins} $by_net {
        set net [diode_pin_net [lindex $net_pins 0]]
        set diodes {}
        foreach term [$net getITerms] {
            if {[[[$term getInst] getMaster] getName] eq $antenna_cell} { lappend diodes [$term getInst] }
        }
        if {![llength $diodes]} continue
        set diode_candidates {}
        set order {}
        foreach pin $net_pins {
            lassign [diode_pin_xy $pin] px py
            set near {}
            foreach diode $diodes {
                lassign [diode_centre $diode] dx dy
                set distance [expr {abs($px - $dx) + abs($py - $dy)}]
                if {$distance <= $reach} { lappend near [list $distance $diode] }
            }
            set near [lsort -real -index 0 $near]
            dict set diode_candidates [diode_pin_key $pin] [lmap pair $near {lindex $pair 1}]
            lappend order [list [expr {[llength $near] ? [lindex $near 0 0] : $reach}] [diode_pin_key $pin]]
        }
        set diode_owner {}
        foreach item [lsort -real -index 0 $order] {
            set seen {}
            diode_augment [lindex $item 1] seen
        }
        dict for {name owner} $diode_owner {
            dict set served [lindex $owner 0] [lindex $owner 1]
        }
    }
    return $served
}

# Where a new diode goes: outside the macro's edge beyond the halo, beside a macro input; inside the
# core's edge, beside a port; in the row of the cell whose input it protects. detailed_placement
# then legalizes it.
proc new_diode_location {pin width height} {
    global macro_halo_x macro_halo_y
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [diode_pin_xy $pin] px py
    lassign $pin kind object
    if {$kind eq "bterm"} {
        set core [$block getCoreArea]
        set x [expr {min(max($px - $width / 2, [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max($py - $height / 2, [$core yMin]), [$core yMax] - $height)}]
        return [list $x $y]
    }
    set inst [$object getInst]
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock]} {
        return [list [$box xMax] [$box yMin]]
    }
    set halo_x [expr {round($macro_halo_x * $dbu)}]
    set halo_y [expr {round($macro_halo_y * $dbu)}]
    set edges [list \
        [list [expr {$py - [$box yMin]}] bottom] [list [expr {[$box yMax] - $py}] top] \
        [list [expr {$px - [$box xMin]}] left] [list [expr {[$box xMax] - $px}] right]]
    switch [lindex [lsort -integer -index 0 $edges] 0 1] {
        bottom { return [list [expr {$px - $width / 2}] [expr {[$box yMin] - $halo_y - $height}]] }
        top { return [list [expr {$px - $width / 2}] [expr {[$box yMax] + $halo_y}]] }
        left { return [list [expr {[$box xMin] - $halo_x - $width}] [expr {$py - $height / 2}]] }
        right { return [list [expr {[$box xMax] + $halo_x}] [expr {$py - $height / 2}]] }
    }
}

# Sites for new diodes. The legalizer alone would put a diode wherever the nearest gap is: at the
# block's edge, where the input buffers and the logic behind them fill the rows, up to 60 um from
# its pin. So each new diode takes the site nearest to its pin that no cell covers, within
# $macro_diode_free_reach um, or else the nearest site that no macro, fixed cell, hard blockage or
# other new diode covers; it is held FIRM while detailed_placement moves the other cells out of its
# way. Sites are kept in a map of each row: 0 free, 1 taken for good, 2 under a movable cell.
proc diode_site_map {} {
    global diode_map diode_base_x diode_base_y diode_pitch diode_height
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set rows [$block getRows]
    set site [[lindex $rows 0] getSite]
    set diode_pitch [$site getWidth]
    set diode_height [$site getHeight]
    set diode_base_x [$core xMin]
    set diode_base_y [$core yMin]
    set columns [expr {([$core xMax] - $diode_base_x) / $diode_pitch + 1}]
    set count [expr {([$core yMax] - $diode_base_y) / $diode_height + 1}]
    set diode_map [lrepeat $count [lrepeat $columns 1]]
    foreach row $rows {
        set box [$row getBBox]
        if {[$box dy] != $diode_height || ([$box yMin] - $diode_base_y) % $diode_height
            || ([$box xMin] - $diode_base_x) % $diode_pitch} {
            flow_error "row [$row getName] is off the site grid of the diode map"
        }
        set index [expr {([$box yMin] - $diode_base_y) / $diode_height}]
        set first [expr {([$box xMin] - $diode_base_x) / $diode_pitch}]
        set last [expr {([$box xMax] - $diode_base_x) / $diode_pitch - 1}]
        set line [lindex $diode_map $index]
        for {set k $first} {$k <= $last} {incr k} { lset line $k 0 }
        lset diode_map $index $line
    }
    foreach inst [$block getInsts] {
        set status [$inst getPlacementStatus]
        if {$status in {UNPLACED NONE}} continue
        diode_site_mark [$inst getBBox] [expr {$status eq "PLACED" && ![[$inst getMaster] isBlock] ? 2 : 1}]
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} { diode_site_mark [$blockage getBBox] 1 }
    }
}

proc diode_site_mark {box value} {
    global diode_map diode_base_x diode_base_y diode_pitch diode_height
    set rows [llength $diode_map]
    set columns [llength [lindex $diode_map 0]]
    set r0 [expr {max(0, ([$box yMin] - $diode_base_y) / $diode_height)}]
    set r1 [expr {min($rows - 1, ([$box yMax] - $diode_base_y - 1) / $diode_height)}]
    set c0 [expr {max(0, ([$box xMin] - $diode_base_x) / $diode_pitch)}]
    set c1 [expr {min($columns - 1, ([$box xMax] - $diode_base_x - 1) / $diode_pitch)}]
    for {set r $r0} {$r <= $r1} {incr r} {
        for {set c $c0} {$c <= $c1} {incr c} {
            if {[lindex $diode_map $r $c] != 1} { lset diode_map $r $c $value }
        }
    }
}

# the nearest site, from the lower left corner x y in dbu, whose columns all hold at most limit,
# within reach dbu; empty if none
proc diode_site_search {x y sites limit reach} {
    global diode_map diode_base_x diode_base_y diode_pitch diode_height
    set rows [llength $diode_map]
    set columns [llength [lindex $diode_map 0]]
    set home_r [expr {int(round(double($y - $diode_base_y) / $diode_height))}]
    set home_c [expr {int(round(double($x - $diode_base_x) / $diode_pitch))}]
    set best {}
    set best_cost $reach
    for {set step 0} {$step * $diode_height <= $best_cost} {incr step} {
        foreach r [lsort -unique [list [expr {$home_r - $step}] [expr {$home_r + $step}]]] {
            if {$r < 0 || $r >= $rows} continue
            set dy [expr {abs($diode_base_y + $r * $diode_height - $y)}]
            set line [lindex $diode_map $r]
            for {set offset 0} {$dy + ($offset - 1) * $diode_pitch <= $best_cost} {incr offset} {
                foreach c [lsort -unique [list [expr {$home_c - $offset}] [expr {$home_c + $offset}]]] {
                    if {$c < 0 || $c + $sites > $columns} continue
                    set free 1
                    for {set k $c} {$k < $c + $sites} {incr k} {
                        if {[lindex $line $k] > $limit} { set free 0; break }
                    }
                    if {!$free} continue
                    set cost [expr {$dy + abs($diode_base_x + $c * $diode_pitch - $x)}]
                    if {$cost < $best_cost || ![llength $best]} {
                        set best_cost $cost
                        set best [list $r $c]
                    }
                }
                if {[llength $best] && $dy + $offset * $diode_pitch >= $best_cost} break
            }
        }
    }
    return $best
}

proc diode_site {x y width} {
    global diode_map diode_base_x diode_base_y diode_pitch diode_height macro_diode_free_reach
    set sites [expr {($width + $diode_pitch - 1) / $diode_pitch}]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set site [diode_site_search $x $y $sites 0 [expr {$macro_diode_free_reach * $dbu}]]
    if {![llength $site]} { set site [diode_site_search $x $y $sites 2 [expr {1000.0 * $dbu}]] }
    if {![llength $site]} { return {} }
    lassign $site r c
    for {set k $c} {$k < $c + $sites} {incr k} { lset diode_map $r $k 1 }
    return [list [expr {$diode_base_x + $c * $diode_pitch}] [expr {$diode_base_y + $r * $diode_height}]]
}

# firm 1: new diodes are put on sites as above and held while detailed_placement runs here; 0 (the
# flight ECO, which must move no cell of the base): they are left to the caller's legalization.
proc macro_diodes {{firm 1}} {
    global antenna_cell
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $antenna_cell]
    if {$master eq "NULL"} { flow_error "no master $antenna_cell" }
    set diode_pin {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { set diode_pin [$mterm getName] }
    }
    set pins [macro_diode_pins]
    set served [assign_macro_diodes $pins]
    set index 0
    set added {}
    set covering 0
    if {$firm && [dict size $served] < [llength $pins]} { diode_site_map }
    foreach pin $pins {
        if {[dict exists $served [diode_pin_key $pin]]} continue
        while {[$block findInst macro_diode_$index] ne "NULL"} { incr index }
        set diode [odb::dbInst_create $block $master macro_diode_$index]
        [$diode findITerm $diode_pin] connect [diode_pin_net $pin]
        lassign [new_diode_location $pin [$master getWidth] [$master getHeight]] x y
        set x [expr {int($x)}]
        set y [expr {int($y)}]
        if {$firm} {
            set site [diode_site $x $y [$master getWidth]]
            if {![llength $site]} { flow_error "no free site for the diode of [diode_pin_name $pin]" }
            lassign $site x y
        }
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        lappend added $diode
    }
    if {$firm && [llength $added]} {
        foreach diode $added { $diode setPlacementStatus FIRM }
        detailed_placement
        foreach diode $added { $diode setPlacementStatus PLACED }
    }
    puts "macro diodes: [llength $pins] pins, [dict size $served] served already, [llength $added] diodes added"
    return [llength $added]
}

# Pins without a diode within reach, as {pin net} pairs; the routed database must have none.
proc macro_pins_without_diode {} {
    set pins [macro_diode_pins]
    set served [assign_macro_diodes $pins]
    set missing {}
    foreach pin $pins {
        if {![dict exists $served [diode_pin_key $pin]]} {
            lappend missing [list [diode_pin_name $pin] [[diode_pin_net $pin] getName]]
        }
    }
    return $missing
}
