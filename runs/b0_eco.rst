B0 hold and transition ECO
==========================

B0 raises the hold uncertainty from 5 ps to 10 ps and lowers the transition
limit on data nets from 120 ps to 80 ps. Clock nets keep 60 ps. The
revision is a stage on the routed A0 database of each level:
``make eco-b0 LEVEL=mdp_subch`` and then ``make eco-b0 LEVEL=bracken_mdp``,
which reads the partition's B0 views. The stage changes no A0 cell but the
drivers of nets over the limit, adds hold cells and buffers around the rest,
and routes only the nets whose pins changed. The B0 constraints are
``constraints/b0.sdc``, read after each mode's own, and the sign-off
configurations are ``signoff/mdp_subch_b0.toml`` and
``signoff/bracken_mdp_b0.toml``.

The first trial ran on a copy of both A0 databases as ``build/`` held them
before the change that registers ``rp_hold``, and its top missed the 4%
limit. The last section gives the run on the rebuilt A0 databases, whose top
sizes its port drivers for B0.

Cause
-----

Hold is nearly met already. At 10 ps of uncertainty the A0 partition's worst
hold end at the fast corner reads 3.2 ps in the layout's own timing and
1.0 ps in sign-off, and the top's 2.6 ps. No end fails.

Transitions are the real work, and in shift mode. Func loads the DFI
outputs with 4 fF, where only 16 pins of the partition and 7 of the top go
over 80 ps. Shift mode loads every output with 10 fF, as the locked limits
require, and there the A0 port buffers (mostly ``BUFx2`` and ``BUFx3`` in
RVT, sized for 120 ps) go up to 115.6 ps. Sign-off's timer finds 350 nets
over 80 ps in the partition and 1,323 in the top, nearly all of them output
port nets.

Two faults of the first trials shaped the stage:

- The layout's timer reads some long nets far lower than sign-off. On
  ``s_axi_rdata[25]``, driven across 47 um, it read 41.6 ps where sign-off
  read 107.1 ps, also with sign-off's own SPEF. The first B0 top passed
  the stage's own check and failed sign-off with::

      FAIL  electrical   11 of 13 items passed, 146 s
              fail slew/func/SS: 2 pins over; worst s_axi_rdata[25] 0.1071 ns (at most 0.08), load_slew9662/Y 0.09528 ns (at most 0.08)
              fail slew/shift/SS: 105 pins over; worst s_axi_rdata[25] 0.1071 ns (at most 0.08), load_slew9662/Y 0.09528 ns (at most 0.08)

- A buffer added on a port net lands away from the pin, on the crowded rows
  at the die's edge, and leaves the long wire to the port. Later rounds
  stacked up to nine such buffers on the way to ``dfi_wrdata_0[26]``, and
  setup fell to -94.3 ps.

Fix
---

``flow/eco_b0.tcl`` works in rounds of at most six, each on the last
extraction:

- The nets over the limit come from sign-off's own timer (OpenROAD, in
  ``flow/eco_b0_slews.tcl``), which reads a DEF and SPEF of the round in
  each mode's constraints at the slow corner, and from the layout's timer
  at 98% of the limit, at both output loads. A net that the layout reads
  lower than sign-off gets its limit tightened by the ratio of the two.
- The driver of such a net is freed unless it is a register or part of the
  clock tree. A buffer that drives an output port steps from RVT to LVT or
  up one size, and no buffer is added on a port's net. The other nets are
  repaired with a 5% margin, only they open to the repair.
- Hold is repaired at both corners with a 5 ps margin, for the 2.2 ps by
  which sign-off read the partition's hold below the layout's, and only on
  ends that miss it.
- Every other cell is locked and kept from the repairs, and the clock nets
  are kept throughout. Only nets whose pins changed or that reach a changed
  cell lose their wires before the incremental global route and the
  detailed route.

The partition needed one round and the top three.

Results
-------

A0 is the copied database timed with the B0 constraints. Setup and hold
come from the layout's timer with the flow's extraction, and the nets over
80 ps from sign-off's timer in both modes. The sign-off lines are from
``signoff run ... --only slack,electrical,sdc,clocks,frozen,equiv,structure,placement,routing,goals``
on the copy.

=============================  ==============  ==============  ==============  ==============
figure                         partition A0    partition B0    top A0          top B0
=============================  ==============  ==============  ==============  ==============
setup WNS, slow                37.0 ps         37.0 ps         32.5 ps         32.3 ps
hold WNS, fast                 3.2 ps          5.1 ps          2.6 ps          5.1 ps
nets over 80 ps                350             0               1,323           0
cells added                                    43                              29
cells resized                                  344                             1,360
cells moved, size kept                         0                               0
cells touched (limit 4%)                       1.52%                           10.38%
hold-buffer area (limit 8%)    6.12%           6.17%           4.63%           4.71%
DRC markers, wiring faults     0, 0            0, 0            0, 0            0, 0
sign-off setup, hold                           51.9, 4.3 ps                    32.3, 4.2 ps
=============================  ==============  ==============  ==============  ==============

