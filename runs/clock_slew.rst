Clock transitions at the slow corner: layouts and sign-off
=========================================================

The constraints of every level hold clock paths to 60 ps of transition
(``set_max_transition -clock_path 60``), at every corner. On the layouts of
commit ``5feb074``'s flow, the clock pins that follow were over that limit at
SS in both modes, while every sign-off run passed: sign-off judges clock-pin
transition at TT, and its electrical check did not list these pins.

==================  =========================================================  ==========================
level               pins over 60 ps at SS                                      figure
==================  =========================================================  ==========================
partition (A0, B0)  ``hold_buffer_clock_6/Y``                                  62.87 ps
top (A0, B0)        ``clk``, ``clock_trunk_root_1/A``, ``core_clk_delay*/A``   66.27 ps
top (C0)            ``clk``, ``clock_trunk_root_1/A``, ``core_clk_delay*/A``   72.82 ps
==================  =========================================================  ==========================

The partition's figure is the own check's (below) on sign-off's SS
extraction of that layout, from a run of sign-off's electrical group alone,
which passed it (``PASS  electrical   13 of 13 items passed``). The tops'
figures are read on the flow's own extraction of their final databases. The
C0 partition was not measured before the mend; its branch ended in the same
``BUFx12f`` driving the same two macros.

This record covers the mend, the own check that now guards the limit, and
the layouts and sign-off runs that followed. Every run used 15 cores, with
the partitions' layouts side by side at 8 threads, the tops' at 4 and the
sign-off runs at 4.

Own check
---------

``make clock-slew`` times each of the six sign-off configurations in each of
its modes at SS, TT and FF: the configuration's DEF, sign-off's extraction of
that corner from its last whole run, the mode's constraints and propagated
clocks, and lists every clock pin over the limit that the constraints give
clock paths (``scripts/clock_slew.py``, ``scripts/clock_slew.tcl``). A
session that fails, a missing file or an unread line fails the item. On the
A0 partition of ``5feb074``'s flow it failed at SS in both modes::

    clock slew FAIL: mdp_subch:electrical:slew/func/SS: 1 pins over; worst hold_buffer_clock_6/Y 0.06287 ns (at most 0.06)
    clock slew pass: mdp_subch:electrical:slew/func/TT: 7155 clock pins, highest 43.48 ps at hold_buffer_clock_6/Y

``make clock-slew-fails`` turns that buffer into a BUFx4 in a copy of the
present partition's DEF and must see the check fail on it.

Partition
---------

The hold-buffer macros' clock pins hang on an early branch, whose last
buffer drives the clock pins of both macros, 25 fF each. A BUFx12f gave
62.9 ps there. The branch's last buffer is now a BUFx16f (51.8 ps on the
routed A0 partition when swapped in place; ``flow/mdp_subch.tcl``,
``macro_clock_end_buffer``). The branch search is unchanged and picks its
net and length with the new last buffer in place.

Top
---

The ``clk`` port net ran from the pin to the trunk's root and to the first
delay buffer of the register tree: the root was placed 2 um from the pin by
the tree stage, and then moved 45 um east by the transition repair, beside
the register tree's delay chain. The port's driving cell of the
constraints (``BUFx2_ASAP7_75t_L``) then drove 7 fF of wire and 2.8 fF of
pins. ``axi_clk`` drove 7.7 fF to its delay chain at 55.8 ps, 4.2 ps under
the limit.

Each clock port now drives a single buffer beside its pin, locked there for
the rest of the flow (``flow/bracken_mdp_cts.tcl``, section Clock ports):
``clk`` the trunk's root, which also feeds the top's register tree, and
``axi_clk`` a new ``BUFx4`` ahead of its register tree. The search for a
legal place goes east along the row under the pin, clear of fixed cells.
On the flow's extraction the ports now read 19.8 ps (``clk``) and 9.9 ps
(``axi_clk``) at SS.

The top's register trees are balanced against the partitions as before. On
the A0 top's placement estimate the top's registers came 5.6 ps after the
partitions' at SS and 14.0 ps before them at FF, after 8 delay buffers.

C0 top
------

