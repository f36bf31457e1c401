Bracken-MDP specification
=========================

Bracken-MDP is the data path between a server memory controller and the DFI
5.0 PHY of two DDR5 RDIMM channels. Writes get a Reed-Solomon symbol code and
a per-device CRC-8 and are held until their alert window closes, so that a
CRC alert can be answered by replaying them. Reads are aligned across ranks,
corrected and returned. The block is built in ASAP7 and closes at 1.05 GHz at
the slow corner (SS, 0.63 V, 100 C, 5% OCV), with hold also closed at the fast
corner. The ports, registers and cycle timing that verification uses are in
the Bracken-MDP interface document; this page gives the structure, the
floorplan and clocking, and derives the main sizes and margins.

Levels
------

==========  ===============  =========  =================  =======================  =========
level       module           instances  own cells (plan)   macros                   layers
==========  ===============  =========  =================  =======================  =========
top         ``bracken_mdp``  1          12,000             2 x ``fakeram7_128x64``  M1 to M7
partition   ``mdp_subch``    4          24,000             2 x ``fakeram7_64x256``  M1 to M6
==========  ===============  =========  =================  =======================  =========

Subchannels 0 and 1 form channel 0, subchannels 2 and 3 channel 1. The four
partitions are one hardened master, placed R0 and named ``u_subch0`` to
``u_subch3`` from west to east. Anything that differs between instances comes
in through ports. In all about 108,000 cells and 10 SRAMs are placed.

The sign-off configurations are ``signoff/bracken_mdp.toml`` and
``signoff/mdp_subch.toml``. The B0 revision adds ``signoff/bracken_mdp_b0.toml``
and ``signoff/mdp_subch_b0.toml``.

Throughput
----------

Each subchannel returns one read line every two cycles, which is 32 bytes a
cycle or 33.6 GB/s at 1.05 GHz, so 67.2 GB/s per channel. A write burst with
CRC is 18 beats, which is nine DFI phases or 2.25 cycles, so a subchannel
writes 64 bytes per 2.25 cycles (29.87 GB/s) and a channel 59.73 GB/s. The
testbench's workload run measures both over a window of 2,016 cycles, which
is 112 repeats of the 18-cycle write pattern (eight lines in 18 cycles), and
starts the window at a line's first beat so that no partial line is counted.

Clocks, resets and modes
------------------------

============  ===========  ========  ===============================================
SDC clock     port         period    notes
============  ===========  ========  ===============================================
``core_clk``  ``clk``      0.952 ns  1.05 GHz, DDR5-8400 at DFI 1:4
``axi_clk``   ``axi_clk``  1.904 ns  ``clk`` divided by two outside the block, generated clock of ``core_clk``
============  ===========  ========  ===============================================

There are no asynchronous domains. The rising edges of ``axi_clk`` coincide
with every other rising edge of ``clk``, so a path between the two domains is
an ordinary synchronous path of one core period, and every such path starts
and ends at a register. The modes are ``func`` and ``shift``. In ``shift``
both clock ports run at 10 ns and ``scan_en`` is 1 by case analysis.

The resets are synchronous and active low. The kit's scan flops have no
asynchronous reset. ``rst_n`` is registered twice in the top and then twice
more in each partition, and the top's own core logic uses a parallel pair of
stages, so that every core register sees the reset after four stages. The top
holds every core-domain ready and valid output low while any of the four
stages is low, so no port accepts a transfer while the logic behind it is in
reset. Each subchannel and each replay sequencer has its own copy of the
top's four stages, next to the ports that it holds, and the replay link's
request and offer come straight from registers that load the hold one cycle
ahead. ``s_axi_aresetn`` is registered twice on ``axi_clk``.

Every flop is a scan flop. Each partition has eight chains, stitched by
location after placement. The top joins chain k of ``u_subch0`` to
``u_subch3`` in series with its own flops, with a lockup latch wherever a
chain changes partition or clock, and the AXI-domain flops sit on their own
segment at the head of chain 7. Clock gates are ``clock_gate`` wrappers
around ``ICGx1_ASAP7_75t_L`` with the test enable on ``scan_en``. The write
path, the read path and the replay sequencer each have their own gates,
enabled by traffic.

