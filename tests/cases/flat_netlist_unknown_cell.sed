# fault: in no Liberty file
# The first BUFx2 of the partition's netlist names a cell that no library has.
0,/ BUFx2_ASAP7_75t_R /s// BUFx2_ASAP7_75t_Q /
