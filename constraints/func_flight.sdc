# Functional mode, flight revision

source constraints/func.sdc

# Flight limits
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.75 [current_design]
