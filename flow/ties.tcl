set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set tie_output [dict create [lindex $tie_high 0] [lindex $tie_high 1] [lindex $tie_low 0] [lindex $tie_low 1]]
set tie_master [dict create 1 [lindex $tie_high 0] 0 [lindex $tie_low 0]]

proc tie_owner {iterm} {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} { return "macro $name" }
    if {[regexp {^(.*)/[^/]+$} $name -> parent]} { return "unit $parent" }
    return "unit top"
}

# Pins of cells off the rows are taken where legalization will put them, so that cells left over
# a macro or a blockage by global placement do not stretch a tie net unseen.
proc tie_pin_location {iterm} {
    global dbu
    set inst [$iterm getInst]
    set box [$inst getBBox]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / $dbu}]
    set y [expr {$y / $dbu}]
    if {[[$inst getMaster] isBlock]} { return [list $x $y] }
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    lassign [legal_site $centre_x $centre_y [expr {[$box getDX] / $dbu}]] origin_x origin_y legal_x legal_y
    return [list [expr {$x + $legal_x - $centre_x}] [expr {$y + $legal_y - $centre_y}]]
}

# rectilinear spanning tree, never shorter than the route's Steiner tree
proc tie_tree_length {points} {
    set reached [list [lindex $points 0]]
    set open [lrange $points 1 end]
    set distance [lmap point $open {
        expr {abs([lindex $point 0] - [lindex $points 0 0]) + abs([lindex $point 1] - [lindex $points 0 1])}
    }]
    set total 0.0
    while {[llength $open]} {
        set nearest 0
        for {set i 1} {$i < [llength $open]} {incr i} {
            if {[lindex $distance $i] < [lindex $distance $nearest]} { set nearest $i }
        }
        set total [expr {$total + [lindex $distance $nearest]}]
        lassign [lindex $open $nearest] x y
        set open [lreplace $open $nearest $nearest]
        set distance [lreplace $distance $nearest $nearest]
        set distance [lmap point $open old $distance {
            expr {min($old, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}
        }]
    }
    return $total
}

# legal row spans, outside cut rows and hard blockages
set tie_width [expr {[[[ord::get_db] findMaster [lindex $tie_high 0]] getWidth] / $dbu}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]
set row_base [expr {[[$block getCoreArea] yMin] / $dbu}]
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set area [$blockage getBBox]
        if {[$area yMin] >= [$box yMax] || [$area yMax] <= [$box yMin]} continue
        set cut {}
        foreach span $spans {
            lassign $span left right
            if {[$area xMax] <= $left || [$area xMin] >= $right} {
                lappend cut $span
                continue
            }
            if {[$area xMin] > $left} { lappend cut [list $left [$area xMin]] }
            if {[$area xMax] < $right} { lappend cut [list [$area xMax] $right] }
        }
        set spans $cut
    }
    set index [expr {round(([$box yMin] / $dbu - $row_base) / $row_height)}]
    foreach span $spans {
        dict lappend row_spans $index [lmap edge $span {expr {$edge / $dbu}}]
    }
}
if {![dict size $row_spans]} { flow_error "ties: no legal row" }
set row_last [tcl::mathfunc::max {*}[dict keys $row_spans]]

# nearest legal origin for a cell centred at a point, and its centre there
proc legal_site {x y width} {
    global row_spans row_height row_base row_last
    set best ""
    set best_cost inf
    set home [expr {int(floor(($y - $row_base) / $row_height))}]
    for {set step 0} {$step <= $row_last} {incr step} {
        if {($step - 1) * $row_height >= $best_cost} break
        foreach index [lsort -unique [list [expr {$home - $step}] [expr {$home + $step}]]] {
            if {![dict exists $row_spans $index]} continue
            set bottom [expr {$row_base + $index * $row_height}]
            set dy [expr {abs($bottom + $row_height / 2 - $y)}]
            foreach span [dict get $row_spans $index] {
                lassign $span left right
                if {$right - $left < $width} continue
                set origin [expr {min(max($x - $width / 2, $left), $right - $width)}]
                set cost [expr {$dy + abs($origin + $width / 2 - $x)}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $origin $bottom [expr {$origin + $width / 2}] [expr {$bottom + $row_height / 2}]]
                }
            }
        }
    }
    return $best
}

