source $::env(FLOW_SETTINGS)
set build $::env(BUILD)
set failures 0

proc verdict {name ok detail} {
    global failures
    puts [format "%-4s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

proc open_db {file} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    return $db
}

proc microns {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc area_of {block inst} {
    set master [$inst getMaster]
    return [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
}

# utilization at the floorplan, cells and macros over the core
set block [[[open_db $build/2_floorplan.odb] getChip] getBlock]
# tie cells as they are after sharing, one for every tie_fanout pins of one value and owner
set used 0.0
set tie_pins {}
set tie_cells [list [lindex $tie_high 0] [lindex $tie_low 0]]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $tie_cells} {
        set used [expr {$used + [area_of $block $inst]}]
        continue
    }
    dict set tie_area $master [area_of $block $inst]
    set output ""
    foreach term [$inst getITerms] { if {[$term isOutputSignal]} { set output $term } }
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        dict incr tie_pins [list $master [expr {[[$load getMaster] isBlock] ? [$load getName] : [file dirname [$load getName]]}]]
    }
}
dict for {key pins} $tie_pins {
    set used [expr {$used + ($pins + $tie_fanout - 1) / $tie_fanout * [dict get $tie_area [lindex $key 0]]}]
}
set core [$block getCoreArea]
set utilization [expr {100 * $used / ([microns $block [$core dx]] * [microns $block [$core dy]])}]
verdict utilization [expr {abs($utilization - 52.0) <= 1.0 && abs($core_utilization - 0.52) <= 0.01}] \
    [format "%.2f%% at the floorplan with shared ties, setting %.2f, target 52 +- 1" $utilization [expr {100 * $core_utilization}]]

# placed design
set block [[[open_db $build/5_dpl.odb] getChip] getBlock]
set die [$block getDieArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($ratio / 1.5 - 1) <= 0.01 && abs($aspect_ratio / 1.5 - 1) <= 0.01}] \
    [format "die %.2f x %.2f um, ratio %.4f, setting %.3f, target 1.5 +- 1%%" \
        [microns $block [$die dx]] [microns $block [$die dy]] $ratio $aspect_ratio]

# macros: roles, rows, orientation, keep-outs
set engines {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp {u_engine_(\d+)/u_sram_(\w+)/u_macro$} [$inst getName] -> engine role]} {
        dict set engines $engine $role $inst
    } else {
        verdict macro_role 0 "[$inst getName] belongs to no engine"
    }
}
# FLOORPLAN_BREAK turns one macro upright in memory, and the check must then fail.
if {[info exists ::env(FLOORPLAN_BREAK)] && $::env(FLOORPLAN_BREAK) ne ""} {
    set broken [dict get $engines 0 demod_b]
    $broken setPlacementStatus PLACED
    $broken setOrient R0
    puts "break: [$broken getName] turned to R0 in memory"
}
set rows [$block getRows]
set blockages [$block getBlockages]
set wrong {}
set open_halos {}
set open_edges {}
dict for {engine macros} $engines {
    # a macro above the middle of its slice's band faces south (R0), one below it north (MX)
    if {![dict exists $macros demod_a] || ![dict exists $macros demod_b]} {
        lappend wrong "engine $engine has no demod pair"
        continue
    }
    set band_middle [expr {([[[dict get $macros demod_b] getBBox] yMax] + [[[dict get $macros demod_a] getBBox] yMin]) / 2}]
    dict for {role inst} $macros {
        set expected [expr {[[$inst getBBox] yMin] > $band_middle ? "R0" : "MX"}]
        if {[$inst getOrient] ne $expected} { lappend wrong "[$inst getName] [$inst getOrient]" }
        set box [$inst getBBox]
        set halo_x [expr {round($macro_halo_x * [$block getDbUnitsPerMicron]) - 1}]
        set halo_y [expr {round($macro_halo_y * [$block getDbUnitsPerMicron]) - 1}]
        foreach row $rows {
            set row_box [$row getBBox]
            if {[$row_box xMax] > [$box xMin] - $halo_x && [$row_box xMin] < [$box xMax] + $halo_x &&
                [$row_box yMax] > [$box yMin] - $halo_y && [$row_box yMin] < [$box yMax] + $halo_y} {
                lappend open_halos [$inst getName]
                break
            }
        }
        set pin_edge [expr {$expected eq "R0" ? [$box yMin] : [$box yMax]}]
        set reserved 0
        foreach blockage $blockages {
            set blockage_box [$blockage getBBox]
            if {[$blockage_box xMin] <= [$box xMin] && [$blockage_box xMax] >= [$box xMax] &&
                min(abs([$blockage_box yMin] - $pin_edge), abs([$blockage_box yMax] - $pin_edge)) <= $halo_y + 1} {
                set reserved 1
            }
        }
        if {!$reserved} { lappend open_edges [$inst getName] }
    }
    set north [[dict get $macros demod_a] getBBox]
    set south [[dict get $macros demod_b] getBBox]
    if {[$north xMin] != [$south xMin] || [$north yMin] <= [$south yMax]} { lappend wrong "engine $engine demod A not above demod B" }
}
for {set engine 1} {$engine < [dict size $engines]} {incr engine} {
    if {[[[dict get $engines $engine demod_b] getBBox] yMin] < [[[dict get $engines [expr {$engine - 1}] demod_a] getBBox] yMax]} {
        lappend wrong "engine $engine below engine [expr {$engine - 1}]"
    }
}
set macro_count 0
dict for {engine macros} $engines { incr macro_count [dict size $macros] }
verdict macro_count [expr {[dict size $engines] == $::env(NUM_ENGINES) && $macro_count == 5 * $::env(NUM_ENGINES)}] \
    "[dict size $engines] engines, each sample, demod A and B, frame, extrinsic"
