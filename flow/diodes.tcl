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

# diodes on the net of each pin, each given to the nearest pin within reach; returns a dict from
# pin key to diode instance, for the pins that have one
proc assign_macro_diodes {pins} {
    global antenna_cell macro_diode_reach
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
        # pairs by distance, nearest first
        set pairs {}
        foreach pin $net_pins {
            lassign [diode_pin_xy $pin] px py
            foreach diode $diodes {
                lassign [diode_centre $diode] dx dy
                set distance [expr {abs($px - $dx) + abs($py - $dy)}]
                if {$distance <= $reach} { lappend pairs [list $distance $pin $diode] }
            }
        }
        set used {}
        foreach pair [lsort -integer -index 0 $pairs] {
            lassign $pair distance pin diode
            set key [diode_pin_key $pin]
            if {[dict exists $served $key] || [dict exists $used [$diode getName]]} continue
            dict set served $key $diode
            dict set used [$diode getName] 1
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

# Free sites for the diodes of input pins. The input buffers and the logic behind them fill the
# rows at the block's edge, so the legalizer would put these diodes beyond them, up to 60 um from
# their pins. Each instead gets the free site nearest to its pin, in dbu, among the rows' sites
# that no macro, fixed cell, hard blockage or diode placed here covers, and is held FIRM while
# detailed_placement moves the other cells out of its way.
proc diode_obstacles {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {PLACED UNPLACED NONE}} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc diode_site_free {lx ly ux uy boxes} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$lx < $bx1 && $bx0 < $ux && $ly < $by1 && $by0 < $uy} { return 0 }
    }
    return 1
}

proc port_diode_site {x y width height obstacles} {
    set best {}
    set best_cost inf
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMax] - [$box yMin] < $height} continue
        set dy [expr {abs([$box yMin] - $y)}]
        if {$dy >= $best_cost || $dy > 60000} continue
        set pitch [[$row getSite] getWidth]
        set first [expr {[$box xMin] + int(round(double($x - [$box xMin]) / $pitch)) * $pitch}]
        for {set step 0} {$step <= 400} {incr step} {
            if {$dy + ($step - 1) * $pitch >= $best_cost} break
            foreach origin [lsort -unique [list [expr {$first - $step * $pitch}] [expr {$first + $step * $pitch}]]] {
                if {$origin < [$box xMin] || $origin + $width > [$box xMax]} continue
                set cost [expr {$dy + abs($origin - $x)}]
                if {$cost >= $best_cost} continue
                if {![diode_site_free $origin [$box yMin] [expr {$origin + $width}] [expr {[$box yMin] + $height}] $obstacles]} continue
                set best_cost $cost
                set best [list $origin [$box yMin]]
            }
        }
    }
    return $best
}

# firm_ports 1: the diodes of input pins are put on free sites and held while detailed_placement
# runs here; 0 (the flight ECO, which must move no cell of the base): they are left to the caller's
# legalization like the others.
proc macro_diodes {{firm_ports 1}} {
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
    set added 0
    set firm {}
    set obstacles [expr {$firm_ports ? [diode_obstacles] : {}}]
    foreach pin $pins {
        if {[dict exists $served [diode_pin_key $pin]]} continue
        while {[$block findInst macro_diode_$index] ne "NULL"} { incr index }
        set diode [odb::dbInst_create $block $master macro_diode_$index]
        [$diode findITerm $diode_pin] connect [diode_pin_net $pin]
        lassign [new_diode_location $pin [$master getWidth] [$master getHeight]] x y
        set x [expr {int($x)}]
        set y [expr {int($y)}]
        if {$firm_ports && [lindex $pin 0] eq "bterm"} {
            set site [port_diode_site $x $y [$master getWidth] [$master getHeight] $obstacles]
            if {![llength $site]} { flow_error "no free site for the diode of [diode_pin_name $pin]" }
            lassign $site x y
            lappend obstacles [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
            lappend firm $diode
        }
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr added
    }
    if {[llength $firm]} {
        foreach diode $firm { $diode setPlacementStatus FIRM }
        detailed_placement
        foreach diode $firm { $diode setPlacementStatus PLACED }
    }
    puts "macro diodes: [llength $pins] pins, [dict size $served] served already, $added diodes added, [llength $firm] on free sites beside input pins"
    return $added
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
