# the checks run in OpenSTA alone, which keeps this command in its namespace
if {[info commands set_thread_count] eq ""} { interp alias {} set_thread_count {} sta::set_thread_count }
source $::env(FLOW_DIR)/common.tcl

set source_dir $::env(VIEWS_SOURCE)
set views_dir $::env(VIEWS_OUT)
set work_dir $::env(VIEWS_WORK)
file mkdir $views_dir $work_dir

# the flow's corners and the typical one, each with its capacitance scale
set view_corners [dict merge $corners {typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}}]
set view_cap_scale [dict merge $corner_cap_scale {typ 1.0}]
set view_order {slow typ fast}

proc corner_libraries {corner} {
    global view_corners kit_dir cell_lib_dir macro_masters
    if {![dict exists $view_corners $corner]} { flow_error "no corner $corner" }
    lassign [dict get $view_corners $corner] cell_lib macro_suffix
    set files [list $cell_lib_dir/$cell_lib.lib]
    foreach master $macro_masters { lappend files $kit_dir/sg13g2_sram/lib/${master}_$macro_suffix.lib }
    return $files
}

proc require_file {path} {
    if {![file exists $path] || [file size $path] == 0} { flow_error "missing or empty $path" }
}

proc read_revision {} {
    global source_dir
    require_file $source_dir/6_final.odb
    read_db $source_dir/6_final.odb
}

# Output of a command, failing on any warning or error in it, because a warning while constraints or
# parasitics are read means that something matched nothing or went unannotated.
proc quietly {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set output [sta::redirect_string_end]
    puts -nonewline $output
    if {$failed} { flow_error $message }
    if {[regexp {WARNING|ERROR|Warning|Error} $output]} { flow_error "warnings from: [string trim $script]" }
    return $output
}

set failures 0
proc verdict {name ok detail} {
    global failures
    puts [format "%-4s %-24s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

proc finish_checks {} {
    global failures
    if {$failures} {
        puts "$failures checks failed"
        exit 1
    }
}
