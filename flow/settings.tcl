# kit
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
# The timing views of the cells are the copies of the flow platform, which sign-off reads. Those of
# the kit give pin capacitance as a range, and the flow read setup and hold worse than sign-off.
set cell_lib_dir $platform_dir/lib
set macro_masters {
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
}
set corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

# synthesis
set design_name aisd
set clock_period_ps 7440
set keep_modules {
    aisd_engine aisd_seq aisd_demod aisd_frame aisd_check
    aisd_loader aisd_packer aisd_regs
    aisd_sram_256x32 aisd_sram_256x48 aisd_sram_256x16
    aisd_icg aisd_sync aisd_rst_sync
}
set dont_use_cells {
    sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner*
    sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_ebufn_* sg13g2_einvn_*
}
set synth_dont_use {sg13g2_sdf* sg13g2_dl*}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_min_bits 4

# floorplan
set core_utilization 0.52
set aspect_ratio 1.5
set core_margin {10.08 11.34}
set site_name CoreSite
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers {Metal2 Metal5}
set clock_layers {Metal2 Metal5}

# macros
# macro rows of a slice from west to east, the demod pair in one column
set north_row {sample demod_a frame}
set south_row {demod_b ext}
set macro_channel 30.24
set slice_gap 0.0
set west_share 0.40
# Channels between macros carry no rows, because rails there would miss the TopMetal1 straps.
set macro_halo_x [expr {$macro_channel / 2}]
set macro_halo_y 3.78
set pin_edge_depth 18.9
set pin_edge_density 50

# pins
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set stream_pin_span 120.0
set pin_spacing_tracks 5

# power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set macro_strap_width 2.0
set macro_strap_pitch 12.0
set macro_strap_offset 4.0

# placement
set place_density 0.55
set timing_driven 1
set repair_timing_at_place 1
set setup_margin 0.0
set test_enable_slew 0.5

# scan
set scan_exceptions {}

# ties
set tie_fanout 8
set tie_wire_length 180.0

# clock tree
set clock_trunk_cell sg13g2_buf_16
set clock_trunk_layers {Metal4 Metal5}
set clock_trunk_ndr_multiple 2
set clock_estimate_layer Metal4
set clock_gate_buffer sg13g2_buf_16
set clock_free_cells {sg13g2_buf_16 sg13g2_buf_8}
set clock_leaf_levels 3
set clock_macro_cells {sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_2}
set clock_fanout 8
set clock_size_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_slew_target 0.18
set clock_branch_slew_target 0.12
set clock_delay_cell sg13g2_buf_2
set clock_delay_stage 0.12
# The tree is trimmed to this window on the global-route estimate. That estimate read the free
# branch of one engine, which also clocks the loader across the core, 0.1 to 0.37 ns early against
# the extraction of the routed block, so the repair rounds after routing trim it again.
set clock_trim_window 0.35
set clock_insertion_limit 3.0
set clock_skew_limit 0.6
set macro_clock_lead {0.4 0.6}

# timing repair
set repair_setup_margin 0.1
set recover_power_percent 100
set recover_setup_margin 0.3
set hold_margin 0.05
set reset_removal_margin 0.04
set hold_buffer_percent 10
set hold_share_limit 10

# routing
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_slew_margin 10
set antenna_cell sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 10
set route_antenna_rounds 3
# a diode on the net within this many um of each macro input, each input port that drives a cell,
# and each cell input that either drives (flow/diodes.tcl); a new diode takes the nearest site
# that no cell covers within the free reach, or else the nearest site that no fixed cell covers
set macro_diode_reach 40.0
set macro_diode_free_reach 12.0

# extraction
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set corner_cap_scale {slow 1.12 fast 0.88}

# route repair
set route_repair_rounds 3
set route_repair_slew_margin 40
set route_repair_cap_margin 30
# A base keeps 0.27 ns of setup at the slow corner for the slew buffers of the flight ECO
# (specification, section Timing), and the flow reads port paths up to 0.053 ns better than
# sign-off, which picks the reference register of the port budgets at its own corner; the repair
# aims at the sum. At 0.1 ns the 150 MHz base of rel3 kept only +0.173 ns at sign-off, on
# msg_tready to the packer. No apostrophe in this file: its sections go into the stage hashes
# inside single quotes.
set route_repair_setup_margin 0.33
set route_detour_buffer sg13g2_buf_16
# Repair rounds read slews on extracted wires against the limit less this share (percent):
# sign-off reads the same extraction, so it keeps the margin that the last round leaves.
set route_detour_slew_margin 5
# register skew on extracted wires above which a repair round trims the clock tree again
set clock_route_trim_window 0.45

# finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
