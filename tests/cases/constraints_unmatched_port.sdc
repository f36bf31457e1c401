source constraints/mdp_subch_flow.sdc

# The partition has no port of this name, so the constraint check must stop on it.
set_input_delay -clock core_clk -max 470 [get_ports ctl_wr_strobe]
