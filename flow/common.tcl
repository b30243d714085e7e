source $::env(FLOW_SETTINGS)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(FLOW_THREADS)

proc flow_error {message} {
    puts "ERROR: $message"
    exit 1
}

proc read_views {} {
    global corners kit_dir cell_lib_dir macro_masters
    define_corners {*}[dict keys $corners]
    dict for {corner names} $corners {
        lassign $names cell_lib macro_suffix
        read_liberty -corner $corner $cell_lib_dir/$cell_lib.lib
        foreach master $macro_masters {
            read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/${master}_$macro_suffix.lib
        }
    }
}

proc read_lefs {} {
    global tech_lef cell_lef kit_dir macro_masters
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $macro_masters { read_lef $kit_dir/sg13g2_sram/lef/$master.lef }
}

proc load_stage {name} {
    global build
    read_views
    read_db $build/$name.odb
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
}

# any warning while the constraints are read means a name that matches nothing
proc read_constraints {} {
    sta::redirect_string_begin
    set failed [catch {source $::env(SDC_FILE)} message]
    set output [sta::redirect_string_end]
    puts -nonewline $output
    if {$failed} { flow_error "constraints: $message" }
    if {[regexp {WARNING|ERROR|Warning|Error} $output]} { flow_error "constraints of $::env(SDC_FILE) match nothing or failed" }
}

proc set_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl
}

proc set_cell_limits {} {
    global dont_use_cells
    foreach pattern $dont_use_cells {
        set cells [get_lib_cells -quiet */$pattern]
        if {[llength $cells]} { set_dont_use $cells }
    }
}

proc find_site {name} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $name]
        if {$site ne "NULL"} { return $site }
    }
    flow_error "no site $name"
}

proc check_constraints {} {
    sta::redirect_string_begin
    check_setup -verbose
    set output [sta::redirect_string_end]
    puts -nonewline $output
    if {[string trim $output] ne ""} { flow_error "check_setup is not clean" }
}

proc blocks {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

proc check_supply_pins {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open} { flow_error "$open supply pins unconnected" }
}

proc report_area {tag} {
    global reports
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set cell_area 0.0
    set cells 0
    set macro_area 0.0
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
    set die [$block getDieArea]
    set text [format "%s: cells %d, cell area %.0f um2, macro area %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
        $tag $cells $cell_area $macro_area [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] \
        [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    puts $text
    set handle [open $reports/area.txt a]
    puts $handle $text
    close $handle
}

proc worst_slack {side corner} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} { return none }
    return [format %.3f [get_property $path slack]]
}

proc report_timing_summary {tag} {
    global reports
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set summary [format "setup wns %s ns (slow), tns %.3f ns; hold wns %s ns (slow), %s ns (fast)" \
        [worst_slack max slow] $tns [worst_slack min slow] [worst_slack min fast]]
    puts "$tag timing: $summary"
    set handle [open $reports/$tag.timing.txt w]
    puts $handle $summary
    close $handle
    report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
        -fields {input_pin slew cap fanout} -digits 3 > $reports/$tag.paths.txt
}

# start, end, logic levels and modules of the worst paths, one a register bus, for the rtl owner
proc report_worst_paths {tag count} {
    global reports
    set handle [open $reports/$tag.worst_paths.txt w]
    puts $handle [format "%-8s %-6s %-7s %-50s %-50s %s" slack levels group startpoint endpoint modules]
    set buses {}
    foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000 -endpoint_path_count 1 -corner slow] {
        set bus [regsub {\[\d+\].*} [get_full_name [get_property $path endpoint]] {}]
        if {$bus in $buses} continue
        lappend buses $bus
        if {[llength $buses] > $count} break
        set levels 0
        set modules {}
        set points [get_property $path points]
        set first 1
        lassign [lmap point [lrange $points 0 1] {regsub {/[^/]+$} [get_full_name [get_property $point pin]] {}}] launch next
        if {$launch eq $next} { set first 2 }
        foreach point [lrange $points $first end] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"} { incr levels }
            regsub {/[^/]+$} [get_full_name $pin] {} inst
            if {[regsub {/[^/]+$} $inst {} module]} { lappend modules $module } else { lappend modules top }
        }
        set modules [lsort -unique $modules]
        puts $handle [format "%-8.3f %-6d %-7s %-50s %-50s %s" [get_property $path slack] $levels \
            [get_name [get_property $path endpoint_clock]] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [join $modules " "]]
    }
    close $handle
}

