proc fail {message} {
    if {[info exists ::spef_read]} { file delete $::spef_read }
    puts stderr "core_slew: $message"
    exit 1
}

# inputs
foreach name {CORE_SLEW_ODB CORE_SLEW_SPEF CORE_SLEW_SDC CORE_SLEW_OUT PDK_ROOT FLOW_HOME} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set odb_file $::env(CORE_SLEW_ODB)
set spef_file $::env(CORE_SLEW_SPEF)
set sdc_file $::env(CORE_SLEW_SDC)
set out_file $::env(CORE_SLEW_OUT)
foreach file [list $odb_file $spef_file $sdc_file] {
    if {![file isfile $file] || ![file readable $file]} { fail "cannot read $file" }
}
file delete -force $out_file
if {![regexp {\.(\w+)\.sdc$} [file tail $sdc_file] -> mode]} { fail "no mode in the name of $sdc_file" }
set corner [file rootname [file tail $spef_file]]
# The kit characterizes its SRAM views at -55 C, not -40 C, so the fast corner takes those.
set macro_corners {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C}
if {![dict exists $macro_corners $corner]} { fail "$spef_file is named after no corner of [dict keys $macro_corners]" }
set_thread_count 1

# database and views of the corner
read_db $odb_file
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macros [$inst getName] [[$inst getMaster] getName] }
}
if {![dict size $macros]} { fail "no macros in $odb_file" }
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib]
foreach master [lsort -unique [dict values $macros]] {
    lappend libraries $kit_dir/sg13g2_sram/lib/${master}_[dict get $macro_corners $corner].lib
}
foreach library $libraries {
    if {![file readable $library]} { fail "cannot read $library" }
    read_liberty $library
}

# extraction
# Sign-off writes its extraction with '|' as the divider and leaves the slash in a few yosys net
# names (modulo_max$func$rtl/aisd_demod.v:...) bare, so OpenSTA reads that slash as hierarchy and
# finds no such net. A copy with '/' as the divider escapes every slash below the module instances.
set modules {}
foreach mod_inst [$block getModInsts] { dict set modules [$mod_inst getHierarchicalName] 1 }
set input [open $spef_file]
set spef_read $out_file.spef
set output [open $spef_read w]
set divider ""
set design ""
while {[gets $input line] >= 0} {
    regexp {^\*DESIGN "(.*)"$} $line -> design
    if {[regexp {^\*DIVIDER (\S)$} $line -> divider] && $divider eq "|"} { set line "*DIVIDER /" }
    puts $output $line
    if {$line eq "*NAME_MAP"} break
}
if {$design ne [$block getName]} { fail "$spef_file is an extraction of '$design', not of [$block getName]" }
if {$divider eq ""} { fail "no *DIVIDER in the header of $spef_file" }
if {[eof $input]} { fail "no *NAME_MAP in $spef_file" }
set escaped 0
while {[gets $input line] >= 0} {
    if {![regexp {^(\*\d+) (\S+)$} $line -> index name]} {
        puts $output $line
        break
    }
    if {$divider eq "|"} {
        if {[string first | $name] >= 0} { fail "unexpected divider in $name, $spef_file" }
        set parts [split $name /]
        set depth 0
        while {$depth < [llength $parts] - 1 &&
               [dict exists $modules [string map {\\ {}} [join [lrange $parts 0 $depth] /]]]} {
            incr depth
        }
        set leaf [join [lrange $parts $depth end] \\/]
        if {[llength $parts] - $depth > 1} { incr escaped }
        set name [join [concat [lrange $parts 0 [expr {$depth - 1}]] [list $leaf]] /]
    }
    puts $output "$index $name"
}
fcopy $input $output
close $input
close $output
puts "core_slew: $escaped names with a slash below the module instances"

sta::redirect_string_begin
set failed [catch {read_spef $spef_read} message]
set log [sta::redirect_string_end]
puts -nonewline $log
file delete $spef_read
if {$failed} { fail "read_spef $spef_file: $message" }
if {[regexp -nocase {warning|error} $log]} { fail "read_spef $spef_file left names unmatched or failed" }

# every driver annotated but for ports that reach nothing
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set log [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} $log -> unannotated listed partial]} {
    fail "cannot read report_parasitic_annotation:\n$log"
}
if {$partial} { fail "$partial drivers partially annotated by $spef_file" }
set names {}
foreach line [split $listed \n] {
    if {[string trim $line] ne ""} { lappend names [string trim $line] }
}
if {[llength $names] != $unannotated} { fail "cannot read the unannotated drivers:\n$log" }
# An output whose net has no other pin has no wire to extract: input ports that reach nothing,
# and gate outputs on nets that synthesis kept by name after their loads were merged away.
set dangling_ports 0
set dangling_outputs 0
foreach name $names {
    set port [$block findBTerm $name]
    if {$port ne "NULL"} {
        if {[$port getNet] ne "NULL" && [llength [[$port getNet] getITerms]]} {
            fail "driver $name has loads but no parasitics in $spef_file"
        }
        incr dangling_ports
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { fail "unannotated driver $name is neither a port nor one pin" }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
        fail "driver $name has loads but no parasitics in $spef_file"
    }
    incr dangling_outputs
}
puts "core_slew: $unannotated unannotated drivers: $dangling_ports ports and $dangling_outputs cell outputs that reach nothing"

