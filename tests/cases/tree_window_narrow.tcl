# fault: tree offset
dict set tree_offset_window fast {-0.5 0.5}