Write path
----------

A line enters as two 256-bit beats in consecutive cycles. Beat 0 carries the
tag, rank and start phase. Each beat is written into its half of the hold
buffer when it is taken: bytes 0 to 31 go to the first ``fakeram7_64x256``,
bytes 32 to 63 to the second, both at the line's slot. Slots are used in ring
order, and the line takes its slot and its log entry when beat 1 is taken.

The pipeline, counted from the cycle T of beat 0's handshake:

======  ======================================================================
cycle   work
======  ======================================================================
T       beat 0 handshake
T+1     beat 0 registered, beat 1 handshake, codewords 0 to 3 encoded
T+2     beat 1 registered, codewords 4 to 7 encoded, CRC partial sums per half
T+3     check symbols and data of the whole line registered, CRC combined
T+4     burst placed in the phase timeline of the gearbox
T+5     DFI output registers loaded
T+6     first phase of the burst on ``dfi_wrdata``
======  ======================================================================

The gearbox is a timeline of phase slots. Each line writes its nine (or
eight) phase words into the slots from its start phase on, and every cycle
the four slots of the next output cycle are loaded into the DFI registers and
freed. A slot that is still in use when a line needs it is a protocol error.

Read path
---------

DFI read data (320 bits a cycle, valid per phase) is registered at the south
edge. A burst may start on any phase, so it is first realigned to phase 0
from the phase of its first valid, and every FIFO entry then holds one half
line of one burst. The rank alignment FIFO, ``ALIGN_DEPTH`` entries of 320
bits in flops, delays each burst by the committed skew of its rank. Syndrome
and correction follow for the four codewords of each half, then the line
verdict, which needs both halves, and the return gearbox. With zero skew,
beat 0 reaches the controller link in cycle C+7 after the cycle C of the
burst's first valid phase.

``ALIGN_DEPTH`` is the sizing parameter. It sets the rank skew absorbed
(depth minus one cycles), not the throughput. The plan sets 4, and any value
from 3 to 6 is accepted after trial synthesis. The skew register of each
rank is clamped to ``ALIGN_DEPTH`` minus one and reads back the clamped value,
because a larger skew would overwrite an entry before it is read and return
another burst's data with clean syndromes.

Write retry
-----------

The top holds one ALERT_n sampler and one replay sequencer per channel, each
with a ``fakeram7_128x64`` write-order log. The log records every line of the
channel in DRAM order with its subchannel, slot, rank and tag. Both
subchannels can finish a line in one cycle, so a two-entry queue stands in
front of the log's single port. At full rate both subchannels give 0.89 log
writes a cycle, and retirement never reads the log: a delay line in flops
counts the lines whose window has closed, and the log's tail advances by that
count. The log is read only in a walk.

Each handshake on the replay link is the controller's write command, so
the block times the replayed burst from the committed ``REPLAY_LATENCY``
(Q, 7 to 31 cycles), the DRAM's write latency in controller cycles. A walk
offers a line every two cycles at best, which lets the controller keep the
nine-phase command cadence, and up to 13 lines of a channel can wait in the launch delay line. A launch delay line in flops in each
sequencer carries each handed-out line's subchannel, slot, phase and rank
for Q-6 cycles. At its end the top reads the hold buffer at the line's slot
and launches the line in the next cycle, five cycles ahead of its burst. A
line's retirement mark enters the window's delay line at its launch. An
alert removes the marks of every line, also of those still in the launch
delay line, so a line whose replay was not yet confirmed is walked again.

The plan had the log's read data address the hold buffer in the same cycle,
which could not time a burst from the command and made the log read the
critical path (240 ps access, 150 ps logic, 130 ps wire, 297 ps in the
partition). With the slot taken from a register, the hold-buffer read path
starts at a flip-flop in the strip. We keep the plan's 480 ps input delay on
the partition's ``rp_*`` pins, so the partition is still built for the old
path and the top has the margin.

