Closure sign-off
================

The worst path of the whole hierarchy ran from the top's replay hold register
through the partition's write ingress to ``ctl_wr_ready``, and its flat slack
depended on which register the output budget counts from (Flat timing and
hold-buffer area, sections Failing path and Replay hold formed in the
partition). Commit ``2af8b15`` forms and registers the hold inside the
partition, so no partition output depends on a partition input in the same
cycle, and the partition's views have no such arc (``make view-arcs``).

Clean run on d146cd7
--------------------

``SIGNOFF_RECORD=1 make signoff`` rebuilt both levels and the B0 ECO from
commit ``d146cd7`` in a fresh clone with an empty build folder and passed
all 20 steps in 124 minutes. The partition's and the top's final DEFs were
byte for byte those of the run of ``e0ea36b`` below, and the recording left
``runs/signoff.csv`` unchanged::

    passed layout-subch (63 s)
    passed layout-top (131 s)
    passed signoff-subch (1105 s)
    passed signoff-top (2028 s)
    passed xcheck (1 s)
    passed scanshift-subch (1 s)
    passed scanshift-top (1 s)
    passed vt-share (2 s)
    passed floorplan-subch (2 s)
    passed floorplan-top (4 s)
    passed view-arcs (1 s)
    passed hold-buffer-area (8 s)
    passed flat-timing (37 s)
    passed eco-b0 (862 s)
    passed equiv-b0-subch (5 s)
    passed view-arcs-b0 (1 s)
    passed b0-figures (17 s)
    passed signoff-subch-b0 (1182 s)
    passed signoff-top-b0 (1992 s)
    passed flat-timing-b0 (29 s)
    signoff: 20 passed, 0 failed

    SIGNOFF PASS mdp_subch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bracken_mdp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mdp_subch_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bracken_mdp_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures equal those in the table of section Sign-off below, the B0
columns being the repeated B0 stage's. Flat timing gave setup +18.4 ps at
SS and hold +8.0 ps at FF for A0, and +19.8 ps and +4.4 ps for B0 at 10 ps
of hold uncertainty. The B0 ECO touched 373 cells of the partition (1.42%)
and 55 of the top (0.33%), with hold buffers at 7.21% and 3.83% of cell
area. The run's tests are those of ``d146cd7``. The bench changes that
followed (commits ``f86367b`` and ``967d0dc``) change no design or layout
input.

First run on e0ea36b
--------------------

One ``make signoff`` run then rebuilt everything from commit ``e0ea36b`` in a
clean clone with an empty build folder, with ``SIGNOFF_RECORD=1`` since the
figures had moved. It took 124 minutes and passed every step but the B0
top's sign-off::

    passed layout-subch (87 s)
    passed layout-top (188 s)
    passed signoff-subch (1280 s)
    passed signoff-top (1741 s)
    passed xcheck (1 s)
    passed scanshift-subch (1 s)
    passed scanshift-top (2 s)
    passed vt-share (0 s)
    passed floorplan-subch (4 s)
    passed floorplan-top (4 s)
    passed view-arcs (1 s)
    passed hold-buffer-area (8 s)
    passed flat-timing (40 s)
    passed eco-b0 (846 s)
    passed equiv-b0-subch (6 s)
    passed view-arcs-b0 (1 s)
    passed b0-figures (19 s)
    passed signoff-subch-b0 (1161 s)
    FAILED signoff-top-b0 (2034 s)
    passed flat-timing-b0 (29 s)

The B0 top failed on one port's transition (``s_axi_rdata[19]``, 82.2 ps
against 80 ps at SS). The cause and the two fixes to the ECO are in the B0
hold and transition ECO record, section With the hold formed in the
partition. The B0 stage of the run was then repeated in the same clone on
the same A0 databases, with the fixed ECO (commit ``531c525``)::

    passed eco-b0 (844 s)
    passed equiv-b0-subch (5 s)
    passed view-arcs-b0 (1 s)
    passed b0-figures (17 s)
    passed signoff-subch-b0 (1060 s)
    passed signoff-top-b0 (1834 s)
    passed flat-timing-b0 (24 s)

The partition's B0 DEF differed from the first run's, so its B0 sign-off
was run again too, with the same figures.

Sign-off
--------

The A0 whole runs gave SIGNOFF PASS (``record`` is N/A in a recording run)::

    SIGNOFF PASS mdp_subch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bracken_mdp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and in the repeated B0 stage::

    SIGNOFF PASS mdp_subch_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bracken_mdp_b0: 30 passed; not applicable: antenna, rebuilt, faults, record


