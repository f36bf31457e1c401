Partition clock tree, routing and sign-off
==========================================

``make final LEVEL=mdp_subch`` takes the placed partition through the clock
tree, repair at the slow and the fast corner, global and detailed routing,
fillers, the final database with its DEF and SPEF, and the GDS. ``make views``
then writes the LEF abstract and one Liberty view a corner from the final
database, each in a session of its own.

Clock tree
----------

The two hold-buffer macros come off the clock before the tree is built and
hang afterwards on a branch of their own, a chain of buffers from the tree
net that brings them closest to 40 ps ahead of the registers that feed them.
The first tries hung them on a single buffer at the macros, and its long
input stub on the tree net made them later than the registers::

    hang_early: hold_buffer_clock on clknet_leaf_3_clk, -16.0 ps ahead of 208.2 ps

An unbuffered wire of that length costs about 40 ps in this kit, so the
branch is now a chain with a buffer every 30 um, the last one at the macro
pins, and its length is chosen from the measured stage delay::

    hang_early: hold_buffer_clock from clknet_leaf_0_clk through 3 buffers, 39.4 ps ahead of 213.3 ps
    [INFO CTS-0901]  Latency 217.1 - 225.0 ps, skew 7.9 ps, largest slew at a register 54.1 ps

The tree uses BUFx4 to BUFx16f with clock wires estimated on M5, a 60 ps
slew limit and 25 ps of skew. After the tree the constraints are read again
with the tree built, so the port budgets count from the registers' mean
arrival, and setup and hold are repaired at both corners with 10 ps of hold
margin. That took 2,708 hold buffers at the tree stage and 436 more on the
global routes, almost all on scan paths (QN to SI of neighbouring flops on
different leaves of the tree).

Routing
-------

The first detailed route left one marker, M4 spacing between the two
stacked macros, whose M4 obstructions stood 0.024 um apart where wide M4
needs 0.072 um. The floorplan now sets the lower macro down by whole M4
tracks until the gap is at least 0.072 um. Global routing ends with no
overflow and detailed routing with no marker. The kit has no antenna rules,
so the antenna check finds nothing.

The scan step now shares the flops out so that no two chains differ by more
than one flop (812 and 813), which moved every later stage.

Figures
-------

=====================  ========  ========  ========  ========  =============
figure                 placed    tree      routed    sign-off  target
=====================  ========  ========  ========  ========  =============
setup WNS, SS (ps)     52.8      24.9      37.0      51.9      0 or better
setup TNS, SS (ps)     0.0       0.0       0.0       0.0
hold WNS, FF (ps)      18.3      10.0      7.6       6.0       0 or better
overflow               0         0         0
router markers                             0         0
cells                  22,202    24,948    25,384    25,384
cell area (um2)        3,859.7   4,129.0   4,185.4   4,185.4
IR drop                                              0.58%     0.8%
clock skew (ps)                                      10.2
=====================  ========  ========  ========  ========  =============

Placed figures are at the slow corner with ideal clocks, so their hold
column is the slow corner's. The replay path from ``rp_read`` to the macro
address keeps 113 ps against its 480 ps input delay on the routed database.

Sign-off
--------

The first whole run passed every check but ``record``, which needs a row in
``runs/signoff.csv``. The run on the present layout wrote that row::

    PASS  slack        36 of 36 items passed, 516 s
    PASS  clocks       10 of 10 items passed, 1029 s
    PASS  ir           2 of 2 items passed, 1450 s
    PASS  drc          3 of 3 items passed, 1587 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: power_mw=33.256 period_ns=0.952 setup_slack_ns=0.051874 hold_slack_ns=0.006033
    SIGNOFF PASS mdp_subch: 27 passed

``make signoff`` then rebuilt nothing and ran the partition again, which
held the recorded figures::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mdp_subch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Not checked here: flat timing across the hierarchy, and the share of hold
buffers in the cell area at B0. The fakeram's typical view makes every
figure on a path through the macros an estimate.
