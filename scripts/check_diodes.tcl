# Every SRAM macro input, every cell input that a macro output drives, every input port and every
# cell input that an input port drives has an antenna diode on its net within macro_diode_reach um
# of the pin (flow/diodes.tcl), in a saved database (DIODE_ODB). Each diode serves one pin.
# DIODE_BREAK=1 removes, in memory, the diode of the first such pin before the check, and the check
# must then fail.
source $::env(FLOW_SETTINGS)
set source $::env(DIODE_ODB)
proc flow_error {message} {
    puts "check-diodes: FAIL: $message"
    exit 1
}
if {![file exists $source]} { flow_error "no database $source" }
read_db $source
set block [ord::get_db_block]
if {$block eq "NULL"} { flow_error "no design read from $source" }
source [file join [file dirname [info script]] .. flow diodes.tcl]

set pins [macro_diode_pins]
if {![llength $pins]} { flow_error "no macro pins found in $source" }
if {[info exists ::env(DIODE_BREAK)] && $::env(DIODE_BREAK) ne ""} {
    set served [assign_macro_diodes $pins]
    set first [lindex $pins 0]
    if {![dict exists $served [diode_pin_key $first]]} { flow_error "break: the first pin has no diode to remove" }
    set diode [dict get $served [diode_pin_key $first]]
    puts "break: removing [$diode getName] from [diode_pin_name $first]"
    odb::dbInst_destroy $diode
}

set dbu [$block getDbUnitsPerMicron]
set served [assign_macro_diodes $pins]
set macro_inputs 0
set ports 0
set cell_inputs 0
set worst 0.0
foreach pin $pins {
    lassign $pin kind object
    if {$kind eq "bterm"} {
        incr ports
    } elseif {[[[$object getInst] getMaster] isBlock]} {
        incr macro_inputs
    } else {
        incr cell_inputs
    }
    if {![dict exists $served [diode_pin_key $pin]]} continue
    lassign [diode_pin_xy $pin] px py
    lassign [diode_centre [dict get $served [diode_pin_key $pin]]] dx dy
    set worst [expr {max($worst, double(abs($px - $dx) + abs($py - $dy)) / $dbu)}]
}
set missing [macro_pins_without_diode]
puts [format "check-diodes: %d macro inputs, %d input ports, %d cell inputs driven by either, %d with a diode, farthest diode %.2f um from its pin (reach %.1f um)" \
    $macro_inputs $ports $cell_inputs [dict size $served] $worst $macro_diode_reach]
if {[llength $missing]} {
    foreach pair [lrange $missing 0 19] { puts "without a diode: [lindex $pair 0] (net [lindex $pair 1])" }
    flow_error "[llength $missing] pins without a diode in $source"
}
puts "check-diodes: PASS: $source"
