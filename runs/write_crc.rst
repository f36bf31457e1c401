Write CRC mend: layouts and sign-off
====================================

The write CRC was formed with lane 0 of DRAM beat 0 as the first serial bit,
the reverse of DDR5's order, in which D[63] (lane 3 of beat 15) comes first.
With the reset configuration a DRAM with write CRC on would have flagged
almost every write, and each line would have been walked again until the
retry limit stopped the channel. The mend changes only the CRC unit's
linear map (``rtl/mdp_crc8.sv``), so the first half's partial sum and the
second half combine to the standard's CRC in the same two cycles, and takes
the reference model and its vectors to the same order (specification,
interface section Write CRC). Every level of A0, B0 and C0 was then laid out
and signed off again. This record covers those runs.

Every stage was run by its make target in one build folder, on 15 cores,
with the partitions' sign-off runs side by side and the tops one at a time.
The layouts that were signed off are those of commit ``08d6506``: stage
inputs are compared by content, and the A0 and C0 layouts' inputs did not
change after they were built. The C0 top was first laid out before the A0
top's tree-stage margin changed in ``flow/bracken_mdp.tcl``, which C0's
settings override, and a second build from the files that ``08d6506``
holds gave an equal DEF (its GDS differs only in the merge time). ``make signoff`` was not run as a whole on
that commit.

Bench
-----

The top's bench with the locked testbench package, whose CRC takes D[63]
first, failed on the first burst with CRC before the mend (every test) and
passes after it::

    PASS  bench        16 of 16 items passed, 167 s
    PASS  coverage     3 of 3 items passed, 169 s

The model's unit tests check D[0] alone (0x07), D[63] alone (0xBF) and the
standard's equation for CRC[0] term by term, and ``make vectors CHECK=1``
finds the committed vectors equal to the model's.

C0 partition ECO that did not converge
--------------------------------------

The first C0 partition layout stopped in its ECO stage after six rounds::

    data transition over the limit by 0.2 ps: _08176_
    eco round 7: setup WNS 67.5 ps, hold WNS 3.8 ps on the extracted routes (hold margin 3.0 ps), 1 data nets over their transition limit
    Error: eco_hold.tcl, 387 the hold and transition ECO did not converge in 6 rounds

The stage finds data nets over its own limit of 77 ps, but the net's driver
is no buffer, so it went to the transition repair, which worked to the
constraints' 80 ps and found nothing to do. The repair now works to the
stage's limit too (``flow/eco_hold.tcl``), and the stage converges in one
round with 4 cells added and 7 changed. The C0 top's ECO took two rounds
(48 drivers stepped up, 4 buffers behind tie cells taken out).

A0 top hold buffers
-------------------

The first A0 top layout of the mended partition carried 3,131 hold buffers,
10.88% of its cell area, against 8% allowed at B0. Release 1.0 had 1,049.
The tree stage added 436 of them, and the route stage added 2,695 inside its
setup repair::

    [INFO RSZ-0046] Found 1227 endpoints with hold violations.
    ...    0 |       0 |       0 |            0 |    +0.0% | -21.555 | -1052.646 | u_retry1.u_queue.entry1\[4\]$_DFFE_PP_/D
    [INFO RSZ-0032] Inserted 2629 hold buffers.

On global routes, before any repair, the top's hold was -5.2 ps at FF on
``u_subch3/sts_line_slot[4]`` to ``u_retry1.u_queue.entry1[4]`` (a partition
output to a gated queue register), against +4.8 ps for the same stage of the
old build. The placement estimate of the tree stage had read these paths
above its 10 ps margin. The new partition's output arcs are 7 ps shorter at
FF on average (185.9 against 192.9 ps, up to 24.6 ps shorter), so the top's
partition-to-top and scan paths sat closer to zero. The setup repair that
follows on global routes then turned 1,227 ends negative, and its hold
repair added the buffers. Taking cell moves out of that repair changed
nothing (1,227 ends again). A tree-stage margin of 15 ps left 922 hold
buffers in all, and 20 ps took 1,973 at the tree stage alone:

