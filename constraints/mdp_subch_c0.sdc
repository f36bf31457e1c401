# C0 INPUT BUDGETS
# Read after a mode's constraints and the aging guard. Each minimum input delay
# is the top's least arrival at the pins of the interface, less the top's
# launch offset against the partitions' registers and the trunk's OCV at the
# fast corner, with the credit of this level's own early reference (Bracken-MDP
# specification, Timing budgets). The maximum delays stay those of A0.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# CONTROLLER LINKS
set_input_delay {*}$core -min -26 [get_ports -filter "direction == input" ctl_*]

# DFI
set_input_delay {*}$core -min -21 [get_ports -filter "direction == input" dfi_*]

# REPLAY
set_input_delay {*}$core -min 14 [get_ports rp_*]

# CONFIGURATION
set_input_delay {*}$core -min 9 [get_ports cfg_*]

# RESET AND SCAN
set_input_delay {*}$core -min 4 [get_ports {rst_n scan_in*}]
