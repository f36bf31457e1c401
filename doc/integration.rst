Integration notes
=================

Bracken-MDP is delivered as one hardened top level, ``bracken_mdp``, which
contains four copies of the hardened partition ``mdp_subch``. The chip places
it with the controller on its north edge and the two PHYs abutting its south
edge. These notes cover what chip integration needs beyond the Bracken-MDP
interface, which gives the ports, registers and cycle timing.

Hand-off views
--------------

``make handoff`` builds both levels at A0, B0 and C0 from the sources and
collects their views in ``build/handoff/a0/LEVEL/``,
``build/handoff/b0/LEVEL/`` and ``build/handoff/c0/LEVEL/``. No view is committed. ``build/handoff/MANIFEST``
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
SDC                ``LEVEL_func.sdc`` and ``LEVEL_shift.sdc``, at B0 and C0 with ``constraints/b0.sdc`` appended, and the C0 partition's with ``constraints/mdp_subch_c0.sdc`` too, with the reference register of the port budgets written in (see Constraints)
=================  ==============================================================

The collection stops with an error when any view or constraint file is
missing or empty, when a Liberty file is not the view of its own corner,
when no passed sign-off extraction of the level's DEF can be had, or when
the reference registers of an SDC cannot be resolved.

Constraints
~~~~~~~~~~~

Each SDC view holds the constraints of one mode as the layout and sign-off
read them, with one change that lets it read without the sign-off
installation. In ``constraints/`` the port budgets count from a register
near the mean clock arrival, which ``at_mean_arrival`` of that installation
(``/opt/signoff/sdc.tcl``) picks when the file is read. ``make handoff``
reads each collected copy once with that script, on the delivered netlist,
SPEF and Liberty views of all three corners, and writes the answer in place
of the call and of the line that sources the script::

    set core [list -clock core_clk -reference_pin [get_pins {PIN}]]

The register is the one nearest the mean at every corner, and
``make handoff`` prints its distance from the mean at each corner (under
1 ps on the A0, B0 and C0 layouts). Sign-off reads one corner a session and
may take another register that is as near. At the top the partitions are
read as their views, as in sign-off, so the reference is one of the top's
own registers. In shift mode the kit's Liberty passes no rising edge through
a clock gate that ``scan_en`` holds open, so the reference is a register
without a clock gate. Sign-off mends those arcs, and its shift reference lay
up to 2 ps from the hand-off's on A0 and C0. The file leaves the clocks
ideal, so a budget check on the layout must propagate them. The collected
copies and the session logs stay in ``build/handoff/references/``.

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
  (a reference register near the mean, named in the SDC), and a Liberty
  view cannot carry that reference. A budget check at the chip must use the
  SDC with the layout.
* The SRAM macros (``fakeram7_64x256`` and ``fakeram7_128x64``) have only a
  typical timing view and an abstract layout. Figures that rest on them are
  estimates, and every such timing carries a 10% derate.

The margin left for integration comes from the flat runs of the whole
hierarchy (run record "Flat timing and hold-buffer area"), not from these
views. The flat timing of the ``make signoff`` run of ``d146cd7`` gives A0
a setup WNS of 18.4 ps at the slow corner and a hold WNS of 8.0 ps at the
fast corner, with 5 ps of hold uncertainty, and B0 19.8 ps and 4.4 ps,
with 10 ps.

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

Reading the views at the chip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-read`` reads every level of both revisions as a chip-level
flow would. ``HANDOFF`` names the collection (``build/handoff`` by default),
and the results go to ``build/chip/REVISION/LEVEL/``. It fails when a view is
missing or cannot be read, and on any of the following:

* The LEF ``SIZE``, the DEF die area and the extent of the GDS top cell
  differ, or the LEF pins, the Liberty pins of each corner (with bus widths
  and directions) and the ports of the netlist are not the same set.
* An SDC sources a file, calls ``at_mean_arrival`` or
  ``mean_clock_arrival``, or names a reference pin that is not a pin of the
  level's netlist.
