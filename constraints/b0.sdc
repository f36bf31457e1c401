# B0 AGING GUARD
# Read after the constraints of a mode, the flow's too. Only the hold
# uncertainty and the data transition limit change, and clocks, budgets and
# exceptions stay those of A0.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 80 [current_design]
set_max_transition -clock_path 60 [all_clocks]