# Splits a group at the median of its wider side until each part fits the fanout and wire length.
# The split keeps whole fanouts on one side, so a compact group needs no more ties than it must.
# Parts are cut at 90% of the wire length, because legalization then moves ties and their pins by
# up to about 15 um.
proc tie_clusters {pins} {
    global tie_fanout tie_wire_length tie_width
    set count [llength $pins]
    set parts [expr {($count + $tie_fanout - 1) / $tie_fanout}]
    if {$parts == 1} {
        set sum_x 0.0
        set sum_y 0.0
        foreach pin $pins {
            set sum_x [expr {$sum_x + [lindex $pin 1]}]
            set sum_y [expr {$sum_y + [lindex $pin 2]}]
        }
        set site [legal_site [expr {$sum_x / $count}] [expr {$sum_y / $count}] $tie_width]
        set points [concat [list [lrange $site 2 3]] [lmap pin $pins {lrange $pin 1 2}]]
        if {$count == 1 || [tie_tree_length $points] <= 0.9 * $tie_wire_length} {
            return [list [list $site $pins]]
        }
        set parts 2
    }
    set xs [lmap pin $pins {lindex $pin 1}]
    set ys [lmap pin $pins {lindex $pin 2}]
    set axis 2
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]} {
        set axis 1
    }
    set sorted [lsort -real -index $axis $pins]
    set first [expr {$count * ($parts / 2) / $parts}]
    return [concat [tie_clusters [lrange $sorted 0 $first-1]] [tie_clusters [lrange $sorted $first end]]]
}

# Checks every tie net against the limits and every tied pin against its value. Tie outputs that
# drive a port are left as they are.
proc check_ties {tied_pins} {
    global block dbu tie_output tie_master tie_fanout tie_wire_length
    set faults {}
    set value_of [dict create]
    set largest_fanout 0
    set longest 0.0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $tie_output $master]} continue
        set net [[$inst findITerm [dict get $tie_output $master]] getNet]
        if {$net eq "NULL"} {
            lappend faults "[$inst getName] drives nothing"
            continue
        }
        if {[llength [$net getBTerms]]} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst} { lappend loads $iterm }
        }
        set owners [lsort -unique [lmap iterm $loads {tie_owner $iterm}]]
        set box [$inst getBBox]
        set points [list [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]]
        foreach iterm $loads {
            lappend points [tie_pin_location $iterm]
            dict set value_of $iterm [expr {$master eq [dict get $tie_master 1]}]
        }
        set length [tie_tree_length $points]
        set largest_fanout [expr {max($largest_fanout, [llength $loads])}]
        set longest [expr {max($longest, $length)}]
        if {![llength $loads]} { lappend faults "[$inst getName] drives no pin" }
        if {[llength $loads] > $tie_fanout} { lappend faults "net [$net getName] drives [llength $loads] pins" }
        if {$length > $tie_wire_length} { lappend faults [format "net %s spans %.1f um" [$net getName] $length] }
        if {[llength $owners] > 1} { lappend faults "net [$net getName] joins [join $owners {, }]" }

        sta::redirect_string_begin
        set failed [catch {report_check_types -net [get_nets [$net getName]] -max_fanout -max_capacitance -max_slew -violators} message]
        set report [sta::redirect_string_end]
        if {$failed} { lappend faults "net [$net getName] cannot be checked: $message" }
        if {[string match *VIOLATED* $report]} { lappend faults "net [$net getName] breaks a library limit: [string trim $report]" }
    }
    foreach pin $tied_pins {
        lassign $pin iterm value
        if {![dict exists $value_of $iterm]} {
            lappend faults "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] lost its tie"
        } elseif {[dict get $value_of $iterm] != $value} {
            lappend faults "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is tied to [dict get $value_of $iterm]"
        }
    }
    if {[llength $faults]} {
        puts [join [lrange $faults 0 19] \n]
        flow_error "ties: [llength $faults] faults"
    }
    return [list $largest_fanout $longest]
}