* A chip session gives an error, a port that does not reach the level, an
  SDC that sources a file or stops with an error, a port other than a clock
  without both a minimum and a maximum delay once the SDC is read, an SDC
  query that matches nothing, or an unconstrained endpoint other than a
  constant output (below). Func mode is read at each corner, and shift mode
  at the slow corner for its constraints alone. In func mode the session
  also fails on negative setup slack at the slow corner or negative hold
  slack at the fast corner. The session reads the kit's LEFs and the level's LEF, the kit's
  Liberty of that corner with its SRAM views and the level's view, and a
  generated netlist that brings every port of the level out under its own
  name. The level is placed as a fixed macro, and the clocks are ideal at
  the chip ports. The timer then takes the latest clock-tree arc of the view
  as the clock's arrival inside the level, so these slacks count from the
  level's latest register clock and not from the mean arrival that the
  budgets use.
* An arc is not slower at the slow corner than at the typical one, and at
  the typical corner than at the fast one. Every table of the
  clock-to-output, setup and clock-tree arcs is compared at 20 ps of slew
  and 4 fF of load.

Each session reads the level's SDC of its mode without its
``set_driving_cell`` line, because the views were written without it, and
without the reference pins, because the registers they name are inside the
macro. Its port budgets therefore count from the clock ports. The
kit's SRAM views are read only so that the derates of the level's SRAMs find
their library cells. A setup arc counts from the clock pin, so it holds the
data path less the clock insertion and can be larger at the fast corner than
at the slow one. The early clock-tree arc of its clock is therefore added to
it before the corners are compared.

The top has 14 outputs that are tied low (``s_axi_bresp``, ``s_axi_rresp``
and the unused bits 16, 17, 19, 20, 21, 23, 25, 28, 29 and 31 of
``s_axi_rdata``). Its views carry no arc for them, so the chip sees them as
unconstrained endpoints and should treat them as constant 0. The check
traces every output of the hand-off netlist through buffers to a tie cell,
prints the outputs that it finds constant, and accepts exactly these as
unconstrained endpoints.

``make handoff`` and ``make handoff-read`` on the layouts of the ``make
signoff`` run of ``d146cd7`` (collected at commit ``2ac4271``, 957 MB) gave
PASS for every level, revision and corner. The slacks at the ports, in ps:

===============  ==============  ==============  ==============
level            setup, slow     hold, fast      arcs compared
===============  ==============  ==============  ==============
A0 partition     111.92          22.20           3,846
A0 top           92.85           41.24           14,954
B0 partition     111.92          17.20           3,846
B0 top           93.09           36.70           14,954
===============  ==============  ==============  ==============

Outline and pins
----------------

The die is 387.072 x 158.220 um and uses the routing layers up to M7. From
north to south it holds a 3.24 um band with the buffers of the controller
ports, the four partitions (86.4 x 130.68 um, ``u_subch0`` at the west end,
10.368 um channels between them), and a 24.3 um strip. The strip holds the
DFI port buffers below each partition, the two replay sequencers with their
logs and ALERT_n samplers, and at its west end the AXI4-Lite slave, the reset
stages and the scan logic. Subchannels 0 and 1 face the PHY of channel 0,
subchannels 2 and 3 that of channel 1.

Every port of a subchannel lies straight above or below the partition pin of
the same name and on the same layer, so the pins of each subchannel repeat
at the partition pitch of 96.768 um. The east edge has no pins.

======  =====  ======  =========================================================
edge    pins   layers  contents
======  =====  ======  =========================================================
north   2,220  M3, M5  controller write and read links of each subchannel, replay links and credit returns of each channel
south   2,674  M3, M5  DFI of each subchannel, ``alert_n``
west    127    M4, M6  clocks, core reset, AXI4-Lite, scan
======  =====  ======  =========================================================