The partition passes every group that was run::

    PASS  frozen       6 of 6 items passed, 71 s
    PASS  equiv        6 of 6 items passed, 88 s
    PASS  electrical   13 of 13 items passed, 175 s
    PASS  slack        36 of 36 items passed, 175 s
    PASS  sdc          22 of 22 items passed, 376 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: ... setup_slack_ns=0.051878 hold_slack_ns=0.004336 b0_touched_share=0.015246

The top passes every group that was run but ``goals``. Its bench figures
were not measured in this run, and its touched share fails::

    PASS  frozen       6 of 6 items passed, 67 s
    PASS  equiv        6 of 6 items passed, 114 s
    PASS  slack        36 of 36 items passed, 134 s
    PASS  electrical   13 of 13 items passed, 134 s
    PASS  sdc          23 of 23 items passed, 723 s
    FAIL  goals        0 of 3 items passed, 0 s
            fail b0_touched_share: 0.11085 (at most 0.04)

Sign-off's share counts the 94 resized cells that also moved twice, so it
reads 11.08% where ``b0-figures`` reads 10.38%.

``make equiv-b0 LEVEL=mdp_subch`` proves the partition's B0 netlist equal to
the RTL. ``make b0-figures`` gives the table's touched and hold-buffer
figures, and ``make b0-figures-fails`` sees a DEF with every cell moved fail
on ``touched`` and a summary with a setup miss fail on ``setup``. With the
A0 constraints in place of the B0 ones, the partition's configuration fails
``sdc`` on ``uncertainty/func: core_clk hold: 0.005 ns (above 0 and at least
0.01)``, so the 10 ps of the included ``signoff/b0.limits.toml`` bind.

The top misses 4%
-----------------

Each of the 1,323 output nets of the top needs its own driver changed, so
no B0 stage on this A0 top can stay under 535 touched cells. The stage steps
1,354 port buffers and adds 29 cells. The miss belongs to A0's sizing of the
port buffers for 120 ps at the shift load. A top that sizes them for 80 ps
at 10 fF at A0 (repair of transitions at the shift load, as this stage
does) leaves B0 only the hold cells and a few nets. The partition, where
344 of its 387 cells are port buffers, has room.

Not run in the first trial
--------------------------

- Whole sign-off runs of either B0 level, and the groups left out above
  (bench, gate simulation, DRC, LVS, antenna, grid, IR, power, levels, rtl,
  crossings).
- Flat timing of the B0 hierarchy, and the scan shift and four-state
  simulations of the B0 netlists.
- Equivalence of the top's B0 netlist by ``equiv-b0``, which refuses a
  level with blocks. Sign-off's ``equiv`` passed on it.
- 80 ps as a limit of the configuration: ``timing.max_slew_ns`` is set by
  the locked limits and cannot be set again, so 80 ps stands in
  ``constraints/b0.sdc``, which the ``electrical`` check holds the layout
  to.

On the rebuilt A0 databases
---------------------------

The top's flow now loads every output with 10 fF and holds output nets to
80 ps at A0 (Replay latency and the registered replay path, Port drivers for
B0). ``make signoff`` on commit ``e812876`` rebuilt nothing at the partition,
ran the B0 stage on both levels and then the B0 checks. From
``make b0-figures``::

    b0 figures mdp_subch: 43 added, 344 resized, 0 moved, 387 touched (1.52%)
    b0 figures mdp_subch: setup WNS 37.0 ps, hold WNS 5.1 ps, 0 data pins over the transition limit
    b0 figures bracken_mdp: 16722 A0 instances, 4% allows 668
    b0 figures bracken_mdp: 48 added, 25 resized, 0 moved, 73 touched (0.44%)
    b0 figures bracken_mdp: setup WNS 26.0 ps, hold WNS 5.0 ps, 0 data pins over the transition limit

=============================  ==============  ==============  ==============  ==============
figure                         partition A0    partition B0    top A0          top B0
=============================  ==============  ==============  ==============  ==============
setup WNS, slow (flow)         37.0 ps         37.0 ps         26.9 ps         26.0 ps
hold WNS, fast, at 10 ps       3.2 ps          5.1 ps          -0.9 ps         5.0 ps
nets over 80 ps                350             0               18              0
cells touched (limit 4%)                       1.52%                           0.44%
hold-buffer area (limit 8%)    6.12%           6.17%           4.54%           4.63%
=============================  ==============  ==============  ==============  ==============

