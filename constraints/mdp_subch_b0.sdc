# B0 PARTITION: INPUT HOLD FOR FLAT TIMING
# Read by the partition's B0 ECO alone, after the flow's constraints and the
# aging guard; sign-off and the hand-off views keep A0's budgets. Timed flat,
# hold on the controller and DFI inputs of a partition reads up to 11.8 ps
# worse than the partition alone reads it: on the B0 layouts of commit
# 0b5306c, u_subch1/u_ingress.beat[6] had +10.3 ps alone and -1.5 ps flat at
# FF, and beat[13] +5.65 and -2.0 ps. So the ECO repairs these input paths
# for inputs arriving 10 ps earlier.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set_input_delay {*}$core -min -10 [get_ports -filter "direction == input" ctl_*]
set_input_delay {*}$core -min -10 [get_ports -filter "direction == input" dfi_*]
