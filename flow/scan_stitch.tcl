set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# Walks from a clock pin back through buffers, inverters and clock gates to the port, counting
# inversions. Any other driver ends the walk and is returned in place of a port name.
proc clock_root {iterm} {
    set inverted 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return [list unconnected $inverted] }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inverted] }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} { return [list undriven $inverted] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} {
            set input [$inst findITerm CLK]
        } else {
            set inputs {}
            foreach candidate [$inst getITerms] {
                if {[$candidate isInputSignal]} { lappend inputs $candidate }
            }
            if {[llength $inputs] != 1} { return [list "$master [$inst getName]" $inverted] }
            set input [lindex $inputs 0]
            if {[string match sg13g2_inv_* $master]} { set inverted [expr {!$inverted}] }
        }
        set net [$input getNet]
    }
    return [list "too deep" $inverted]
}

# synchronizer first stages
set first_stages {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [regexp {/sync_meta_reg(\[\d+\])?$} [$inst getName]]} {
        lappend first_stages [$inst getName]
    }
}
puts "scan: [llength $first_stages] synchronizer first stages: [join [lsort $first_stages] {, }]"
if {![llength $first_stages]} { flow_error "no synchronizer first stage found, the register names have changed" }

# flops by clock domain
# Every scan flop of the kit captures on the rising edge, so only an odd number of inverters on the
# clock path would make a falling-edge flop.
set domains [dict create clk {} pclk {}]
set faults {}
set flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master]} {
        lappend faults "[$inst getName]: $master has no scan input"
        continue
    }
    if {![string match sg13g2_sdf* $master]} continue
    incr flops
    lassign [clock_root [$inst findITerm CLK]] root inverted
    if {$inverted} { lappend faults "[$inst getName]: inverted clock from $root" }
    if {![dict exists $domains $root]} {
        lappend faults "[$inst getName]: clock from $root"
        continue
    }
    set box [$inst getBBox]
    dict lappend domains $root [list [$inst getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
if {[llength $faults]} {
    puts [join [lrange $faults 0 19] \n]
    flow_error "[llength $faults] flops cannot be chained by clock"
}
puts "scan: $flops flops, [llength [dict get $domains clk]] on clk, [llength [dict get $domains pclk]] on pclk, none on an inverted clock"

# Orders flops in horizontal lanes, alternately west to east and back, from south to north or from
# north to south. The lane height balances lane count against the vertical step between neighbours.
proc snake {flops upward} {
    set xs [lmap flop $flops {lindex $flop 1}]
    set ys [lmap flop $flops {lindex $flop 2}]
    set x_min [tcl::mathfunc::min {*}$xs]
    set y_min [tcl::mathfunc::min {*}$ys]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - $x_min, 1.0)}]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - $y_min, 1.0)}]
    set lanes [expr {max(1, round($height / sqrt(3.0 * $width * $height / [llength $flops])))}]
    set lane_height [expr {$height / $lanes}]
    set ordered {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set members {}
        foreach flop $flops {
            set index [expr {min($lanes - 1, int(([lindex $flop 2] - $y_min) / $lane_height))}]
            if {!$upward} { set index [expr {$lanes - 1 - $index}] }
            if {$index == $lane} { lappend members $flop }
        }
        set members [lsort -real -index 1 $members]
        if {$lane % 2} { set members [lreverse $members] }
        lappend ordered {*}$members
    }
    return $ordered
}

# Eight clk chains in vertical strips of equal flop count, west to east. Each strip goes north in
# its west half and comes back south in its east half, so both chain ends face the scan pins on the
# south edge.
set chains {}
set clk_flops [lsort -real -index 1 [dict get $domains clk]]
set count [llength $clk_flops]
for {set chain 0} {$chain < 8} {incr chain} {
    set strip [lrange $clk_flops [expr {$chain * $count / 8}] [expr {($chain + 1) * $count / 8 - 1}]]
    set half [expr {([llength $strip] + 1) / 2}]
    lappend chains [concat [snake [lrange $strip 0 $half-1] 1] [snake [lrange $strip $half end] 0]]
}
lappend chains [snake [dict get $domains pclk] 1]

