Flat timing and hold-buffer area
================================

Sign-off times each level on its own, the top with the partition's Liberty
view, so no sign-off run sees a path that crosses a partition pin as it is
built. ``make flat-timing`` times the whole A0 hierarchy at once. It reads
the final netlists of both levels (the partition module once, under its four
instances), the top's SPEF and the partition's SPEF beneath each instance,
at the slow corner (SS with the SS extraction) and the fast corner (FF with
the FF extraction), in func and shift mode, one session for each. The
constraints are the top's own for each mode, read with the clock trees
built, so every port budget counts from the mean register arrival of the
whole hierarchy. The script adds the 10% derate on the hold-buffer macros,
which the top's constraints do not reach. Every run must have every loaded
net annotated at its own level and every cell linked, or it fails.

The figures below come from the routed databases of both levels, as
exported and extracted by the whole sign-off run of each, and both runs gave
SIGNOFF PASS. The top's run, which times the partitions by their views,
gives 33.0 ps of setup and 7.1 ps of hold.

Results
-------

==========  ======  =============  =============  ============  ============  =======
corner      mode    setup WNS      setup TNS      hold WNS      hold TNS      verdict
==========  ======  =============  =============  ============  ============  =======
slow (SS)   func    -26.2 ps       -40.5 ps       14.7 ps       0.0 ps        fail
slow (SS)   shift   4,562.2 ps     0.0 ps         14.7 ps       0.0 ps        pass
fast (FF)   func    232.3 ps       0.0 ps         7.1 ps        0.0 ps        pass
fast (FF)   shift   4,776.3 ps     0.0 ps         7.1 ps        0.0 ps        pass
==========  ======  =============  =============  ============  ============  =======

From ``build/flat/summary.txt``::

    flat slow func: setup WNS -26.2 TNS -40.5, hold WNS 14.7 TNS 0.0 (ps)
    flat slow func: across partition pins setup -26.2 (rp_hold) hold 52.2 (ctl_in), replay path setup 318.8 hold 250.4
    flat slow func FAIL: setup WNS -26.2 ps
    flat fast func: across partition pins setup 232.3 (rp_hold) hold 12.1 (dfi_in), replay path setup 464.6 hold 195.4

The worst hold of the whole design, 7.1 ps at the fast corner, lies on a
scan input inside the top's counters and crosses no partition pin.

Paths across the partition pins in func mode, worst of the four instances,
with setup at the slow corner and hold at the fast one:

=================================================  ===========  ==========
paths                                              setup (ps)   hold (ps)
=================================================  ===========  ==========
replay: log read data, ``rp_slot``, macro address  318.8        195.4
``rp_hold`` to ``ctl_wr_ready``                    -26.2        88.4
other ``rp_*``                                     124.7        66.4
``ctl_*`` inputs                                   83.9         13.5
``ctl_*`` outputs                                  -26.2        23.0
``dfi_*`` inputs                                   233.1        12.1
``dfi_*`` outputs                                  111.1        24.4
``cfg_*``                                          144.5        71.8
``sts_*``                                          119.2        30.7
``rst_n`` and scan                                 38.2         30.2
=================================================  ===========  ==========

The replay path meets with room. The log's 218 ps access is 239.8 ps with its
derate, the top adds 75 ps up to the slot pin of ``u_subch0``, and the
partition 205 ps more up to the address of the hold-buffer macro. With 5% OCV
the macro's clock is taken at 363.6 ps and the log's at 423.7 ps.

Failing path
------------

Two endpoints fail, ``ctl_wr_ready_0`` (-26.2 ps) and ``ctl_wr_ready_2``
(-14.3 ps). Both are the same-cycle path from the sequencer's walk state
through ``rp_hold`` and the write ingress of the partition to the port::

    Startpoint: u_retry0.u_walk.state[0]$_SDFFE_PP0P_
    Endpoint: ctl_wr_ready_0 (output port clocked by core_clk)
     474.1  474.1   clock network delay (propagated)
     698.1 ^ rebuffer2229/Y (BUFx3_ASAP7_75t_SL)          into u_subch0/rp_hold
     861.6 v u_subch0/output7020/Y (BUFx12f_ASAP7_75t_SL)  out of u_subch0/ctl_wr_ready
     909.5 v ctl_wr_ready_0 (out)
     391.3 1343.3   clock network delay (propagated)    at u_subch0/u_gearbox.output_en[0]
     -30.0 1313.3   clock uncertainty
       0.0 1313.3   clock reconvergence pessimism
    -430.0  883.3   output external delay
     -26.2   slack (VIOLATED)