# constraints
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {source $sdc_file} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed} { fail "$sdc_file: $message" }
if {[regexp -nocase {warning|error} $log]} { fail "$sdc_file matches nothing or failed" }
set_propagated_clock [all_clocks]
set sdc_copy $out_file.sdc
write_sdc -digits 6 $sdc_copy
set handle [open $sdc_copy]
set sdc_text [read $handle]
close $handle
file delete $sdc_copy
if {![regexp {\nset_max_transition ([0-9.]+) \[current_design\]} $sdc_text -> sdc_limit]} {
    fail "no max transition on the design in $sdc_file"
}

# The slew_max property of a port gave its fall slew where the rise was larger, so both edges are read.
proc max_slew {object} {
    set rise [get_property $object slew_max_rise]
    set fall [get_property $object slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        fail "cannot read the slew of [get_full_name $object] (rise '$rise', fall '$fall')"
    }
    return [expr {max($rise, $fall)}]
}

# group every leaf pin and port by net
set macro_nets {}
foreach inst_name [dict keys $macros] {
    foreach term [[$block findInst $inst_name] getITerms] {
        if {[$term getNet] ne "NULL" && [$term getSigType] ni {POWER GROUND}} { dict set macro_nets [[$term getNet] getName] 1 }
    }
}
set group {}
set net_of {}
foreach pin [get_pins -hierarchical *] {
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL" || [$term getSigType] in {POWER GROUND}} continue
    set net [[$term getNet] getName]
    set name [get_full_name $pin]
    if {[dict exists $macros [[$term getInst] getName]]} {
        dict set group $name macro
    } elseif {[dict exists $macro_nets $net]} {
        dict set group $name macro_net
    } else {
        dict set group $name core
    }
    dict set net_of $name $net
    dict set slew_of $name [max_slew $pin]
}
foreach port [get_ports *] {
    set term [sta::sta_to_db_port $port]
    set net [$term getNet]
    if {$net eq "NULL" || [$term getSigType] in {POWER GROUND}} continue
    set name [get_full_name $port]
    dict set group $name [expr {[dict exists $macro_nets [$net getName]] ? "macro_net" : "core"}]
    dict set net_of $name [$net getName]
    dict set slew_of $name [max_slew $port]
}

# limit and slew of every pin
sta::redirect_string_begin
report_check_types -max_slew -max_count [expr {2 * [dict size $group] + 1000}] -digits 6 -no_line_splits
set log [sta::redirect_string_end]
set lines [split $log \n]
if {[string trim [lindex $lines 0]] ne "max slew" || ![string match Pin* [string trim [lindex $lines 2]]]} {
    fail "cannot read report_check_types:\n[join [lrange $lines 0 5] \n]"
}
set worst {}
set timed {}
foreach line [lrange $lines 4 end] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> name limit slew slack]} {
        fail "cannot read the max slew line '$line'"
    }
    if {![dict exists $group $name]} continue
    set property [dict get $slew_of $name]
    if {abs($property - $slew) > 2e-6} {
        fail "slew of $name is $slew in the check and $property as a property"
    }
    dict set timed $name 1
    set kind [dict get $group $name]
    if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 1]} {
        dict set worst $kind [list $name $slew $limit]
    }
    if {![dict exists $worst least] || $slack < [lindex [dict get $worst least] 3]} {
        dict set worst least [list $name $slew $limit $slack]
    }
}
if {![dict size $timed]} { fail "no pins timed" }
set untimed [lmap name [dict keys $group] { expr {[dict exists $timed $name] ? [continue] : $name} }]
if {[llength $untimed]} { fail "[llength $untimed] pins on nets have no max slew check: [lrange $untimed 0 9]" }
foreach kind {core macro macro_net} {
    if {![dict exists $worst $kind]} { fail "no $kind pins timed" }
}

# one line for the mode and corner
set header {mode corner sdc_max_transition pins}
set row [list $mode $corner $sdc_limit [dict size $timed]]
foreach kind {core macro macro_net least} {
    lassign [dict get $worst $kind] name slew limit
    lappend header ${kind}_pin ${kind}_net ${kind}_slew ${kind}_limit
    lappend row $name [dict get $net_of $name] $slew $limit
}
lappend header least_slack database parasitics
lappend row [lindex [dict get $worst least] 3] [file normalize $odb_file] [file normalize $spef_file]
set handle [open $out_file.part w]
puts $handle [join $header \t]
puts $handle [join $row \t]
close $handle
file rename -force $out_file.part $out_file
puts "core_slew: $mode $corner: core [dict get $worst core], macro [dict get $worst macro], least slack [dict get $worst least]"
