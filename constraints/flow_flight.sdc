# Layout flow of the flight revision: the functional mode with the test pins left free

source constraints/flow.sdc

# Flight limits
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.75 [current_design]
