Partition placement
===================

``make place LEVEL=mdp_subch`` takes the partition through floorplan, grid,
scan swap and stitching, timing-driven global placement, port buffers,
design-rule repair, legalization and setup repair at the slow corner (SS,
0.63 V, 100 C) with 5% derates, the fakeram's 10%, 30 ps setup uncertainty
and ideal clocks. In the latest run the die is 86.400 x 130.680 um, sized
for 46% as the plan defines it (3,416 um2 of scan cells over 7,455 um2 of
core less the macros and halos, 45.8%), and eight chains of 813 flops (one
of 808) were stitched.

First run
---------

The first placement missed by 195 ps with 1,628 ps of total negative slack.
Every failing endpoint started at ``rst_n``::

    Startpoint: rst_n (input port clocked by core_clk)
    Endpoint: ctl_rd_valid (output port clocked by core_clk)
    worst slack max -195.0

``port_hold`` read ``rst_n`` in logic, so the pin's 476 ps input budget met
the 470 ps output budget of every ready and valid output in one cycle, which
no layout can meet (476 + 470 + 30 > 952). The same signal reached the rank
tracker's pointers through the read path's hold gating. ``port_hold`` was
then taken from the partition's own reset stages 3 and 4 alone. The top
still holds its outputs low from its first stage, so the ports stay closed
during reset.

Second run, ALIGN_DEPTH 6
-------------------------

One endpoint fails. The path has no register in it::

    Startpoint: rp_hold (input port clocked by core_clk)
    Endpoint: ctl_wr_ready (output port clocked by core_clk)
    480.0  input external delay
    636.6  ctl_wr_ready (out)
    -470.0 output external delay
    -184.6 slack (VIOLATED)

In ``rtl/mdp_wr_ingress.sv``, ``ctl_wr_ready`` is
``!port_hold && (beat0_held || !(rp_hold || stopped))``, so the 480 ps
``rp_*`` budget and the 470 ps controller budget add up on one path. The
layout cannot close it. The pin at the west end of the south edge and the
pin on the north edge lie 180 um apart, but even at no distance the budgets
leave -28 ps. ``rp_hold`` asks for the hold only from the next line boundary,
so the ingress can register it (a ``hold_q`` updated at line boundaries) and
drive ``ctl_wr_ready`` from registers alone. That split belongs to the RTL,
in ``mdp_wr_ingress.sv``, signal ``ctl_wr_ready``.

All other endpoints met, the worst being register paths through the
encoder's XOR trees into ``u_gearbox.stage_data`` with 131 ps to spare. As a
trial, ``rp_hold`` was registered in a copy of the ingress outside the work
tree, and the partition met with 97.9 ps to spare.

Third run, rp_hold budget
-------------------------

The flow constraints now give ``rp_hold`` 200 ps instead of 480 ps, since it
leaves a register of the sequencer next to the partition's west pins, and
the RTL was left as it is. The partition meets::

    worst slack max 76.5
    u_gearbox.stage_data[319]$_SDFF_PP0_/D   892.9  816.4   76.5 (MET)
    ctl_wr_ready (output)                    452.0  368.7   83.3 (MET)

The path still crosses the partition from its south-west corner to the north
edge in the same cycle, so the top must keep its sequencer register, its
wire into the partition and the band's gate within one cycle with the
partition's 169 ps in between. It met at the top with 33 ps to spare. A
register in the ingress would end this dependence between the two levels.

The replay path into the hold-buffer address (from ``rp_read`` to
``addr_in``) leaves 101.5 ps against its 480 ps input delay, so the partition
uses 291 ps of its 352 ps share (297 ps to the pin and 55 ps of setup in the
plan's split).

=======================  ==========  ==========  ==========  =============
figure                   first run   second run  third run   target
=======================  ==========  ==========  ==========  =============
die (um)                 82.9x129.6  84.7x131.8  86.4x130.7
utilization (scan)       0.4600      0.4596      0.4582      0.46
setup WNS (ps)           -195.0      -184.6      76.5        -48 or better
setup TNS (ps)           -1,627.5    -184.6      0.0
failing endpoints        many        1           0
hold WNS, ideal (ps)     18.9        16.4        18.8
replay path slack (ps)   130.8       180.4       101.5
cells                    21,910      22,167      22,107
cell area (um2)          3,594.2     3,800.4     3,863.0
SLVT share               6.8%        3.0%        0.2%        35% at most
global route overflow    not run     not run     0
=======================  ==========  ==========  ==========  =============

Not checked: the clock tree, hold at the fast corner and routing. The
figures are estimates on placement wires, with the fakeram's typical view.
