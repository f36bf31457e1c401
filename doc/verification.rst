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
workload            full rate on all four subchannels, the throughput and latency figures, replays on both channels
write_cadence       DR-1 and DR-18: back-to-back writes on one, two and four subchannels, ECC and CRC off, replays at the nine-phase cadence checked by a DRAM-side model at latencies 7 to 31
alert_sweep         DR-2 and DR-7: an alert at every offset of a full-rate stream, filter settings
credits_window      DR-3, DR-19 and DR-21: lockstep writes at the largest window, credits run out, 128-line walks with credits returning during them, every window value with an alert in the cycle in which a replayed line enters the delay line, four window commits under traffic and a commit during a walk
ranks               DR-6: mixed ranks in writes, replays and reads
reset_core          DR-8, DR-13 and DR-22: core resets in traffic with a commit pending, a reset between the two beats of a line, resets that meet a replayed line's launch on each subchannel, read enables that run on into each reset, accesses in the first cycle after, 64 credits used and returned
reset_axi           DR-13: AXI resets in traffic with a commit pending and a transfer in progress
skew_clamp          DR-9: every skew, the largest legal one and one above
read_phases         DR-10: every start phase, rank switches with short gaps, 32 bursts in flight
walk_alert          DR-11, DR-19 and the replay models' cases 1 to 10, 13 and 14, on both channels, latencies 7, 16 and 31, a commit held by the bursts of a fatal walk
read_backpressure   DR-14: ready low on each beat, drops, counters past 128, one corrected-line counter of each subchannel past 0xFFFF, and their clear
registers           the register map, strobes, clamps, commit, a register written on the edge of a load, a commit held by read lines in the decoder, every protocol error on every subchannel
==================  ==================================================================

The replay models' cases 11 and 12 (latency and the ready rise after a
walk) run in ``write_cadence`` and ``registers``. Case 15, a stale read, is
the controller's rule and has no counterpart at the block's ports, because
the block sees no addresses and the bench never reads a written line back.

