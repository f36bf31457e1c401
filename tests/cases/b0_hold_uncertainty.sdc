# fault: mdp_subch
# A hold uncertainty far above B0's 10 ps makes most endpoints fail at B0.
set_clock_uncertainty -hold 60 [all_clocks]
