Verification
============

The design is verified by a self-checking top-level testbench written from
the interface document, a Python reference model that supplies its known
answers, two Murphi models of the write retry, and a few simulations and
scripts of our own. The sign-off command runs the bench on the RTL and on
both netlists, measures coverage and draws mutants.

Testbench
---------

``tb/bracken_mdp_tb.sv`` drives all ports of ``bracken_mdp``. It models the
controller (credits, write lines with tag, rank and phase, read enables and
ready), the PHY and DRAM (every DFI write phase checked against the expected
burst, read bursts per rank with rank-dependent latency, start phases, gaps
and injected symbol errors), ALERT_n and the replay link. It reads the
model's vectors (``tests/cases/ecc_crc_vectors.hex`` and
``tests/cases/read_error_vectors.hex``) for the encoder, CRC and correction.
The partition is tested where it stands, as ``dut.u_subch0`` to ``u_subch3``.

==================  ==================================================================
run                 covers
==================  ==================================================================
workload            full rate on all four subchannels, the throughput figures, replays on both channels
write_cadence       DR-1 and DR-18: back-to-back writes on one, two and four subchannels, ECC and CRC off, replays at the nine-phase cadence checked by a DRAM-side model at latencies 7 to 31
alert_sweep         DR-2 and DR-7: an alert at every offset of a full-rate stream, filter settings
credits_window      DR-3, DR-19 and DR-21: lockstep writes at the largest window, credits run out, 128-line walks with credits returning during them, every window value, four window commits under traffic and a commit during a walk
ranks               DR-6: mixed ranks in writes, replays and reads
reset_core          DR-8, DR-13 and DR-22: core resets in traffic with a commit pending, a reset between the two beats of a line, accesses in the first cycle after, 64 credits used and returned
reset_axi           DR-13: AXI resets in traffic with a commit pending and a transfer in progress
skew_clamp          DR-9: every skew, the largest legal one and one above
read_phases         DR-10: every start phase, rank switches with short gaps, 32 bursts in flight
walk_alert          DR-11, DR-19 and the replay models' cases 1 to 10, 13 and 14, on both channels, latencies 7, 16 and 31
read_backpressure   DR-14: ready low on each beat, drops, counters past 128 and their clear
registers           the register map, strobes, clamps, commit, every protocol error on every subchannel
==================  ==================================================================

The replay models' cases 11 and 12 (latency and the ready rise after a
walk) run in ``write_cadence`` and ``registers``. Case 15, a stale read, is
the controller's rule and has no counterpart at the block's ports, because
the block sees no addresses and the bench never reads a written line back.

The bench's PHY forgets the read bursts that it owes when a core reset
starts, so the short core resets of ``reset_core`` (1, 2, 3 and 20 cycles)
run with reads in flight that a real PHY would still return. Under the
interface's reset rule the chip never gives such a reset, and the two long
resets of that run (64 and 71 cycles) have the PHY return every burst while
the block is in reset.

The workload prints ``FIGURE read_gbps_per_channel 67.20`` and
``FIGURE write_gbps_per_channel 59.73`` over a 2,016-cycle window that
starts at a line's first beat. All twelve runs take about 6 s.

Coverage and mutants
--------------------

Coverage from all runs is 99.85% of lines and 98.13% of branches at the
top, and 100% of both in the partition's own run (whole sign-off runs on the
frozen RTL, commit ``7f7a86d`` and later). Not reached are four branches of
the log's write queue (``rtl/mdp_retry_queue.sv`` lines 62, 77, 78 and 80),
which only an acknowledge earlier than the interface allows can reach, and
the saturation branch of the counters (``rtl/mdp_counters.sv`` line 27),
which needs a run of about 131,000 cycles.

The mutant draw with the default seed on the frozen RTL (CI in a fresh clone
of ``f225037``) catches 29 of 30 mutants and 19 of 20 in control logic. Two
survive:

=======  ==================================================  ==================================================
number   mutant                                              reason
=======  ==================================================  ==================================================
20       reset of ``u_subch1``'s alignment FIFO stuck at 0   not found yet; the FIFO's read ring and due bits then start from the simulator's initial values, and no run shows a wrong read
102      reset value of the walk's log-data flag             the flag is read only during a walk, and every walk start sets it, so the reset value never shows
=======  ==================================================  ==================================================

The first survivor is an open weakness of the bench. The second draw
(``--seed 2``) was last run on the RTL before the replay latency change
(commit ``764c93b``), where 27 of 30 and 18 of 20 were caught, and has not
been run on the frozen RTL. Its survivors then were the commit acknowledge
stuck at 0, a clock gate's test pin inverted, ``+2`` to ``+3`` in the FIFO
clash check and two counter saturation values.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - what it does
     - seen to fail on
   * - ``make xcheck``
     - four-state simulation of the RTL and both synthesized netlists: no control output is unknown after reset
     - a control register without reset
   * - ``make scanshift``
     - shifts a pattern through each of the eight chains of the partition and the top
     - a cut chain
   * - ``make vt-share``
     - SLVT share of each level and of the whole design
     - an SLVT-heavy netlist
   * - ``make b0-count``
     - cells that B0's 10 ps hold uncertainty and 80 ps data transition would touch, per level
     - a case with extra uncertainty
   * - ``make check-floorplan``
     - utilization, channels, keep-outs, pin sides, macro orientation, chains and routing layers
     - five broken layouts and settings
   * - ``make check-constraints``
     - unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies
     - an SDC line naming a missing port
   * - ``make model-test``
     - unit tests of the reference model against independent computations
     - a wrong expected cycle in each replay-latency test
   * - ``make model``
     - the two Murphi models of the write retry, and the message model without the read rule
     - the read rule switched off, which must give a stale read
   * - ``make hold-buffer-area``
     - hold-buffer area over standard-cell area of each level
     - hold buffers swapped for stronger cells
   * - ``make flat-timing``
     - both levels timed flat at both corners and in both modes, with the clock arrival of each group of clock pins
     - a tight clock, a cell that no library has, a net missing from a SPEF
   * - ``make b0-figures``
     - cells the B0 ECO touched against 4% of the A0 instances, B0 setup, hold and transitions, hold-buffer share
     - a DEF with every cell moved, a summary with a setup miss

Each ``-fails`` target runs the failing cases of its check. The scan shift,
the four-state simulation and the B0 figures read the netlists and
databases that the flow left. ``make signoff`` runs every check of this
list but the constraint check and the model checks, which run in CI
(``make model`` by hand).
