source $::env(FLOW_DIR)/common.tcl

proc is_fill {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# name, master, place and orientation of every cell but fill
proc write_cells {file} {
    set handle [open $file w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_fill $inst]} continue
        puts $handle [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    close $handle
}

proc read_cells {file} {
    set cells {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        dict set cells [lindex $line 0] [lrange $line 1 end]
    }
    close $handle
    return $cells
}

proc net_signature {net} {
    return [lsort [lmap term [$net getITerms] {string cat [[$term getInst] getName] / [[$term getMTerm] getName]}]]
}

# pins of every signal and clock net
proc write_nets {file} {
    set handle [open $file w]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        puts $handle [list [$net getName] [net_signature $net]]
    }
    close $handle
}

proc read_nets {file} {
    set nets {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        dict set nets [lindex $line 0] [lindex $line 1]
    }
    close $handle
    return $nets
}

proc cell_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] { dict set names [$inst getName] 1 }
    return $names
}

# cells added, resized, moved and removed against a list
proc cell_changes {reference} {
    set changes [dict create added {} resized {} moved {} removed {}]
    set present {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_fill $inst]} continue
        set name [$inst getName]
        dict set present $name 1
        if {![dict exists $reference $name]} {
            dict lappend changes added $name
            continue
        }
        lassign [dict get $reference $name] master x y orient
        if {[[$inst getMaster] getName] ne $master} { dict lappend changes resized $name }
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { dict lappend changes moved $name }
    }
    dict for {name entry} $reference {
        if {![dict exists $present $name]} { dict lappend changes removed $name }
    }
    return $changes
}

proc report_changes {tag base} {
    global build eco_change_percent eco_move_percent
    set changes [cell_changes $base]
    set total [dict size $base]
    lassign [lmap kind {added resized moved removed} {llength [dict get $changes $kind]}] added resized moved removed
    set text [format "%s: %d cells added, %d resized, %d moved, %d removed, of %d in the base; added and resized %.2f%% (at most %.1f%%), moved %.2f%% (at most %.1f%%)" \
        $tag $added $resized $moved $removed $total [expr {100.0 * ($added + $resized) / $total}] $eco_change_percent \
        [expr {100.0 * $moved / $total}] $eco_move_percent]
    puts $text
    set handle [open $build/reports/$tag.changes.txt w]
    puts $handle $text
    dict for {kind names} $changes {
        foreach name $names { puts $handle "$kind $name" }
    }
    close $handle
    return $changes
}

# The clock nets keep the base's wires, which end on the base's pins. A register, gate or buffer
# on a clock net that was resized or moved would leave its clock wire open, so these cells are
# never upsized here and are held while the resizer repairs. Buffer insertion refuses a held
# driver, so they are released again afterwards.
proc clock_pin_cells {} {
    set cells {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach term [$net getITerms] { dict set cells [[$term getInst] getName] [$term getInst] }
    }
    return $cells
}

proc with_clock_pin_cells_held {script} {
    set cells [clock_pin_cells]
    dict for {name inst} $cells { $inst setDoNotTouch 1 }
    set failed [catch {uplevel 1 $script} result]
    dict for {name inst} $cells { $inst setDoNotTouch 0 }
    if {$failed} { error $result }
    return $result
}

# The same hold for a repair that may buffer: a cell held by dont_touch stopped repair_design when
# it chose to buffer in front of such a cell's data pin (RSZ-3006, ODB-1211 on a scan enable and a
# scan data pin in rel3). The cells stay free while the script runs, and any of them that it
# resized takes its base size back. Repair moves no existing cell.
proc with_clock_pin_cells_sized_back {script} {
    set cells [clock_pin_cells]
    set masters {}
    dict for {name inst} $cells { dict set masters $name [[$inst getMaster] getName] }
    set failed [catch {uplevel 1 $script} result]
    set restored 0
    dict for {name inst} $cells {
        if {[[$inst getMaster] getName] ne [dict get $masters $name]} {
            replace_cell $name [dict get $masters $name]
            incr restored
        }
    }
    puts "cells on clock nets given their base size back: $restored"
    if {$failed} { error $result }
    return $result
}

