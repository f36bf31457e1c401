# fault: pin ctl_rd_valid is on the south edge
/^    - ctl_rd_valid /,/FIXED\|PLACED/ s/\(FIXED\|PLACED\) ( \([0-9]*\) [0-9]* ) [NSEWF]* ;/\1 ( \2 0 ) N ;/