The message protocol and the sequencer pipeline were model-checked before
the sequencer RTL was written. The Bracken-MDP replay models document lists
what the two models cover and what they found.

Timing budgets
--------------

=================================  ==========================================
path                               split
=================================  ==========================================
controller ports                   430 ps outside and about 40 ps across the north band, so the partition's ``ctl_*`` budget is 470 ps
DFI ports                          340 ps outside and about 50 ps across the strip, so the partition's ``dfi_*`` budget is 390 ps
replay ``rp_*``                    480 ps input delay at the partition (above)
``cfg_*``, ``sts_*``               single cycle, 50% of the period on each side of the partition pin
``scan_en`` (layout only)          about 400 ps for the top's buffer tree, the rest of the period for the partition's
ALERT_n                            380 ps input
AXI4-Lite                          950 ps of the 1.904 ns ``axi_clk`` period
=================================  ==========================================

Every budget has a minimum of 0 and counts from the mean clock arrival at the
port registers. Inputs are driven by ``BUFx2_ASAP7_75t_L``. Outputs are
loaded with 4 fF on DFI ports, where the PHY abuts, and 10 fF elsewhere. In
``shift`` every port has 3.0 ns. Setup uncertainty is 30 ps and hold
uncertainty 5 ps (10 ps at B0). Data nets keep 120 ps of transition (80 ps
at B0) and clock nets 60 ps.

No output of the partition depends on one of its inputs in the same cycle,
so no path crosses a partition from pin to pin, and every output budget of
the partition counts from a register of the partition. The replay hold is
therefore registered in the partition (see the Bracken-MDP interface,
section Partition ports). The controller's acknowledge, which decides it,
enters the partition on the north edge as ``ctl_rp_ack`` with the
controller budget of 470 ps, and the sequencer's part comes from the strip
within the 480 ps of the other ``rp_*`` pins. The partition's timing views have setup, hold and
clock-to-output arcs only, which ``make view-arcs`` checks on every view
that the flow writes.

C0 input budgets
~~~~~~~~~~~~~~~~

At A0 and B0 every minimum input delay of the partition is 0, counted from
its own mean register arrival, and the top padded what that left out (803
hold cells in front of partition pins in release 1.0, 194 on the A0 layout
of the mended write CRC). C0 gives each interface a minimum
input delay taken from two readings of the same layouts at the fast corner,
and keeps the lower.

The items. For each partition pin:

* ``t``, the top's least arrival at the pin, in front of any hold cell,
  counted from the mean arrival at the top's own registers;
* the launch offset, by which the partition's registers arrive after the
  top's: the mean arrival at its clock pin plus the latest clock path of the
  partition's timing view, less the top's mean (the figure that the window
  check below holds);
* the trunk's OCV, the late arrival at the partition's clock pin over its
  mean;
* the credit of the partition's own reference: the view's clock path less
  the early arrival at the register that the partition's budgets count from,
  read without the driving cell on the partition's clock port. The views are
  written without it, and the top drives that pin from its own tree; counted
  with it, the reference read 12.0 ps later and every budget 12 ps too low.

The minimum is ``t`` less the offset and the OCV, plus the credit. The
items take no credit for the clock path that the top's launch and the
partition's capture share.

The direct reading. For each pin, the top's hold slack at the pin with the
partition's view, less the delay of the top's hold cells in front of it,
less the partition's own hold slack from that port: the delay by which the
pin may arrive earlier in the partition's check than it does in the top.
It counts the shared clock path and the pins' slews, and is taken with both
levels' constraints, the aging guard and A0's minimum input delays of 0.

=======================  =======  ========  ===========  ======  ========  ===========
interface                binding  items     direct       budget  items at  items' pin
                         ``t``    (ps)      (ps)         (ps)    slow      direct