# A chain that would end on a synchronizer's first stage ends on its neighbour instead.
set chains [lmap members $chains {
    if {[lindex $members end 0] in $first_stages} {
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }
    set members
}]

# stitch
set removed_ties 0
foreach members $chains index {0 1 2 3 4 5 6 7 8} {
    set scan_in [$block findBTerm scan_in\[$index\]]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_in\[$index\]]
        $scan_in connect $previous
    }
    foreach flop $members {
        set inst [$block findInst [lindex $flop 0]]
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
    }

    # scan_out leaves its tie cell for the last flop
    set scan_out [$block findBTerm scan_out\[$index\]]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
        set loads 0
        foreach iterm [$tied getITerms] { incr loads [$iterm isInputSignal] }
        if {!$loads} {
            foreach iterm [$tied getITerms] {
                set driver [$iterm getInst]
                if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
                    odb::dbInst_destroy $driver
                    incr removed_ties
                }
            }
            odb::dbNet_destroy $tied
        }
    }
}
puts "scan: $removed_ties tie cells removed from scan_out"

# Timing-driven placement sees each flop's own output on its scan input and may buffer that load.
# Stitching takes the load away, so buffers and inverters left driving nothing are removed, in
# turn back towards their drivers.
set swept 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
        set output ""
        foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set output $iterm } }
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr swept
        set changed 1
    }
}
puts "scan: $swept buffers and inverters left driving nothing removed"

# Checks the chains as connected in the database, from each scan_in port along the scan inputs to
# its scan_out port, independently of the lists above.
set domain_of [dict create]
dict for {root members} $domains {
    foreach flop $members { dict set domain_of [lindex $flop 0] $root }
}
set seen [dict create]
set lines {}
foreach index {0 1 2 3 4 5 6 7 8} {
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    set order {}
    set pin [[$block findBTerm scan_in\[$index\]] getBBox]
    set x_last [expr {[$pin xMin] / $dbu}]
    set y_last [expr {[$pin yMin] / $dbu}]
    set path 0.0
    while {1} {
        set next {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} { lappend next [$iterm getInst] }
        }
        if {[llength $next] == 0} break
        if {[llength $next] > 1} { flow_error "chain $index branches at net [$net getName]" }
        set inst [lindex $next 0]
        set name [$inst getName]
        if {[dict exists $seen $name]} { flow_error "chain $index meets $name a second time" }
        dict set seen $name $index
        lappend order $name
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set path [expr {$path + abs($x - $x_last) + abs($y - $y_last)}]
        lassign [list $x $y] x_last y_last
        set net [[$inst findITerm Q] getNet]
    }
    if {[$block findBTerm scan_out\[$index\]] ni [$net getBTerms]} { flow_error "chain $index does not reach scan_out\[$index\]" }
    set pin [[$block findBTerm scan_out\[$index\]] getBBox]
    set path [expr {$path + abs([$pin xMin] / $dbu - $x_last) + abs([$pin yMin] / $dbu - $y_last)}]
    set clocks [lsort -unique [lmap name $order {dict get $domain_of $name}]]
    if {[llength $clocks] != 1} { flow_error "chain $index mixes clocks: $clocks" }
    if {[lindex $order end] in $first_stages} { flow_error "chain $index ends on synchronizer first stage [lindex $order end]" }
    lappend lines [format "%-5d %-5s %6d %8.0f  %s  %s" $index $clocks [llength $order] $path [lindex $order 0] [lindex $order end]]
    set chain_order($index) $order
}
if {[dict size $seen] != $flops} { flow_error "[expr {$flops - [dict size $seen]}] flops are in no chain" }

# chain report, read back by the scan shift simulation
set handle [open $reports/scan_chains.txt w]
puts $handle "scan chains: [dict size $seen] flops in 9 chains, each on one clock, no lockup latch"
puts $handle ""
puts $handle [format "%-5s %-5s %6s %8s  %s  %s" chain clock length path_um first last]
puts $handle [join $lines \n]
foreach index {0 1 2 3 4 5 6 7 8} {
    puts $handle ""
    puts $handle "chain $index"
    puts $handle [join $chain_order($index) \n]
}
close $handle
puts [join $lines \n]
