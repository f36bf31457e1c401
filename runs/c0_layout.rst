C0 layout runs
==============

C0 is laid out from A0's synthesized netlists into ``build/LEVEL_c0`` with
the aging guard in its constraints (``make final REVISION=c0``). This record
covers the first session of C0 work: the hold-cell diagnosis of the released
layouts, the nine partition layouts and the tops that decided the C0 flow,
and the first sign-off runs of C0. Every figure names the run that gave it.
Partition layouts take about a minute and a half on 8 threads and the top
about three minutes on 4.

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