=======================  =======  ========  ===========  ======  ========  ===========
``ctl_*`` inputs         -10.9    -12.2     -19.5        -20     17.4      -19.5
``dfi_*`` inputs         -6.9     -8.2      -8.0         -9      24.7      -8.0
``rp_*``                 27.6     28.4      30.9         28      87.2      30.9
``cfg_*``                22.3     21.8      27.4         21      78.4      27.4
``rst_n``, ``scan_in*``  18.2     18.9      23.4         18      64.0      23.4
``scan_en``              125.7    126.4     131.8        0       234.1     131.8
=======================  =======  ========  ===========  ======  ========  ===========

The items are those of the pin where the direct reading is least. At the
fast corner the launch offsets were 6.1 to 7.9 ps, the trunk's OCV 9.9 to
10.2 ps and the credit 16.8 ps (view 146.0 ps, reference 129.2 ps). Each
budget is the lower reading, rounded down to a whole picosecond; ``scan_en``
stays at A0's 0, since sign-off holds it still in both modes. The slow
corner gives larger minimums on every interface, so the fast corner sets
them. On ``ctl_*`` the direct reading is 7.3 ps lower than the items, on
the others up to 5.6 ps higher.

The figures were read with ``make input-budget`` on the layouts of the
``make signoff`` run of ``d146cd7`` (A0, equal byte for byte to a rebuild of
this revision's flow) with the parasitics of their sign-off runs, the top
with the partitions' fast views. The C0 partition of layout run 9 gives a
credit of 17.4 ps, 0.6 ps over A0's, which the rounding covers. The budgets
are read after the aging guard in every mode of the C0 partition
(``constraints/mdp_subch_c0.sdc``), and the top's hold repair then pads only
what the partition's views ask at its pins.

The offset depends on the top's tree, which C0 builds again. The window
check (``make tree-window``) measures it as the items do, the partitions'
clock pins plus their views' clock paths against the top's registers, on the
routed top at each corner. At the fast corner it holds the top's registers
to no more than 7.1 ps ahead of the partitions' (A0 read -7.1 ps on its
flow's extraction; the four offsets above, on sign-off's, average 7.2 ps)
and no more than 10 ps after them; at the
slow corner, -10 to +30 ps (A0 read +21.4 ps). A top outside the window
needs the budgets taken again. Flat hold of the C0 hierarchy at the fast
corner with 10 ps of uncertainty, in both modes, is the judge of the split.

The top's own timing counts its core-clock port budgets from the mean clock
arrival at its own registers, since the partitions are macros there. Timed
flat, the same budgets count from the mean of every register of the block,
which at the slow corner lies 24.9 ps earlier (456.2 against 481.1 ps on C0
partition run 17 and top run 14) and at the fast corner 0.1 ps. A top that
repairs hold only to the guard then misses flat hold at the slow corner on
its own input paths (-25.2 ps on top run 14). So the C0 top's layout reads
a file of its own after the aging guard (``constraints/bracken_mdp_c0.sdc``):
each core-clock input whose fan-out reaches a register of the top itself has
a minimum delay of -25 ps, and the core-clock outputs have A0's maximum
delays plus 25 ps. The AXI4-Lite ports count from ``axi_clk``, whose
registers are all the top's, and keep their budgets. Sign-off, the views and
the hand-off keep A0's budgets; the top's fast view is the same with and
without the file.

Floorplan
---------

The die is a rectangle about 2.4 times as wide as tall, first drawn at
380 x 159 um and resized from the trial synthesis.

=============  ====================  =========================  =====================================================
region         first cut             as built                   contents
=============  ====================  =========================  =====================================================
north band     full width, 3 um      3.24 um (12 rows)          buffers of the controller ports
partitions     4 x (85 x 132 um)     4 x (86.4 x 130.68 um)     ``u_subch0`` to ``u_subch3``, channels of 10 um first and 10.368 um as built
south strip    full width, 24 um     24.3 um (90 rows)          DFI port buffers, both sequencers with their logs, ALERT samplers, and at the west end the AXI slave, registers, reset and scan logic
=============  ====================  =========================  =====================================================

The first cut's width is 4 x 85 + 3 x 10 plus two 5 um margins, 380 um, and
its height 132 + 3 + 24 um, 159 um. As built the die is 387.072 x 158.22 um
(3.24 + 130.68 + 24.3 um), a ratio of 2.45. The top routes vertically over the partitions on M7
only, so everything horizontal at the top runs in the strip or the band. A
buffer at each top port puts about 4,800 port buffers among the top's own
cells.

