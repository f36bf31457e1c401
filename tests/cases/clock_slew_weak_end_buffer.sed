# fault: hold_buffer_clock
# The buffer that drives the hold-buffer macros' clock pins (the last of
# their early branch, a BUFx16f) becomes a BUFx4 in a copy of the
# partition's DEF.
s/^\(    - hold_buffer_clock_[0-9]* \)BUFx16f_ASAP7_75t_L /\1BUFx4_ASAP7_75t_L /
