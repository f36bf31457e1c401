Port timing fixes after placement
=================================

The third top placement left three port paths that met only by the margin
of the day, and one that failed. We changed the RTL for two of them and the
partition's flow constraints for the third, and looked at the fourth.

Replay request
--------------

``ctl_rp_req`` was ``req_q && !walk_end && !empty_end``, four gates behind
the sequencer's registers in the strip, with the pin 160 um away on the north
edge. The request register now falls one cycle ahead of ``walk_end`` (the
newest entry is taken at the port) and of ``empty_end`` (an empty walk can
start in the next cycle), so the port is the register itself. The offer
``ctl_rp_valid`` is registered the same way, from the next value of the
offer and the port handshake. Both registers load the top's port hold one
cycle ahead, from ``rst_n`` and the first three reset stages, so the top no
longer gates them.

The port cycles are unchanged. A comparison of the old and new channel
sequencer, side by side under random alerts, acknowledges, ready and line
traffic, matched on every output in 6.4 million cycles, with 8,376 empty
walks, 4,663 walks and 323 fatal stops. The top testbench passed all twelve
runs with the new RTL.

Reset copies
------------

The top's port hold came from one ``core_stage1`` at the west end and reached
the easternmost outputs through twelve buffers. Each subchannel and each
sequencer now has its own copy of the four reset stages, and the subchannel
copy of stage 2 drives the partition's ``rst_n``. Synthesis keeps the 24 new
registers under its register policy, and its register record lists each of
them as kept, so no keep of its own was needed.

scan_en budget
--------------

The partition's flow constraints gave ``scan_en`` no input delay, so its own
tree took up to 650 ps and the partition view left the top about 200 ps to
reach the far partition. The partition now gives ``scan_en`` 400 ps of input
delay. Two placements of the partition, alike but for that line, show the
cost::

    scan_en 0 ps:    SCANEN slack 210.6 to u_ingress.beat[50]$_DFF_P_/SE arrival 653.5
    scan_en 400 ps:  SCANEN slack 110.5 to u_ingress.beat[150]$_DFF_P_/SE arrival 753.9

=============================  ===========  =============
figure                         scan_en 0    scan_en 400
=============================  ===========  =============
setup WNS (ps)                 66.0         46.8
partition scan_en tree (ps)    654          354
cells                          21,935       22,195
cell area (um2)                3,857.2      3,864.2
hold WNS, ideal (ps)           18.5         19.0
=============================  ===========  =============

The faster tree costs 260 cells and 19 ps of setup margin on register paths
of the ECC and the gearbox, which still meet.

Top, before and after
---------------------

The top was placed again with the new RTL and the views of the partition
placed under the new budget. The flow scripts of that run also hold the
clock-tree work in progress, so small changes elsewhere are not ours alone.
The slacks below are those of the placed database with placement wires, as
the flow reports them.

=============================  ===========  ===========
figure                         third run    after
=============================  ===========  ===========
setup WNS (ps)                 -3.0         36.3
worst ``scan_en`` pin (ps)     -3.0         56.2
view asks ``scan_en`` (ps)     717          387
``ctl_rp_req_1`` (ps)          29.6         183.6
``ctl_rp_req_0`` (ps)          41.2         187.8
``ctl_rd_valid_3`` (ps)        44.5         73.5
worst ``scan_out`` (ps)        26.2         36.3
``rst_n`` to ``req_q`` (ps)    none         67.2
cells                          11,784       12,049
=============================  ===========  ===========

The worst top path is now ``scan_out[1]``. The request registers take
``rst_n`` itself for the hold, a new path from the west pin to the strip
below the channel of ``u_subch2`` and ``u_subch3``, which meets with 67 ps.
The top's ``scan_en`` tree stops repairing once the pins meet the view, so
it arrives about 480 ps after the clock rather than within a share of its
own.

scan_out
--------

``scan_out`` keeps the functional 430 ps budget, which the locked limits set
for every port. In the third run its last hop ran from the partition view
of ``u_subch3`` (202 ps to its pin) through seven buffers across about 300 um
to the west pins (264 ps). Two ways to take the partition out of that path
were looked at, both in the stitching of the top's chains:

- A top flop at the east end as the last element of each chain. The port
  path is then its clock-to-output (about 55 ps) and the same 300 um, about
  150 ps more margin than now.
- The top's own segment of each chain behind the partitions instead of in
  front of them, walked from east to west, so that each chain ends at a top
  flop near the west end of its stripe (1 to 151 um from the west edge in the
  third run). The port path is then at most half as long, and the long hop
  becomes a scan input, which only shift times.

Both need a lockup latch between ``u_subch3`` and the top segment, which the
stitching now adds wherever a chain enters a block or changes clock. The
second keeps every flop where it is and is the one we would take. Neither was
made here.

Own checks on these databases
-----------------------------

The SLVT share and the B0 count ran on the placed databases above, and the
B0 count also on the first routed partition. At the top the count leaves
out 2,600 hold endpoints that fail A0 already. The top's clocks are ideal
there, while the views now come from the partition with its clock tree, and
with the earlier views of the placed partition the same count found 21. They
are for the top's clock tree to settle.

========================  ==========  ===========  ============
figure                    partition   top          limit
========================  ==========  ===========  ============
SLVT share, placed        0.23%       3.22%        35%
B0 cells, placed          28 (0.13%)  12 (0.10%)   4% of cells
B0 cells, routed          7 (0.03%)   not run      4% of cells
========================  ==========  ===========  ============

The whole design has 0.59% SLVT. In the routed partition one hold endpoint
and six nets fail at B0 alone, and no endpoint fails A0.

Not checked: routed timing of these paths, the clock tree's share of the ``scan_en`` and
``scan_out`` paths, and hold at the fast corner.
