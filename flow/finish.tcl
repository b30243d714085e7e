source $::env(FLOW_DIR)/common.tcl
# the base finishes the routing after its open-net repair (6_5_open), the flight its ECO route
load_stage $::env(FINISH_FROM)
set ::clock_tree_built 1
read_constraints
set_parasitics

# filler, no decap cells because they break M1.b next to some cells
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins
report_area final

# cells of the hold repairs and their share of the cell area, fill left out
set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set hold_count 0
set hold_area 0.0
set total_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    set total_area [expr {$total_area + $area}]
    if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
set text [format "hold cells %d, %.0f um2, %.2f%% of %.0f um2 of cell area" \
    $hold_count $hold_area [expr {100 * $hold_area / $total_area}] $total_area]
puts $text
set handle [open $reports/6_final.hold.txt w]
puts $handle $text
close $handle
save_stage 6_final
write_def $build/6_final.def
write_verilog -remove_cells $fill_cells $build/6_final.v

# timing on extracted wires
read_extracted 6_final
report_timing_summary 6_final
report_tns -max -digits 3
report_tns -min -digits 3
report_worst_paths 6_final 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# gds, with the kit's layer map and the macros' own layouts
proc relative_path {target base} {
    set target [file split [file normalize $target]]
    set base [file split [file normalize $base]]
    while {[llength $target] && [llength $base] && [lindex $target 0] eq [lindex $base 0]} {
        set target [lrange $target 1 end]
        set base [lrange $base 1 end]
    }
    return [file join {*}[lrepeat [llength $base] ..] {*}$target]
}

set klayout_tech $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
set def_dir [file dirname [file normalize [file join $build 6_final.def]]]
set lefs [list $tech_lef $cell_lef]
set layouts [list $kit_dir/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach master $macro_masters {
    lappend lefs $kit_dir/sg13g2_sram/lef/$master.lef
    lappend layouts $kit_dir/sg13g2_sram/gds/$master.gds
}

# A .lyt names its LEFs from the DEF's folder, and a GDS streamed without them loses its vias.
set handle [open $klayout_tech/sg13g2.lyt]
set tech [read $handle]
close $handle
set lef_entries [join [lmap lef $lefs {string cat <lef-files> [relative_path $lef $def_dir] </lef-files>}] ""]
regsub {<lef-files>[^<]*</lef-files>} $tech $lef_entries tech
regsub {<map-file>[^<]*</map-file>} $tech "<map-file>$klayout_tech/sg13g2.map</map-file>" tech
set handle [open $build/6_final.lyt w]
puts -nonewline $handle $tech
close $handle

file delete -force $build/6_final.gds
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
if {[catch {exec klayout -zz -rd design_name=$design_name -rd in_def=$build/6_final.def \
        -rd in_files=[join $layouts " "] -rd seal_file= -rd out_file=$build/6_final.gds \
        -rd tech_file=$build/6_final.lyt -rd layer_map= \
        -r $::env(FLOW_HOME)/util/def2stream.py >& $build/logs/6_final_gds.log} message]} {
    flow_error "gds stream failed: $message"
}
if {![file exists $build/6_final.gds]} { flow_error "no gds written" }
puts "gds: $build/6_final.gds, [file size $build/6_final.gds] bytes"