C0 balances the top's tree into a window (-10 to +30 ps at SS, -7.1 to
+10 ps at FF against the partitions' registers, ``make tree-window``) on the
placement estimate plus a gap measured on an earlier routed layout. The new
clock ports moved that gap, and six top layouts were made before the window
held. Each row is a whole C0 top layout from the same C0 partition; the
setup and hold figures are the final stage's, on the layout's own budgets
(25 ps tighter on core-clock outputs than sign-off's).

===  =============================================  ================  ============================================
run  change                                         window (SS, FF)   result
===  =============================================  ================  ============================================
1    new clock ports, gaps of top run 12            +32.4, -3.2 ps    slow window missed by 2.4 ps
     (17.2 and 9.2 ps)                                                setup +19.6, hold +4.0 ps
2    gaps of run 1 (22.7 and 12.7 ps)               not read          the balance stopped at 8 delay buffers with a
                                                                      cost of 5.4 ps; setup -79.2 ps on global
                                                                      routes (``scan_out[3]``), and the ECO stage
                                                                      did not converge
3    the balance may try one more delay buffer at   not read          9 buffers, cost -0.1 ps; setup -18.3 ps on
     each size (``tree_longer_chain``)                                ``scan_out[3]``, ECO did not converge
4    the west-end fence stops below the scan pins   +1.2, -18.4 ps    fast window missed by 11.3 ps;
     (``west_end_box``)                                               setup +28.9, hold +3.2 ps
5    gaps of run 4 (3.3 and 1.5 ps)                 +30.5, +0.4 ps    slow window missed by 0.5 ps;
                                                                      setup +33.6, hold +4.9 ps
6    gaps of run 5 (8.4 and 6.2 ps)                 +23.4, -4.7 ps    in the window; setup +35.6, hold +6.2 ps
===  =============================================  ================  ============================================

Run 2's stepwise search adds delay buffers while each lowers the cost and
then sizes the last one; it stopped at 8 buffers (cost 5.4 ps), where 9
with the last a ``BUFx6f`` cost -0.1 ps. With ``tree_longer_chain`` set, as
in C0's settings, the balance also tries one more buffer at each size. A0
keeps the stepwise search.

In runs 2 and 3 the worst path ran from ``u_subch3``'s ``scan_out[3]`` to
the top's west pin. The west-end fence, which holds the AXI registers next
to their pins, covered the whole strip height up to 24.3 um, and held
32 um2 of cells in its 1,096 um2; no other cell stood within 45 um of the
west pins. The scan pins (y 20.12 to 22.91 um) lie above the AXI pins, so
their buffers sat at the fence's edge, and the tree stage's transition
repair, working to 80 ps for a 10 fF load, piled three buffers there in
series (about 50 ps for 3 um). C0's fence now stops at 19.98 um, below the
scan pins. A0 keeps its fence.

The gap moved by several ps from layout to layout (runs 4 to 6 read it as
3.3, 8.4 and 4.8 ps at SS), so the window check, not the gap, judges each
layout.

Sign-off
--------

``SIGNOFF_RECORD=1 make signoff`` ran on commit ``344dc82`` in the build
folder of the runs above, where the A0 layouts and the B0 ECO were up to
date (the C0 levels were built again, since a comment in their settings had
changed after run 6; the C0 top's final stage read the same figures as run
6), and passed all 39 steps in 139 minutes. The figures were written to
``runs/signoff.csv``.

====================  ===========  ==========  ==========  ====================  ==========
configuration         verdict      setup (SS)  hold (FF)   worst clock pin (SS)  power
====================  ===========  ==========  ==========  ====================  ==========
``mdp_subch``         PASS, 28     +87.0 ps    +8.4 ps     51.81 ps              33.78 mW
``mdp_subch_b0``      PASS, 29     +86.9 ps    +4.6 ps     51.81 ps              33.99 mW
``mdp_subch_c0``      PASS, 28     +57.1 ps    +1.6 ps     51.85 ps              33.46 mW
``bracken_mdp``       PASS, 29     +24.3 ps    +10.8 ps    49.53 ps              153.55 mW
``bracken_mdp_b0``    PASS, 30     +16.6 ps    +8.1 ps     49.58 ps              154.36 mW
``bracken_mdp_c0``    PASS, 29     +42.2 ps    +4.9 ps     51.32 ps              151.59 mW
====================  ===========  ==========  ==========  ====================  ==========

The worst clock pin is the own check's, in either mode; the highest at TT
and FF are lower at every level (at most 47.2 ps, at a second-level
buffer of the C0 partition's tree). Excerpt of the run::

    passed signoff-top-c0 (2185 s)
    passed signoff-top (2194 s)
    passed signoff-top-b0 (2075 s)
    passed flat-timing (26 s)
    passed flat-timing-b0 (32 s)
    passed flat-timing-c0 (42 s)
    passed clock-slew (20 s)
    passed clock-slew-fails (5 s)
    signoff: 39 passed, 0 failed (139 minutes)

Flat timing of the whole hierarchy, every corner and mode:

====  ============  ===========  ===========  =====================================
      setup (SS)    hold (SS)    hold (FF)    top registers against the partitions
====  ============  ===========  ===========  =====================================
A0    +50.9 ps      +14.3 ps     +8.4 ps      +20.8 ps SS, -6.5 ps FF
B0    +28.7 ps      +20.2 ps     +4.6 ps      as A0
C0    +40.4 ps      +24.0 ps     +4.8 ps      +28.7 ps SS, -1.5 ps FF
====  ============  ===========  ===========  =====================================

Before the mend, on the layouts of ``08d6506``, A0 read +25.8, +2.8 and
+3.1 ps with the top's registers 31.3 ps late at SS; the trunk's taps now
arrive about 32 ps earlier (216.6 against 248.3 ps on the placement
estimate), since the port's driving cell no longer drives the long net.

Other figures that moved with the new layouts:

* The A0 top's hold buffers rose from 3.18% to 5.37% of its cell area
  (1,566 buffers, 975 of them on paths from its ports to partition pins),
  under the 8% that B0 allows; the B0 top is at 5.45%, the B0 partition at
  7.27%.
* The B0 partition's ECO touched 826 cells (3.20% of A0's instances,
  against 4%), the B0 top's 24.
* The partitions' static IR drop on VDD fell from 0.77% to 0.68% (A0);
  its highest point is now the BUFx16f that drives the macros' clock pins.
* C0's whole block has 113,253 placed cells (114,773 before); the top's
  own 15,965 (17,513 before), with 282 hold buffers.

``make handoff`` on the same build collected the views of every level and
revision, each SDC's reference register within 0.6 ps of its level's mean
arrival at every corner; ``make handoff-read`` and ``make
handoff-read-fails`` passed.

Sign-off from an empty build folder
-----------------------------------

We ran ``make signoff`` (four cores a sign-off run, no ``SIGNOFF_RECORD``)
in a fresh clone of ``3b340e7``, whose design, constraint and flow files
are those of ``344dc82``, with ``build/`` linked to an empty folder. All 39
steps passed in 127 minutes, and every configuration's figures equalled the
recorded ones, so each run's record item passed. Sign-off found no locked
limits beside the clone, so its lock item did not apply there; in the run
above it passed on the same limit files. The final DEFs and netlists of
the four A0 and C0 layouts equal those of the run above, byte for byte.

=========================  ========  ===============================
step                       time      result
=========================  ========  ===============================
A0 and C0 layouts          9 min     passed, from an empty folder
B0 ECO                     10 min    passed
three partitions           18 min    SIGNOFF PASS, 28, 29, 28 passed
``bracken_mdp_c0``         31 min    SIGNOFF PASS, 29 passed
``bracken_mdp``            31 min    SIGNOFF PASS, 29 passed
``bracken_mdp_b0``         27 min    SIGNOFF PASS, 30 passed
own checks, flat timing    3 min     passed, clock-slew 36 of 36
=========================  ========  ===============================

.. code-block:: text

   SIGNOFF PASS mdp_subch: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bracken_mdp_c0: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   signoff: 39 passed, 0 failed (127 minutes)

Open
----

* The C0 top's estimate gap is measured on the layout before, and it moved
  from 22.7 to 3.3 ps at SS with one floorplan change; the window check
  judges each layout, and run 6 holds 6.6 ps (SS) and 2.4 ps (FF) inside it.
* The own check reads sign-off's extraction through the flow's timer, with
  the mode's constraints; on the A0 partition before the mend its SS figure
  (62.87 ps) matched the flow's own extraction to 0.01 ps.
