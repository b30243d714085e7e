set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set core [[ord::get_db_block] getCoreArea]
set core_lx [expr {[$core xMin] / $dbu}]
set core_ly [expr {[$core yMin] / $dbu}]
set core_ux [expr {[$core xMax] / $dbu}]
set core_uy [expr {[$core yMax] / $dbu}]

proc snap {value pitch {direction round}} {
    return [expr {[tcl::mathfunc::$direction [expr {$value / $pitch}]] * $pitch}]
}

# engines and their macros, by instance name
set engines {}
foreach inst [blocks] {
    if {![regexp {u_engine_(\d+)/u_sram_(\w+)/u_macro$} [$inst getName] -> engine role]} {
        flow_error "macro [$inst getName] belongs to no engine"
    }
    dict set engines $engine $role $inst
}
set engine_count [dict size $engines]
foreach engine [dict keys $engines] {
    if {[lsort [dict keys [dict get $engines $engine]]] ne {demod_a demod_b ext frame sample}} {
        flow_error "engine $engine has macros [dict keys [dict get $engines $engine]]"
    }
}
puts "macros: $engine_count engines, [llength [blocks]] macros"

proc width {engine role} {
    global engines dbu
    return [expr {[[[dict get $engines $engine $role] getMaster] getWidth] / $dbu}]
}
set macro_height [expr {[[[dict get $engines 0 sample] getMaster] getHeight] / $dbu}]
set site [find_site $site_name]
set row_height [expr {[$site getHeight] / $dbu}]

# columns: loader west, the demod pair in one column with the other macros of each row packed
# west and east of it, packer and regs east
if {[lsort [concat $north_row $south_row]] ne {demod_a demod_b ext frame sample}} {
    flow_error "macro rows $north_row and $south_row do not hold each macro once"
}
set west_roles {}
set east_roles {}
foreach {side row demod} [list north $north_row demod_a south $south_row demod_b] {
    set position [lsearch -exact $row $demod]
    if {$position < 0} { flow_error "$demod is not in the $side row" }
    dict set west_roles $side [lrange $row 0 [expr {$position - 1}]]
    dict set east_roles $side [lrange $row [expr {$position + 1}] end]
}

proc row_length {roles} {
    global macro_channel
    set length 0.0
    foreach role $roles { set length [expr {$length + [width 0 $role] + $macro_channel}] }
    return $length
}
set west_side [expr {[row_length [dict get $west_roles north]] >= [row_length [dict get $west_roles south]] ? "north" : "south"}]
set west_length [row_length [dict get $west_roles $west_side]]
set east_length [tcl::mathfunc::max [row_length [dict get $east_roles north]] [row_length [dict get $east_roles south]]]
set slice_length [expr {$west_length + [width 0 demod_a] + $east_length}]
set west_column [snap [expr {($core_ux - $core_lx - $slice_length) * $west_share}] $track_pitch_x]
if {$west_column < 2 * $macro_halo_x} { flow_error "core too narrow for the macro rows" }
puts [format "macro rows: north %s, south %s, slice %.2f um, west column %.2f um" $north_row $south_row $slice_length $west_column]

# The row with the longer west part starts at the west column and sets the demod column. The
# other row's west macros are packed back from the demod column.
set cursor [expr {$core_lx + $west_column}]
set column_x {}
foreach role [dict get $west_roles $west_side] {
    dict set column_x $role $cursor
    set cursor [snap [expr {$cursor + [width 0 $role] + $macro_channel}] $track_pitch_x ceil]
}
set x_demod $cursor
dict set column_x demod_a $x_demod
dict set column_x demod_b $x_demod
set other_side [expr {$west_side eq "north" ? "south" : "north"}]
set cursor $x_demod
foreach role [lreverse [dict get $west_roles $other_side]] {
    set cursor [snap [expr {$cursor - $macro_channel - [width 0 $role] + 1e-6}] $track_pitch_x floor]
    dict set column_x $role $cursor
}
foreach {side demod} {north demod_a south demod_b} {
    set cursor $x_demod
    set previous $demod
    foreach role [dict get $east_roles $side] {
        set cursor [snap [expr {$cursor + [width 0 $previous] + $macro_channel}] $track_pitch_x ceil]
        dict set column_x $role $cursor
        set previous $role
    }
}

# slices from south to north, each a band between a south row (MX) and a north row (R0)
set band [expr {($core_uy - $core_ly - 2 * $engine_count * $macro_height - ($engine_count - 1) * $slice_gap) / $engine_count}]
if {$band < 10 * $row_height} { flow_error "core too low for $engine_count slices" }
set macro_place {}
for {set engine 0} {$engine < $engine_count} {incr engine} {
    set base [expr {$core_ly + $engine * (2 * $macro_height + $band + $slice_gap)}]
    set south_pins [expr {$core_ly + [snap [expr {$base + $macro_height - $core_ly}] $row_height ceil]}]
    set y_south [expr {$south_pins - $macro_height}]
    set y_north [expr {$core_ly + [snap [expr {$base + $macro_height + $band - $core_ly}] $row_height floor]}]
    foreach role $north_row { lappend macro_place [list $engine $role [dict get $column_x $role] $y_north R0] }
    foreach role $south_row { lappend macro_place [list $engine $role [dict get $column_x $role] $y_south MX] }
    puts [format "slice %d: south row %.2f, band %.2f to %.2f, north row %.2f" $engine $y_south $south_pins $y_north $y_north]
}
foreach entry $macro_place {
    lassign $entry engine role x y orientation
    set inst [dict get $engines $engine $role]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]} {
        flow_error "[$inst getName] lies outside the core"
    }
}

# on the manufacturing grid, apart from each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed_boxes {}
foreach inst [blocks] {
    set box [$inst getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid} { flow_error "[$inst getName] is off the manufacturing grid" }
    foreach other $placed_boxes {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            flow_error "[$inst getName] overlaps another macro"
        }
    }
    lappend placed_boxes $box
}

# hard keep-out around every macro
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# room beside the pins for hold buffers
foreach entry $macro_place {
    lassign $entry engine role x y orientation
    set box [[dict get $engines $engine $role] getBBox]
    set lx [expr {[$box xMin] / $dbu}]
    set ux [expr {[$box xMax] / $dbu}]
    if {$orientation eq "R0"} {
        set y1 [expr {[$box yMin] / $dbu - $macro_halo_y - $pin_edge_depth}]
        set y2 [expr {[$box yMin] / $dbu - $macro_halo_y}]
    } else {
        set y1 [expr {[$box yMax] / $dbu + $macro_halo_y}]
        set y2 [expr {[$box yMax] / $dbu + $macro_halo_y + $pin_edge_depth}]
    }
    create_blockage -region [list $lx $y1 $ux $y2] -max_density $pin_edge_density
}
