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

Coverage from all runs is 99.8% of lines and 98.1% of branches at the top
(``signoff run --only coverage``). In the partition's own whole sign-off run
it is 100% of both. Not reached are four branches of the log's write queue
(``rtl/mdp_retry_queue.sv`` lines 62, 77, 78 and 80), which only an
acknowledge earlier than the interface allows can reach, and the saturation
branch of the counters (``rtl/mdp_counters.sv`` line 27), which needs a run
of about 131,000 cycles.

The mutant draw with the default seed catches 29 of 30 mutants and 19 of 20
in control logic, and a second draw (``--seed 2``) 27 of 30 and 18 of 20.
The survivors and why no port-level test reaches them:

=======  ============================================  ==================================================
draw     mutant                                        reason
=======  ============================================  ==================================================
1, 19    reset term of two gearbox clock-gate enables  the registers clean themselves from any start the bench can give
1, 101   reset value of the walk's log-data flag       one extra hold-buffer read while a line launches, which does not change the launched line
2, 2     commit acknowledge stuck at 0                 the shadows load again for one or two cycles with the same values
2, 21    a clock gate's test pin inverted              the gated stage loads every cycle but is read only when it holds a line
2, 109   ``+2`` to ``+3`` in the FIFO clash check      the two halves of a burst always sit in adjacent FIFO entries
2, 4     saturating value of a counter                 shows only at 0xFFFF, which needs about 131,000 cycles
2, 108   saturating value of a counter                 as above
=======  ============================================  ==================================================

The saturation run was measured at 5.3 s of RTL simulation. It is left out
because the sign-off repeats every run from four starts on two netlists.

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
     - 
