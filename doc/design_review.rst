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

Second review
-------------

A second reading of the plan against the requirements found the cases
below. Each was checked against the interface and the RTL of the time, and
the last column names the run that shows the outcome.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-18
     - A replay handshake is the controller's write command, but the log
       holds no phase and no register holds the write latency. Two lines
       replayed at the nine-phase cadence with a 14-cycle latency must start
       14 cycles after their commands on phases 0 and 1. A fixed 6-cycle
       launch samples the wrong beats and runs into the retry limit.
     - serious
     - The controller gives the phase with each handshake
       (``ctl_rp_phase_C``), and the committed ``REPLAY_LATENCY`` (7 to 31)
       times the burst. A launch delay line in each sequencer carries the
       handed-out lines, so the hold-buffer read now starts at a register.
     - ``write_cadence``: walks at the nine-phase cadence with latencies 7,
       10, 14, 20 and 31, every replayed burst checked by a DRAM-side model
       that knows only the command cycle, its phase and the latency.
   * - DR-19
     - A line's first window mark could retire it after its replay failed,
       and a second alert would then find nothing to walk.
     - serious
     - Already handled: an alert removes every mark, each replayed line gets
       a new one at its launch, and retirement goes on during a walk. Marks
       of lines still waiting for their launch are removed too.
     - ``walk_alert``: a second alert at six offsets after a replay, at
       latencies 7, 16 and 31. ``credits_window``: 128-line walks in which
       credits return during the walk, every one exactly once.
   * - DR-20
     - Reads go on during an alert window and a walk, so a read of an address
       can return older data than a read before it, or data that was never
       written correctly.
     - serious
     - The block has no addresses, so the interface makes it the
       controller's rule: no read of an address with an unretired write, or
       an answer from the controller's own copy, until the credit returns.
     - The replay message model with reads, and its negative run without
       the rule (Bracken-MDP replay models).
   * - DR-21
     - A commit that waits only for the FIFO and gearbox moves the window's
       tap under held lines, so credits are lost or counted twice.
     - serious
     - Already handled: a commit waits until no line is in a window and no
       replay is requested, walking or waiting for a launch.
     - ``credits_window``: four window changes between 40 and 60 under
       full-rate traffic, and a commit during a walk, with every credit
       counted.
   * - DR-22
     - A core reset alone leaves the controller without credits, and ready
       can fall between the beats of a line, so later lines are framed from
       the wrong beat.
     - serious
     - A core reset is a link restart for the controller: it drops the half
       line and its outstanding writes and starts from beat 0 with 64
       credits. The block returns no credit for a line taken before it.
     - ``reset_core``: reset between beat 0 and beat 1 on each subchannel,
       then 64 lines and every credit back.
   * - DR-23
     - The logs are turned by 90 degrees, which a FinFET process with a
       fixed gate direction can't build. DRC and LVS of the abstracts pass.
     - serious
     - Already handled in the layout: the logs stand upright with pins
       facing east. Every SRAM is placed R0, MX, MY or R180 only.
     - Floorplan check in CI (case ``floorplan_sram_turned``).

Registered replay hold
----------------------

The replay hold was moved into the partition after the RTL freeze, because
the flat path from the top's hold register through the write ingress to
``ctl_wr_ready`` missed at B0 (Flat timing and hold-buffer area record). A
reading of the changed specification against the requirements and the plan
alone, by a reader who had no part in the change, gave the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-24
     - The acknowledge must now reach a register inside the partition in
       one cycle. Formed into one hold signal in the strip, it crossed the
       north band, the partition's height and the strip, and back to the
       partition's pin: the top's layout missed it by 73 ps at the tree
       stage, with 428 um of wire for 66 um of distance.
     - serious
     - The sequencer sends its part of the hold (``rp_hold_next``,
       ``rp_ack_open``) from the strip, and the acknowledge enters each
       partition on the north edge as ``ctl_rp_ack``, near its port, with
       the controller budget of 470 ps.
     - Floorplan check of pin sides. ``make flat-timing``, group
       ``rp_ack``, at both revisions.
   * - DR-25
     - If the hold register sat behind the write path's clock gate, an
       acknowledge with no write traffic would not take ready low, and ready
       could stay low after a core reset.
     - moderate
     - The register is clocked in every cycle and cleared by the
       partition's reset, as the interface now states.
     - Every run checks ready in every cycle of a walk, including walks
       with no write traffic (``alert_sweep``) and a reset after the retry
       limit (``walk_alert``).
   * - DR-26
     - An acknowledge outside a request now reaches the ports through the
       hold, and the interface gave it no outcome.
     - minor
     - The interface makes one acknowledge a request, while
       ``ctl_rp_req_C`` is high, the controller's rule, and leaves any other
       acknowledge undefined.
     - Interface, section Write retry. The bench's controller follows the
       rule.
   * - DR-27
     - The claim that no partition output depends on an input in the same
       cycle could fail for status pulses or for ``cfg_*`` masking at an
       output, and the partition port table left out the clock, reset and
       scan ports.
     - minor
     - The table lists every port. The claim is checked on the views
       themselves, which have no arc from an input to an output.
     - ``make view-arcs`` on the A0 and B0 views, and ``make
       view-arcs-fails``.
   * - DR-28
     - At a core reset the top holds only its ready and valid outputs from
       edge a. The ports that come straight from the partitions
       (``ctl_rd_last``, ``dfi_wrdata``, ``dfi_wrdata_cs``,
       ``dfi_rddata_cs``) can still show cut traffic for up to four cycles,
       and the partition's own ``ctl_wr_ready`` can take a beat in cycles a
       and a+1 that the controller does not see taken.
     - minor
     - Left in the frozen RTL. The interface states the values of every
       partition output and the exceptions at the top's ports, and that the
       PHY and the controller qualify these ports with their enables and
       valids during a reset. The reset clears the beat taken in the
       partition.
     - Interface, sections Resets and Partition ports. Every run checks the
       pins of all four partitions and the top's ports in every reset
       (``reset_core`` in mid-traffic, with read enables running on).

