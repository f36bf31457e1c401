# fault: needs the sign-off installation
# view: mdp_subch_func.sdc
# The port budgets ask the sign-off installation for their reference register
# again, as the constraints of the layout do, so the copy no longer reads at
# a chip that lacks that installation.
s/^set \([a-z]*\) \[list -clock \([a-z_]*\) .*\]$/source \/opt\/signoff\/sdc.tcl\nset \1 [at_mean_arrival \2]/
/^# Reference registers resolved on the routed level at hand-off$/d
