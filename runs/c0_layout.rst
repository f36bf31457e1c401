C0 layout runs
==============

C0 is laid out from A0's synthesized netlists into ``build/LEVEL_c0`` with
the aging guard in its constraints (``make final REVISION=c0``). This record
covers the hold-cell diagnosis of the released layouts, the partition
layouts and the tops that decided the C0 flow, and the sign-off runs of C0.
Runs 1 to 9 and top runs 1 to 3 come from the first session of C0 work,
runs 10 to 16 and top runs 4 to 7 from the second (section Budgets taken
again). Every figure names the run that gave it.
Partition layouts take about a minute and a half on 8 threads and the top
about three minutes on 4.

Hold cells by class, release 1.0 and C0
---------------------------------------

The signed-off C0 layouts (partition run 17, top run 14; the sections below
give the runs) against release 1.0, from ``make hold-buffer-area`` on the
final DEFs:

=============================  ======  =====  =====  =================  ====  =====
level                          total   scan   input  port to partition  SRAM  other
=============================  ======  =====  =====  =================  ====  =====
A0 ``mdp_subch``               3,927   2,236  1,409  0                  198   84
B0 ``mdp_subch``               3,936   2,245  1,409  0                  198   84
C0 ``mdp_subch``               1,086   62     922    0                  73    29
A0 ``bracken_mdp``             1,049   106    0      803                99    41
B0 ``bracken_mdp``             1,066   123    0      803                99    41
C0 ``bracken_mdp``             129     10     4      0                  61    54
A0 whole block (4 + 1)         16,757  9,050  5,636  803                891   377
B0 whole block                 16,810  9,103  5,636  803                891   377
C0 whole block                 4,473   258    3,692  0                  353   170
=============================  ======  =====  =====  =================  ====  =====

