# fault: setup WNS
# The core clock at 600 ps instead of 952 ps, which even the fast corner
# can't meet on the register paths of the partitions.
create_clock -name core_clk -period 600 [get_ports clk]
