proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# clock and test on the south edge, under the free west end of the first slice
set south_pins [concat clk rst_n test_mode scan_en [bus scan_in 9] [bus scan_out 9]]
set south_end [expr {[tcl::mathfunc::min {*}[lmap role $south_row {
    expr {[[[dict get $engines 0 $role] getBBox] xMin] / $dbu}
}]] - $macro_channel}]
set_io_pin_constraint -pin_names $south_pins -region bottom:$core_lx-$south_end -group -order

# samples on the west edge and messages on the east edge, around the middle slice
set middle [expr {($core_ly + $core_uy) / 2}]
set low [expr {$middle - $stream_pin_span / 2}]
set high [expr {$middle + $stream_pin_span / 2}]
set west_pins [concat [bus smp_data 32] smp_valid smp_ready]
set_io_pin_constraint -pin_names $west_pins -region left:$low-$high -group -order
set east_pins [concat [bus msg_tdata 32] msg_tlast msg_tvalid msg_tready]
set_io_pin_constraint -pin_names $east_pins -region right:$low-$high -group -order

# apb on the north edge, above the register block east of the top slice's north row
set north_start [expr {[tcl::mathfunc::max {*}[lmap role $north_row {
    expr {[[[dict get $engines [expr {$engine_count - 1}] $role] getBBox] xMax] / $dbu}
}]] + $macro_halo_x}]
set north_pins [concat pclk presetn apb_psel apb_penable apb_pwrite [bus apb_paddr 8] [bus apb_pwdata 32] \
    [bus apb_prdata 32] apb_pready apb_pslverr]
set_io_pin_constraint -pin_names $north_pins -region top:$north_start-$core_ux -group -order

set placed [concat $south_pins $west_pins $east_pins $north_pins]
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $placed} { flow_error "pin [$bterm getName] has no edge" }
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_spacing_tracks -min_distance_in_tracks