Timed at the top alone, with the partition's slow view, the same path
meets. The top's sign-off run gives it 59.7 ps, and a session of the top
alone with the same netlist, SPEF and constraints gives 44.5 ps, because it
takes another register near the mean as reference::

     163.5  861.7 v u_subch0/ctl_wr_ready (mdp_subch)
     909.5 v ctl_wr_ready_0 (out)
     413.0 1365.0   clock network delay (propagated)    at u_counters.g_count[38].value[5]
     -30.0 1335.0   clock uncertainty
      49.0 1384.0   clock reconvergence pessimism
    -430.0  954.0   output external delay
      44.5   slack (MET)

The arrival is the same in the flat run and in the session of the top
alone, so the view gives the partition's part exactly. The 70.7 ps between
them lie on the capture side, in the reference register that the output
budget counts from:

- At the top alone only the top's 1,419 core registers are counted, with a
  mean arrival of 443.8 ps at the slow corner (midway between early and
  late). Flat, the 26,004 partition registers, at 417 to 425 ps, bring the
  mean down to 422.2 ps, and the reference moves inside ``u_subch0``. That
  is 21.7 ps.
- The reference at the top shares most of its clock path with the
  launching register, which earns 49.0 ps of pessimism removal. The one
  inside the partition shares only the clock port, which earns none.

The top's tree was balanced to the partitions at both corners (see Top
clock tree, routing and sign-off, section Clock tree), and the top's
registers still sit 18 ps later than the partitions' at the slow corner and
6 ps earlier at the fast one. Moving them would win at most the 21.7 ps and
cost hold at the fast corner. The path itself should go. As Partition
placement (section Second run) proposes, the write ingress can register
``rp_hold`` at line boundaries and drive ``ctl_wr_ready`` from registers
alone. That changes the partition's RTL and was not made here.

Hold-buffer area
----------------

``make hold-buffer-area`` reads each level's final DEF and sums the area of
the hold buffers over the level's standard-cell area. Macros, partitions,
taps and fillers are left out, as in the flow's own cell area. Hold buffers
are found by name: the router's hold repair calls each buffer it inserts
``hold`` and a number, and marks it in the DEF as placed for timing. The
script also requires a buffer cell of the kit and that mark on each one, and
fails otherwise. The buffers of the early clock branch to the hold-buffer
macros (``hold_buffer_clock``) do not match. In the partition the count
equals the sum of the hold repairs' own reports at the tree and routing
stages (22, 2,686, 22 and 414). At the top the reports add up to 997, and the
DEF holds 1,002 buffers so named.

===========  =======  ======================  ==========  ===============  ======  =====
level        buffers  cells                   area (um2)  cell area (um2)  share   limit
===========  =======  ======================  ==========  ===============  ======  =====
mdp_subch    3,144    2,221 BUFx2, 923 BUFx4  256.1       4,185.4          6.12%   8%
bracken_mdp  1,002    936 BUFx2, 66 BUFx4     75.0        1,620.3          4.63%   8%
===========  =======  ======================  ==========  ===============  ======  =====

Over the whole design the share is 5.99%. The limit is that of B0, and the
check holds A0 to it too, because B0 only adds cells. The partition has 1.9
points of room. The specification (section B0 revision) expects about 530
more hold cells a partition at B0, and as BUFx2 they would bring the share to
about 7.0%.

Failing inputs
--------------

Each check was seen to fail on a bad input, and to fail when an input is
missing:

- ``make flat-timing-fails``, at the fast corner in func mode, where the
  design passes: a clock of 600 ps (setup WNS -193.6 ps), a cell of the
  partition's netlist that no library has, and the partition's SPEF without
  the net of its ``cfg_crc_en`` pin. The last one is not seen by the
  timer's own annotation report, since the top's piece of the net still
  annotates its driver, so the script also checks that every net joining two
  or more pins has an entry in its own level's SPEF.
- ``make hold-buffer-area-fails``: the partition's BUFx2 hold buffers turned
  into BUFx6f give 9.62%.

Not checked
-----------

- The typical corner, and slew, capacitance and fanout on the flat design.
- B0. No B0 database exists yet, so its hold uncertainty and hold-buffer
  share are not measured.
