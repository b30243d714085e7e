source eco/common.tcl
load_stage $::env(ECO_FROM)
set base [read_cells $build/base.cells]
set stage $::env(ECO_STAGE)
# extraction before the constraints, as in 1_slew.tcl
set ::clock_tree_built 1
set_parasitics
set_cell_limits
read_eco_parasitics
read_constraints
count_violations ${stage}_before

# Once routed, a clean database is left as it is, because every routing pass also disturbs
# wires next to the changed cells, the clock trunks among them.
set routed [expr {$::env(ECO_PARASITICS) eq "extracted"}]
set shift [string match *.shift.sdc $::env(SDC_FILE)]
if {$routed && [worst_slack min slow] >= 0 && [worst_slack min fast] >= 0 && [worst_slack max slow] >= $eco_setup_margin
        && ![dict size [electrical_violators]]} {
    puts "$stage: hold and setup met and no slew or capacitance violation, nothing to repair"
    report_changes $stage $base
    save_stage $stage
    exit
}

# once routed, nets over the slew limit on the extraction first
# The names start with a letter: a net named after the stage (5_hold_slew_1) is no Verilog
# identifier, and sign-off could not read the netlist (flight11-1).
if {$routed && [dict size [electrical_violators]]} {
    repair_extracted_slews flight_${stage}_slew
    legalize_changed $base
    read_eco_parasitics
}

# hold at both corners, then the new cells beside their pins
set existing [cell_names]
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_hold_buffer_percent
place_hold_cells $existing
legalize_changed $base
read_eco_parasitics

# Hold and slew cells can land on paths near the setup limit, which cells are sized up to win back.
# Sizing keeps every wire, so the step stays inside the change budget.
if {!$shift && [worst_slack max slow] < $eco_setup_margin} {
    with_clock_pin_cells_held {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning -skip_pin_swap \
            -skip_buffer_removal
    }
    legalize_changed $base
    read_eco_parasitics
}
count_violations $stage
report_changes $stage $base
save_stage $stage