# Only cells that are new, resized or off their base place are legalized, so the rest of the
# routed layout keeps its wires.
proc legalize_changed {base} {
    set block [ord::get_db_block]
    set held {}
    set free {}
    foreach inst [$block getInsts] {
        if {[is_fill $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $base $name]} {
            lassign [dict get $base $name] master x y orient
            if {[[$inst getMaster] getName] eq $master && [list {*}[$inst getLocation] [$inst getOrient]] eq [list $x $y $orient]} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
                continue
            }
        }
        lappend free $inst
    }
    detailed_placement

    # The clock nets keep the base's wires, so a free cell with a signal pin under a clock wire on
    # Metal2 could not be reached. Its place is blocked and it is legalized again. The blockage
    # reaches 2.4 um (five Metal2 tracks) beyond the cell on each side, because the placer otherwise
    # moves it one site along the same wire.
    set blockages {}
    set metal2 [clock_metal2]
    set reach [expr {round(2.4 * [$block getDbUnitsPerMicron])}]
    for {set round 1} {$round <= 8} {incr round} {
        set covered [lmap inst $free {expr {[pin_under_clock $inst $metal2] ? $inst : [continue]}}]
        if {![llength $covered]} break
        puts "legalize: [llength $covered] cells with a pin under a clock wire, round $round"
        foreach inst $covered {
            set box [$inst getBBox]
            set core [$block getCoreArea]
            lappend blockages [odb::dbBlockage_create $block [expr {max([$core xMin], [$box xMin] - $reach)}] [$box yMin] \
                [expr {min([$core xMax], [$box xMax] + $reach)}] [$box yMax]]
        }
        detailed_placement
    }
    foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
    foreach inst $held { $inst setPlacementStatus PLACED }
    if {[llength $covered]} { flow_error "[llength $covered] cells keep a pin under a clock wire: [lmap inst $covered {$inst getName}]" }
    check_placement -verbose
}

# Metal2 of every clock net, wires and via pads, in 10 um bins
proc clock_metal2 {} {
    set tech [ord::get_db_tech]
    set bins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
        foreach shape [wire_shapes [$net getWire]] {
            if {[llength $shape] == 3} {
                lassign $shape name x y
                set via [$tech findVia $name]
                if {$via eq "NULL"} { set via [[ord::get_db_block] findVia $name] }
                set boxes [lmap box [$via getBoxes] {
                    expr {[[$box getTechLayer] getName] eq "Metal2" ? [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] : [continue]}
                }]
            } elseif {[lindex $shape 0] eq "Metal2"} {
                set boxes [list [lrange $shape 1 end]]
            } else {
                continue
            }
            foreach box $boxes {
                lassign $box left bottom right top
                for {set i [expr {$left / 10000}]} {$i <= $right / 10000} {incr i} {
                    for {set j [expr {$bottom / 10000}]} {$j <= $top / 10000} {incr j} { dict lappend bins $i,$j $box }
                }
            }
        }
    }
    return $bins
}

# A via to a pin needs a Metal2 pad of 0.2 by 0.29 um and 0.21 um of space around it.
proc pin_under_clock {inst metal2} {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pin [$term getBBox]
        set left [expr {[$pin xMin] - 310}]
        set right [expr {[$pin xMax] + 310}]
        set bottom [expr {[$pin yMin] - 355}]
        set top [expr {[$pin yMax] + 355}]
        for {set i [expr {$left / 10000}]} {$i <= $right / 10000} {incr i} {
            for {set j [expr {$bottom / 10000}]} {$j <= $top / 10000} {incr j} {
                if {![dict exists $metal2 $i,$j]} continue
                foreach box [dict get $metal2 $i,$j] {
                    lassign $box box_left box_bottom box_right box_top
                    if {$box_left < $right && $box_right > $left && $box_bottom < $top && $box_top > $bottom} { return 1 }
                }
            }
        }
    }
    return 0
}

# Each new hold cell is moved next to the pin that it delays, and for a macro pin into the room
# that the floorplan keeps along the macro's pin edge.
proc place_hold_cells {existing} {
    global macro_halo_y
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    foreach inst [$block getInsts] {
        if {[dict exists $existing [$inst getName]] || [is_fill $inst]} continue
        set output [lsearch -inline -all -not [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : ""}}] {}]
        if {[llength $output] != 1} continue
        set net [[lindex $output 0] getNet]
        if {$net eq "NULL"} continue
        set load ""
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} { set load $term; break }
        }
        if {$load eq ""} continue
        lassign [$load getAvgXY] found x y
        if {!$found} continue
        set target [$load getInst]
        if {[[$target getMaster] isBlock]} {
            set box [$target getBBox]
            if {[$target getOrient] eq "R0"} {
                set y [expr {[$box yMin] - round(($macro_halo_y + 2.0) * $dbu)}]
            } else {
                set y [expr {[$box yMax] + round($macro_halo_y * $dbu)}]
            }
        }
        $inst setLocation $x $y
        incr moved
    }
    puts "hold: $moved new cells moved beside the pins that they delay"
}