verdict macro_orientation [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong ", "] : "north rows R0, south rows MX, pins face the band"}]
set rows_seen {}
dict for {role inst} [dict get $engines 0] {
    dict lappend rows_seen [expr {[$inst getOrient] eq "R0" ? "north" : "south"}] [list [[$inst getBBox] xMin] $role]
}
set rows_found [lmap side {north south} {lmap entry [lsort -integer -index 0 [dict get $rows_seen $side]] {lindex $entry 1}}]
verdict macro_rows [expr {$rows_found eq [list $north_row $south_row]}] \
    "north row [lindex $rows_found 0], south row [lindex $rows_found 1], settings $north_row and $south_row"
verdict macro_keepout [expr {$macro_halo_x > 0 && $macro_halo_y > 0 && ![llength $open_halos]}] \
    [expr {[llength $open_halos] ? "rows inside the halo of [join $open_halos {, }]" : "no row within $macro_halo_x x $macro_halo_y um of a macro"}]
verdict pin_edge_room [expr {![llength $open_edges]}] \
    [expr {[llength $open_edges] ? "no reserve beside [join $open_edges {, }]" : "partial blockage along every pin edge"}]

# pin sides
set sides {
    clk bottom rst_n bottom scan_en bottom test_mode bottom scan_in* bottom scan_out* bottom
    smp_* left msg_* right pclk top presetn top apb_* top
}
set misplaced {}
set clock_x {}
set reset_x {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    set side unknown
    if {[$box yMin] <= [$die yMin]} { set side bottom }
    if {[$box yMax] >= [$die yMax]} { set side top }
    if {[$box xMin] <= [$die xMin]} { set side left }
    if {[$box xMax] >= [$die xMax]} { set side right }
    set expected none
    foreach {pattern edge} $sides { if {[string match $pattern $name]} { set expected $edge; break } }
    if {$side ne $expected} { lappend misplaced "$name $side" }
    if {$name eq "clk"} { set clock_x [microns $block [expr {[$box xMin] - [$die xMin]}]] }
    if {$name eq "rst_n"} { set reset_x [microns $block [expr {[$box xMin] - [$die xMin]}]] }
    foreach pin [$bterm getBPins] {
        foreach pin_box [$pin getBoxes] {
            if {[[$pin_box getTechLayer] getName] ni {Metal2 Metal3}} { lappend misplaced "$name on [[$pin_box getTechLayer] getName]" }
        }
    }
}
verdict pin_sides [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] ", "] : "every port on its edge, Metal2 or Metal3"}]
set die_width [microns $block [$die dx]]
verdict clock_corner [expr {$clock_x ne "" && $clock_x <= 0.05 * $die_width && $reset_x ne "" && abs($reset_x - $clock_x) <= 10}] \
    "clk at $clock_x um from the west end, rst_n at $reset_x um"

# scan flops
set plain {}
set scan 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} { incr scan }
    if {[string match sg13g2_df* $master] && [lsearch -glob $scan_exceptions [$inst getName]] < 0} { lappend plain [$inst getName] }
}
verdict scan_flops [expr {$scan > 0 && ![llength $plain]}] "$scan scan flops, [llength $plain] plain flops, [llength $scan_exceptions] listed exceptions"

# routing layers
set layer_names {}
foreach layer [[[$block getDb] getTech] getLayers] { lappend layer_names [$layer getName] }
set allowed [lrange $layer_names [lsearch $layer_names Metal1] [lsearch $layer_names Metal5]]
set over {}
foreach layer [concat $signal_layers $clock_layers] { if {$layer ni $allowed} { lappend over $layer } }
set top_level [[[[$block getDb] getTech] findLayer Metal5] getRoutingLevel]
if {[$block getMaxRoutingLayer] > $top_level} { lappend over "routing up to level [$block getMaxRoutingLayer]" }
foreach net [$block getNets] {
    set special [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach wire_box [$swire getWires] {
            set layer [expr {[$wire_box isVia] ? "" : [[$wire_box getTechLayer] getName]}]
            if {$layer eq "TopMetal2" || ($layer eq "TopMetal1" && !$special)} { lappend over "[$net getName] on $layer" }
        }
    }
}
verdict routing_layers [expr {![llength $over]}] [expr {[llength $over] ? [join [lrange [lsort -unique $over] 0 9] ", "] : "signals [join $signal_layers -], clock [join $clock_layers -], TopMetal1 supply only"}]

if {$failures} {
    puts "check_targets: $failures targets missed"
    exit 1
}
puts "check_targets: all targets met"
