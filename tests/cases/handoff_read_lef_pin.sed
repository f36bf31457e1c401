# fault: ports: LEF lacks
# view: mdp_subch.lef
# The partition's sts_idle pin is renamed in a copy of its LEF.
s/^\(  PIN\|  END\) sts_idle$/\1 sts_idle_renamed/