# the library's fanout limit bounds the setting
dict for {corner names} $corners {
    set path $cell_lib_dir/[lindex $names 0].lib
    set handle [open $path]
    set liberty [read $handle]
    close $handle
    if {![regexp {default_max_fanout\s*:\s*([0-9.]+)} $liberty -> library_fanout]} { flow_error "ties: no default_max_fanout in $path" }
    if {$tie_fanout > $library_fanout} { flow_error "ties: fanout $tie_fanout exceeds $library_fanout of [file tail $path]" }
}
unset liberty

# tied pins by value and owner
set ties_before 0
set port_ties 0
set tied_pins {}
set tie_groups [dict create]
set spare_ties [dict create 0 {} 1 {}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $tie_output $master]} continue
    incr ties_before
    set value [expr {$master eq [lindex $tie_high 0]}]
    set net [[$inst findITerm [dict get $tie_output $master]] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} {
        incr port_ties
        continue
    }
    dict lappend spare_ties $value $inst
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        if {![$iterm isInputSignal]} { flow_error "ties: net [$net getName] has another driver" }
        lassign [tie_pin_location $iterm] x y
        dict lappend tie_groups [list $value [tie_owner $iterm]] [list $iterm $x $y $inst]
        lappend tied_pins [list $iterm $value]
    }
}
puts "ties: $ties_before tie cells drive [llength $tied_pins] pins in [dict size $tie_groups] groups, $port_ties drive ports"

# one tie per cluster, the nearest of its own
set kept [dict create]
set created 0
set kinds [dict create macro 0 unit 0]
dict for {key pins} $tie_groups {
    lassign $key value owner
    foreach cluster [tie_clusters $pins] {
        lassign $cluster site members
        lassign $site origin_x origin_y x y
        set keep ""
        set nearest inf
        foreach pin $members {
            set inst [lindex $pin 3]
            if {[dict exists $kept $inst]} continue
            lassign [$inst getLocation] inst_x inst_y
            set distance [expr {abs($inst_x / $dbu - $origin_x) + abs($inst_y / $dbu - $origin_y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set keep $inst
            }
        }
        if {$keep eq ""} {
            foreach inst [dict get $spare_ties $value] {
                if {![dict exists $kept $inst]} {
                    set keep $inst
                    break
                }
            }
        }
        if {$keep eq ""} {
            set keep [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $tie_master $value]] tie_shared_$created]
            incr created
        }
        dict set kept $keep 1
        dict incr kinds [lindex $owner 0]
        $keep setLocation [expr {round($origin_x * $dbu)}] [expr {round($origin_y * $dbu)}]
        $keep setPlacementStatus PLACED
        set output [$keep findITerm [dict get $tie_output [[$keep getMaster] getName]]]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block tie_net_[dict size $kept]]
            $output connect $net
        }
        foreach pin $members {
            set iterm [lindex $pin 0]
            if {[$iterm getNet] eq $net} continue
            $iterm disconnect
            $iterm connect $net
        }
    }
}

# freed ties go
set removed 0
dict for {value insts} $spare_ties {
    foreach inst $insts {
        if {[dict exists $kept $inst]} continue
        set net [[$inst findITerm [dict get $tie_output [[$inst getMaster] getName]]] getNet]
        if {$net ne "NULL"} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { flow_error "ties: [$inst getName] still has loads" }
            odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
        incr removed
    }
}

lassign [check_ties $tied_pins] largest_fanout longest
puts [format "ties: %d before, %d after (%d for macro pins, %d for units, %d for ports), %d removed, %d new, largest fanout %d, longest tree %.1f um" \
    $ties_before [expr {[dict size $kept] + $port_ties}] [dict get $kinds macro] [dict get $kinds unit] $port_ties \
    $removed $created $largest_fanout $longest]
