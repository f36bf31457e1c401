Top clock tree, routing and sign-off
====================================

``make final LEVEL=bracken_mdp`` takes the placed top, with the four
partitions as blocks of their routed views, through its clock trees, routing,
fillers, the final database and the GDS, into which the partition's own GDS
is merged. The die is 387.072 x 158.220 um.

Clock tree
----------

The partitions' clock pins and the two logs come off ``clk`` while the
register trees of ``core_clk`` and ``axi_clk`` are built from their west
pins. The partitions then hang on a trunk of our own along the strip: a root
buffer at the west pin, a centre node, a node midway between the pins of each
pair of partitions, and a tap buffer 2 um below each partition clock pin,
with a BUFx16f at least every 60 um. The taps come out within 7 ps of each
other on the routed database.

The top's register trees are held to the partitions' mean register arrival,
which is the tap arrival plus the latest clock tree path of the partition's
view (200.6 ps slow, 125.8 ps fast). The trunk is mostly wire and the trees
mostly cells, so the two drift apart from the slow to the fast corner. Delay
buffers go in at each tree's root until the larger of its lateness at the
slow corner and its earliness at the fast one stops falling::

    trunk: taps at 249.1 248.8 248.2 248.0 ps, spread 1.1 ps
    trunk: partition registers at 449.1 ps slow, 278.6 ps fast
    trunk: core_clk registers at 451.4 ps slow, 264.1 ps fast, after 9 delay buffers
    trunk: axi_clk registers at 449.6 ps slow, 259.8 ps fast, after 14 delay buffers
    hang_early: u_retry0_log_clock from clock_trunk_pair0_2_net through 11 buffers, 35.4 ps ahead of 452.0 ps
    hang_early: u_retry1_log_clock from clock_trunk_pair1_2_net through 11 buffers, 37.2 ps ahead of 452.9 ps

A first version balanced the slow corner alone. It left the top's registers
12 ps early at the fast corner, and hold repair then put a buffer on nearly
every input port that feeds a partition (1,230 at the tree stage). With both
corners in the cost the tree stage takes 790.

Each log hangs below the node of its own pair of partitions, through a chain
that brings it about 40 ps ahead of the queue registers that write it. The
33 lockup latches (DLLx1) sit where each chain enters a partition and where
chain 7 passes from its ``axi_clk`` segment to the core one. Each partition's
``scan_en`` pin has its own buffer next to it.

Routing runs
------------

The first route stopped in the repair after global routing, with 204 gcell
edges over capacity in the corner where the strip meets ``u_subch0``. 389 of
the top's cells stood in the 5 um margin west of the partition, in rows that
the placer had filled with west-end logic. The floorplan now deletes the rows
and taps of both side margins beside the partitions, and global routing
ends with no overflow.

The next route stopped before detailed routing::

    [ERROR DRT-0073] No access point for u_retry0.u_log.u_macro/rd_out[0] (fakeram7_128x64). 180 pins have none

A log turned by 90 degrees puts its 0.024 um square M4 pins across the M4
tracks and inside its own M4 obstruction, so no wire or via can reach them.
The logs now stand upright, pins facing east towards the west-end pins of
the second partition of each pair, and their M4 supply bars are joined by
the M5 straps. The plan's north-facing logs cannot be routed in this kit.

The router's hold repair on global routes then added 2,147 buffers at a
margin of zero, because it pads every end that meets hold narrowly. The
top now repairs hold there at -0.1 ps, which mends only what fails.

Sign-off runs between layouts
-----------------------------

The trunk's buffers and nets first had the same names. The sign-off
netlist then kept the instance name, its SPEF nets did not annotate, and the
trunk was timed with no wire::

    [WARNING STA-1652] .../SS.spef line 760859, pin clock_trunk_centre_2:10 not found.
    fail hold/func/FF: -0.022762 ns (at least 0), u_subch1/sts_line_slot[4] to u_retry0.u_queue.entry1[4]$_DFFE_PP_/D

The taps read 160 ps where the flow saw 228 ps. The nets now end in
``_net``. The same run found 27 DFI outputs over the 120 ps slew limit in
shift mode, which loads every output with 10 fF where the flow constraints
give the DFI outputs 4 fF. The top's repairs now keep 30% of each slew limit
in hand.