Scan wire: stitched again after the tree, the links between flops on
different leaves fell from 3,083 to 146 in the partition and from 1,045 to
112 at the top, and the flop-to-flop wire rose from 10,408 to 13,276 um and
from 4,234 to 5,087 um (tree stage of partition run 17 and top run 14, as
the flow's scan report counts them).

Hold cells of the released layouts
----------------------------------

The hold-buffer area check now counts each level's hold buffers by path
class (``make hold-buffer-area``, and the same script in ``make
b0-figures``). On the final DEFs of the ``make signoff`` run of ``d146cd7``
and its B0 ECO:

=============================  ======  =====  =====  =================  ====  =====
level                          total   scan   input  port to partition  SRAM  other
=============================  ======  =====  =====  =================  ====  =====
A0 ``mdp_subch``               3,927   2,236  1,409  0                  198   84
A0 ``bracken_mdp``             1,049   106    0      803                99    41
A0 whole block (4 + 1)         16,757  9,050  5,636  803                891   377
B0 ``mdp_subch``               3,936   2,245  1,409  0                  198   84
B0 ``bracken_mdp``             1,066   123    0      803                99    41
B0 whole block                 16,810  9,103  5,636  803                891   377
=============================  ======  =====  =====  =================  ====  =====

The B0 ECO adds 9 and 17 hold buffers, all on scan paths. Scan is a class
when a register output reaches a scan input, a lockup latch or a partition's
scan input; input when a port, through its port buffer, reaches a register;
port to partition when a top port reaches a partition pin.

C0 input budgets
----------------

The items of the partition's minimum input delays were read with ``make
input-budget`` on the layouts of ``d146cd7`` (equal byte for byte to the
A0 rebuild of this session) with the parasitics of their release sign-off
runs (Bracken-MDP specification, Timing budgets)::

    input budget fast: top registers mean 282.2 ps
    input budget fast: u_subch0 clock pin 144.1 ps, early 133.990 late 154.292
    input budget fast: ctl_in 1128 pins, least unpadded arrival -12.5 ps (u_subch0/ctl_wr_phase[0]) ...
    input budget fast: dfi_in 1296 pins, least unpadded arrival -7.1 ps (u_subch0/dfi_rddata[266]) ...
    input budget fast: partition registers mean 153.3 ps, reference early 141.2 ps

Half of the ``ctl_*`` pins arrive within 7.5 ps of the earliest and half of
the ``dfi_*`` pins within 1.8 ps, so one budget an interface costs little.

Partition runs
--------------

Each run changed what its row says and kept the rest of the row before it.
Hold WNS is the flow's own at the fast corner on its extraction, with the
guard's 10 ps of uncertainty.

===  ==============================================  ======  =====  =====  =====  ====  =====  =======  =======
run  change                                          cells   hold   scan   input  SRAM  other  hold     setup
                                                             cells                                WNS      WNS
===  ==============================================  ======  =====  =====  =====  ====  =====  =======  =======
A0   release 1.0 (``d146cd7``), 5 ps uncertainty     26,300  3,927  2,236  1,409  198   84     8.4 ps   61.2 ps
1    leaf order, guard, budgets, margins 0 and 2 ps  27,492  3,160  73     2,661  67    359    6.1 ps   48.8 ps
2    delay cells freed                               26,235  1,990  121    1,449  67    353    9.1 ps   57.8 ps
3    placement at 120 ps, route margin 0             24,531  1,882  60     1,432  59    331    6.5 ps   69.0 ps
4    route margin -6 ps                              23,773  1,124  49     998    55    22     2.0 ps   68.0 ps
5    delay cells for hold repair alone               24,355  1,299  80     1,093  97    29     -1.4 ps  36.4 ps
6    chains up the west and down the east half,      28,250                                    4.1 ps   47.8 ps
     route margin -3 ps
8    tree-stage setup repair only on a miss,         24,546  1,305  74     1,097  106   28     -0.7 ps  35.9 ps
     route margin -0.1 ps
9    tree-stage hold margin 2 ps                     24,548  1,304  76     1,093  107   28     0.8 ps   42.0 ps
===  ==============================================  ======  =====  =====  =====  ====  =====  =======  =======

What the runs showed:

* Leaf order. Restitching after the tree cut the links between flops on
  different leaves from about 3,200 to about 200, for about 30% more wire
  between flops (10,408 to 13,569 um in run 8), and the scan class from
  2,236 to between 49 and 121.
* Input budgets. With ``ctl_*`` at -26 ps and ``dfi_*`` at -21 ps, about
  600 input ends need 36 ps of padding each. In plain buffers that was 2,661
  cells (run 1). The kit's delay cells do it in about 1,100 (run 2 on).
* Margins. The router pads every end within its crosstalk allowance when
  the margin is 0 or more (758 route-stage hold buffers in run 3, none in
  run 8 at -0.1 ps). Global routes read hold pessimistically on some ends
  and optimistically on others: -6 ps left +2.0 ps extracted (run 4,
  sign-off +1.3 ps), while -0.1 ps left -0.7 ps after run 5's changes
  (run 8). Run 9 repairs to 2 ps at the tree stage on the placement estimate
  instead, which left +0.8 ps for two more cells.
* Delay cells. Freed for every repair (runs 2 to 4), the tree and route
  stages also used them as repeaters, and the top's AXI inputs missed setup
  by 15.8 ps. They are freed around hold repair alone from run 5 on.
* Transitions. At 80 ps from placement on, placement repair added 585
  buffers and its setup repair 1,247 (run 2, against 169 and 705 at A0).
  Placement at A0's 120 ps and the tree and route stages at 80 ps gave
  24,531 cells (run 3).
* Tree-stage setup repair. After the chains were walked up and down each
  stripe (run 6, kept for the top's ``scan_out`` paths, see below), the
  repair pass of the tree stage took a partition that met setup by 16.8 ps
  to a miss and then added 5,904 buffers (28,250 cells), and did so again on
  rerun 7. From run 8 on it runs only when the tree leaves a miss.

Run 9 stays 48 cells over the locked 24,500. Its non-hold cells are about
23,240 against about 22,370 at A0, mostly repeaters and setup repair on the
80 ps transition limit.

Top runs
--------

==========================  ========  ========  ======  =====  ============  ============
top run (partition run)     setup     hold      cells   hold   offset slow   offset fast
                            WNS       WNS               cells
==========================  ========  ========  ======  =====  ============  ============
A0 (``d146cd7``)            32.8 ps   6.9 ps    16,443  1,049  +21.4 ps      -7.1 ps
1 (4)                       -15.8 ps  5.8 ps    21,637  1,767  +40.7 ps      +6.3 ps
2 (5)                       -60.3 ps  2.4 ps    18,152  120    +17.7 ps      -8.1 ps
3 (9)                       -13.0 ps  2.9 ps    19,916  549    +26.2 ps      -3.3 ps
==========================  ========  ========  ======  =====  ============  ============

The offset is the window check's (top registers against the partitions'
clock pin and view insertion, flow extraction). The C0 partition's tree came
out about 40 ps shorter than A0's at the slow corner (183 against 255 clock
buffers), so the top, balanced on the placement estimate, came out 40.7 ps
late at the slow corner (top run 1) and its registers took 1,714 hold cells
on the partitions' outputs to its ports. From top run 2 the balance step
holds the top to the window, after adding the gap between its placement
estimate and the routed check that top run 1 measured (28.3 ps slow,
15.2 ps fast). Top run 2 landed 1 ps outside the fast window and missed
setup on the ``scan_out`` ports by 60.3 ps, since the leaf order had left
the ends of the partition's chains far from their pins. Run 6 therefore
walks each chain up the west half of its stripe and down the east half.

Top run 3, on partition run 9, passes the window check (``make tree-window``
with the C0 settings) and misses setup at the slow corner by 13.0 ps and
4.2 ps on two ``dfi_wrdata_0`` ports. Its 549 hold cells are mostly (461)
on the partitions' ``ctl_rd_data`` outputs to the top's controller ports:
the partition's minimum output budget has no offset or OCV item, so the top
pads there. The whole block then holds 5,765 hold cells (4 x 1,304 + 549),
against 16,757 at A0 and the target of 8,400.

Checks of this session
----------------------

* A0 unchanged: with every C0 change in the flow, ``make final views``
  rebuilt A0's partition and ``make final`` A0's top, and both final DEFs
  equal those of the ``make signoff`` run of ``d146cd7`` byte for byte. The
  B0 ECO was not rerun.
* ``make equiv-c0 LEVEL=mdp_subch`` proved the routed C0 partition (the
  layout of run 4) equal to the RTL, with scan held off.
* ``make scanshift-c0 LEVEL=mdp_subch`` shifted a pattern through all eight
  chains of partition run 9's routed netlist (812 and 813 flops).
* ``make tree-window`` fails on the A0 top with the C0 window (fast offset
  -7.1 ps at the edge of the window) and ``make tree-window-fails`` fails on
  its narrowed window, as it must. ``make lef-match-fails`` fails on the
  moved pin, as it must. ``make lef-match`` has not run on a C0 view of the
  top, which is not built yet.

Sign-off of partition run 9
---------------------------

