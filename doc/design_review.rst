Design review
=============

The plan was reviewed before design work against the requirements alone.
Each finding below came with a worked failing case and was checked against
the macro views or by recomputing its figures. The plan carries every fix.
The last column names the testbench run (``+test=NAME``) or the layout run
that shows the fix holds.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Lines arrive every 2 cycles but bursts drain every 2.25, so burst k
       starts 5 + floor(k/4) cycles after its data and drifts from its
       command.
     - serious
     - Each line carries the start phase chosen by the controller's command
       timing. The latency is fixed from the data and the halves arrive in
       consecutive cycles.
     - ``write_cadence``: back-to-back writes on one and on both subchannels,
       every burst's cycle and phase checked.
   * - DR-2
     - The controller issues a write about 16 cycles before its data. If an
       alert or full slots drop ready, the DRAM gets junk with a bad CRC or a
       replayed line at the wrong address, silently.
     - serious
     - Credits for slots. The controller drains its issued writes before it
       acknowledges a replay, and ready falls only then, at a line boundary.
     - ``alert_sweep`` (alert at every cycle offset of a full-rate stream)
       and ``credits_window`` (writes run to zero credits).
   * - DR-3
     - Two subchannels at full rate give 0.89 log writes a cycle, two at
       once four times in nine. Retiring by reading the log doubles the port
       load and halves write throughput.
     - serious
     - A two-entry queue before the log port. Retirement counts closed
       windows in a delay line of flops and never reads the log.
     - ``credits_window`` (lockstep writes with the window at 63) and the
       workload's write figure.
   * - DR-4
     - The first replay path budget left out the macros' 40 ps early clock,
       the tap skew and OCV on about 400 ps of unshared clock.
     - serious
     - New split of the period (top 520 ps, partition 352 ps, 25 ps clock
       OCV, 25 ps spare) and an ``rp_*`` input delay of 480 ps. The log's
       branch leaves the trunk next to its partitions' taps.
     - Placed timing of the path at the partition and the top; routed and
       flat timing at the slow corner are still to run.
   * - DR-5
     - A 2,000-cycle window counts 888 lines a subchannel (59.67 GB/s); a
       read window that starts mid-line counts 67.13 GB/s.
     - serious
     - The window is 2,016 cycles (112 x 18), starts at a line's first beat
       and counts whole 32-byte beats.
     - ``workload`` figures, held to 67.2 and 59.7 by the limits.
   * - DR-6
     - A write to rank 1 after one to rank 0 had no rank for
       ``dfi_wrdata_cs``, in a new write or a replay.
     - minor
     - A rank field on the write link, stored in the log.
     - ``ranks``: mixed-rank writes and a replay of them.
   * - DR-7
     - An alert between the two beats of a line either deadlocks (the walk
       waits for beat 1, which waits for ready) or replays a slot whose upper
       half was never written.
     - serious
     - A line takes its slot and log entry at beat 1, and ready falls only at
       line boundaries after the acknowledge.
     - ``alert_sweep`` with the alert on each beat.
   * - DR-8
     - With one reset stage in the top and more in the partitions, a
       partition's ready stays high for a few cycles while the log behind it
       is in reset, and the sequencer leaves reset first.
     - serious
     - Every core register sees the reset after four stages, and ready and
       valid outputs are low from the first stage to the last.
     - ``reset_core``: ``rst_n`` in mid-traffic, then a write, a read and an
       alert in the first cycle after the reset.
   * - DR-9
     - With a depth of 6 a 3-bit skew accepts 6 or 7, an entry is
       overwritten before it is read, and another burst's data returns with
       clean syndromes.
     - serious
     - The skew register clamps to ``ALIGN_DEPTH`` minus one and reads back
       the clamped value.
     - ``skew_clamp``: the largest legal skew and one above it.
   * - DR-10
     - A burst that starts on phase 1 shares a 320-bit entry with the next
       rank's burst after a 2-tCK gap, and one delay per entry misaligns one
       of them.
     - serious
     - Each burst is realigned to phase 0 before the FIFO, so an entry holds
       half a line of one burst.
     - ``read_phases``: every start phase, rank switches with 1- and 2-phase
       gaps.
   * - DR-11
     - An alert during a walk that restarts at once leaves about 7 lines a
       subchannel with commands at the DRAM and no data, each fails CRC and
       alerts again, and the replay never converges.
     - serious
     - Lines already handed out finish before the restart. The message model
       includes the command-to-data latency.
     - Replay message model, and ``walk_alert``.
   * - DR-12
     - Pins facing east with the lower macro mirrored put the two address
       groups about 80 um apart, both needed in the replay cycle.
     - minor
     - Lower macro MY, upper R180, groups within 8 um of the stack's middle.
     - Floorplan check of macro orientation in CI.
   * - DR-13
     - After a core reset alone the shadows are cleared (skew 0 while the
       register reads 2) or unknown, and a commit that waits for an idle path
       never lands under the workload.
     - minor
     - A core reset alone reloads the shadows from the registers. The commit
       waits for an idle path with a pending bit, and an AXI reset alone
       cancels it.
     - ``reset_core`` and ``reset_axi`` with a commit pending, and the
       four-state simulation after reset (not yet run).
   * - DR-14
     - Ready high for beat 0 and low for beat 1 shifts every later line by
       half a line at the controller.
     - minor
     - Ready is an obligation while valid is high. A held beat keeps the
       valid/ready rule, lines arriving meanwhile are dropped whole with an
       overrun bit, and ``ctl_rd_last`` frames lines.
     - ``read_backpressure``: ready low on each beat.
   * - DR-15
     - The SRAM clock advance is buffer delay, about 22 ps at the fast
       corner against 50 ps of hold, so B0 touches about 530 inputs a
       partition.
     - minor
     - About one hold cell per SRAM input is planned with room near the pin
       edges. An SRAM more than 5% of the period from the mean on a port path
       is listed as an offset.
     - Fast-corner hold in the full pass and the B0 instance count (not yet
       run).
   * - DR-16
     - The rotated log is 16.72 um tall in a 20 um strip, leaving 3.3 um
       where its 138 pins need 6 um.
     - minor
     - The strip is 24 um and the die about 380 x 159 um.
     - Floorplan check in CI.
   * - DR-17
     - The partition clock pin was at the west end of the south edge in one
       section and at its middle in another.
     - minor
     - West end of the south edge, next to ``rp_*``.
     - Floorplan check of pin sides.