Pins alternate between the two layers of their edge. Positions are pin
centres in um from the south-west corner of the die, read from the routed
top that the flat timing run of commit 2af8b15 timed. The ``ctl_wr_*``
group holds valid, ready, data, tag, rank and phase, ``dfi_wrdata*`` holds
the write data with its enables and chip selects, and ``dfi_rddata*`` the
read data, valids, enables and chip selects.

==========  ========  ==================  ==================  ==================  ==================
subchannel  origin x  ``ctl_wr_*`` north  ``ctl_rd_*`` north  ``dfi_wrdata*``     ``dfi_rddata*``
                                                              south               south
==========  ========  ==================  ==================  ==================  ==================
0           5.184     6.27 to 58.47       58.80 to 90.51      15.60 to 58.67      58.80 to 90.54
1           101.952   103.04 to 155.24    155.57 to 187.28    112.37 to 155.44    155.57 to 187.31
2           198.720   199.81 to 252.01    252.33 to 284.05    209.13 to 252.20    252.33 to 284.08
3           295.488   296.58 to 348.78    349.10 to 380.82    305.90 to 348.97    349.10 to 380.84
==========  ========  ==================  ==================  ==================  ==================

The ports of each channel lie at the ends of the channel between its two
partitions, above and below the sequencer that serves them:

=======  =====  ========================================================  ================
channel  edge   ports                                                     x (um)
=======  =====  ========================================================  ================
0        north  ``ctl_rp_*_0``, ``ctl_wr_credit_0``, ``ctl_wr_credit_1``  92.53 to 101.00
1        north  ``ctl_rp_*_1``, ``ctl_wr_credit_2``, ``ctl_wr_credit_3``  286.07 to 294.54
0        south  ``alert_n[0]``, on M3                                     96.78
1        south  ``alert_n[1]``, on M3                                     290.31
=======  =====  ========================================================  ================

The west pins lie along the edge of the strip, so the clock root and the
register interface sit at the south-west corner:

===================================  ==============
ports                                y (um)
===================================  ==============
``clk``, ``axi_clk``, ``rst_n``      1.07 to 1.45
``s_axi_*``, ``s_axi_aresetn``       1.62 to 19.98
``scan_en``, ``scan_in[7:0]``        20.12 to 21.52
``scan_out[7:0]``                    21.71 to 22.91
===================================  ==============

Clocks
------

=============  ===========  ===================  =======  ==================================================
SDC clock      pin          func                 shift    the chip gives
=============  ===========  ===================  =======  ==================================================
``core_clk``   ``clk``      0.952 ns (1.05 GHz)  10 ns    the core clock
``axi_clk``    ``axi_clk``  1.904 ns             10 ns    ``clk`` divided by two, rising on every other rising edge of ``clk``
=============  ===========  ===================  =======  ==================================================

There are no asynchronous domains. ``axi_clk`` is declared as a clock
generated from ``clk`` with no latency between the two pins, so every path
between the domains is timed as a synchronous path of one core period. The
chip's clock controller must give both pins coincident rising edges, because
any skew between the pins comes out of the margin of those paths and is not
covered by the block's timing. In shift mode the tester's 100 MHz clock
drives both pins one to one.

The constraints drive each clock pin from a ``BUFx2_ASAP7_75t_L`` and hold
clock nets to 60 ps of transition at every corner. Each clock pin of the
block meets a single buffer input about 2 um inside it (19.8 ps of
transition at ``clk`` and 9.9 ps at ``axi_clk`` at SS on the flow's
extraction of the A0 top), so a chip driver of that strength sees a short
net. The block was timed with 30 ps of setup
uncertainty and 5 ps of hold uncertainty (10 ps at B0), which the jitter of
the chip's clock must not exceed.

Inside the block the core clock runs along a trunk in the strip, with one
tap per partition clock pin, and then through each partition's own tree. The
top's registers have a tree of their own. The table gives the arrival at
each group of clock pins, counted from the ``clk`` pin, as the flat timing
run of the layouts of commit 344dc82 reports it in func mode. Each cell is
the mean arrival and the skew (latest less earliest pin of the group) in ps.