========================  ===========  ===========  ===========  ===========
figure                    mdp_subch    bracken_mdp  B0 mdp_subch B0 top
========================  ===========  ===========  ===========  ===========
setup WNS, SS             58.5 ps      29.8 ps      58.6 ps    30.8 ps
hold WNS, FF              8.3 ps       8.0 ps       3.2 ps     4.3 ps
hold uncertainty          5 ps         5 ps         10 ps        10 ps
static IR drop (worst)    0.66%        1.04%        0.67%       1.04%
power, workload           33.8 mW      153.4 mW     33.8 mW      153.5 mW
synthesized cells         16,715       7,229        same         same
die area                  11,291 um2   61,243 um2   same         same
coverage, lines/branches  100/100%     99.85/98.49% 100/100%      99.85/98.49%
mutants, all/control      96.7/80%     100/95%      96.7/80%      100/95%
========================  ===========  ===========  ===========  ===========

The worst setup ends are a controller input into the partition at each
level (``ctl_wr_valid`` to ``u_ingress.line_rank`` in the partition,
``ctl_wr_valid_2`` to ``u_subch2/ctl_wr_valid`` at the top); the worst hold
ends are ``ctl_wr_data[8]`` into the beat register and a scan-in pin of the
top's shadow registers.

Own checks
----------

- Flat timing A0 (``build/flat``), every corner and mode passes: setup
  +18.4 ps at SS, hold +8.0 ps at FF (+3.4 ps on ``e812876``).
- Flat timing B0 (``build/flat_b0``), every corner and mode passes:
  setup +18.5 ps at SS and hold +4.4 ps at FF in the first run, +19.8 ps
  and +4.4 ps after the repeated B0 stage.
- B0 ECO: the partition touches 373 cells (1.42% of 26,300), the top 64
  (0.39% of 16,443) in the first run and 55 (0.33%; sign-off's own count
  gives 0.43%) after the fix; hold buffers are 7.21% and 3.83% of cell
  area; the partition's B0 netlist is proved equal to the RTL.
- SLVT share 0.14% (partition), 2.80% (top), 0.52% over the design; A0 hold
  buffers 7.20% and 3.78%; four-state simulation and scan shift through
  every chain of both levels pass; the partition's views, A0 and B0, have
  no arc from an input to an output.

Every database of the run equals, byte for byte in its DEF, the one built
in the working folder before it, from which the flat records were taken.

Not checked in that run
-----------------------

- No single ``make signoff`` had passed every step on the final commit.
  The ECO fix was checked by repeating the B0 stage only.
- ``signoff run --release`` was run at the partition only (below).
- The top's clock tree was not moved: its registers arrive 24.7 ps after
  the partitions' at SS and 5.8 ps before them at FF.
- The partition's default mutant draw leaves five survivors and the second
  draw one without a test (Bracken-MDP verification, section Coverage and
  mutants); the bars are met.
- The SRAMs have only a typical view, so every figure on an SRAM path is an
  estimate.

Release runs of the partition on c9117fc
----------------------------------------

With the recorded figures committed (``c9117fc``), ``signoff run --release``
ran on the partition's A0 and B0 databases of the runs above, in the same
clone::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mdp_subch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mdp_subch_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release runs of ``bracken_mdp`` and ``bracken_mdp_b0`` were not made.

Release 1.0 on 7daebea
----------------------

``signoff run signoff/NAME.toml --release -j 4`` ran on commit
``7daebea``, one configuration at a time, in the clone of the ``make
signoff`` run of ``d146cd7`` and on its databases. The commits between the
two change the bench, the hand-off read, the documents and the records, and
no design, constraint or layout input, so the release runs judged the same
layouts and took the bench, coverage, gate-level simulation and mutants
again with the final bench. Every record check passed against ``runs/signoff.csv``::

    SIGNOFF PASS mdp_subch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bracken_mdp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mdp_subch_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bracken_mdp_b0: 31 passed; not applicable: antenna, rebuilt, faults

An excerpt of the B0 top's release report::

    PASS  electrical   13 of 13 items passed, 241 s
    PASS  slack        36 of 36 items passed, 241 s
    PASS  lvs          7 of 7 items passed, 320 s
    PASS  ir           2 of 2 items passed, 848 s
    PASS  coverage     3 of 3 items passed, 923 s
    PASS  mutants      2 of 2 items passed, 2152 s
    PASS  drc          3 of 3 items passed, 2164 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bracken_mdp_b0: 31 passed; not applicable: antenna, rebuilt, faults

The runs took 19, 34, 19 and 36 minutes. Their figures equal those of
the ``make signoff`` run. Before them, ``make handoff`` collected the views of
both revisions from the same databases and ``make handoff-read`` passed on
them (Bracken-MDP integration notes, section Reading the views at the
chip).
