source $::env(FLOW_DIR)/common.tcl

read_lefs
read_views
read_verilog $build/1_synth.v
link_design $design_name
read_constraints
set_cell_limits

# buffers from abc go, repair puts back what placement needs
remove_buffers

source $::env(FLOW_DIR)/scan.tcl

# one tie cell for each tied pin, placed beside it later
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]

# outline from the cell and macro area
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
# Tie cells count as they will be after sharing: one for every tie_fanout pins of one value on
# one macro or in one unit.
set cell_area 0.0
set macro_area 0.0
set tie_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] in [list [lindex $tie_high 0] [lindex $tie_low 0]]} {
        foreach iterm [[[$inst findITerm [expr {[$master getName] eq [lindex $tie_high 0] ? [lindex $tie_high 1] : [lindex $tie_low 1]}]] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set owner [expr {[[$load getMaster] isBlock] ? [$load getName] : [file dirname [$load getName]]}]
            dict incr tie_pins [list [$master getName] $owner]
            dict set tie_area [$master getName] $area
        }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set shared_ties 0
dict for {key pins} $tie_pins {
    set count [expr {($pins + $tie_fanout - 1) / $tie_fanout}]
    incr shared_ties $count
    set cell_area [expr {$cell_area + $count * [dict get $tie_area [lindex $key 0]]}]
}
puts "outline: tie cells counted as $shared_ties shared ones"
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
lassign $core_margin margin_x margin_y
set linear [expr {2 * $margin_y * $aspect_ratio + 2 * $margin_x}]
set die_height [expr {($linear + sqrt($linear * $linear - 4 * $aspect_ratio * (4 * $margin_x * $margin_y - $core_target))) / (2 * $aspect_ratio)}]
set site [find_site $site_name]
set row_height [expr {[$site getHeight] / $dbu}]
set site_width [expr {[$site getWidth] / $dbu}]
set core_height [expr {round(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
set core_width [expr {round(($aspect_ratio * ($core_height + 2 * $margin_y) - 2 * $margin_x) / $site_width) * $site_width}]
if {[info exists die_size]} {
    set core_width [expr {[lindex $die_size 0] - 2 * $margin_x}]
    set core_height [expr {[lindex $die_size 1] - 2 * $margin_y}]
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, ratio %.4f, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set die_box [lmap value [list 0 0 $die_width $die_height] {format %.3f $value}]
set core_box [lmap value [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] {format %.3f $value}]
initialize_floorplan -site $site_name -die_area $die_box -core_area $core_box

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

source $::env(FLOW_DIR)/macros.tcl
source $::env(FLOW_DIR)/pins.tcl

report_area floorplan
save_stage 2_floorplan
