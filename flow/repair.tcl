source $::env(FLOW_DIR)/common.tcl
load_stage 6_1_cts
set ::clock_tree_built 1
read_constraints
set_parasitics
set_wire_rc -clock -layer $clock_estimate_layer
set_cell_limits
estimate_parasitics -placement
report_timing_summary 6_2_tree

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc cell_area {inst} {
    global dbu
    set master [$inst getMaster]
    return [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}

# slew and load after the tree, then setup
with_test_ports_free { repair_design }
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100

# Removing buffers for setup can leave a net over the fanout limit.
with_test_ports_free { repair_design }
detailed_placement
estimate_parasitics -placement
report_timing_summary 6_2_setup

# Cells on paths with slack are sized down, keeping the setup margin that the flight change needs.
if {$recover_power_percent > 0} {
    repair_timing -recover_power $recover_power_percent -setup_margin $recover_setup_margin
    detailed_placement
    estimate_parasitics -placement
    report_timing_summary 6_2_recover
}

# hold at both corners
set existing {}
foreach inst [$block getInsts] { dict set existing [$inst getName] 1 }
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
in_shift_mode { repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent }

# The bands along the macro pin edges kept every cell out until now. They are opened for the
# delay cells, which the detailed placer could not put there while a partial blockage stood.
set bands {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] != $pin_edge_density} continue
    set box [$blockage getBBox]
    lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
}
puts "hold: [llength $bands] pin edge bands opened"

# Delay cells in front of a macro input are moved beside its pin, into the band that the
# floorplan keeps there, so that the early macro clock does not move them back to the driver.
set moved 0
foreach macro [blocks] {
    set box [$macro getBBox]
    set pins_below [expr {[$macro getOrient] eq "R0"}]
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        set y [expr {$pins_below ? [$box yMin] - round(($macro_halo_y + 2.0) * $dbu) : [$box yMax] + round($macro_halo_y * $dbu)}]
        set driver [$net getFirstOutput]
        while {$driver ne "NULL" && ![dict exists $existing [[$driver getInst] getName]]} {
            set inst [$driver getInst]
            $inst setLocation $x $y
            incr moved
            set driver NULL
            foreach term [$inst getITerms] {
                if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                    set driver [[$term getNet] getFirstOutput]
                    break
                }
            }
        }
    }
}
puts "hold: $moved delay cells moved beside macro pins"

detailed_placement
optimize_mirroring
global_connect
estimate_parasitics -placement

# hold cells and their share of the cell area
set hold_count 0
set hold_area 0.0
set total_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set area [cell_area $inst]
    set total_area [expr {$total_area + $area}]
    if {![dict exists $existing [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
set band_hold 0
set band_other 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    foreach band $bands {
        lassign $band lx ly ux uy
        if {[$box xMin] >= $lx && [$box xMax] <= $ux && [$box yMin] >= $ly && [$box yMax] <= $uy} {
            if {[dict exists $existing [$inst getName]]} { incr band_other } else { incr band_hold }
            break
        }
    }
}
set text [format "hold cells %d, %.0f um2, %.2f%% of %.0f um2 of cell area; pin edge bands hold %d of them and %d other cells" \
    $hold_count $hold_area [expr {100 * $hold_area / $total_area}] $total_area $band_hold $band_other]
puts $text
set handle [open $reports/6_2_repair.hold.txt w]
puts $handle $text
close $handle

check_placement -verbose
check_supply_pins
report_area repair
report_timing_summary 6_2_repair
report_tns -max -digits 3
report_tns -min -digits 3
report_worst_paths 6_2_repair 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage 6_2_repair