Counter clears. The bench writes 1 to ``COUNTER_CLEAR`` only after
traffic has stopped and drained (``read_backpressure`` and its counter
saturation, ``registers``), and its model clears every counter when it sees
the write taken. No event falls near a clear, so the cycle in which a clear
acts (interface, Registers: events up to a+1 are cleared, those from a+2
count) is checked by no test. The model also counts a walk in
``REPLAYS_C`` where it starts the walk, at the acknowledge or at a
restart's log read, and not in the event cycle that the interface gives
(R+1 or D+7); counts are compared only after traffic has drained, so this
never shows. The write spacing of the slave (interface, Top-level ports)
is not checked by the bench either. The bench is one of the files
that the specification fixes (sign-off's lock item), so the project does
not change it.

The bench's PHY forgets the read bursts that it owes when a core reset
starts, so the short core resets of ``reset_core`` (1, 2, 3 and 20 cycles)
run with reads in flight that a real PHY would still return. Under the
interface's reset rule the chip never gives such a reset, and the two long
resets of that run (64 and 71 cycles) have the PHY return every burst while
the block is in reset.

In every run, and in every core reset of it (the power-on reset included),
the bench holds the outputs of all four partitions (``dut.u_subch0`` to
``u_subch3``) and the top's controller and DFI ports to the values that the
interface gives around a reset (Resets and Partition ports). It also checks
in every cycle that ``ctl_rd_last`` is low whenever ``ctl_rd_valid`` is low,
at the partition pins from a+3 of the power-on reset on and at the top
outside cycles a to a+2 of each reset. In ``reset_core`` the controller's
read enables run on for two whole bursts from cycle a, as from a controller
whose own reset lags, so that the partition's read enable register is seen
to clear in cycle a+3. We saw each of these checks fail in ``reset_core``
on a copy of the RTL with one fault that breaks its value, eighteen copies
in all (for example the partition's ``dfi_wrdata_cs`` without the port
hold, ``sts_line_tag`` without its reset, or the top's ``ctl_rd_valid``
without its mask), or on one of the three mutants below.

The workload prints ``FIGURE read_gbps_per_channel 67.20`` and
``FIGURE write_gbps_per_channel 59.73`` over a 2,016-cycle window that
starts at a line's first beat. ``make bench`` ran all twelve in 10.8 s
with the simulator's build already made and in 16.2 s with the build. About
half of the run time is the counter saturation of ``read_backpressure``
(131,000 cycles, 5.6 s alone). Run back to back on the same machine, the
twelve runs took 12.1 s with this bench and 12.4 s with the previous one,
so the reset checks cost no measurable time.

Latency figures
---------------

The workload also measures both latencies of the interface at the ports and
prints the largest value seen:

.. code-block:: text

   FIGURE write_latency_cycles 6
   FIGURE read_latency_cycles 7

The write latency is counted from the cycle of beat 0's handshake to the
cycle of the burst's first enabled phase on ``dfi_wrdata_en``. The read
latency is counted from the cycle of a burst's first valid phase on
``dfi_rddata_valid`` to the cycle in which its beat 0 is first offered on
``ctl_rd_valid``. Bursts are framed by counting enabled or valid phases and
are paired in order with the lines of the controller link, so the
measurement is armed only for the first part of the workload, before its
alerts, with every skew at zero. About 4,300 write bursts and 4,800 read
lines are measured. A latency above 6 or 7 cycles fails the run, and so
does a run in which nothing was measured. We saw each check fail on a copy
of the bench with the limits lowered to 5 and 6, where every line failed,
and on a copy in which the measurement was never armed.

Coverage and mutants
--------------------

Coverage from all runs is 99.85% of lines (670 of 671) and 98.49% of
branches (261 of 265) at the top, and 100% of both in the partition's own
run (``signoff run signoff/NAME.toml --only coverage`` with the bench
described here, on the RTL of ``d146cd7``; the same figures as on
``2af8b15``). Not reached are four branches of
the log's write queue (``rtl/mdp_retry_queue.sv`` lines 62, 77, 78 and 80),
which only an acknowledge earlier than the interface allows can reach.

We ran every draw below with ``signoff run signoff/NAME.toml --only mutants
--out DIR -j 4`` (``-j 3`` for the top's second draw), adding ``--seed 2``
for the second draw, on the RTL of commit ``d146cd7``, which is still the
RTL. The first column is the bench of ``f86367b``, the second the bench
described here (commit ``7daebea``; its top default draw is CI's run of
that commit). Each cell gives the mutants caught over all modules, then
those in control logic.

==========  ========  ====================  ====================
level       draw      before                now
==========  ========  ====================  ====================
top         default   30 of 30, 19 of 20    30 of 30, 19 of 20
top         seed 2    not run               29 of 30, 20 of 20
partition   seed 2    30 of 30, 19 of 20    30 of 30, 20 of 20
partition   default   29 of 30, 17 of 20    29 of 30, 18 of 20
==========  ========  ====================  ====================

The top's second draw was run only with the bench described here
(commit ``7daebea``), with the same figures as on commit ``2af8b15`` and
the same survivor, 22. In the three draws that have a before column every
mutant caught before is still caught. The new catches are 108 of the
partition's default draw and 99 of its second draw (Pins around a reset,
below). The partition's default draw keeps 30, which is open, and 94 and
106, which are equivalent, and the top's default draw keeps 103, as
before.

Mutants that survived an earlier bench, and what each got. The answers to
30 and 108 of the partition's default draw and to 99 of its second draw
are from the bench described here, the others from earlier benches, and
each of them still holds.

==================  ====  ======================================================  ==============================================
draw                no.   mutant                                                  answer
==================  ====  ======================================================  ==============================================
top, default        20    ``u_subch1.u_rd_path.u_align_fifo.rst`` stuck at 0      caught by ``reset_core``, resets at a launch
top, default        103   reset value of the walk's log-data flag                 equivalent
top, seed 2         2     commit acknowledge stuck at 0 in the load term          caught by ``registers``, a write on the edge
                                                                                  of a load
top, seed 2         4     saturated value of CORR_3_5, bit 12 inverted            caught by ``read_backpressure``, saturation
top, seed 2         22    test pin of ``u_subch1``'s gearbox stage gate inverted  equivalent
top, seed 2         105   alert clear of delay-line stage 46 at window 47         caught by ``credits_window``, alert at a
                                                                                  replayed line's entry
partition, seed 2   1     lost reset of ``replay_held`` in the ingress            caught by ``reset_core``, resets at a launch
partition, seed 2   99    ``port_hold`` stuck at 0 in the rank tracker            caught by every run, pins around a reset
partition, seed 2   100   write gearbox busy without its timeline                 caught by ``walk_alert``, a commit after a
                                                                                  fatal walk
partition, seed 2   107   read ECC busy stuck at 0                                caught by ``registers``, a commit behind reads
partition, default  30    bit 3 of the reset value of ``line_slot`` inverted      open, differs only at a partition pin
partition, default  94    ``rp_launch`` stuck at 0 in the ``line_tag`` condition  equivalent
partition, default  99    read ECC busy stuck at 0 (as 107 of seed 2)             caught by ``registers``, a commit behind reads
partition, default  106   second hold-buffer macro enable stuck at 1              equivalent
partition, default  108   ``port_hold`` stuck at 0 in the clear of ``out_last``   caught by ``reset_core``, pins around a reset
==================  ====  ======================================================  ==============================================

Resets at a launch. The name of mutant 20 is only one alias of the
partition's inverted fourth reset stage. The FIFO's own reset reads the
stage directly and is not touched. The mutant removes the reset where it is
ORed in: the enables of ``u_subch1``'s CRC and DFI output clock gates in the
write gearbox, and two ``rst || port_hold`` terms that ``port_hold`` already
covers. The sign-off command starts the mutant runs with every flop at one,
so the power-on reset still opens both gates. After that the CRC register keeps a value through a reset only if the
reset reaches the partition while the gearbox stage holds a first half whose
second half never comes, which only a replayed line launched in the last
cycle before the reset does. That value then corrupts the CRC of the first
line after the reset. ``reset_core`` now times a reset so on each
subchannel, and a second one with the launch in the first cycle of a
one-cycle reset, which leaves a lost-reset ``replay_held`` set (mutant 1).

Saturation. After elaboration each of the 40 corrected-line counters has
its own hold at 0xFFFF, so only the counters that the run saturates are
covered. ``read_backpressure`` takes CORR_0_2, CORR_1_8, CORR_2_9 and
CORR_3_5 four lines past 0xFFFF in 131,000 cycles. The rest, and the
UNCORR, OVERRUN, ALERTS and REPLAYS counters, are not saturated, which would
take about 1.3 million cycles for the corrected-line counters alone. Device
5 of subchannel 3 is in the set because it is the second draw's survivor.

Alert at a replayed line's entry. New lines never enter the delay line in
the cycle of an alert, but a replayed line can, in the cycle after its
launch. For every window value ``credits_window`` now detects a second
alert in the cycle in which the first replayed line of a walk enters.

Equivalent mutants:

* 103 (top, default). The flag is read only in the walk state, every entry
  to that state sets it, and a reset leaves the sequencer idle.
* 22 (top, seed 2). The inverted test pin keeps the stage gate open whenever
  the original follows ``half_valid``, and the reverse with ``scan_en``
  high, which in the RTL only reaches clock gates. The stage registers then
  differ only in cycles after one with ``half_valid`` low. They are read
  only through ``stage_valid`` (the placement enables and the CRC mask) or
  go into the rank of timeline phases that are not enabled, which
  ``dfi_wrdata_cs`` masks. So no output differs.
* 94 (partition, default). The mutant also loads ``line_tag`` at a beat 0
  handshake in a cycle with ``rp_launch`` high. In the top the two never
  meet in one partition. The sequencer keeps ``rp_hold_next`` high while a
  handed-out line waits in its launch delay line, so ``ctl_wr_ready`` is low
  in every launch cycle except for a beat 1, and a core reset holds ready
  from stage 3 while stage 4 clears the delay line and the partition
  together. No output of the top or of the partition differs. A monitor on
  all four partitions over the twelve runs saw no launch in a cycle with a
  beat 0 handshake.
* 106 (partition, default). The mutant writes ``beat`` into the second macro
  at ``line_slot`` in every cycle without ``rp_read``. Both registers change
  at a beat 0 handshake, so after a line's beat 1 the extra writes repeat
  that line's own second half. The only other data is beat 0, written in the
  cycle after its handshake to a slot that is not yet logged and overwritten
  by beat 1 in the next cycle. Slots are reused only after their credit has
  come back, so even a line whose beat 1 never comes touches no held line,
  and after a core reset the stale ``beat`` goes to slot 0, which the empty
  log never reads before the first line rewrites it. The macros are read
  only at logged slots, so no output differs. The same monitor saw no replay
  read of a slot whose second half such a write had changed.

A commit after a fatal walk. After a fatal status a channel counts as idle
once its handed-out lines have launched, so the write gearbox alone holds a
commit while their bursts go out. ``walk_alert`` sends a line on the other
channel with beat 0 two cycles before the last of those bursts ends, and
expects it under the old configuration.

A commit behind reads. The interface (Registers) now holds a commit until
every read path, alignment FIFO, decoder and return stage included, is
empty. ``registers`` flips ECC_EN and commits it while five back-to-back
read lines with a corrected symbol pass the decoder of subchannel 0 or 3.
Two more bursts follow five cycles apart, so each arrives while the line
before it is in the decoder and the return stage has emptied. Every read
line must come out under the old setting. With C the cycle of the last
burst's first valid phase, its beat 1 is taken in C+8 and the load falls in
C+9, so a write line with beat 0 in C+7 or C+8 must go out under the old
setting and one in C+9 under the new. Mutant 107 of the second draw, which
is 99 of the default draw, loads the commit in the cycle in which the last
burst arrives. Both checks then fail in ``registers``: the last read line
comes out with the flags of the new ECC_EN, and the write lines in C+7 and
C+8 go out new. The bench also fails when the commit would be requested
outside the read train, which we saw on a copy that requested it eleven
cycles late.

Pins around a reset. The interface now gives the value of every partition
output around a core reset (Partition ports) and of the top's ports that
come straight from the partitions (Resets). The bench checks the top's
ports in every reset of every run. A first version also read the partition
pins through a probe bound into each ``mdp_subch`` instance, and passed on
the RTL in all twelve runs, but the sign-off command's design check
refuses a bench that reaches inside the design, so the probe was taken out.
The partition's own values in the table are therefore not checked by the
bench. Of the three mutants that were open before:

* 108 (partition, default). The mutant keeps ``out_valid`` as well as
  ``out_last`` through stage 3. After a read beat in cycle a+2 the top's
  ``ctl_rd_last`` can then be high in cycle a+3 with its ``ctl_rd_valid``
  low. ``reset_core`` fails in its mid-traffic resets.
* 99 (partition, seed 2). The name is one alias of the partition's whole
  ``port_hold``, so the mutant lifts the hold of every partition output,
  and the top's ``dfi_wrdata_cs`` shows the write gearbox's output register
  from cycle a+2 of the power-on reset, where the sign-off command starts
  each flop at one, so every run fails.
* 30 (partition, default) stays open. ``sts_line_slot`` reads 8 instead of
  0 while ``sts_line_valid`` is low after a reset, against the table in
  Partition ports. The top reads the pin only with ``sts_line_valid``, and
  a line's beat 0 loads ``line_slot`` before any use, so no port of the top
  differs and the bench cannot see it.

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
     - shifts a pattern through each of the eight chains of the partition and the top, on the routed netlists of A0 (``scanshift``), B0 (``scanshift-b0``) and C0 (``scanshift-c0``)
     - a cut chain
   * - ``make vt-share``
     - SLVT share of each level and of the whole design
     - an SLVT-heavy netlist
   * - ``make view-arcs``
     - every timing view of the partition has only arcs from or checked against its clock
     - a view with one arc turned combinational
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
     - the two Murphi models of the write retry, each with the controller's command rule, and their negative runs
     - the read rule switched off, which must give a stale read, and the command rule switched off in each model, which must give data while ready is low and a line refused while its command is at the DRAM
   * - ``make hold-buffer-area``
     - hold-buffer area over standard-cell area of each level
     - hold buffers swapped for stronger cells
   * - ``make flat-timing``
     - both levels timed flat at both corners and in both modes, with the clock arrival of each group of clock pins
     - a tight clock, a cell that no library has, a net missing from a SPEF
   * - ``make b0-figures``
     - cells the B0 ECO touched against 4% of the A0 instances, B0 setup, hold and transitions, hold-buffer share
     - a DEF with every cell moved, a summary with a setup miss
   * - ``make clock-slew``
     - every clock pin of the six sign-off configurations, in each mode at SS, TT and FF on sign-off's extraction, against the constraints' 60 ps limit on clock paths
     - the partition's SRAM clock driver turned into a ``BUFx4``
   * - ``make handoff-read``
     - reads the hand-off views of both levels at A0 and B0 as the chip would: outlines and port sets, a chip session a corner, and the corner order of the Liberty arcs
     - a renamed LEF pin, a fast view copied from the slow one, an SDC query that matches nothing, a 700 ps clock, a top netlist without the tie cell of ``s_axi_bresp[0]``

Each ``-fails`` target runs the failing cases of its check. The scan shift,
the four-state simulation and the B0 figures read the netlists and
databases that the flow left. ``make signoff`` runs every check of this
list but the constraint check and the model checks, which run in CI
(``make model`` by hand), and the hand-off read, which runs after ``make
handoff`` on the views that it collects. ``make view-arcs-fails`` was run by hand on the
views of ``2af8b15``, where it failed as it must.
