source $::env(GRADE_SETTINGS)

# flight eco
set eco_slew_margin 10
set eco_cap_margin 10
# The flow's extraction read fast-corner hold at most 4.8 ps more optimistic than sign-off on any
# endpoint of the 1.0 flight (hold-gap-1). Input port paths differ more, since the port budgets
# refer to the register at the mean clock arrival, which this session picks with three corners
# loaded and sign-off with one: on the derivative's flight of rel10 the ECO read +0.019 ns at the
# fast corner where sign-off read -0.0085 ns (smp_data[26] to u_loader/capture_data[26]_reg), a gap
# of 27.5 ps. With this margin the ECO read +0.035 ns and sign-off -0.005 ns (smp_data[8]), a gap of
# 40 ps, so the margin does not cover port paths (an open item).
set eco_hold_margin 0.035
set eco_hold_buffer_percent 2
set eco_setup_margin 0.02
set eco_change_percent 4.0
set eco_move_percent 2.0
set eco_corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
set eco_cap_scale {slow 1.12 typ 1.0 fast 0.88}