# Before the first routing the base's extraction serves, and nets that the ECO split keep their
# base wire, which overstates their load. After routing each step extracts its own input.
proc read_eco_parasitics {} {
    global build corner_cap_scale
    global extracted_stage
    estimate_parasitics -placement
    set stage [expr {$::env(ECO_PARASITICS) eq "extracted" ? $::env(ECO_FROM) : "0_start"}]
    if {![info exists extracted_stage] || $extracted_stage ne $stage} {
        read_extracted $stage
        set extracted_stage $stage
        return
    }
    dict for {corner scale} $corner_cap_scale {
        read_spef -corner $corner $build/$stage.$corner.spef
    }
}

proc count_violations {tag} {
    lassign [with_test_ports_free { list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] }] slews loads
    set hold [list [worst_slack min slow] [worst_slack min fast]]
    puts [format "%s: %d slew and %d capacitance violations; setup wns %s ns (slow); hold wns %s ns (slow), %s ns (fast)" \
        $tag $slews $loads [worst_slack max slow] {*}$hold]
}

proc electrical_violators {} {
    sta::redirect_string_begin
    with_test_ports_free { report_check_types -max_slew -max_capacitance -violators }
    set text [sta::redirect_string_end]
    set drivers {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] == 1} { dict set drivers [get_full_name $net] $driver }
    }
    return $drivers
}

proc next_size {cell} {
    if {![regexp {^(.*)_(\d+)$} $cell -> family drive]} { return "" }
    set best ""
    foreach candidate [get_lib_cells -quiet */${family}_*] {
        set name [get_name $candidate]
        if {![regexp "^${family}_(\\d+)\$" $name -> size] || $size <= $drive || [get_property $candidate dont_use]} continue
        if {$best eq "" || $size < [lindex $best 1]} { set best [list $name $size] }
    }
    return [lindex $best 0]
}

# Detours make the routed load of some nets far heavier than the estimate that repair_design
# works from, so nets over the limit on extracted wires are mended first: the driver is upsized
# while the extraction still holds, then a strong buffer goes beside any driver that has no
# larger size.
proc repair_extracted_slews {prefix} {
    global route_detour_buffer
    set held [clock_pin_cells]
    set upsized 0
    for {set round 1} {$round <= 4} {incr round} {
        set changed 0
        dict for {net driver} [electrical_violators] {
            set inst [get_cells -of_objects $driver]
            if {[dict exists $held [[sta::sta_to_db_inst $inst] getName]]} continue
            set larger [next_size [get_property $inst ref_name]]
            if {$larger eq ""} continue
            replace_cell $inst $larger
            incr changed
        }
        if {!$changed} break
        incr upsized $changed
    }

    # resizing outside the repair commands leaves the estimate stale
    read_eco_parasitics
    set detours 0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    dict for {net driver} [electrical_violators] {
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
        if {!$found} continue
        insert_buffer -buffer_cell $route_detour_buffer -net $net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name ${prefix}_$detours -net_name ${prefix}_$detours
        incr detours
    }
    puts "slew: $upsized drivers upsized, $detours buffered beside their drivers"
    read_eco_parasitics
}

# Nets whose extracted wire misses a pin. The router has been seen to leave a clock trunk next to
# a changed cell open without reporting a violation.
proc partial_nets {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set partial 0
    set nets {}
    foreach line [split $text \n] {
        if {[regexp {^Found \d+ partially unannotated drivers} $line]} { set partial 1; continue }
        if {[regexp {^Found } $line]} { set partial 0; continue }
        if {$partial && [regexp {^ (\S+)$} $line -> name]} {
            set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
            if {$net eq ""} { set net [get_nets -quiet -of_objects [get_ports -quiet $name]] }
            if {$net eq ""} { flow_error "no net on the driver $name" }
            lappend nets [get_full_name $net]
        }
    }
    return [lsort -unique $nets]
}

