# HOLD REPAIR
# The aging guard's 10 ps of hold uncertainty is in the constraints, so hold
# is repaired to it with only the margin that the flow's correlation with
# sign-off asks for (Bracken-MDP specification, C0 revision). At a margin of
# 0 or more the router also pads every end within its crosstalk allowance,
# so the route stage repairs at -0.1 ps. Global routes then read some ends
# better than the extraction does (-0.7 ps left at 0 ps in partition run 8,
# and again at 2 ps in run 12, with the budgets of the direct reading), so
# the tree stage keeps 4 ps on the placement estimate. The delay cells come
# in steps of 10 ps or more, so the margin costs few cells (two for 0 to 2 ps
# in run 9).
set hold_margin 4                      ;# ps at the tree stage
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
# A miss there of 1.4 ps (partition run 11) drew the same pass into sizing
# every cell and adding 5,791 buffers. It now changes cells of the failing
# paths alone.
set tree_setup_options {-few_cells}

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

# OUTPUT LOAD FOR TRANSITION REPAIR
# Shift mode loads every output with 10 fF, where func gives the DFI outputs
# 4 fF. The tree and route stages repair transitions for the larger load
# (688 shift-mode pins over 80 ps on the first signed C0 partition).
set repair_output_load 10

# PORT BUFFERS
# Setup repair at placement took the buffers off three ctl_rd_cs outputs of
# the first signed C0 partition. Each setup repair puts one back where it
# took the last off, of the kind that the placement stage put on the ports.
# Holding every port buffer through setup repair instead cost about 340
# cells (partition run 10).
set keep_port_buffers 1
set port_buffer_cell BUFx3_ASAP7_75t_SL

# HOLD ECO AFTER ROUTING
# The route stage's global routes read some ends better than the extraction
# of the routed wires: partition run 13 read +1.9 ps there and -0.4 ps after
# (ctl_wr_data[95]). A stage of its own (flow/eco_hold.tcl) mends the ends
# under 1 ps on the extraction, as sign-off read hold 0.7 ps worse than the
# flow's extraction on partition run 9, and the final stage reads its
# database.
set eco_hold_margin 1.0
set final_from eco
