# cells of a netlist or database whose outputs reach no pin and no port
source $::env(FLOW_SETTINGS)
set source $::env(UNLOADED_SOURCE)
set limit [expr {[info exists ::env(UNLOADED_LIST)] ? 100000 : 10}]

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters { read_lef $kit_dir/sg13g2_sram/lef/$master.lef }
if {[file extension $source] eq ".odb"} {
    read_db $source
} else {
    read_liberty $cell_lib_dir/[lindex [dict get $corners slow] 0].lib
    read_verilog $source
    link_design $design_name
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL unloaded_cells no design read from $source"
    exit 1
}

set checked 0
set unloaded {}
foreach inst [$block getInsts] {
    set outputs [lmap iterm [$inst getITerms] {
        expr {[$iterm isOutputSignal] ? $iterm : [continue]}
    }]
    if {![llength $outputs]} continue
    incr checked
    set reached 0
    foreach iterm $outputs {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { set reached 1; break }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { set reached 1; break }
        }
        if {$reached} break
    }
    if {!$reached} { lappend unloaded "[$inst getName] ([[$inst getMaster] getName])" }
}

if {$checked == 0} {
    puts "FAIL unloaded_cells no cell with an output in $source"
    exit 1
}
if {[llength $unloaded]} {
    puts "FAIL unloaded_cells [llength $unloaded] of $checked cells drive no pin in $source: [join [lrange $unloaded 0 $limit-1] {, }]"
    exit 1
}
puts "pass unloaded_cells every one of $checked cells drives a pin or a port in $source"
