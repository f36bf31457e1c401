Replay latency and the registered replay path
=============================================

A second review of the plan found that a replay handshake is the
controller's write command, but the block launched the held line a fixed six
cycles after it, with no programmed write latency (design review, DR-18).
We changed the sequencer so that each handed-out line waits in a launch
delay line for Q-6 cycles, Q being the committed ``REPLAY_LATENCY``, and is
then read from the hold buffer and launched. The slot now reaches the
partition from a register, where the plan had the log's read data address
the hold buffer in the same cycle. ``rp_hold`` moved onto a register too,
because flat timing had missed on it by 26.2 ps (Flat timing and hold-buffer
area, Failing path).

Synthesis and layout
--------------------

The partition is unchanged. The top's figures, from its flow summaries:

==========================  ====================  ==========================  ======================================
figure                      before (``5743582``)  launch line (``ee9b3b8``)   one rp_hold a partition (``7f7a86d``)
==========================  ====================  ==========================  ======================================
synthesized cells           5,275                 7,345                       7,111
registers                   1,483                 2,119                       2,121
setup at SS (flow)          not kept              +33.2 ps                    +26.7 ps
hold at FF (flow)           not kept              +9.2 ps                     +7.3 ps
replay path slack (flow)    not kept              179.6 ps                    193.5 ps
==========================  ====================  ==========================  ======================================

Each channel's launch delay line has 25 stages of read, mark, slot, phase
and rank bits (308 flip-flops and one clock gate). The replay path now runs
from the slot register in the strip to the hold buffer's address.

The top's whole sign-off run on the layout of ``ee9b3b8`` passed every check
but the run record, whose figures the change had moved. Flat timing on it
still missed by 13.0 ps on ``rp_hold`` to ``ctl_wr_ready_0`` (Flat timing and
hold-buffer area, Registered rp_hold), and one register for each partition
ended that.

Port drivers for B0
-------------------

The first B0 trial (B0 hold and transition ECO) touched 10.4% of the top's
instances against 4%, because 1,323 output nets of the A0 top exceeded
80 ps at the 10 fF that shift mode puts on every output. The top's flow
constraints now load every output with 10 fF and limit output nets to
80 ps (``f225037``). The rebuilt top has 16,722 placed cells (+1,673) and
2,187.3 um2 of cell area (+234 um2), its flow setup is +35.1 ps and its hold
+4.1 ps, and the B0 ECO then touches 73 of its cells.

Not checked
-----------

- The launch delay line's area could shrink by storing each line's fields
  once instead of shifting them, about 90 flip-flops a channel. Not tried.
- The flow's port sizing was judged by the B0 trial alone, not by a sweep.