``signoff run signoff/mdp_subch_c0.toml`` on a copy of run 9
(``-D build=build/c0snap``) passed lock, design, equiv, lvs, macros,
crossings, parasitics, slack, corners and power among others, and failed
``electrical``::

    FAIL  electrical   11 of 13 items passed, 581 s
        fail slew/shift/SS: 688 pins over; worst dfi_wrdata[226] 0.0828 ns (at most 0.08), output10547/Y 0.08276 ns (at most 0.08)
        fail port_buffers: 3 ports meet logic with no buffer or pad between: ctl_rd_cs[3], ctl_rd_cs[4], ctl_rd_cs[5]

Its slack check passed: setup +48.5 ps at SS and hold +0.1 ps at FF in
both modes, against the flow's +42.0 and +0.8 ps, so sign-off read hold
0.7 ps worse than the flow, as on run 4 (+2.0 against +1.3 ps).

The flow repairs transitions for the functional mode's 4 fF on DFI outputs,
while the shift mode loads every port with 10 fF, and setup repair at
placement removed three port buffers. The next C0 run repairs for the larger
load of the two modes and keeps the port buffers. The run took 23.5
minutes and at most 4.5 GB beside two layout runs, and ended::

    fail placed_cells: 24548 (at most 24500)
    SIGNOFF FAIL mdp_subch_c0 (not signed off): 26 passed; failed: electrical, goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` fails because the run was made without ``--record``. Workload
power is 33.4 mW against B0's 33.8 mW. Bench, coverage, mutants, gate-level
simulation, equivalence, DRC and LVS passed.

Budgets taken again
-------------------

The budget reading C0-R1 of ``doc/design_review.rst`` found the partition's
reference register read 12.0 ps late, because the partition's own timing
counts the driving cell on its clock port, which its views leave out. ``make
input-budget`` now reads that reference without driving cells, and reads for
every partition pin the top's own hold check with the partition's view
against the partition's check from that port. On the release layouts
(``d146cd7``, with the parasitics of their sign-off runs), at the fast
corner::

    input budget fast: ctl_*: 1128 pins, least safe minimum -19.5 ps at u_subch0/ctl_wr_data[4]; items t -10.9 - offset 7.9 - trunk OCV 10.2 + credit 16.8 = -12.2 ps, common path and slews -7.3 ps
    input budget fast: dfi_*: 1296 pins, least safe minimum -8.0 ps at u_subch0/dfi_rddata[220]; items t -6.9 - offset 7.9 - trunk OCV 10.2 + credit 16.8 = -8.2 ps, common path and slews +0.2 ps
    input budget fast: rp_*: 52 pins, least safe minimum 30.9 ps at u_subch2/rp_read; items t 27.6 - offset 6.1 - trunk OCV 9.9 + credit 16.8 = 28.4 ps, common path and slews +2.5 ps
    input budget fast: cfg_*: 32 pins, least safe minimum 27.4 ps at u_subch1/cfg_skew0[0]; items t 22.3 - offset 7.2 - trunk OCV 10.1 + credit 16.8 = 21.8 ps, common path and slews +5.6 ps
    input budget fast: rst_n, scan_in*: 36 pins, least safe minimum 23.4 ps at u_subch2/rst_n; items t 18.2 - offset 6.1 - trunk OCV 9.9 + credit 16.8 = 18.9 ps, common path and slews +4.5 ps

The budgets take the lower reading of each interface: ``ctl_*`` -20,
``dfi_*`` -9, ``rp_*`` 28, ``cfg_*`` 21, ``rst_n`` and ``scan_in*`` 18 ps
(were -26, -21, 14, 9 and 4). The slow corner gave larger minimums on every
interface.

Partition runs
~~~~~~~~~~~~~~

Each run keeps what the row before it changed. Cells and hold WNS are the
final stage's; from run 14 on, the hold ECO stage comes between routing and
the final stage.

===  ====================================================  ======  =====  ====  =====  ====  =====  =======  =======
run  change                                                cells   hold   scan  input  SRAM  other  hold     setup
                                                                   cells                            WNS      WNS
===  ====================================================  ======  =====  ====  =====  ====  =====  =======  =======
9    first session's last                                  24,548  1,304  76    1,093  107   28     0.8 ps   42.0 ps
10   budgets taken again, repair for 10 fF on outputs,     24,708  1,257  53    1,023  153   28     5.0 ps   56.4 ps
     port buffers held through setup repair
11   port buffers put back after setup repair instead      28,016                                   4.4 ps   30.5 ps
12   tree-stage setup repair on failing paths alone        24,299  1,029  58    868    78    25     -0.7 ps  54.7 ps
13   tree-stage hold margin 4 ps                           24,204                                   -0.4 ps  39.3 ps
14   hold ECO after routing, to 1 ps                       24,212                                   1.1 ps   39.3 ps
16   ECO reads the constraints after the parasitics and    24,205  1,060  60    898    79    23     3.7 ps   39.3 ps
     repairs transitions first
17   no port buffer put back on a net that reaches a      24,405  1,086  62    922    73    29     3.3 ps   65.7 ps
     clock pin (the clock port)
===  ====================================================  ======  =====  ====  =====  ====  =====  =======  =======

Hold and setup WNS of runs 16 and 17 are the ECO stage's reading, with the
constraints read after the parasitics; the final stage's own report reads
them in that order only from run 17 on.

What the runs showed:

* Holding every port buffer through setup repair (run 10) kept about 340
  buffers that the repair would have taken out; putting one back only where
  the repair took the last off a port costs 18 to 35 cells a stage.
* In run 11 a 1.4 ps setup miss after the tree drew the tree stage's setup
  repair into sizing every cell and adding 5,791 buffers (28,016 cells), as
  in run 6. With ``-few_cells`` it changes the failing paths alone (run 12
  on).
* The budgets cut the input class from 1,093 to 868 to 898 cells. Most of
  the remaining input pads sit on ``ctl_*`` and ``dfi_*`` ends whose flops
  are clocked up to 26 ps after the reference register.
* The final stage read -0.7 and -0.4 ps on runs 12 and 13 (one end,
  ``ctl_wr_data[95]``), with the port budgets' reference register taken
  before the parasitics were read. Read after them, as sign-off reads them,
  the same routes give +3.7 ps (run 16). The final stage's own report keeps
  the earlier order, so its hold figure is the lower of the two.
* Sign-off of run 14 failed ``electrical`` on one net: a flop driving an
  ``INVx11`` that the route stage's setup repair had sized up after its
  transition repair, 93.6 ps against 80 ps. The ECO stage now repairs data
  transitions on the extraction before it mends hold; on run 16 it added one
  buffer there and no hold cell.

Sign-off of run 14 (``-D build=build/c0snap14``) ended ``SIGNOFF FAIL
mdp_subch_c0 (not signed off): 27 passed; failed: electrical, record``, with
setup +43.9 ps, hold +4.0 ps, 24,212 placed cells and 32.99 mW. Sign-off of
run 16 (``-D build=build/c0snap16``, with ``--record``) ended::

    figures: ... cell_area_um2=4100.6 wire_length_um=2.0719e+05 power_mw=32.985 period_ns=0.952 setup_slack_ns=0.043884 hold_slack_ns=0.001931 ...
    SIGNOFF PASS mdp_subch_c0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off read hold 1.8 ps worse than the ECO stage (+1.9 against +3.7 ps),
so the ECO's hold margin is 2 ps from then on; run 16 is above it and its
layout does not change. It took 21 minutes beside the top's layouts.
``make equiv-c0 LEVEL=mdp_subch`` proved run 16's netlist equal to the RTL
and ``make scanshift-c0 LEVEL=mdp_subch`` shifted all eight chains.

Top runs
~~~~~~~~

====================  ========  ========  ======  =====  ============  ============
top run (partition)   setup     hold      cells   hold   offset slow   offset fast
                      WNS       WNS               cells
====================  ========  ========  ======  =====  ============  ============
4 (14)                17.5 ps   5.4 ps    17,323  84     +12.8 ps      -6.2 ps
5 (16)                ECO stopped: 5,507 routing violations
6 (16)                12.2 ps   5.4 ps    17,710  273    +14.7 ps      -5.9 ps
7 to 9 (16)           ECO: 2,656 and 1,672 routing violations; then -2.9 ps setup
10 (16)               ECO read -14.6 ps setup on a scan output and stopped
11, 12 (17)           19.5 ps   4.4 ps    17,213  99     +11.8 ps      -9.1 ps
13 (17)               12.2 ps   4.0 ps    17,315  129    +20.3 ps      -3.4 ps
14 (17)               11.9 ps   4.0 ps    17,313  129    +20.3 ps      -3.4 ps
====================  ========  ========  ======  =====  ============  ============

Setup and hold of runs 11 to 13 are the ECO stage's reading (constraints
after parasitics); those of runs 4 to 6 the final stage's earlier one.

On the extraction of top run 5's routes, 51 nets were over the transition
limit at shift mode's 10 fF: the AXI read data and the DFI write data to
their ports, and the repeaters before them. Repair there added 599 buffers
on the rows at the die's south and west edges and detailed routing ended
with 5,507 violations ("more nets than tracks" at x 53 to 56 um, y 1 to
8 um). From top run 6 the ECO steps up the buffer that drives each such net
instead (RVT to LVT, else a size up, more steps where the net is further
over): six rounds changed 75 cells and added none (51, 23, 10, 3, 1 and 1
nets). The top's hold cells are 7 scan, 3 input, 142 port to partition, 36
SRAM and 85 other.

Sign-off of top run 6 (``-D build=build/c0snap16``) failed ``electrical``
on 11 tied outputs: the tree and route stages' repair for 10 fF had put a
buffer behind the tie cells of constant AXI responses, and setup repair's
port buffers went back on some of them. The layout's timer leaves such a
constant net untimed, and sign-off read ``s_axi_rresp[1]`` at 92.0 ps. In
the signed-off B0 top those tie cells drive their ports directly. From top
run 7 the flow holds the nets of tie cells out of transition repair and puts
no port buffer on them; the partition has no tie cell and rebuilt byte for
byte.

From top run 7 on:

* Runs 7 and 8: 86 nets over the limit on the first extraction. Sized-up
  drivers moved onto the crowded rows at the south edge and the incremental
  route left 2,656 violations (run 7), and 1,672 with threshold-voltage steps
  first (run 8, "more nets than tracks" at x 50 to 53 um, y 0 to 4 um). From
  run 9 the ECO routes the whole level again when the changed nets do not
  fit among the fixed wires: 144 s at the top, and it then converged in four
  rounds.
* Run 9's final stage read setup -2.9 ps and the ECO, reading the
  constraints after the parasitics as sign-off does, -14.6 ps on
  ``scan_out[3]``: the port budgets count from the register nearest the mean
  clock arrival, and the two orders pick different registers. The ECO's
  setup repair on the failing paths alone did not mend it (-13.1 ps after six
  rounds, run 10). The capture path of those ports ran through a port buffer
  that the setup repair's put-back had placed on the clock port before the
  tree; from run 11 no port buffer goes on a net that reaches a clock pin,
  and the scan outputs met with +19.5 ps.
* That change moved the partition too (run 17: the clock port's buffer at
  placement had shifted its repairs, and the tree builder had taken it out
  again), so partition run 17 was signed off again.
* Run 12 missed the fast tree window (-9.1 ps against -7.1 ps): with the
  clock port's buffer gone, the placement estimate read the offset 17.2 ps
  (slow) and 9.2 ps (fast) below the routed check, where top run 1 had
  measured 28.3 and 15.2 ps. Balanced on the new gaps, run 13 lands at
  +20.3 ps slow and -3.4 ps fast.

Top run 13's hold cells are 10 scan, 4 input, 0 port to partition, 61 SRAM
and 54 other (0.41% of its cell area). Two buffers still stand on tie
cells' nets in top run 13 (``load_slew16545`` and ``load_slew16546``). With partition
run 17 the whole block holds 4 x 1,086 + 129 = 4,473 hold cells.

Sign-off of partition run 17 (``-D build=build/c0snap17``, ``--record``)::

    figures: ... cell_area_um2=4136.2 wire_length_um=2.0752e+05 power_mw=33.12 period_ns=0.952 setup_slack_ns=0.076488 hold_slack_ns=0.001202 ...
    SIGNOFF PASS mdp_subch_c0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off read hold 2.1 ps below the ECO stage (+1.2 against +3.3 ps), so the
ECO's hold margin is 3 ps from then on, which leaves runs 17 and 13 as they
are.

Top run 14 is run 13 with the ECO's removal of buffers behind tie cells
(two, ``load_slew16545`` and ``load_slew16546`` on ``s_axi_rdata[20]`` and
``[28]``); the ECO converged in three rounds and changed 21 cells. Its
sign-off (``-D build=build/c0snap17``, ``--record``, 6 cores, 31 minutes)::

    figures: ... synth_cells=7229 die_area_um2=61243 core_area_um2=60655 cell_area_um2=2248.9 wire_length_um=1.8017e+05 power_mw=150.77 period_ns=0.952 setup_slack_ns=0.03196 hold_slack_ns=0.002523 ...
    SIGNOFF PASS bracken_mdp_c0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst data transitions were 76.5 ps (``s_axi_rdata[3]``, func) and
78.3 ps (``dfi_wrdata_0[137]``, shift) at SS, and the IR drop 1.02%.

Power by class
~~~~~~~~~~~~~~

``python3 scripts/power_classes.py`` on the sign-off runs of B0 (release
1.0) and of C0 partition run 17 and top run 14, in mW. A top's macros
include its four partitions::

    power classes (mW):      B0 part       C0 part        B0 top        C0 top
    power classes      flops:        9.391         9.438         1.522         1.531
    power classes clock tree:        2.829         2.439         1.157         1.107
    power classes       hold:        1.024         0.236         0.392         0.011
    power classes      logic:        6.650         7.072         6.167         6.727
    power classes     macros:       13.937        13.937       144.241       141.400
    power classes      total:       33.830        33.120       153.479       150.775

Over the whole block (the top's own classes and four partitions), C0 changes
flops by +0.20, the clock tree by -1.61, hold cells by -3.53 and logic by
+2.25 mW, and the SRAMs not at all: 150.77 mW against B0's 153.48 mW.

The script stops when its table disagrees with sign-off's own split by more
than 1%. It did so once, on the B0 top, before the top's delay lines
(``axi_clk_delay*``) were counted in the clock tree: 1.136 against
1.157 mW.

Flat timing of C0
~~~~~~~~~~~~~~~~~

``make flat-timing`` with the aging guard (``FLAT_EXTRA_SDC=constraints/b0.sdc``)
on the sign-off runs of partition run 17 and top run 14::

    flat slow func: setup WNS 14.4 TNS 0.0, hold WNS -25.2 TNS -32.9 (ps)
    flat slow func FAIL: hold WNS -25.2 ps
    flat slow shift FAIL: hold WNS -25.2 ps
    flat fast func: setup WNS 233.4 TNS 0.0, hold WNS 0.2 TNS 0.0 (ps)
    flat fast func: across partition pins setup 233.4 (reset_scan) hold 11.1 (ctl_in), replay path setup 514.6 hold 58.2
    flat fast shift PASS
    flat timing FAIL

Hold at FF, the judge of the input budgets, passes in both modes (+0.2 ps,
and +11.1 ps across partition pins). At SS three endpoints miss: the scan
inputs of ``u_counters.g_count[25].value[11]`` (-25.2 ps, from
``scan_in[4]``) and ``u_counters.g_count[4].value[3]`` (-0.7 ps), and
``u_retry0.u_walk.ready_q`` (-7.0 ps, from ``ctl_rp_ready_0``). The flat run
counts the top's port budgets from the mean arrival of all 28,046 registers
(456.2 ps at SS, 281.2 ps at FF), the top's own sign-off from the mean of its
2,046 registers (481.1 and 281.1 ps), so at SS the top's input ports arrive
24.9 ps earlier in the flat run. In the B0 flat run the same path from
``ctl_rp_ready_0`` had a hold cell and +11.6 ps. This is entered as C0-R5
in ``doc/design_review.rst``; the fix is not made.

One fix was tried in a build of its own, on partition run 17, and not taken
into the flow: a layout-only constraint file for the C0 top that lowers by
25 ps the minimum input delay of every input port whose fan-out reaches a
register of the top, the AXI4-Lite inputs aside (their budgets count from
the ``axi_clk`` registers, which are all the top's). A first version that
also took the AXI inputs against ``core_clk`` padded them into a 633 ps setup
miss. The second version gave a top of 17,032 cells with 127 hold cells,
inside the tree window (+20.9 ps SS, -3.3 ps FF), and flat timing on the
flow's extraction of that top::

    flat slow func: setup WNS -4.2 TNS -5.0, hold WNS 22.1 TNS 0.0 (ps)
    flat fast func: setup WNS 235.7 TNS 0.0, hold WNS 5.0 TNS 0.0 (ps)

Hold at SS is mended, but ``ctl_wr_ready_0`` misses setup at SS by 4.2 ps:
the same 24.9 ps offset of the reference applies to the top's output
budgets, which its own timing reads later than the flat run does. A full
fix moves the top's output budgets by the same offset, and was not made in
this session.

make signoff of 93058fd
-----------------------

``SIGNOFF_RELEASE=1 SIGNOFF_JOBS=5 make signoff`` in a clone of ``93058fd``
whose ``build`` link pointed at the build folder of this work, where every
layout stage was up to date (a first attempt with ``SIGNOFF_RECORD=1`` as
well stopped at once: sign-off refuses to record figures in a release run).
The end of its log::

    passed signoff-subch (1228 s)
    passed signoff-subch-b0 (1265 s)
    passed signoff-subch-c0 (1270 s)
    passed release-match (1519 s)
    passed equiv-c0-subch (7 s)
    passed lef-match (1 s)
    passed tree-window-c0 (5 s)
    passed signoff-top-c0 (2068 s)
    passed signoff-top (2041 s)
    passed signoff-top-b0 (1960 s)
    passed flat-timing (42 s)
    passed flat-timing-b0 (39 s)
    FAILED flat-timing-c0 (38 s)
    signoff: 35 passed, 1 failed (124 minutes)

The six sign-off runs, each with ``--release``::

    SIGNOFF PASS mdp_subch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mdp_subch_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mdp_subch_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bracken_mdp_c0: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS bracken_mdp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS bracken_mdp_b0: 31 passed; not applicable: antenna, rebuilt, faults

``release-match`` built ``7daebea`` in a worktree from nothing and found
the four final DEFs of A0 and B0 equal to this build's. Flat timing of A0
gave setup +18.4 ps at SS and hold +8.0 ps at FF, as at release 1.0; flat
timing of C0 repeated the slow-corner miss of the section Flat timing of
C0 (-25.2 ps), and the run ends failed on that step alone.

Second fix for C0-R5: top run 15
--------------------------------

A second version of the fix also moved the top's core-clock output budgets
by the same 25 ps, in a layout-only constraint file for the C0 top read
after the aging guard (sign-off, the views and the hand-off keep A0's
budgets). Its statements, after the port groups of the flow constraints and
``set core [at_mean_arrival core_clk]``::

    # every input port, clocks and s_axi_* aside, whose fan-out
    # (get_fanout -endpoints_only) reaches a register that is no macro
    set_input_delay {*}$core -min -25 $own_inputs
    set_output_delay {*}$core -max [expr {430 + 25}] $controller_out
    set_output_delay {*}$core -max [expr {340 + 25}] $dfi_out
    set_output_delay {*}$core -max [expr {430 + 25}] $scan_out

On partition run 17 it gave top run 15: 17,151 cells, 125 hold cells
(0.42%), setup +28.9 ps and hold +5.2 ps on the flow's extraction, tree
window +28.9 ps SS and +1.1 ps FF (inside, 1.1 ps below the slow edge), and
flat timing on the flow's extraction of the top::

    flat slow func: setup WNS 46.9 TNS 0.0, hold WNS 21.4 TNS 0.0 (ps)
    flat slow shift: setup WNS 4571.1 TNS 0.0, hold WNS 21.4 TNS 0.0 (ps)
    flat fast func: setup WNS 238.7 TNS 0.0, hold WNS 5.2 TNS 0.0 (ps)
    flat fast shift: setup WNS 4768.2 TNS 0.0, hold WNS 5.2 TNS 0.0 (ps)
    flat timing PASS

Its sign-off (``--record``, 8 cores, in a build folder of its own) passed
slack and failed ``electrical`` on one port::

    FAIL  electrical   11 of 13 items passed, 74 s
        fail slew/func/SS: 1 pins over; worst s_axi_rdata[18] 0.08049 ns (at most 0.08)
        fail slew/shift/SS: 1 pins over; worst s_axi_rdata[18] 0.08049 ns (at most 0.08)

and ended::

    figures: ... cell_area_um2=2215.3 wire_length_um=1.771e+05 power_mw=150.63 period_ns=0.952 setup_slack_ns=0.030823 hold_slack_ns=0.004931 ...
    SIGNOFF FAIL bracken_mdp_c0 (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The ECO stage had read that port under 80 ps on the flow's extraction, so
it needs a small transition margin of its own before the fix can be signed
off. The fix is therefore not in the committed flow: the signed-off C0 top
stays top run 14, with C0-R5 open. Top run 15 rebuilt byte for byte from a
second build folder with the same inputs.

C0-R5 mended: top run 16
------------------------

Commit ``e82607a`` takes the second fix into the flow
(``constraints/bracken_mdp_c0.sdc``, read by the C0 top's layout alone) and
gives the ECO stage a transition threshold of its own, 78 ps
(``eco_max_transition`` in ``flow/c0.tcl``). Both levels were built again
on a new machine from an empty build folder with the committed files. The
C0 partition came out as partition run 17 (24,405 cells, the ECO stage left
it unchanged at setup +65.7 ps and hold +3.3 ps, and its sign-off figures
equal those recorded). Top run 16 reached the ECO stage with the slacks of
top run 15 (setup +28.9 ps, hold +5.2 ps on the flow's extraction), and the
stage read ``s_axi_rdata[18]`` at 78.5 ps before its first round, the port
that sign-off read at 80.49 ps on run 15: a gap of 2.0 ps. The ECO::

    eco round 1: setup WNS 28.9 ps, hold WNS 5.2 ps on the extracted routes (hold margin 3.0 ps), 38 data nets over their transition limit
    eco round 1: 3 buffers behind tie cells taken out: load_slew15991 load_slew15992 load_slew15993
    eco round 2: setup WNS 29.0 ps, hold WNS 5.2 ps on the extracted routes (hold margin 3.0 ps), 3 data nets over their transition limit
    eco round 3: setup WNS 29.4 ps, hold WNS 5.2 ps on the extracted routes (hold margin 3.0 ps), 1 data nets over their transition limit
    eco: 3 rounds, 0 new cells, 23 resized or moved; setup WNS 29.4 ps, hold WNS 5.2 ps, 0 data nets over their transition limit

Top run 16 has 17,151 cells, 125 of them hold cells (0.42% of cell area;
scan 12, input 11, port to partition 0, SRAM 61, other 41), so the whole
block has 4 x 24,405 + 17,151 = 114,771 placed cells and 4,469 hold cells.
``make tree-window`` reads +29.4 ps at SS and +1.3 ps at FF (inside, 0.6 ps
below the slow edge). Its whole sign-off (``--record``, 8 cores, 35
minutes)::

    PASS  electrical   13 of 13 items passed
    figures: ... synth_cells=7229 die_area_um2=61243 core_area_um2=60655 cell_area_um2=2215.4 wire_length_um=1.7715e+05 power_mw=150.63 period_ns=0.952 setup_slack_ns=0.030322 hold_slack_ns=0.004931 ...
    SIGNOFF PASS bracken_mdp_c0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst data transition is now 76.58 ps (``s_axi_rdata[15]``, SS, both
modes); clock transition 35.4 ps at TT. ``make flat-timing`` with the aging
guard on the sign-off runs of partition run 17 and top run 16::

    flat slow func: setup WNS 39.7 TNS 0.0, hold WNS 22.4 TNS 0.0 (ps)
    flat slow shift: setup WNS 4568.9 TNS 0.0, hold WNS 22.4 TNS 0.0 (ps)
    flat fast func: setup WNS 226.3 TNS 0.0, hold WNS 4.9 TNS 0.0 (ps)
    flat fast shift: setup WNS 4766.0 TNS 0.0, hold WNS 4.9 TNS 0.0 (ps)
    flat timing PASS

Across partition pins flat hold is +24.8 ps at SS and +11.9 ps at FF. The
top's registers arrive 488.7 ps at SS against the partitions' 452.1 to
453.3 ps, and 285.2 ps at FF against 280.1 to 281.0 ps. C0-R5 is closed by
this run.

The ECO stage's transition threshold against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 78 ps rests on one port of top run 15. To see how far sign-off's
extraction reads data transitions above the flow's, ``make
slew-correlation`` times the final database of each C0 level once on the
final stage's extraction and once on sign-off's slow-corner parasitics, with
the func constraints and the aging guard, lists every data pin over 50 ps,
and sets the two lists side by side. On the
layouts of commit ``e82607a`` (partition run 17, top run 16), sign-off's
reading less the flow's, in ps:

==========  ===========  =============  =============  ==============
level       pins         worst, all     worst, flow    worst, flow
            over 50 ps   pins           over 60 ps     over 65 ps
==========  ===========  =============  =============  ==============
partition   8,504        +4.01          +1.00          -0.05
top         796          +2.83          +2.83          +2.83
==========  ===========  =============  =============  ==============

The top's worst is ``s_axi_rdata[18]`` again (65.50 against 68.33 ps, now
that its driver was stepped up), and the four AXI read data ports that lead
the list all read 2.4 to 2.8 ps higher in sign-off. The highest flow
readings are 77.93 ps at the top (``s_axi_rdata[27]``, 75.87 ps in
sign-off) and 76.59 ps in the partition. The same timer on sign-off's
parasitics reads ``s_axi_rdata[15]`` at 76.63 ps, against sign-off's own
76.58 ps, so the gap is the extraction's. The 2 ps margin is therefore below
the measured 2.8 ps at the top's AXI ports. The flow takes 77 ps from then
on, which covers it; no partition net reads over 77 ps, so the partition
stays partition run 17 (its final DEF equal to the signed-off one).

Top run 17: the ECO at 77 ps
----------------------------

With ``eco_max_transition`` at 77 ps the C0 partition was built again and
came out as partition run 17 (no ECO round, final DEF equal to the one its
sign-off judged). Its GDS carries the time of the merge, so it differs from
the judged one, and the top's sign-off then failed ``levels`` ("no run of
its own has judged this GDS") and counted no partition power; the partition
was signed off again (SIGNOFF PASS, 28 passed, figures unchanged) before the
top. Top run 17 reached the ECO stage as run 16 did, and the stage took four
rounds::

    eco: 4 rounds, 0 new cells, 30 resized or moved; setup WNS 29.1 ps, hold WNS 5.2 ps, 0 data nets over their transition limit

It has 17,151 cells with 125 hold cells (0.42%; scan 12, input 11, port to
partition 0, SRAM 61, other 41), an SLVT share of 8.02% (1.73% over the
whole block), and the tree window reads +29.2 ps at SS and +1.2 ps at FF.
Its whole sign-off (``--record``, 14 cores, 27 minutes)::

    figures: ... cell_area_um2=2215.6 wire_length_um=1.7727e+05 power_mw=150.63 period_ns=0.952 setup_slack_ns=0.030583 hold_slack_ns=0.004931 ...
    SIGNOFF PASS bracken_mdp_c0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst data transitions are 74.6 ps in func (``s_axi_rdata[4]``) and
75.6 ps in shift (``dfi_wrdata_0[79]``) at SS, against 76.6 ps on run 16;
IR drop 1.02%, clock transition 35.4 ps at TT. Flat timing with the aging
guard on the sign-off runs of partition run 17 and top run 17::

    flat slow func: setup WNS 38.9 TNS 0.0, hold WNS 21.9 TNS 0.0 (ps)
    flat slow shift: setup WNS 4569.2 TNS 0.0, hold WNS 21.9 TNS 0.0 (ps)
    flat fast func: setup WNS 230.9 TNS 0.0, hold WNS 4.9 TNS 0.0 (ps)
    flat fast shift: setup WNS 4766.1 TNS 0.0, hold WNS 4.9 TNS 0.0 (ps)
    flat timing PASS

The top's registers arrive at 488.4 ps at SS and 285.1 ps at FF, the
partitions' at 452.1 to 453.3 ps and 280.1 to 281.0 ps. Over the 28,046
registers of the block the mean is 455.2 ps at SS and 281.0 ps at FF, so
the top's registers now lie 33.2 ps after the whole block's mean at SS and
4.1 ps at FF, where top run 14 gave 24.9 and 0.1 ps. The tree moved about
9 ps later at SS once the layout read the new budgets (window +20.3 ps on
run 14, +28.9 ps on run 15). The -25 ps minimum input delay therefore
covers 25 of the 33.2 ps at SS; flat hold at SS still passes by 21.9 ps.
At the window's slow edge (+30 ps) the same reading gives about 34 ps. At
FF the 25 ps is about 21 ps more than the flat run asks, which costs the top
7 input-class hold cells over run 14 (11 against 4).

The top's views of run 17 were written a second time from its final
database without ``constraints/bracken_mdp_c0.sdc``, a corner a session as
the flow writes them; the slow, typical and fast Liberty views and the LEF
are equal byte for byte to the flow's. The C0 hand-off of partition run 17
and top run 17, collected by a copy of ``scripts/handoff.sh`` limited to C0
(that build folder held no A0 or B0 sign-off runs), passes ``make
handoff-read HANDOFF_REVISIONS=c0`` with every corner-order table (3,846 of the partition, 14,954
of the top); the chip sessions read setup 101.68 ps at SS and hold 50.15 ps
at FF at the top's ports. The commit message of ``e82607a`` counts 42
driver steps of top run 16; they fell on 23 cells.

``python3 scripts/power_classes.py`` on the sign-off runs of partition run
17 and top run 17, in mW::

    power classes (mW):       C0 top       C0 part
    power classes      flops:        1.522         9.438
    power classes clock tree:        1.087         2.439
    power classes       hold:        0.011         0.236
    power classes      logic:        6.610         7.072
    power classes     macros:      141.400        13.937
    power classes      total:      150.629        33.120

Against B0 (section Power by class) the whole block changes flops by
+0.19, the clock tree by -1.63, hold cells by -3.53 and logic by +2.13 mW,
and the SRAMs not at all: 150.63 mW against 153.48 mW.

make signoff of 6262d3f
-----------------------

``SIGNOFF_RELEASE=1 SIGNOFF_JOBS=5 make signoff`` in a fresh clone of
``6262d3f`` with an empty build folder, on a machine with 15 cores and
47 GB. It built A0 and C0 at both levels from the sources, the B0 ECO, and
release 1.0 in a worktree, and signed off all six configurations with the
release bars. The end of its log::

    passed signoff-subch (1949 s)
    passed signoff-subch-c0 (1993 s)
    passed eco-b0 (2006 s)
    passed signoff-subch-b0 (1687 s)
    passed release-match (2004 s)
    passed tree-window-c0 (5 s)
    passed signoff-top-c0 (2752 s)
    passed signoff-top (2724 s)
    passed signoff-top-b0 (2853 s)
    passed flat-timing (55 s)
    passed flat-timing-b0 (55 s)
    passed flat-timing-c0 (53 s)
    signoff: 36 passed, 0 failed (216 minutes)

The four layouts took 799 s together (A0 110 and 315 s, C0 118 and 256 s).
The final DEFs of the C0 levels equal those of the build of partition run
17 and top run 17 whose figures are recorded, and release-match found the
four A0 and B0 DEFs equal to release 1.0's. The six sign-off runs::

    SIGNOFF PASS mdp_subch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mdp_subch_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mdp_subch_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bracken_mdp_c0: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS bracken_mdp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS bracken_mdp_b0: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.1 is declared at ``6262d3f`` on this run. The run of ``make
handoff`` and ``make handoff-read`` on its build folder was not made; the
C0 hand-off was read on the same layouts in the build of top run 17
(section Top run 17), and the A0 and B0 layouts are those of release 1.0.