=========================  =====  ============  ============  ============  ============
group                      pins   A0 SS         A0 FF         B0 SS         B0 FF
=========================  =====  ============  ============  ============  ============
``u_subch0`` registers     6,500  461.2 / 12.8  291.6 / 13.1  461.2 / 12.8  291.6 / 13.1
``u_subch1`` registers     6,500  457.0 / 12.8  290.3 / 13.1  457.0 / 12.8  290.3 / 13.1
``u_subch2`` registers     6,500  455.2 / 12.8  287.8 / 13.1  455.2 / 12.8  287.8 / 13.1
``u_subch3`` registers     6,500  453.2 / 12.8  286.6 / 13.1  453.2 / 12.8  286.6 / 13.1
top registers              2,046  477.4 / 27.5  282.6 / 20.7  477.4 / 27.5  282.6 / 20.7
hold-buffer SRAMs          8      412.7 / 8.8   260.6 / 5.7   412.7 / 8.8   260.6 / 5.6
log SRAMs                  2      419.9 / 0.3   263.5 / 2.2   419.9 / 0.3   263.5 / 2.2
=========================  =====  ============  ============  ============  ============

Over all core registers of A0 the arrivals span 449.0 to 489.8 ps at SS and
272.9 to 298.3 ps at FF. B0 lies within 0.1 ps of A0, because its ECO kept
the clock trees. The SRAMs are clocked early on purpose, so that their
50 ps input hold is met with few hold cells (Bracken-MDP specification,
section Clock tree). The hold-buffer macros are about 44 ps ahead of their
partition's registers at SS and 28 ps at FF, and the logs about 57 ps and
19 ps ahead of the top's registers.

The SDC's port budgets count from its reference register, a register of the
level near the mean arrival of the level's own registers. At the top that is
one of the top's registers, because sign-off and the hand-off read the
partitions as their views. On the flat run the top's registers arrive
20.8 ps after the mean of the partitions' registers at SS and 6.5 ps
before it at FF (A0). The
chip keeps the budgets when it balances its own registers on the
controller, DFI and ALERT_n interfaces to the reference register's arrival,
in other words when its clock tree takes the ``clk`` pin as a sink with that
insertion delay. The ``axi_clk`` tree is balanced to the core tree at the
west end (Bracken-MDP specification, section Clock tree), so the AXI4-Lite
master is balanced in the same way. The flat run does not report the
``axi_clk`` registers on their own.

Resets
------

Both resets are synchronous, active low and timed. ``rst_n`` has a 430 ps
input budget on ``core_clk`` and ``s_axi_aresetn`` 950 ps on ``axi_clk``,
so the chip must drive each from a register on its own clock, release
included. The first register stage in the block is timed as an ordinary
register, not as a synchronizer. ``rst_n`` reaches every core register,
in the top and in the partitions, after four stages, and ``s_axi_aresetn``
reaches the AXI domain after two.

=====================  =====================================================  ===================================================
reset alone            clears                                                 keeps
=====================  =====================================================  ===================================================
``rst_n``              data path, logs, sequencers, STATUS and every          AXI registers, and a pending commit, which lands
                       counter, then loads the shadows from the AXI           when its conditions hold
                       registers
``s_axi_aresetn``      every AXI register, a pending commit and an AXI        counters, STATUS and the shadows, so traffic goes on
                       transfer in progress                                   with the committed configuration
=====================  =====================================================  ===================================================

No port accepts a transfer while the logic behind it is in reset. With k
the first edge that samples ``rst_n`` high, every core-domain ready and
valid output is low from the first edge that samples it low up to edge
k+3. The AXI ready and valid outputs stay low up to one ``axi_clk`` edge
after the first that samples ``s_axi_aresetn`` high (Bracken-MDP interface,
section Resets).

