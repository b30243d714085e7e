# Flight revision, func mode: the base's constraints (aisd.func.sdc) but for hold uncertainty 0.06 ns
# on every clock at every corner and a max transition of 0.8 ns on core nets.
# clocks
create_clock -name clk -period 7.440 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.06 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
set_max_transition 0.8 [current_design]

# test controls are held off in functional mode
set_case_analysis 0 [get_ports scan_en]
# reset synchronizers are in use in functional mode
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk pclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports msg_*]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# samples in, west edge
set sample_inputs [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$clk_outside -max 3.3 $sample_inputs
set_input_delay {*}$clk_outside -min 0.0 $sample_inputs
set_output_delay {*}$clk_outside -max 3.3 [get_ports smp_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports smp_ready]

# messages out, east edge
set message_outputs [get_ports {msg_tvalid msg_tdata[*] msg_tlast}]
set_input_delay {*}$clk_outside -max 3.7 [get_ports msg_tready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports msg_tready]
set_output_delay {*}$clk_outside -max 3.7 $message_outputs
set_output_delay {*}$clk_outside -min 0.0 $message_outputs

# registers, north edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max 8.0 $apb_inputs
set_input_delay {*}$pclk_outside -min 0.0 $apb_inputs
set_output_delay {*}$pclk_outside -max 8.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# test and reset ports at half the period
set clk_test_inputs [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_outside -max 3.72 $clk_test_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_test_inputs
set_output_delay {*}$clk_outside -max 3.72 $clk_test_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_test_outputs
set_input_delay {*}$pclk_outside -max 10.0 [get_ports {scan_in[8]}]
set_input_delay {*}$pclk_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$pclk_outside -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports {scan_out[8]}]
# Half of the pclk period would leave no room under the 7.44 ns bound on the reset below, so the
# delay of presetn is counted from the port.
set_input_delay {*}$pclk_outside -max 0.0 [get_ports presetn]
set_input_delay {*}$pclk_outside -min 0.0 [get_ports presetn]

# crossings between clk and pclk
# Synchronizer inputs and the held access and snapshot words are bounded in delay, not timed as
# single-cycle paths, because the two clocks are asynchronous.
set_max_delay 7.44 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# as above, pclk to clk
set_max_delay 7.44 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# as above, pclk to clk
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# asynchronous resets
# Reset assertion is asynchronous and release passes a two-flop synchronizer, so the port only
# needs a bounded delay to the synchronizer.
set_max_delay 7.44 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# no hold requirement on an asynchronous reset
set_false_path -hold -from [get_ports {rst_n presetn}]