- The fakeram models have a typical view only, so every figure on a path
  through a log or a hold-buffer macro is an estimate.
- The failing path is not fixed.

Registered rp_hold
------------------

The replay latency change (Replay latency run record) moved the walk's
``rp_hold`` onto a register of its own, loaded a cycle ahead from the raw
acknowledge, so the sequencer's state logic left the path. The whole
sign-off runs of that layout (commit ``6b39962``) passed at the partition and
failed at the top only on the run record, which the new figures moved. The
flat run on the same layout still missed::

    flat slow func: setup WNS -13.0 TNS -13.0, hold WNS 6.8 TNS 0.0 (ps)
    Startpoint: u_retry0.u_walk.rp_hold$_SDFF_PP0_
     485.1  485.1   clock network delay (propagated)
     675.4 v rebuffer10026/Y (BUFx3_ASAP7_75t_SL)
     703.2 v u_subch0/input6736/Y (BUFx6f_ASAP7_75t_SL)
     896.2 ^ ctl_wr_ready_0 (out)
     -13.0   slack (VIOLATED)

One register served both partitions of a channel. It sat beside
``u_subch1``, whose ``ctl_wr_ready_1`` met by 28.3 ps, and reached the pin of
``u_subch0`` 86 um further west through three buffers and 150 ps. Commit
``7f7a86d`` gives every partition its own copy of the register, so the placer
puts each next to its partition's pin. The top was rebuilt from synthesis
(7,111 cells) and its parasitics extracted by sign-off on their own
(``signoff run --only parasitics``), and the flat run then passed in every
corner and mode:

==========  ======  =========  =========  ========  ========
corner      mode    setup WNS  setup TNS  hold WNS  hold TNS
==========  ======  =========  =========  ========  ========
slow (SS)   func    24.5 ps    0.0        0.8 ps    0.0
slow (SS)   shift   4,548.5    0.0        0.8 ps    0.0
fast (FF)   func    236.1 ps   0.0        4.7 ps    0.0
fast (FF)   shift   4,760.1    0.0        4.7 ps    0.0
==========  ======  =========  =========  ========  ========

The worst setup path across the partition pins is now the reset and scan
group (24.5 ps), and ``rp_hold`` no longer leads. The replay path, which now
starts at the launch delay line's slot register, has 206.9 ps of setup.
The worst hold, 0.8 ps at the slow corner, has little room, and the
project's flat hold lies 4 to 6 ps under each level's own on other designs,
so a B0 database must be timed flat again.

The run also reports the clock arrival at each group of clock pins, from the
same sessions (``build/flat3/summary.txt``, func mode):

========================  ======  ==============  ==============  =============
group                     pins    slow mean (ps)  fast mean (ps)  slow skew (ps)
========================  ======  ==============  ==============  =============
``u_subch0`` registers    6,499   453.4           281.7           10.8
``u_subch3`` registers    6,499   447.0           278.8           10.8
top registers             2,050   477.4           280.0           22.9
hold-buffer SRAMs         8       408.2           252.9           7.1
log SRAMs                 2       419.9           257.2           0.8
========================  ======  ==============  ==============  =============

The top's own registers arrive about 28 ps after the partitions' at the slow
corner and match them at the fast one, so the top tree's balance favours hold
at the fast corner. The hold-buffer macros are clocked about 42 ps ahead of
their partition's registers at the slow corner and 27 ps at the fast one,
against the plan's 40 and 22 ps.

Replay hold formed in the partition
-----------------------------------

With the hold register in the top, the worst flat path ran from it through
the write ingress to ``ctl_wr_ready`` (-7.6 ps at B0). Commit ``2af8b15``
registers the hold in the partition instead. The sequencer sends its part
of the hold from the strip (``rp_hold_next`` and ``rp_ack_open``) and the
controller's acknowledge enters each partition on its north edge
(``ctl_rp_ack``). A first version that formed the whole hold in the strip
and sent it to the partition's south-west pins missed by 73 ps at the top's
tree stage, because the acknowledge ran from its north port to the strip and
back, 428 um of wire for 66 um of distance.

The flat runs below time the layouts of ``2af8b15`` with the sign-off
extraction of each level (``signoff run --only parasitics``). The ``make
signoff`` run of the same design rebuilt the partition's and the top's DEF
byte for byte.