The first supply array fed every second M7 strap of each net, and the
straps between them reached a feed point only through the strip and the
band::

    fail drop/VDD: 2.5191 % (at most 1.2), 17.6 mV at u_subch1 (145.152, 88.377)

Fed at every strap where the chip's M8 straps cross it, every 21.6 um, the
drop was 1.11% on that layout.

Figures
-------

=====================  ========  ========  ========  =============
figure                 placed    tree      routed    target
=====================  ========  ========  ========  =============
setup WNS, SS (ps)     10.9      0.6       33.4      0 or better
setup TNS, SS (ps)     0.0       0.0       0.0
hold WNS, FF (ps)      29.9      10.0      6.9       0 or better
overflow               0         0         0
router markers                             0
cells                  11,839    12,824    13,379
cell area (um2)        1,468.2   1,577.7   1,620.3
=====================  ========  ========  ========  =============

Placed figures are at the slow corner with ideal clocks. On the routed
database the partitions' registers sit at 425 ps slow and 265 ps fast, and
the top's core registers at 443 ps and 259 ps.

Whole sign-off
--------------

The first whole run of the present layout wrote the top's row of
``runs/signoff.csv`` and failed three checks::

    FAIL  equiv        5 of 6 items passed, 1095 s
            fail macros: 32 of 2692 macro inputs differ from the synthesised netlist: u_subch3/scan_in[0], ...
    FAIL  ir           0 of 2 items passed, 1236 s
            fail drop/VDD: 1.2386 % (at most 1.2), 8.67 mV at u_subch0 (48.384, 88.377)
            fail drop/VSS: 1.3836 % (at most 1.2), 9.68 mV at u_subch0 (48.384, 87.993)
    FAIL  rtl          5 of 6 items passed, 1024 s
    PASS  drc          3 of 3 items passed, 3548 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: power_mw=150.01 period_ns=0.952 setup_slack_ns=0.033042 hold_slack_ns=0.007101
    SIGNOFF FAIL bracken_mdp (not signed off): 26 passed; failed: equiv, rtl, ir

- The partitions' scan inputs now come from the top's last flop or the last
  partition through a lockup latch, where the synthesized netlist and the
  RTL connect them straight. Both checks compare them with ``scan_en`` held
  at 0, where they carry nothing, so the configuration holds them at 0 as
  well, like the scan enable. ``equiv`` then passed alone.
- The drop rose from 1.11% on the earlier layout to 1.38%. Each
  partition's current (33 mW) enters the grid at its centre, and most of it
  runs on the one M7 strap nearest that point. The M7 straps are already at
  the widest width that the kit allows (0.544 um). The configuration now
  takes the chip's M8 straps every 10.8 um instead of 21.6 um, which gives
  1.02% (7.2 mV) on this layout. That pitch is an assumption about the
  chip's grid, which chip integration has to confirm.

``make signoff`` then rebuilt nothing and passed the partition. Its top run
had every check pass, but ``rtl`` and ``ir`` failed on their pending rows,
under which nothing failed any more. We stopped it, removed the two rows and
ran the top again on the same layout::

    PASS  equiv        6 of 6 items passed, 156 s
    PASS  rtl          6 of 6 items passed, 547 s
    PASS  ir           2 of 2 items passed, 1484 s
    PASS  clocks       16 of 16 items passed, 1974 s
    PASS  drc          3 of 3 items passed, 3272 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: power_mw=150.01 period_ns=0.952 setup_slack_ns=0.033042 hold_slack_ns=0.007101
    SIGNOFF PASS bracken_mdp: 30 passed

=====================  ==========  ==========  =============
figure                 first run   last run    target
=====================  ==========  ==========  =============
setup WNS, SS (ps)     33.0        33.0        0 or better
hold WNS, FF (ps)      7.1         7.1         0 or better
IR drop                1.38%       1.02%       1.2%
DRC markers            0           0           0
power (mW)             150.0       150.0
clock skew (ps)        59.1        59.1
=====================  ==========  ==========  =============

A build of both levels from a clean export of the repository, at the same
thread counts, gave final DEFs equal to the signed-off ones line for line.

Not checked here: flat timing across the hierarchy, the SLVT share and the
hold-buffer share, which the project's own scripts measure. The whole run
takes about 55 minutes at this size, most of it in DRC and the constraint
audit. The fakeram's typical view makes every figure on a path through the
macros or the logs an estimate.
