# fault: ctl_wr_ready_0
# file: rtl/mdp_wr_ingress.sv
# The sticky stop flag of the write ingress loses its reset, so ready stays unknown.
/^      stopped      <= 1'b0;$/d
