# HOLD REPAIR
# The aging guard's 10 ps of hold uncertainty is in the constraints, so hold
# is repaired to it with only the margin that the flow's correlation with
# sign-off asks for (Bracken-MDP specification, C0 revision). At a margin of
# 0 or more the router also pads every end within its crosstalk allowance,
# so the route stage repairs at -0.1 ps. Global routes then read some ends
# better than the extraction does (-0.7 ps left at 0 ps in partition run 8),
# so the tree stage keeps a margin on the placement estimate: 2 ps from run 9
# and 4 ps from run 13, after the final stage read -0.7 and -0.4 ps on runs
# 12 and 13. Those two readings took the port budgets' reference register
# before the parasitics were read; read after them, as sign-off reads them,
# run 13's routes give +3.7 ps (the hold ECO stage below). The delay cells
# come in steps of 10 ps or more, so the margin costs few cells (24,299 at
# 2 ps in run 12, 24,204 at 4 ps in run 13).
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
# balances on the placement estimate plus a gap to the routed check that is
# measured on an earlier layout, and the gap moves from layout to layout:
# 28.3 and 15.2 ps (slow and fast) on the first routed C0 top, 17.2 and
# 9.2 ps on top run 12, 22.7 and 12.7 ps once each clock port drove one
# buffer locked by its pin, 3.3 and 1.5 ps once the west-end fence stopped
# below the scan pins (below), then 8.4 and 6.2 ps (runs/clock_slew.rst).
# Balanced on the last pair, the top reads +23.4 ps at the slow corner and
# -4.7 ps at the fast one; each earlier pair had left a top outside the
# window by 0.5 to 11.3 ps.
set tree_offset_window {slow {-10.0 30.0} fast {-7.1 10.0}}
set tree_estimate_gap {slow 8.4 fast 6.2}
# The window is narrower than a delay buffer's step, so the balance also
# tries one more buffer at each size (flow/bracken_mdp_cts.tcl).
set tree_longer_chain 1

# WEST END
# The fence of the AXI registers stops below the scan pins (y 20.12 to
# 22.91 um), so that the scan ports' buffers can sit by their pins. Over
# them, it kept every other cell 45 um from the west pins, and on the first
# C0 top whose clock ports each drive one buffer the tree stage's transition
# repair piled three buffers at the fence's edge on the scan_out[3] net, 46
# um from its pin: that path missed setup by 18.3 ps on the layout's
# budgets. The fence held 32 um2 of cells in its 1,096 um2.
set west_end_box {0.54 0.54 45.0 19.98}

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

# TIED OUTPUTS
# The tree and route stages' repair for 10 fF put buffers behind the tie
# cells of the top's constant AXI outputs, which the layout's timer leaves
# untimed and sign-off read at 92 ps on the ports (top run 6). Nets driven by
# tie cells are held out of transition repair; in the signed-off B0 top the
# tie cells of these outputs drive their ports directly.
set hold_tie_nets 1

# HOLD AND TRANSITION ECO AFTER ROUTING
# A stage of its own (flow/eco_hold.tcl) times the routed database on the
# final stage's extraction, with the constraints read after the parasitics,
# and mends what the route stage's global routes read too well: transitions
# over the limit (a flop driving an INVx11 at 94 ps in partition run 14, and
# 51 port nets of the top at shift mode's 10 fF) and the hold ends under
# 3 ps. Sign-off read hold 1.8 and 2.1 ps worse than this stage on
# partition runs 16 and 17 (+1.9 against +3.7 ps, +1.2 against +3.3 ps).
# The final stage reads its database.
set eco_hold_margin 3.0
# The stage counts a data net as over its transition limit from 77 ps, 3 ps
# under the guard's 80 ps. Sign-off's extraction read data transitions up to
# 2.8 ps higher than the flow's at the top's AXI ports (make
# slew-correlation on top run 16), and s_axi_rdata[18] of top run 15 at
# 80.49 ps, where this stage had left it at about 78.5 ps.
set eco_max_transition 77
set final_from eco
