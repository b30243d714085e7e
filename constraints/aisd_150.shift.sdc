# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
set_max_transition 1.2 [current_design]

# scan shift selects the scan inputs and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# test mode bypasses the reset synchronizers, so the resets come straight from the tester
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk pclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# clk ports
set clk_inputs [get_ports {rst_n smp_valid smp_data[*] msg_tready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_outputs [get_ports {smp_ready msg_tvalid msg_tdata[*] msg_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_outside -max 10.0 $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max 10.0 $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs

# pclk ports
set pclk_inputs [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[8]}]
set pclk_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[8]}]
set_input_delay {*}$pclk_outside -max 10.0 $pclk_inputs
set_input_delay {*}$pclk_outside -min 0.0 $pclk_inputs
set_output_delay {*}$pclk_outside -max 10.0 $pclk_outputs
set_output_delay {*}$pclk_outside -min 0.0 $pclk_outputs

# crossings between clk and pclk
# The clocks stay asynchronous in shift and every chain stays in one domain, so paths between
# registers of the two are bounded in delay only.
set_max_delay 6.667 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks pclk]
# as above, pclk to clk
set_max_delay 6.667 -ignore_clock_latency -from [all_registers -clock pclk] -to [get_clocks clk]
# Test mode bypasses the reset synchronizers, so rst_n reaches three pclk registers directly: the
# two flip-flops of the pclk synchronizer of the clk reset status and the request flip-flop. Its
# recovery there is timed, as an input of clk with the budget that it has towards clk. Its removal
# there is not: the hold false path from clk to pclk below covers it. It needs no timing, because
# the tester holds rst_n high for the whole shift, so no release of rst_n meets a pclk edge.
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# as above, pclk to clk
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