At power-on both resets are asserted together for at least four core
cycles, because a core reset loads the shadows from the AXI registers. A
core reset alone must last longer than the PHY's read round trip, from
``dfi_rddata_en`` to the last ``dfi_rddata_valid`` of a burst, and at least
64 core cycles, so that every read in flight returns while the block is
still in reset and is dropped there. A reset controller can apply this
longer rule at power-on too.

``rst_n`` also resets the controller's side of the links, and for the
controller a core reset restarts every link. The controller drops a line of
which it has sent only beat 0, forgets every write command whose line it has
not sent in full and every unretired line, sets its credits back to 64 per
subchannel and starts again from beat 0. The block returns no credit for a
line taken before the reset and replays none of them, so the DRAM's data at
those addresses is undefined until they are written again. A read burst with
a valid phase in cycle k+3 or later finds no read in flight and is a
protocol error, which stops the subchannel's writes until the next core
reset (Bracken-MDP interface, section Resets).

Port budgets and loads
----------------------

Each budget is the external delay that the chip may use, counted from the
mean clock arrival at the block's registers (see Clocks). Every minimum is
0, so the chip's data must not change before that arrival. Every input is
driven by a ``BUFx2_ASAP7_75t_L`` in the constraints.

================  ===========================================  ============  =======  =======  =====
interface         ports                                        clock         input    output   load
================  ===========================================  ============  =======  =======  =====
controller links  ``ctl_*``                                    ``core_clk``  430 ps   430 ps   10 fF
DFI               ``dfi_*``                                    ``core_clk``  340 ps   340 ps   4 fF
ALERT_n           ``alert_n[1:0]``                             ``core_clk``  380 ps
AXI4-Lite         ``s_axi_*``, with ``s_axi_aresetn``          ``axi_clk``   950 ps   950 ps   10 fF
reset and scan    ``rst_n``, ``scan_en``, ``scan_in[7:0]``     ``core_clk``  430 ps
scan out          ``scan_out[7:0]``                            ``core_clk``           430 ps   10 fF
================  ===========================================  ============  =======  =======  =====

Because the PHY abuts the south edge, the DFI ports have the shortest
budget and a 4 fF load, which the PHY's pins and the wire to them must not
exceed. ``alert_n`` is timed like any other input, so it must reach its pin
from a register on ``core_clk``. The AXI4-Lite figure is about half of its
1.904 ns period. In func mode ``scan_en`` is held at 0 by case analysis, so
the chip keeps it low in operation. In shift mode every port has 3.0 ns and
every output, the DFI ones included, carries 10 fF. The Bracken-MDP
specification (section Timing budgets) splits these budgets between the top
and the partitions.

Controller duties
-----------------

The controller must keep the following rules, which the Bracken-MDP
interface states in full (sections Writes, Reads, Write retry and
Registers). The block does not detect a break of the credit rule or of the
rule on reads after unretired writes.

* Credits. The controller issues a write command only while it holds a
  credit, and it holds the full count after every core reset. A credit comes
  back on ``ctl_wr_credit_N`` when a line's alert window closes with no
  alert, in line order. With more than 64 unretired lines it would
  overwrite held lines. Write commands of one subchannel are at least nine
  DFI phases apart (eight with CRC off).
* Read data. ``ctl_rd_ready_N`` is high whenever ``ctl_rd_valid_N`` is high,
  or lines are dropped whole and counted as overruns. Reads are scheduled so
  that no two bursts of a subchannel are offered in one cycle after their
  rank skews.
* Reads after unretired writes. A write is unconfirmed at the DRAM until its
  credit returns, and a replay writes the held lines again, oldest first. A
  read of an address that has an unretired write must wait for that credit
  or be answered from the controller's own copy of the line.
