# C0 INPUT BUDGETS
# Read after a mode's constraints and the aging guard. Each minimum input delay
# is the lower of two readings at the fast corner (Bracken-MDP specification,
# Timing budgets): the items (the top's least arrival at the pins of the
# interface, less the top's launch offset against the partitions' registers
# and the trunk's OCV, with the credit of this level's own early reference
# counted without its clock port's driving cell), and the top's own hold check
# at each pin against this level's. The maximum delays stay those of A0.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# CONTROLLER LINKS
set_input_delay {*}$core -min -20 [get_ports -filter "direction == input" ctl_*]

# DFI
set_input_delay {*}$core -min -9 [get_ports -filter "direction == input" dfi_*]

# REPLAY
set_input_delay {*}$core -min 28 [get_ports rp_*]

# CONFIGURATION
set_input_delay {*}$core -min 21 [get_ports cfg_*]

# RESET AND SCAN
set_input_delay {*}$core -min 18 [get_ports {rst_n scan_in*}]
