# Scan shift mode, flight revision

source constraints/shift.sdc

# Flight limits
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.75 [current_design]