Inside a partition the two hold-buffer macros (33.25 x 46.8 um each) are
stacked on the west side with their pin edges facing east, the lower one MY
and the upper one R180, so that both address and control pin groups sit
within 8 um of the middle of the stack. The write path runs down the centre
and the read path up the east side. ``ctl_wr_*`` pins lie over the write path
and ``ctl_rd_*`` over the read path on the north edge, the DFI pins along the
south edge below their path, and the other ``rp_*``, ``cfg_*``, ``sts_*``,
scan, clock and reset pins at the west end of the south edge, closest to the
sequencers. ``ctl_rp_ack`` ends the ``ctl_wr_*`` group near the middle of the
north edge, close to the acknowledge's port in the channel between the two
partitions of a channel. The north edge carries 547 pins and the south edge about 730 on 85 um, a pin
every 0.116 um, so pins alternate between M3 (0.036 um pitch) and M5
(0.048 um pitch). About 6 um in front of each macro's pin edge is kept free of
cells (a soft blockage) for the 512 data pins that leave it. The plan turned the logs in the
strip (16.72 x 21.6 um) so that their pins face north. Turned by 90 degrees,
a log's 0.024 um square M4 pins fall across the M4 tracks inside its own M4
obstruction and have no access point, so the logs stand upright, 21.6 um
tall in the 24.3 um strip, with their pins facing east toward the west-end
pins of the second partition of their pair and 6 um free in front of them.
A turned SRAM would also put its transistors across the fixed gate direction
of a FinFET process, so every SRAM is placed R0, MX, MY or R180 only, and
the floorplan check fails any other orientation.

Utilization is standard-cell area over the core area left after the macros
and their halos. Partitions start at 46% on the scan-inserted netlist,
because the gearboxes are wire-bound. The project's floorplan check measures
it in CI, with the channel widths, pin sides and macro orientation.

Clock tree
----------

The ``clk`` root enters on the west edge and runs as a trunk along the south
strip on M6, with one balanced tap per partition clock pin at the west end of
its south edge. Each clock pin of the top drives a single buffer beside it:
``clk`` the trunk's root, which also feeds the top's register tree, and
``axi_clk`` a buffer ahead of its own tree, so that the port's driver sees a
short wire. Each log's branch leaves the trunk next to the taps of its
two partitions, so little of the replay path's clock is unshared. Each tap
has the same arrival within 10 ps, and the top's own registers are balanced
to the partitions' mean register arrival. The SRAMs need 50 ps of hold on
every input, so their clock pins hang on an earlier branch, about 40 ps ahead
of the registers that feed them at the slow corner. The branch's last buffer
drives the clock pins of both hold-buffer macros of a partition, 25 fF each,
and is sized for them. Every clock pin, at each level and in every mode and
corner, stays within the constraints' 60 ps. The advance shrinks to
about 22 ps at the fast corner, so about one hold cell per SRAM input is still
expected. An SRAM that then lies more than 5% of the period from the mean on
a port path is listed as a clock offset with this reason. The ``axi_clk`` tree
serves only the west end of the strip and is balanced to the core tree there.

Power grid
----------

Partitions use M1 and M2 rails, M5 straps, and M6 straps that are the
partition's supply pins. The top runs M7 straps over the whole die onto those
M6 pins, and its own M6 in the strip and band. Sign-off feeds the top at a
regular array of points on the M7 straps, where the chip's grid above M7
would land. Static IR drop is at most 2% of the supply per rail in total,
split as 0.8% inside a partition and 1.2% at the top, with 4 mW per
``fakeram7_64x256`` and 1.5 mW per ``fakeram7_128x64``.

B0 revision
-----------

