# fault: mdp_subch at
# Every BUFx2 of the partition's hold repair becomes a BUFx6f, as a repair
# with too strong a buffer would leave it.
/^ *- hold[0-9]* BUFx2_/ s/ BUFx2_ASAP7_75t_\([LR]\|SL\) / BUFx6f_ASAP7_75t_\1 /
