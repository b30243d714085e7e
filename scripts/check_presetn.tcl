# Structural check of the pclk reset's assertion (interface specification, section Resets).
#
# presetn clears the pclk reset synchronizer at once, and the synchronizer's output clears what it
# drives at once. A register that such an asynchronous assertion reaches must not feed the data,
# enable or clock-gate input of any register: its output would change between two edges, inside
# that register's setup window. This traces every timing path from the presetn port, through the
# clear and preset arcs of registers as well as through logic, in functional mode (test_mode and
# scan_en 0), and fails on each endpoint other than:
#   - a reset or set pin (the assertion itself),
#   - the data input of a register whose own reset pin the same assertion reaches, since that
#     register is held at its reset value while its input changes,
#   - the register that samples the pclk reset status for the interface (interface_run), whose
#     output the interface's registers read only at the next edge,
#   - an output port (apb_pready and apb_pslverr, which presetn holds low with or without pclk),
#   - an input of a cell without state, where case analysis stops the path (the test-mode muxes),
#   - the scan data input (SCD) of a scan flip-flop, which its internal multiplexer does not load
#     while scan_en is 0. OpenSTA keeps the setup check at that pin under case analysis, and scan
#     stitching makes the reset synchronizer's output the scan input of its chain neighbour.
# The check also fails when that sampling register is not reached, since then the clear arcs were
# not traced and the check would be empty.
#
# Environment: PRESETN_NETLIST (Verilog), PRESETN_LIBS (Liberty files), PRESETN_TOP,
# PRESETN_REPORT (endpoint list written here). PRESETN_BREAK=1 first moves every load of the
# sampling register's output onto its input, the pclk reset status itself, so that the interface
# takes the reset between edges; the check must then fail.

foreach var {PRESETN_NETLIST PRESETN_LIBS PRESETN_TOP PRESETN_REPORT} {
    if {![info exists ::env($var)] || $::env($var) eq ""} {
        puts "check-presetn: FAIL: $var is not set"
        exit 1
    }
}
# cells with state (flip-flops, latches, clock gates, memories), from the Liberty text
set state_cells {}
foreach lib $::env(PRESETN_LIBS) {
    if {![file exists $lib]} { puts "check-presetn: FAIL: no Liberty file $lib"; exit 1 }
    read_liberty $lib
    set stream [open $lib]
    set cell ""
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
            set cell $name
        } elseif {$cell ne "" && [regexp {^\s*(ff|latch|statetable|memory|clock_gating_integrated_cell)\M} $line]} {
            dict set state_cells $cell 1
        }
    }
    close $stream
}
if {![dict exists $state_cells sg13g2_dfrbp_1] || ![dict exists $state_cells sg13g2_lgcp_1]} {
    puts "check-presetn: FAIL: the Liberty files gave no flip-flop or clock gate"
    exit 1
}
if {![file exists $::env(PRESETN_NETLIST)]} {
    puts "check-presetn: FAIL: no netlist $::env(PRESETN_NETLIST)"
    exit 1
}
read_verilog $::env(PRESETN_NETLIST)
link_design $::env(PRESETN_TOP)

set sample_pattern {interface_run_reg$}
set reset_pins {RESET_B SET_B}
set scan_data_pins {SCD}

proc instance_of {pattern} {
    set found {}
    foreach inst [get_cells -hierarchical *] {
        if {[regexp $pattern [get_full_name $inst]]} { lappend found $inst }
    }
    return $found
}

if {[info exists ::env(PRESETN_BREAK)] && $::env(PRESETN_BREAK) ne "" && $::env(PRESETN_BREAK) ne "0"} {
    set stage [instance_of $sample_pattern]
    if {[llength $stage] != 1} {
        puts "check-presetn: FAIL: break: the sampling register not found once"
        exit 1
    }
    set status_net [get_nets -of_objects [get_pins -of_objects $stage -filter "lib_pin_name == D"]]
    set sampled_net [get_nets -of_objects [get_pins -of_objects $stage -filter "lib_pin_name == Q"]]
    set moved 0
    foreach pin [get_pins -of_objects $sampled_net -filter "direction == input"] {
        disconnect_pin $sampled_net $pin
        connect_pin $status_net $pin
        incr moved
    }
    puts "check-presetn: break: moved $moved loads of [get_full_name $sampled_net] onto [get_full_name $status_net]"
}

# presetn alone launches: it is timed from a virtual clock and the clock ports get no clock, so
# every endpoint reached is reached from presetn, and a reset pin counts whichever edge reaches it
create_clock -name reset_source -period 20
set_input_delay 0 -clock reset_source [get_ports presetn]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set ::sta_preset_clear_arcs_enabled 1

set ends [find_timing_paths -from [get_ports presetn] -unconstrained -path_delay max \
              -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]

set cleared {}
foreach end $ends {
    set pin [get_property $end endpoint]
    if {![get_property $pin is_port] && [lsearch -exact $reset_pins [get_property $pin lib_pin_name]] >= 0} {
        dict set cleared [get_full_name [get_cells -of_objects $pin]] 1
    }
}

set report [open $::env(PRESETN_REPORT) w]
puts $report "# endpoints of timing paths from presetn, functional mode, clear and preset arcs traced"
puts $report "# class\tendpoint"
set bad 0
set sampled 0
set count 0
foreach end $ends {
    incr count
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        set class "output port"
    } else {
        set lib_pin [get_property $pin lib_pin_name]
        set cell [get_cells -of_objects $pin]
        set inst [get_full_name $cell]
        set master [get_property [get_lib_cells -of_objects $cell] name]
        if {![dict exists $state_cells $master]} {
            set class "stops in logic"
        } elseif {[lsearch -exact $reset_pins $lib_pin] >= 0} {
            set class "reset pin"
        } elseif {[lsearch -exact $scan_data_pins $lib_pin] >= 0} {
            set class "scan input, scan_en 0"
        } elseif {[regexp $sample_pattern $inst]} {
            set class "sampling stage"
            incr sampled
        } elseif {[dict exists $cleared $inst]} {
            set class "cleared with it"
        } else {
            set class "FAIL data"
            incr bad
        }
    }
    puts $report "$class\t$name"
    if {[string match FAIL* $class]} { puts "check-presetn: $class $name" }
}
close $report

puts "check-presetn: $count endpoints from presetn, $bad data endpoints not allowed, sampling stage reached $sampled time(s)"
if {$count == 0} {
    puts "check-presetn: FAIL: no path from presetn found"
    exit 1
}
if {$sampled != 1} {
    puts "check-presetn: FAIL: the register that samples the pclk reset status is not reached from presetn once"
    exit 1
}
if {$bad > 0} {
    puts "check-presetn: FAIL"
    exit 1
}
puts "check-presetn: PASS"