B0 adds the aging guard: hold uncertainty 10 ps and a data transition limit of
80 ps. It is a script on the signed-off A0 databases that may add, resize or
move cells on up to 4% of each level's instances, applied once to the
partition master. RTL, macros, outlines, pins and the clock tree stay frozen,
setup stays met, and the result is proved equivalent and signed off again with
its own configuration and a ``[frozen]`` table. The plan expects about 530
hold cells a partition (2.2% of its instances) on the SRAM inputs, which lose
about 7 ps each to the extra 5 ps of uncertainty.

Flat timing of the whole hierarchy reads some input paths worse than either
level does alone, so the script repairs the partition's controller and DFI
inputs for inputs 10 ps earlier, and the top's own core-clock inputs for
inputs 32 ps earlier, than the budgets that sign-off reads
(``constraints/mdp_subch_b0.sdc`` and ``constraints/bracken_mdp_b0.sdc``,
which only the script reads).

C0 revision
-----------

C0 is a full-layer stepping that keeps the RTL of A0, the macros, and the outline and pins of both levels, so that it drops into
the chip's floorplan as A0 does (``make lef-match`` compares the LEF
abstracts). It is laid out from A0's synthesized netlists with the aging
guard in its base constraints (hold uncertainty 10 ps, data transition
80 ps, clock transition 60 ps) and no ECO after its release; its own flow
ends with an ECO stage on the routed database. Its limits add at most
24,500 placed cells in the partition and a workload power no higher than
B0's (33.8 mW and 153.5 mW).

C0 recovers the hold cells that A0 spent in three places:

* The scan chains are stitched again once the clock tree is built. Each
  chain keeps its ports, lockup latches, exits and length, and takes a stripe
  of whole leaves of the tree, walked up the west half and down the east half
  with a nearest-neighbour walk inside each leaf, so that neighbours in a
  chain share a clock net and both ends lie at the south edge.
* Hold is repaired to the guard's 10 ps with the smallest margins that the
  measured correlation allows. The route stage repairs on global routes at
  -0.1 ps, as the top did at A0, which ends the router's own padding for
  crosstalk. Global routes read some ends better than the extraction of the
  routed wires (an end read +1.9 ps on global routes and -0.4 ps extracted
  in partition run 13), so the tree stage keeps 4 ps on the placement
  estimate, and an ECO on the routed database (``flow/eco_hold.tcl``)
  mends the ends under 3 ps on the final stage's extraction with delay
  cells, every other cell locked, before the final stage. The 3 ps covers
  sign-off's reading, 1.8 and 2.1 ps worse than the ECO's own on partition
  runs 16 and 17 (``runs/c0_layout.rst``). The kit's delay cells
  (``HB*xp67``) are freed for hold repair alone.
* The same ECO repairs the transitions that the extraction of the routed
  wires reads over the limit where the global routes did not: it steps up
  the buffer that drives each such net (to a lower threshold voltage, which
  keeps the cell's wires, else a size up) and repairs the few nets that no
  buffer drives, in rounds until none is left; where the changed nets do
  not route among the fixed wires it routes the whole level again. At the
  top these are the long nets to the ports at shift mode's 10 fF. It counts
  a net as over its limit from 77 ps, 3 ps under the guard's 80 ps, since
  sign-off's extraction read data transitions up to 2.8 ps higher than the
  flow's at the top's AXI ports (``make slew-correlation`` on top run 16,
  about 800 pins over 50 ps; in the partition up to 1.0 ps on pins over
  60 ps). It also
  repairs setup on paths that the routed wires leave failing, and takes out
  buffers that tie cells drive, which the layout's timer leaves untimed.
* The partition's minimum input delays are the C0 input budgets of the
  Timing budgets section, so the top pads only what the partition's views
  ask at its pins.

Placement repairs data transitions to 120 ps, and the tree and route stages
to the guard's 80 ps once the wires are known, with 10 fF on every output,
the load of ``shift`` mode, where ``func`` gives the DFI outputs 4 fF. The
tree stage repairs setup only where the tree leaves a miss, and then only on
the failing paths. Where setup repair takes out the last buffer between a
port and its logic, the flow puts a port buffer back, except on nets that
tie cells drive or that reach a clock pin; the nets of tie cells are held
out of transition repair.