# Extraction with the kit's rules and the technology LEF's cut resistances, and the capacitance
# scaled per corner, as sign-off reads it. A second session extracts, because extract_parasitics
# rewrites the wires that it reads.
proc read_extracted {stage} {
    global build extraction_rules cut_resistance corner_cap_scale
    set script [join [list \
        {source $::env(FLOW_DIR)/common.tcl} \
        "load_stage $stage" \
        "foreach {layer ohms} {$cut_resistance} { \[\[ord::get_db_tech\] findLayer \$layer\] setResistance \$ohms }" \
        {define_process_corner -ext_model_index 0 X} \
        "extract_parasitics -ext_model_file $extraction_rules" \
        "write_spef $build/$stage.spef"] \n]
    if {[catch {exec openroad -no_init << $script >& $build/logs/${stage}_extract.log} message]} {
        flow_error "extraction of $stage failed: $message"
    }
    dict for {corner scale} $corner_cap_scale {
        exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $build/$stage.spef > $build/$stage.$corner.spef
        read_spef -corner $corner $build/$stage.$corner.spef
    }
}

# The functional constraints hold scan_en and test_mode at 0, which hides the shift paths between
# flops. Hold is also repaired and judged with both at 1, as the shift mode has them.
# The shift mode also times the removal of the reset ports, which the functional constraints leave
# out because there the ports only assert a reset and pass a synchronizer. Their budgets start at
# the register nearest the mean clock arrival, which the flow and sign-off each pick from their
# own extraction, so the flow holds the ports' earliest arrival reset_removal_margin earlier.
proc in_shift_mode {script} {
    global reset_removal_margin
    set ports [get_ports {scan_en test_mode}]
    set resets {rst_n clk presetn pclk}
    set_case_analysis 1 $ports
    foreach {port clock} $resets {
        sta::unset_path_exceptions -hold -from [get_ports $port]
        set_input_delay {*}[port_reference $clock] -min [expr {-$reset_removal_margin}] [get_ports $port]
    }
    set failed [catch {uplevel 1 $script} result]
    foreach {port clock} $resets {
        set_input_delay {*}[port_reference $clock] -min 0.0 [get_ports $port]
        set_false_path -hold -from [get_ports $port]
    }
    set_case_analysis 0 $ports
    if {$failed} { error $result }
    return $result
}

# the -clock and -reference_pin that the constraints gave a clock's port budgets
proc port_reference {clock} {
    set names [array names ::clock_arrival::chosen $clock,*]
    if {[llength $names] != 1} { flow_error "the constraints chose [llength $names] reference pins for $clock" }
    return [list -clock $clock -reference_pin $::clock_arrival::chosen([lindex $names 0])]
}

# Case analysis holds scan_en and test_mode, and repair skips held nets, so their trees are
# released while nets are repaired and slews counted. The shift constraints hold them at 1.
proc with_test_ports_free {script} {
    set ports [get_ports {scan_en test_mode}]
    set value [string match *.shift.sdc $::env(SDC_FILE)]
    unset_case_analysis $ports
    set failed [catch {uplevel 1 $script} result]
    set_case_analysis $value $ports
    if {$failed} { error $result }
    return $result
}

# nets of the scan enable and test mode trees, from the ports through buffers and inverters
proc test_enable_nets {} {
    set block [ord::get_db_block]
    set queue [lmap name {scan_en test_mode} {[$block findBTerm $name] getNet}]
    set found {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $found [$net getName]]} continue
        dict set found [$net getName] $net
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    return [dict values $found]
}

# The scan enable and test mode trees are repaired to a transition target of their own, tighter
# than the core limit, because every scan flop and clock gate hangs on them and later repairs,
# which see them only once released, would otherwise leave them at the core limit. Every other
# net is held while this runs, and the constraints are read again afterwards.
proc repair_test_enables {target} {
    set block [ord::get_db_block]
    set tree [test_enable_nets]
    foreach net [$block getNets] { $net setDoNotTouch 1 }
    foreach net $tree { $net setDoNotTouch 0 }
    set_max_transition $target [current_design]
    with_test_ports_free { repair_design }
    foreach net [$block getNets] { $net setDoNotTouch 0 }
    read_constraints
    puts "test enables: [llength $tree] nets before repair, [llength [test_enable_nets]] after, transition target $target ns"
}