* Replay. When ``ctl_rp_req_C`` rises the controller stops issuing write
  commands on both subchannels of the channel, sends the data of the
  commands already issued and pulses ``ctl_rp_ack_C`` once. Each handshake
  of ``ctl_rp_valid_C`` and ``ctl_rp_ready_C`` is then the write command of
  the offered line, made in the cycle in which the command is issued, with
  the burst's phase on ``ctl_rp_phase_C``. New write commands wait until the
  cycle after the request falls. Once ``STATUS.FATAL_C`` is set the channel
  takes no write until the next core reset.
* REPLAY_LATENCY. The block starts each replayed burst ``REPLAY_LATENCY``
  cycles after its handshake. Software sets it to the DRAM's write latency
  in controller cycles (7 to 31, 16 after reset) and commits it with traffic
  paused, since a commit waits for idle data paths. ``ALERT_WINDOW`` must
  cover the DRAM's alert latency and the ALERT_n filter.

Power
-----

The supplies are ``VDD`` and ``VSS``. The top's supply pins are its M7
straps, which run north to south over the whole die and land on the M6
strap pins of the partitions. Each net has a 0.544 um strap every 10.8 um,
0.096 um from the strap of the other net, with VSS centred at
x = 2.54 + 10.8k um and VDD at x = 3.18 + 10.8k um, 36 full-height straps
each.

Sign-off feeds the top where the chip's M8 straps would cross the M7 straps,
on each of those straps at y = 5.4 + 10.8j um, which is 15 rows and 540
points per net. The top's IR figure rests on that array, so the chip's grid
must land on every M7 strap at least every 10.8 um along it. On an earlier
layout, feed points every 21.6 um gave 1.38% at the top, over its share (Top
clock tree, routing and sign-off, section Whole sign-off).

The static drop is at most 2% of the supply per rail. The drops of the two
levels add, so the limit is shared between them. The figures assume 4 mW
per ``fakeram7_64x256`` and 1.5 mW per ``fakeram7_128x64``.

=========  =====  ===========================================
level      share  measured (``make signoff`` on commit e0ea36b)
=========  =====  ===========================================
partition  0.8%   0.66% (VDD), 0.50% (VSS)
top        1.2%   0.91% (VDD), 1.04% (VSS)
=========  =====  ===========================================

With the activity of the workload run of the top testbench the block draws
153.4 mW in the same sign-off run, each partition 33.8 mW of it.

Test
----

Every flop is a scan flop, and the clock gates are open while ``scan_en``
is high. The block has eight chains, from ``scan_in[k]`` to
``scan_out[k]``. Chain k passes first through the top's own flops, then
through chain k of ``u_subch0`` to ``u_subch3`` from west to east, and
returns from the east end of ``u_subch3`` to the west pins. Chain 7 starts
with the ``axi_clk`` flops.

In the layouts that the flat timing run of commit 2af8b15 timed, the top's
part of a chain has 264 or 265 flops and each partition's 812 or 813, so a
chain holds 3,512 to 3,517 flops. A lockup latch (``DLLx1_ASAP7_75t_L``)
stands wherever a chain enters a partition or passes from the ``axi_clk``
segment to the core one, 33 in all. Each latch is clocked by the clock of
the segment before it and is open while that clock is low, so it holds the
bit for half a cycle and the next segment's hold does not depend on the skew
between the trees. The shift clock is timed with a 50% duty cycle.

Shift runs at 100 MHz, the 10 ns shift period of the sign-off limits, with
``scan_en`` high. Loading the longest chain takes 3,517 cycles, 35.2 us. The
chains are stitched after placement, so their order is given by the
hand-off netlist, not by the RTL.

B0 revision
-----------

B0 changes two figures of the constraints. The hold uncertainty rises from
5 ps to 10 ps and the transition limit of data nets falls from 120 ps to
80 ps. Clock nets keep 60 ps, and the clocks, budgets, drivers and loads are
those of A0. The RTL, macros, outline, pins and clock trees are frozen by
the B0 sign-off, so the pin positions above hold for both revisions and the
insertion delays differ by less than 1 ps.

