source $::env(FLOW_SETTINGS)
set build $::env(BUILD)
set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "6_final"}]
set limit [expr {[info exists ::env(HOLD_SHARE_LIMIT)] ? $::env(HOLD_SHARE_LIMIT) : $hold_share_limit}]
if {![file exists $build/$stage.odb]} {
    puts "FAIL hold_share no database $build/$stage.odb"
    exit 1
}
set db [odb::dbDatabase_create]
odb::read_db $db $build/$stage.odb
set block [[$db getChip] getBlock]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Hold repair names its buffers holdN, in the repair after the tree and in every later round.
# Fill and macros are left out of the cell area.
set hold_count 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
if {$cell_area <= 0} {
    puts "FAIL hold_share no cells in $build/$stage.odb"
    exit 1
}
set share [expr {100 * $hold_area / $cell_area}]
set ok [expr {$share < $limit}]
puts [format "%-4s hold_share %d hold cells, %.0f um2, %.2f%% of %.0f um2 of cell area in %s (limit %g%%)" \
    [expr {$ok ? "pass" : "FAIL"}] $hold_count $hold_area $share $cell_area $stage $limit]
exit [expr {!$ok}]
