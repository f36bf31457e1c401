# fault: setup slack
# view: mdp_subch_func.sdc
# The core clock is constrained to 700 ps.
s/^set period 952$/set period 700/