C0 input budgets
----------------

The C0 budget sections of the specification were read against the
requirements and the plan by a reader who had no part in them, who worked
each item through timing sessions of the released layouts and of C0
partition run 9. The fixes below are in the flow and the budgets from C0
partition run 10 on (``runs/c0_layout.rst``, section Budgets taken again).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C0-R1
     - The partition's own reference arrival includes the delay of the
       driving cell on its ``clk`` port (about 10 ps late), which the top's
       clock pin arrival already replaces with the real tap, and the pin
       slews differ by 1 to 4 ps. Measured as the top's hold slack at each
       pin less the partition's own at a minimum of 0, the largest safe
       minimums on A0 are ``ctl_*`` -16.9, ``dfi_*`` -5.0, ``rp_*`` 30.8,
       ``cfg_*`` 26.9 and ``rst_n`` 22.6 ps, 9 to 19 ps above the budgets,
       so each partition pads about 380 input ends that need nothing.
     - serious
     - The reference is read without driving cells (12.0 ps earlier), and
       each pin's direct reading (the top's hold check with the view less
       the partition's own) stands beside the items; the lower of the two
       sets each budget: ``ctl_*`` -20, ``dfi_*`` -9, ``rp_*`` 28,
       ``cfg_*`` 21, ``rst_n`` and ``scan_in*`` 18 ps. The input class fell
       from 1,093 to 898 cells a partition.
     - ``make input-budget`` on the release layouts; C0 partition run 16
       (hold cells by class) and flat timing of C0.
   * - C0-R2
     - The window check measures the offset from the partitions' views at
       zero input slew, while the budget's offset item uses the partition's
       own mean arrival: on one layout they read -7.1 and 15.2 ps, and the
       gap between the two moved 6.2 ps from A0's partition to C0's. The
       A0 top also fails its own window at -7.1 ps.
     - minor
     - The budget's offset item is now the window's measure, the
       partition's clock pin plus its view's clock path against the top's
       registers; the credit item counts from the view's clock path too.
     - ``make tree-window`` on C0 top run 14 (+20.3 ps SS, -3.4 ps FF)
       in the ``make signoff`` run of ``93058fd``.
   * - C0-R3
     - A version of ``flow/c0.tcl`` stated a route margin of -6 ps with a
       value of -0.1 ps. Measured correlation is about 1 ps (run 9: -0.03 ps
       on global routes, +0.8 ps extracted, +0.1 ps at sign-off).
     - minor
     - The settings state every margin with its figures: -0.1 ps on global
       routes, 4 ps at the tree stage, and 2 ps in the ECO after routing,
       where sign-off read hold 1.8 ps worse than the ECO on run 16.
     - C0 partition runs 9 and 16 and their sign-off runs.
   * - C0-R4
     - In shift mode sign-off loads every output with 10 fF, while the flow
       repairs DFI outputs for the functional 4 fF: 688 pins over 80 ps at
       SS, worst 82.8 ps on ``dfi_wrdata[226]``.
     - serious
     - The tree and route stages repair transitions for 10 fF on every
       output, and the ECO after routing repairs what the extraction still
       reads over the limit.
     - Sign-off of C0 partition runs 16 and 17 and of C0 top run 14
       (``electrical`` passes).
   * - C0-R5
     - Found by flat timing of the signed-off C0 layouts, not by the reader.
       The top's own sign-off counts its port budgets from the mean of the
       top's registers, since the partitions are macros there, while the
       budgets count from the mean of all registers of the block. At SS
       that mean lies 24.9 ps before the top's registers, and three paths
       from top input ports to top registers miss flat hold by up to
       25.2 ps. A0 and B0 covered them with their 10 ps hold margin.
     - serious
     - Mended in the flow. The C0 top's layout counts its core-clock port
       budgets from the whole block's mean (``constraints/bracken_mdp_c0.sdc``,
       layout only): -25 ps on the minimum delays of the inputs that reach
       the top's registers and +25 ps on the core-clock outputs' maximum
       delays (specification, section C0 input budgets). The ECO stage now
       counts a data net as over its limit from 77 ps, since sign-off's
       extraction reads the top's AXI ports up to 2.8 ps higher than the
       flow's (``make slew-correlation``). Top run 17 gives SIGNOFF PASS and
       flat timing passes at both corners in both modes (hold +21.9 ps SS,
       +4.9 ps FF; setup +38.9 ps SS). Still open: on run 17 the top's
       registers lie 33.2 ps after the whole block's mean at SS, so the
       25 ps measured on run 14 covers most of the offset and flat hold
       carries the rest (+21.9 ps). At FF the same 25 ps pads about 21 ps
       more than the flat run asks.
     - ``make flat-timing`` on C0 partition run 17 and top run 14 (fails at
       SS), on top run 15 (passes on the flow's extraction), and on the
       sign-off runs of partition run 17 with top runs 16 and 17 (passes;
       ``runs/c0_layout.rst``, sections C0-R5 mended and Top run 17).

C0 top port budgets
-------------------

The C0-R5 fix (specification, section C0 input budgets, the paragraph on
the top's layout budgets), its constraint file and the ECO stage's
transition threshold were read against the requirements and the plan by a
reader who had no part in them, from the documents, constraints, scripts
and run records of top run 16, without timing sessions of its own.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C0-R6
     - The 25 ps was measured on top run 14. On run 16 the top's registers
       lie about 33 ps after the whole block's mean at SS, so the budget
       covers less than the offset it stands for.
     - serious
     - Not changed. On top run 17 the offset is 33.2 ps at SS and flat
       hold at SS passes by 21.9 ps, flat timing being the judge; at the
       window's slow edge it would be about 34 ps. Listed under Open in the
       README.
     - ``make flat-timing`` and ``make tree-window`` on top run 17.
   * - C0-R7
     - One value serves both corners, but the offset is 4 ps at FF, so the
       layout pads the top's own input paths about 21 ps more than flat
       timing asks there, against the rule that hold is repaired to the
       guard with measured margins alone.
     - serious
     - Not changed; the cost is 7 input-class hold cells at the top (11
       against 4 on run 14, 0.42% of cell area in all). A budget by corner
       would need the layout's hold repair to read a mode for each corner.
       Listed under Open in the README.
     - ``make hold-buffer-area`` on top run 17.
   * - C0-R8
     - ``ctl_rp_ack_0`` and ``ctl_rp_ack_1`` reach a top register and
       partition pins, so their -25 ps also applies in front of the
       partitions, where the partition's own budget already stands.
     - minor
     - No hold cell stands in front of a partition pin on top run 17 (port
       to partition class 0). Listed under Open in the README.
     - ``make hold-buffer-area`` on top run 17.
   * - C0-R9
     - Only the late sign of the offset is handled. A top whose registers
       arrive before the whole block's mean would tighten the outputs'
       minimum delays at FF, which the file leaves alone.
     - minor
     - The window holds the top to at most 7.1 ps ahead of the partitions
       at FF, and flat hold at FF passes by 4.9 ps on top run 17.
     - ``make tree-window`` and ``make flat-timing`` on top run 17.
   * - C0-R10
     - The ECO stage's 78 ps threshold rested on one port (78.5 ps in the
       stage, 80.49 ps in sign-off) and kept no reserve.
     - serious
     - The correlation was measured over every data pin over 50 ps: sign-off
       reads up to 2.8 ps above the flow at the top's AXI ports and up to
       1.0 ps in the partition on pins over 60 ps. The threshold is 77 ps
       from top run 17, whose worst data transition in sign-off is 75.6 ps.
     - ``make slew-correlation`` on top run 16; sign-off of top run 17.
   * - C0-R11
     - The views are written from the layout's constraint list, which holds
       the top's layout-only file, so the claim that the views keep A0's
       budgets was not shown.
     - minor
     - The three Liberty views and the LEF of top run 17 written without
       the file are equal byte for byte to those written with it.
     - The comparison in ``runs/c0_layout.rst``, section Top run 17.
   * - C0-R12
     - The README and the integration notes still described C0-R5 as open
       and the corner order of ``scan_in[4]`` as unreliable.
     - minor
     - Both were brought up to date, and ``make handoff-read`` of the C0
       hand-off of top run 17 passes, the corner order of every table
       included.
     - ``make handoff-read`` on the C0 hand-off of partition run 17 and top
       run 17.
