Integration notes
=================

Bracken-MDP is delivered as one hardened top level, ``bracken_mdp``, which
contains four copies of the hardened partition ``mdp_subch``. The chip places
it with the controller on its north edge and the two PHYs abutting its south
edge. These notes cover what chip integration needs beyond the interface
document.

Hand-off views
--------------

``make handoff`` builds both levels at A0 and B0 from the sources and
collects their views in ``build/handoff/a0/LEVEL/`` and
``build/handoff/b0/LEVEL/``. No view is committed. ``build/handoff/MANIFEST``
gives each file with its SHA-256 and the file it was copied from.

=================  ==============================================================
view               contents
=================  ==============================================================
GDS                merged layout of the level, partitions and SRAM abstracts included
DEF                the routed database as DEF
LEF                abstract with pins, obstructions and the M6/M7 supply straps
Liberty            one timing view for each corner: ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
netlist            final Verilog netlist with the scan chains stitched
SPEF               sign-off extraction of the routed level, ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
SDC                ``LEVEL_func.sdc`` and ``LEVEL_shift.sdc``, at B0 with ``constraints/b0.sdc`` appended
=================  ==============================================================

The collection stops with an error when any view or constraint file is
missing or empty, when a Liberty file is not the view of its own corner, or
when no passed sign-off extraction of the level's DEF can be had.

Liberty views
~~~~~~~~~~~~~

Every Liberty view is written by ``write_timing_model`` from the level's
routed database, with the wires extracted in the same session. Each corner
is written in a session of its own, because with several corners loaded a
view takes the slow corner's clock-to-output delays, which would hide hold
misses at the chip. The constraints are the level's flow constraints without
``set_driving_cell``, since the driving cell of the clock port would
otherwise be counted into every arc.

* The partition's view reads the kit's cells of its corner and the typical
  SRAM views.
* The top's view reads the same and the partition's view of the same
  corner, so each partition enters the top's arcs through its own model.
* At B0 the views are written from the B0 databases, under the flow
  constraints with the B0 figures appended, and the B0 top reads the B0
  partition's views.

The views leave out the following:

* Paths inside a partition appear in the top's view only as the partition's
  view models them, that is as arcs between the partition's pins and its
  clock. Register-to-register paths inside a partition are in no view.
* Every arc counts from the ``clk`` or ``axi_clk`` pin. The port budgets of
  the SDC count from the mean clock arrival at the level's own registers
  (a reference register near the mean, chosen when the constraints are
  read), and a Liberty view cannot carry that reference. A budget check at
  the chip must use the SDC with the layout.
* The SRAM macros (``fakeram7_64x256`` and ``fakeram7_128x64``) have only a
  typical timing view and an abstract layout. Figures that rest on them are
  estimates, and every such timing carries a 10% derate.

The margin left for integration comes from the flat runs of the whole
hierarchy (run record "Flat timing and hold-buffer area"), not from these
views. FLAT MARGIN TO BE FILLED.

Parasitics
~~~~~~~~~~

The SPEF files are the sign-off's own extraction of the routed DEF, with
the kit's extraction rules and the via resistances of sign-off. ASAP7 has
one set of extraction rules, so the three files hold the same extraction
and differ only in the corner at which sign-off reads them (SS for slow,
TT for typical, FF for fast). They are taken from the last sign-off run of
the level's configuration (``mdp_subch``, ``bracken_mdp``,
``mdp_subch_b0`` or ``bracken_mdp_b0``) when its report shows that it read
the same DEF, by digest, and its parasitics check passed. Otherwise the
parasitics check of that configuration is run alone into
``build/handoff/parasitics/CONFIG/``. The flow's own ``final.spef`` is not
handed off.

Clocks and resets
-----------------

``clk`` and ``axi_clk`` enter on the west edge. ``axi_clk`` must be ``clk``
divided by two in the chip's clock controller, with its rising edges on every
other rising edge of ``clk`` and balanced to it at the block's pins, because
the two domains are timed as one. Both resets are synchronous and active low
and are registered inside the block. Hold both low together for at least four
core cycles at power-on.

Test
----

The block has eight scan chains (``scan_in[7:0]`` to ``scan_out[7:0]``) with
``scan_en`` as the shift enable, at 100 MHz in the ``shift`` mode. Every flop
is a scan flop, and the clock gates are transparent while ``scan_en`` is
high. The chains are stitched after placement, so their order follows the
layout.

Power
-----

The supplies are ``VDD`` and ``VSS``. The top's M7 straps are its supply
pins. The sign-off feeds them where the chip's M8 straps would cross them,
every 10.8 um from y = 5.4 um, and the static drop of 1.02% rests on that
pitch. At 21.6 um the drop was 1.38%, over the top's 1.2% share, so the
chip's grid must land on the M7 straps at least every 10.8 um.
The static drop budget inside the block is 2% of the supply per rail, 0.8%
inside a partition and 1.2% at the top.