The top's flow already sizes the output drivers of A0 for 10 fF, the
shift-mode load, and 80 ps, so that the ECO has few port drivers to change
(Replay latency and the registered replay path, section Port drivers for
B0). Func timing still assumes the loads in the table of port budgets.

B0 is an ECO on the routed A0 databases. It adds hold cells and resizes or
buffers the drivers of nets over 80 ps, once on the partition master, on at
most 4% of the instances of each level. Each B0 level is signed off under
its own configuration, which includes equivalence with the RTL and a check
that the frozen items are unchanged. The cells touched and the hold-buffer
area are in the run record B0 hold and transition ECO. The flat margins of
both revisions are given under Liberty views.

C0 revision
-----------

C0 is a full-layer stepping of A0 for the chip's next revision, laid out
again from A0's synthesized netlists of the frozen RTL. For chip
integration it differs from A0 as follows.

* **Outline and pins.** Unchanged. ``make lef-match`` compares the LEF
  abstract of each C0 level with A0's and finds the same size, the same
  pins and the same pin shapes on the same layers (1,282 pins of the
  partition, 5,023 of the top), so the pin tables above hold for C0 and the
  block drops into the chip's floorplan as A0 does. The obstructions are
  not compared.
* **Function and ports.** Unchanged: the same RTL, the same ports, the same
  14 tied-low outputs, and the same registers and timing of the interface.
  The C0 netlists are proved equal to the RTL (``make equiv-c0`` for the
  partition, sign-off's ``equiv`` at both levels).
* **Constraints.** C0's hand-off SDC of each mode has the aging guard of B0
  appended (``constraints/b0.sdc``: 10 ps of hold uncertainty, 80 ps data
  transition, 60 ps clock transition), and the partition's also its input
  budgets (``constraints/mdp_subch_c0.sdc``). The top's port budgets are
  those of A0, so the chip's budgets do not change. The C0 top's layout
  alone counts its core-clock budgets from the mean arrival over all core
  registers rather than from the top's own registers, which the hand-off
  SDC names (section Clocks above). Its file
  (``constraints/bracken_mdp_c0.sdc``) is not handed off, and the top's
  views are the same with and without it.
* **Clock insertion.** The trees are built again. The partition's tree is
  shorter than A0's, and the top's tree is balanced to a window against the
  partitions (Bracken-MDP specification, section C0 input budgets), so the
  insertion from the ``clk`` pin differs from A0's. The chip must take the
  clock latency from the C0 views, not from A0's. The flat timing of C0
  gives the arrival of each group of registers in the run records.
* **Scan.** The chains keep their ports, lengths (3,512 to 3,517 flops at
  the top) and lockup latches, but are stitched again after the clock tree,
  leaf by leaf, so their order differs from A0's. Test patterns must be
  generated from the C0 hand-off netlist.
* **Hold cells and power.** C0 holds about a quarter of A0's hold cells and
  draws no more workload power than B0 (the README and the run record C0
  layout runs give the figures).

``make handoff`` collects C0 in ``build/handoff/c0/LEVEL/`` as it does A0
and B0, with the SPEF of the C0 sign-off runs (``mdp_subch_c0`` and
``bracken_mdp_c0``), and ``make handoff-read`` reads it with the other two
revisions.

``make handoff-read`` of the hand-off of the ``make signoff`` run of
``93058fd`` (top run 14) passed every level but failed the C0 top's view
check on one corner-order table, the setup arc of ``scan_in[4]`` (50.08 ps at SS,
48.19 ps at TT, 49.76 ps at FF), the input whose short path to a top
register also missed flat hold at SS (C0-R5). With C0-R5 mended, the C0
hand-off of partition run 17 and top run 17 passes ``make handoff-read``
with every table in order. The chip sessions' slacks at the ports, in ps:

===============  ==============  ==============
level            setup, slow     hold, fast
===============  ==============  ==============
C0 partition     100.07          11.75
C0 top           101.68          50.15
===============  ==============  ==============