===============================  ===============  ===============  ===============
tree-stage hold margin           10 ps            15 ps            20 ps
===============================  ===============  ===============  ===============
hold buffers, tree stage         436              701              1,973
hold buffers, route stage        2,695            221              96
route stage setup, hold at end   +10.7, +7.6 ps   +26.1, +12.4 ps  -1.4, +11.8 ps
top cells after routing          19,207           17,002           18,608
hold buffers, share of area      10.88%           3.18%            not read
===============================  ===============  ===============  ===============

``flow/bracken_mdp.tcl`` now keeps 15 ps at the tree stage.

A0 top transitions
------------------

Sign-off of that A0 top layout (setup +40.7 ps, hold +12.9 ps) failed its
electrical check at SS::

    fail slew/func/SS: 6 pins over; worst rebuffer3447/A 0.133 ns (at most 0.12), _10585_/A2 0.1325 ns (at most 0.12)

The net is driven by an INVx1 through 8.3 fF of wire to five loads in the
crowded rows near (100, 25) um, and the flow's own extraction of the routed
database reads 135 ps there. The A0 flow repaired transitions only on global
routes. The A0 top now goes through the ECO stage that C0 uses
(``flow/eco_hold.tcl``, with ``flow/bracken_mdp_eco.tcl``: no hold margin of
its own, and the final stage reads the ECO's database). On this layout it
took two rounds::

    eco round 1: setup WNS 23.3 ps, hold WNS 11.9 ps on the extracted routes (hold margin 0.0 ps), 37 data nets over their transition limit
    eco round 1: 4 buffers behind tie cells taken out: load_slew14580 load_slew14581 load_slew15244 load_slew15174
    eco round 1: 36 drivers stepped up, 1 other nets repaired: _05552_
    eco: 2 rounds, 0 new cells, 23 resized or moved; setup WNS 22.0 ps, hold WNS 11.8 ps, 0 data nets over their transition limit

The 37 nets are counted against the flow constraints' limits, which hold
the top's outputs to 80 ps for B0. The five buffers behind tie cells went as
in C0, so the top has 16,997 cells after the stage. The B0 ECO then ran on
this database.

B0 flat hold
------------

Flat timing of the first B0 layouts of this RTL (``make flat-timing`` on
their sign-off runs, 10 ps of hold uncertainty) failed hold at both corners,
while both levels passed sign-off alone::

    flat slow func FAIL: hold WNS -3.7 ps
    flat fast func FAIL: hold WNS -2.0 ps

- At SS, ``ctl_rp_ready_0`` to ``u_retry0.u_walk.ready_q`` (-3.7 ps) and
  ``ctl_rp_valid`` (0.0 ps). The top's own timing counts its input budgets
  from a register near the mean of the top's registers, whose early arrival
  was 446.6 ps, and sign-off read +28.3 ps on the path. Flat timing counts
  from the mean of every register of the block, whose reference arrived at
  414.5 ps. On A0, with 5 ps of uncertainty, the path had +2.8 ps flat.
- At FF, ``ctl_wr_data_1`` bits into ``u_subch1/u_ingress.beat[13]``
  (-2.0 ps) and ``beat[6]`` (-1.5 ps), with 16 more ends of ``u_subch1``
  under 3 ps. Alone, the B0 partition read those two ends at +5.65 and
  +10.3 ps, so flat timing reads them 7.7 and 11.8 ps worse. The registers
  of ``u_subch1`` are clocked 2.3 ps after the block's mean at FF.

The B0 ECO now reads a constraints file of each level after the aging guard,
which sign-off and the hand-off do not read (``constraints/mdp_subch_b0.sdc``
and ``constraints/bracken_mdp_b0.sdc``). The partition's ECO repairs the
controller and DFI inputs for inputs 10 ps earlier, and the top's ECO its
own inputs for inputs 32 ps earlier, as the C0 top's layout does with 25 ps.
Alone, 432 input ends of the partition read under 15 ps at FF, against 13
under 5 ps. The partition's ECO added 424 hold buffers in its first round,
and the top's 17:

=============================  ==============  ==============
B0 figure                      before          after
=============================  ==============  ==============
partition cells touched        382 (1.47%)     791 (3.05%)
partition hold buffers         6.71%           7.36%
top cells touched              47 (0.28%)      54 (0.32%)
top hold buffers               3.18%           3.24%
flat hold at SS                -3.7 ps         +19.7 ps
flat hold at FF                -2.0 ps         +2.5 ps
=============================  ==============  ==============

Sign-off
--------

=============================  ================  ================  ================
figure                         A0                B0                C0
=============================  ================  ================  ================
``mdp_subch`` verdict          PASS, 28          PASS, 29          PASS, 28
partition setup at SS          +93.2 ps          +91.8 ps          +72.5 ps
partition hold at FF           +8.5 ps           +4.5 ps           +2.6 ps
partition data transition      90.7 ps           76.0 ps           76.0 ps
partition IR drop, VDD / VSS   0.77 / 0.57%      0.77 / 0.57%      0.57 / 0.59%
partition power                33.80 mW          33.99 mW          33.47 mW
partition cells                25,914            26,354            24,315
``bracken_mdp`` verdict        PASS, 29          PASS, 30          PASS, 29
top setup at SS                +40.8 ps          +41.9 ps          +27.5 ps
top hold at FF                 +12.8 ps          +8.2 ps           +5.5 ps
top data transition            102.0 ps          77.9 ps           76.3 ps (shift)
top IR drop, VDD / VSS         0.90 / 1.04%      0.90 / 1.04%      0.91 / 1.03%
workload power                 153.52 mW         154.27 mW         152.33 mW
top cells                      16,997            17,037            17,513
flat setup at SS               +25.8 ps          +25.8 ps          +16.4 ps
flat hold at FF / SS           +3.1 / +2.8 ps    +2.5 / +19.7 ps   +5.3 / +25.3 ps
=============================  ================  ================  ================

B0 hold uncertainty is 10 ps, A0's 5 ps and C0's 10 ps. The B0 ECO touched 791 partition cells (3.05%) and 54 top
cells (0.32%), and the B0 hold buffers are 7.36% of the partition's cell
area and 3.24% of the top's. The C0 top's tree lies 22.6 ps after its
partitions at SS and 2.7 ps before them at FF (``make tree-window``, window
-10 to +30 and -7.1 to +10 ps).

Own checks
----------

Run by hand on the same build, each passed: ``xcheck``, ``scanshift`` of
A0 (now on the routed netlists), ``scanshift-b0`` and ``scanshift-c0`` at
both levels (8 chains, 813 flops at most in the partition and 3,517 at the
top), ``vt-share`` of A0 and C0, ``check-floorplan`` of both levels at A0
and C0, ``view-arcs`` of the A0, B0 and C0 partition views,
``hold-buffer-area`` of A0 and C0, ``b0-figures``, ``equiv-b0`` and
``equiv-c0`` of the partition, ``lef-match`` and ``tree-window``.
``release-match`` no longer applies, because A0 and B0 are new layouts.

Rebuild
-------

A fresh clone of ``346c70b`` with an empty build folder ran ``make final
views`` of both levels at A0 and C0 and ``make eco-b0 LEVEL=bracken_mdp``
(A0 and C0 side by side, 21 minutes). The final DEFs and netlists of all six
layouts equal those of this build byte for byte. Its GDS files differ in
their merge time and were not signed off.

Hand-off
--------

``make handoff`` on the same build collected every level and revision, with
SDCs whose reference registers were resolved in place (each within 0.6 ps
of its level's mean arrival at every corner), and ``make handoff-read``
passed, with func mode read at three corners and shift mode at SS.
``make handoff-read-fails`` saw each of its cases fail, the SDC that still
sources the sign-off script among them.

Release runs
------------

``signoff run --release`` ran on the same databases, each into a folder of
its own, against the figures recorded at commit ``8233de9``::

    SIGNOFF PASS mdp_subch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mdp_subch_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bracken_mdp_c0: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS bracken_mdp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mdp_subch_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bracken_mdp_b0: 31 passed; not applicable: antenna, rebuilt, faults

The runs of the A0 and C0 partitions and of the C0 top came before the
A0 top's and B0's records were committed, and nothing that they read
changed after them. A release run of the first B0 partition, before its
flat-hold repair, also passed and was superseded.
