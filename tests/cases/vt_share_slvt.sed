# fault: mdp_subch
# Every LVT and RVT cell of a copy of the partition's netlist becomes SLVT.
s/_ASAP7_75t_[LR]\([[:space:]]\)/_ASAP7_75t_SL\1/
