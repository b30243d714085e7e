source $::env(GRADE_SETTINGS)

# flight eco
set eco_slew_margin 10
set eco_cap_margin 10
# The flow's extraction read fast-corner hold at most 4.8 ps more optimistic than sign-off on any
# endpoint of the 1.0 flight (hold-gap-1). Repair runs with three corners loaded, so the port
# budgets refer to the register nearest the mean clock arrival at all three at once, where
# sign-off picks one at each corner; on the derivative's flight of rel10 both read -0.01 ns on the
# worst sample input path at the fast corner. The final timing check takes each corner alone.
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
