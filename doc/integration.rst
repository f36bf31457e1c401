Integration notes
=================

Bracken-MDP is delivered as one hardened top level, ``bracken_mdp``, which
contains four copies of the hardened partition ``mdp_subch``. The chip places
it with the controller on its north edge and the two PHYs abutting its south
edge. These notes cover what chip integration needs beyond the interface
document.

Hand-off views
--------------

``make handoff`` builds both levels, A0 and B0, and copies their views into
``build/handoff/a0/LEVEL/`` and ``build/handoff/b0/LEVEL/``:

=================  ==============================================================
view               contents
=================  ==============================================================
GDS                merged layout of the level, partitions and SRAM abstracts included
DEF                the routed database as DEF
LEF                abstract with pins, obstructions and the M6/M7 supply straps
Liberty            one timing view per corner (slow, typical, fast), each written in a session of its own
netlist            final Verilog netlist with scan stitched
SPEF               the flow's extraction of the routed level
SDC                the ``func`` and ``shift`` constraints of the level, at B0 with the B0 figures appended
=================  ==============================================================

B0 keeps the top's pins and outline, so the B0 top carries the A0 abstract,
and no B0 Liberty view of the top is written. The B0 partition has views of
its own, which the B0 top's ECO and sign-off read.

The SRAM macros (``fakeram7_64x256`` and ``fakeram7_128x64``) have only a
typical timing view and an abstract layout. Figures that rest on them are
estimates, and every such timing carries a 10% derate.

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
