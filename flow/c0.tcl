# HOLD REPAIR
# The aging guard's 10 ps of hold uncertainty is in the constraints, so hold
# is repaired to it with only the margin that the flow's correlation with
# sign-off asks for (Bracken-MDP specification, C0 revision). At a margin of
# 0 or more the router also pads every end within its crosstalk allowance,
# so the route stage repairs at -0.1 ps. Global routes then read some ends
# better than the extraction does (-0.7 ps left), so the tree stage keeps
# 2 ps on the placement estimate.
set hold_margin 2                      ;# ps at the tree stage
set route_hold_margin -0.1             ;# ps on global routes

# The kit's delay cells are freed for hold repair alone. One of them stands
# for two to four plain buffers on a path that needs tens of picoseconds.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# DATA TRANSITIONS
# Placement repairs to A0's 120 ps, and the tree and route stages to the
# guard's 80 ps, on wires that are then known.
set place_max_transition 120

# SCAN
# The chains are stitched again once the tree is built, leaf by leaf.
set scan_order leaf

# SETUP AT THE TREE STAGE
# Setup is repaired there only where the tree left a miss. On a partition
# that met setup by 16.8 ps, the pass once resized its way to a miss and then
# added 5,904 buffers to mend it.
set tree_setup_on_miss 1

# TOP CLOCK TREE WINDOW
# The partitions' input budgets count on the top's registers arriving no
# earlier against the partitions than on the layout that they were measured
# on (-7.1 ps at the fast corner, as the window check measures it), and the
# port budgets on no more than 30 ps late at the slow one. The tree stage
# balances on the placement estimate, which read the offset 28.3 ps lower at
# the slow corner and 15.2 ps lower at the fast one than the check did on the
# first routed C0 top.
set tree_offset_window {slow {-10.0 30.0} fast {-7.1 10.0}}
set tree_estimate_gap {slow 28.3 fast 15.2}
