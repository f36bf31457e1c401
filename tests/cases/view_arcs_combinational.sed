# fault: combinational
# The first clock-to-output arc of a copy of the partition's view becomes an arc from an input.
0,/timing_type : rising_edge;/s//timing_type : combinational;/