=============================  ==================  ==================
figure                         A0                  B0
=============================  ==================  ==================
setup WNS, slow, func          18.4 ps             18.5 ps
hold WNS, slow, func           15.2 ps             10.3 ps
setup WNS, fast, func          235.6 ps            231.1 ps
hold WNS, fast, func           8.0 ps              4.4 ps
hold uncertainty               5 ps                10 ps
=============================  ==================  ==================

The flat hold at A0 went from 3.4 ps (``e812876``) to 8.0 ps. The worst
hold ends are scan-in pins of registers inside a level (the top's replay
queue and the partitions' gearbox), and the worst setup end is
``ctl_rd_valid_3`` with 18.4 ps, on the top's path from its reset stage of
``u_subch3`` to the port::

    Startpoint: subch_stage1[3]$_DFF_P_
    Endpoint: ctl_rd_valid_3 (output port clocked by core_clk)
     512.5  512.5   clock network delay (propagated)
     858.9 ^ remap11647/Y (AND2x2_ASAP7_75t_SL)
     895.5 ^ ctl_rd_valid_3 (out)
     421.9 1373.9   clock network delay (propagated)    at u_subch3/u_rd_path.u_align_fifo...
    -430.0  913.9   output external delay
      18.4   slack (MET)

Across the partition pins the worst setup is the reset and scan group
(35.5 ps) and the worst hold the DFI inputs at the fast corner (12.3 ps at
A0, 7.1 ps at B0). No path runs from a partition input to a partition
output any more.

The top's registers still arrive 24.7 ps after the partitions' at the slow
corner (514.1 against a mean of 489.4 ps) and 5.8 ps before them at the
fast one (301.0 against 306.8 ps). The tree's balance step only adds delay
at the roots of the top's register trees, which cannot make them earlier.
Moving them earlier means delaying the trunk to the partitions, which moves
the partitions at both corners and was not tried in this run. The top's tree
is therefore as it was at ``e812876``.

Top clock tree balance
----------------------

The tree stage balances the top's register trees against the partitions on
the placement estimate. It adds delay buffers at the roots of the top's
trees while the larger of their lateness at the slow corner and their
earliness at the fast corner falls. On the layout of ``d146cd7`` it stopped
after 10 buffers with the top's registers 6.2 ps late at the slow corner and
15.7 ps early at the fast one. Sign-off's extraction of the routed layout
puts them 24.7 ps late and 5.8 ps early, so the estimate reads the top's
trees 18.5 ps early at the slow corner and 9.9 ps early at the fast one,
relative to the partitions. The trunk to the partitions is mostly wire on
the upper layers and the top's trees are mostly cells and short wires, and
the estimate misses the two by different amounts.

We tried the balance with that offset counted into its cost (the two
figures above added to the top's estimated arrival at each corner), in a
separate build of the top from the same placement. The step then stopped
after 9 buffers. The flat runs below use the sign-off extraction of that
layout (``signoff run --only parasitics``) and of the partition of
``d146cd7``.

===============================  ==============  ==============
figure                           ``d146cd7``     offset balance
===============================  ==============  ==============
top registers vs partitions, SS  24.7 ps late    0.9 ps late
top registers vs partitions, FF  5.8 ps early    19.6 ps early
setup WNS, slow, func            18.4 ps         24.1 ps
hold WNS, slow, func             15.2 ps         24.5 ps
hold WNS, fast, func             8.0 ps          8.3 ps
worst setup across pins, SS      35.5 ps         24.1 ps
worst hold across pins, FF       12.3 ps         24.7 ps
top alone, setup (flow)          32.8 ps         23.4 ps
top alone, hold (flow)           6.9 ps          5.1 ps
===============================  ==============  ==============

One delay buffer moves the top's registers by about 24 ps at the slow
corner and 14 ps at the fast one, so the step cannot split the difference
finer than that. The flat hold margin moves from 8.0 to 8.3 ps, since the
worst hold ends lie inside a level (scan-in pins of the top's replay queue
and the partitions' gearbox), which a shift of a whole tree does not touch.
The flat setup gains 5.7 ps, while the controller inputs to the partitions
(``ctl_in``) lose 29 ps and become the worst group across the pins. The
change was not taken into the flow: it would rebuild and sign off the top
at A0 and B0 again for 0.3 ps of flat hold. The top's tree stays as it was
at ``d146cd7``.