# Shapes of a routed wire, each a layer with a box or a via with its origin. The wire's encoding
# is read directly, because the Tcl decoder returns neither patch rectangles nor the width rule of
# a path. Junctions, virtual wires and colinear points, which the detailed router does not write,
# fail as unparsed. With an encoder, the same paths are written again as FIXED wiring.
proc wire_shapes {wire {encoder ""}} {
    set block [$wire getBlock]
    set tech [[$block getDataBase] getTech]
    foreach layer [$tech getLayers] {
        set layers([$layer getId]) $layer
        foreach rule_owner [list $tech $block] kind {tech block} {
            foreach ndr [$rule_owner getNonDefaultRules] {
                set rule [$ndr getLayerRule $layer]
                if {$rule ne "NULL"} { set rules($kind,[$rule getId]) $rule }
            }
        }
    }
    foreach via [$tech getVias] { set vias(tech,[$via getId]) $via }
    foreach via [$block getVias] { set vias(block,[$via getId]) $via }

    set shapes {}
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
        set op [$wire getOpcode $i]
        set data [$wire getData $i]
        switch [expr {$op & 0x1f}] {
            0 {
                set layer $layers($data)
                set width [$layer getWidth]
                set rule {}
                set points {}
            }
            3 {
                set rule $rules([expr {$op & 0x80 ? "block" : "tech"}],$data)
                set width [$rule getWidth]
            }
            4 - 5 {
                if {$op & 0x40} { set width [$layer getWidth] }
                if {($op & 0x1f) == 4} { set x $data } else { set y $data }
                if {($op & 0x1f) == 4 && ![llength $points]} continue
                set extension [expr {$op & 0x80 ? [$wire getData [incr i]] : $width / 2}]
                if {[llength $points]} {
                    lassign [lindex $points end] last_x last_y last_extension
                    set half [expr {$width / 2}]
                    if {$last_x == $x} {
                        lassign [expr {$last_y < $y ? [list $last_y $last_extension $y $extension] : [list $y $extension $last_y $last_extension]}] low low_ext high high_ext
                        lappend shapes [list [$layer getName] [expr {$x - $half}] [expr {$low - $low_ext}] [expr {$x + $half}] [expr {$high + $high_ext}]]
                    } else {
                        lassign [expr {$last_x < $x ? [list $last_x $last_extension $x $extension] : [list $x $extension $last_x $last_extension]}] low low_ext high high_ext
                        lappend shapes [list [$layer getName] [expr {$low - $low_ext}] [expr {$y - $half}] [expr {$high + $high_ext}] [expr {$y + $half}]]
                    }
                }
                lappend points [list $x $y $extension]
                if {$encoder eq ""} continue
                if {[llength $points] == 1} { $encoder newPath $layer FIXED {*}$rule }
                if {$op & 0x80} { $encoder addPoint $x $y $extension } else { $encoder addPoint $x $y }
            }
            7 - 8 {
                set via $vias([expr {($op & 0x1f) == 7 ? "block" : "tech"}],$data)
                lappend shapes [list [$via getName] $x $y]
                if {$encoder ne ""} { $encoder [expr {($op & 0x1f) == 7 ? "addVia" : "addTechVia"}] $via }
                set layer [expr {$op & 0x80 ? [$via getTopLayer] : [$via getBottomLayer]}]
                set width [$layer getWidth]
                set points [list [list $x $y [expr {$width / 2}]]]
            }
            9 - 10 - 12 - 15 - 16 - 17 {}
            14 {
                lassign [list $data [$wire getData [incr i]] [$wire getData [incr i]] [$wire getData [incr i]]] left bottom right top
                lappend shapes [list [$layer getName] [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
                if {$encoder ne ""} { $encoder addRect $left $bottom $right $top }
            }
            default { error "[[$wire getNet] getName]: wire opcode $op at $i not parsed" }
        }
    }
    return $shapes
}

# The detailed router writes every routed net again from its own copy, and it rips up and
# reroutes any net next to a violation, clock trunks included. It keeps a net whose wiring is
# FIXED. While other nets are routed, each clock net's wire is therefore set aside and a FIXED
# copy of its paths takes its place, and afterwards the original wire is attached again.
proc hold_clock_wires {} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
        set wire [$net getWire]
        $wire detach
        lappend held $net $wire
    }
    renew_clock_copies $held
    return $held
}

# Antenna repair has been seen to destroy the wires of two clock nets that it did not repair, so a
# copy that is missing or no longer FIXED is made again before each routing pass.
proc renew_clock_copies {held} {
    set renewed 0
    foreach {net wire} $held {
        set copy [$net getWire]
        if {$copy ne "NULL"} {
            set decoder [odb::dbWireDecoder]
            $decoder begin $copy
            $decoder next
            if {[$decoder getWireType] eq "FIXED"} continue
            odb::dbWire_destroy $copy
        }
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        wire_shapes $wire $encoder
        $encoder end
        incr renewed
    }
    return $renewed
}

proc release_clock_wires {held} {
    foreach {net wire} $held {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        $wire attach $net
    }
}