The A0 figures in the first two rows are the stage's own reading of A0 under
the B0 constraints. ``make b0-count``, the estimate made before any B0 run,
read only 6 and 10 cells for the two levels, because it timed func mode at
the flow's loads and missed the shift mode's 10 fF on every output. Since
the ECO itself now runs in ``make signoff`` and B0's sign-off counts the
cells it touched, the estimate was removed rather than kept wrong.

In that ``make signoff`` run both B0 sign-off runs failed on the run record
alone, since ``runs/signoff.csv`` had no row for the B0 configurations yet.
Both were run again, whole and with ``--record``, on the same databases::

    SIGNOFF PASS mdp_subch_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.051878 hold_slack_ns=0.004336 b0_touched_share=0.015246
    SIGNOFF PASS bracken_mdp_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: ... setup_slack_ns=0.039441 hold_slack_ns=0.004682 b0_touched_share=0.0044851

Flat timing of the B0 hierarchy (``make flat-timing`` on those runs'
outputs, with ``constraints/b0.sdc`` read after each mode's) misses at the
slow corner and passes at the fast one::

    flat slow func: setup WNS -7.6 TNS -7.6, hold WNS -1.2 TNS -1.2 (ps)
    flat slow func: across partition pins setup -7.6 (rp_hold) hold 42.3 (ctl_in)
    flat fast func: setup WNS 218.6 TNS 0.0, hold WNS 4.3 TNS 0.0 (ps)

The setup miss is the same-cycle path from a top register through
``rp_hold`` and the partition to ``ctl_wr_ready_0``, which had 18.0 ps at
A0. The hold miss lies on the top's reset pipeline (``subch_stage1[0]``),
where the 5 ps that B0 adds to the hold uncertainty meet a flat hold of
3.4 ps at A0. Each level's B0 run times these paths against its own port
budgets and passes them, so the ECO, which repairs one level at a time, did
not see them. A second ECO round with the flat hierarchy's slack on these
ends was not tried, and the miss stands in ``signoff/pending``.

With the hold formed in the partition
-------------------------------------

After commit ``2af8b15`` formed the replay hold inside the partition, the
``make signoff`` run of ``e0ea36b`` ran the ECO on the rebuilt A0
databases. The partition touched 373 cells (1.42%) and passed its B0
sign-off (setup +58.6 ps, hold +3.2 ps at 10 ps of uncertainty). Flat
timing of the B0 hierarchy passed in every corner and mode (setup +18.5 ps
at SS, hold +4.4 ps at FF). The top touched 64 cells (0.39%) and failed its
B0 sign-off on one port alone::

    FAIL  electrical   11 of 13 items passed, 222 s
            fail slew/func/SS: 1 pins over; worst s_axi_rdata[19] 0.08218 ns (at most 0.08)
    SIGNOFF FAIL bracken_mdp_b0 (not signed off): 29 passed; failed: electrical

The ECO judges transitions with the open timer, but it read the layout's
own extraction, which gives 62.8 ps on that net. The open timer's
extraction of the same DEF, with the kit's rules and via resistances as
sign-off extracts, gives 82.2 ps, as sign-off does. The A0 top under the
B0 limit shows 55 pins over 80 ps with that extraction (up to 105.4 ps on
``dfi_wrdata_0[10]`` in shift mode), which the old judging had mostly
repaired through its own 98% margin.

- Commit ``a4e4227`` extracts every DEF that the ECO judges with the open
  timer first (8.6 s at the top). Six rounds then left the same port at
  82.1 ps, because its driver is a ``BUFx4f`` and the ECO's list of buffer
  sizes had no ``BUFx4f``, so the driver was never stepped.
- Commit ``531c525`` completes the list with every buffer size of the kit.
  As ``BUFx4f_ASAP7_75t_L`` the open timer reads the port under 80 ps.

The B0 stage of the ``make signoff`` run was then repeated in the same clone
on the same A0 databases. The top's ECO took six rounds (20, 10, 11, 3, 2
and 0 nets over the limit on sign-off's extraction) and touched 55 cells
(0.33%), and both levels passed::

    b0 figures bracken_mdp: 25 added, 30 resized, 0 moved, 55 touched (0.33%)
    b0 figures bracken_mdp: setup WNS 31.4 ps, hold WNS 5.1 ps, 0 data pins over the transition limit
    SIGNOFF PASS mdp_subch_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bracken_mdp_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: ... setup_slack_ns=0.030786 hold_slack_ns=0.004332 b0_touched_share=0.0042571

The worst port transition is now 79.3 ps (``s_axi_rdata[7]``) at SS.
Flat timing of the B0 hierarchy passes in every corner and mode (setup
+19.8 ps at SS, hold +4.4 ps at FF).
