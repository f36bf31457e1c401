Bracken-MDP replay models
=========================

The write retry of one channel was model-checked with rumur before the
sequencer RTL was written. There are two Murphi models. The message model
(``model/murphi/replay_messages.m``) holds the controller, the data path and
the DRAM, and the messages and transfers between them. The pipeline model
(``model/murphi/replay_pipeline.m``) holds the sequencer cycle by cycle,
with the registers and tables that the RTL has. ``make model`` generates each
verifier, compiles it with ``-O2 -mcx16`` and runs it. It runs outside CI and
takes under a minute. A failed property, a deadlock or a cover point that is
never reached makes it fail.

Both models are kept at the smallest size at which requests collide: two
subchannels, two slots and two credits each, a log that is exactly full when
every credit is spent, and three alerts. Fields that mean nothing in a
state (an empty channel entry, a log entry outside the window, an offer that
is not valid) are undefined, so that they do not multiply the states.

Message model
-------------

Time advances in ticks. Within a tick the three agents act in any order, and
every message sent in a tick is taken before the next tick. The controller
issues a write command with a credit, and its data follows two ticks later
whatever the state of the data path. The data path takes the line into its
slot and its log, passes the burst to the DRAM and opens the line's window of
two ticks. A burst may be corrupted, and the DRAM then raises an alert in the
same tick. The DRAM can also raise an alert on its own. Both draw from one
budget of three alerts.

The data path and the controller then follow the Write retry section of the
Bracken-MDP interface: request, draining of the issued writes, acknowledge,
the walk from the oldest unretired entry, and the restart, retry limit and
fatal status. A replay handshake is one transfer. It issues the replay
command to the DRAM, and the data path owes the burst one tick later. The
controller takes at most one offer per tick.

The model checks:

* Ownership. A line is never written into a slot whose line is unretired,
  and the controller's credits plus those in flight plus the unretired lines
  of a subchannel always add up to two.
* Data. Every burst is matched to the oldest command of its subchannel, which
  must be due in that tick and be for the same line. A command whose tick
  passes without its burst is an error, because the DRAM would take junk.
  When every line has retired, each DRAM address holds the newest line
  written to it (lines 0 and 2 of a subchannel share an address).
* Order. Windows close oldest first, and the walk offers the log from its
  oldest unretired entry.
* Messages. Write data that arrives while ready is low, an acknowledge
  outside a request, and a request, walk end or fatal status in a controller
  state that does not expect it are all errors.
* Deadlock. Rumur's deadlock check, and two liveness properties: from every
  state the sequencer can get back to idle or fatal, and the run can finish
  with every line retired.

Pipeline model
--------------

One rule is one clock cycle. Its parameters are the inputs of that cycle: an
alert, ``ctl_rp_ready``, ``ctl_rp_ack`` and a beat 0 on each subchannel. The
rule computes the combinational signals of the sequencer from its registers
and then loads every register, as the RTL does. The model contains:

* the partitions, with the two beats of a line, the hold buffer of two
  slots, the hold-buffer read data that stays until the next read, and
  ``sts_line_*`` in the cycle after beat 1,
* the two-entry write queue and the log of four entries with head and tail
  pointers that carry a wrap bit,
* the retirement delay line (window of 3 cycles), the credit registers and
  the tail advance,
* the registered ``ctl_rp_ready``, ``ctl_rp_ack`` and shown valid, the offer
  registers, the log read data and its valid bit, the read pointer, the
  restart timer and the retry count.

The only stalls are the ones in the RTL. The walk starts only with the
write queue empty, the queue does not write while a walk owns the log port,
an offer waits for its handshake and a restart waits for its timer. The only
bypass is the log's read data, which selects the partition and slot of the
hold-buffer read in the same cycle.

The controller model spends a credit with each line, sends lines after a
request until it chooses to acknowledge, and then answers offers at random.
A checker beside it keeps the unretired lines in DRAM order with the cycle in
which each one's credit is due. The model checks:

* every handshake is launched in the next cycle on the right partition, and
  that partition's read data is the line of the offered entry,
* the log port never has a walk read and a queue write in one cycle, and a
  partition is never read while it writes its hold buffer,
* every credit comes exactly ``ALERT_WINDOW`` + 2 cycles after beat 1 or
  after the replay handshake, for the oldest line of its subchannel, and no
  credit comes for a line caught by an alert until it has been replayed,
* offers follow the DRAM order from the oldest unretired entry, the next
  offer is valid two cycles after a handshake, and no offer comes earlier
  than eight cycles after an alert during a walk,
* a line is never refused while its command is at the DRAM, the queue never
  overflows, and a walk never ends before its newest entry,
* from every state the run can finish, or stop in the fatal state.

What the models leave out
-------------------------

* The ALERT_n filter. The pipeline model takes the detected alert as an
  input. The filter's timing is left to the testbench.
* Ranks, burst phases, the encoder and the gearbox. The tag stands for the
  data of a line.
* Configuration changes. The window is fixed in each run. A commit lands only
  when the delay line is empty, and lines already inside keep their place.
* Reset, and the second channel.
* Time in the message model is coarse. A tick stands for several cycles, so
  the exact cycles of the interface are checked only by the pipeline model.
* Alert latency. The message model raises the alert in the tick of the bad
  burst. In the design the window must cover the time from beat 1, or from
  the replay handshake, to the detection of the alert. An alert for a line
  must be detected no later than ``ALERT_WINDOW`` + 1 cycles after that
  cycle. This is a rule for choosing ``ALERT_WINDOW``, not something the
  models check.
* Larger sizes. Three slots a subchannel with four lines each was run once
  with the constants edited (results below). The message model then takes
  about four minutes on one thread, too close to the five minutes allowed
  for a model, so ``make model`` keeps two slots.

Results
-------

The committed sizes, with two verifier threads:

===============  =====  =====  ======  ======  =========  ==========  =====
model            slots  lines  window  alerts  states     rules       time
===============  =====  =====  ======  ======  =========  ==========  =====
message          2      3      2       3       349,799    857,103     10 s
pipeline         2      4      3       3       183,211    444,436     12 s
===============  =====  =====  ======  ======  =========  ==========  =====

Both use a retry limit of 2 and report no error, and every cover point is
reached. The cover points include an alert during a walk with a handed-out
line not yet launched, an alert while a write command waits for its data, an
alert between request and acknowledge, an empty walk, the fatal status, a
full log and a queue with two lines.

Other sizes run once with one thread, all without error:

===============  ================================  =========  ======
model            change                            states     time
===============  ================================  =========  ======
message          3 slots, 4 lines, log of 6        4,043,452  235 s
pipeline         3 slots, log of 6                 426,304    42 s
pipeline         window of 2                       139,121    16 s
pipeline         window of 4                       234,427    26 s
===============  ================================  =========  ======

To see that the checks can fail, we ran each model once with a rule changed
by hand. Every change below was caught.

=========  ============================================  ===================================
model      rule changed                                  caught by
=========  ============================================  ===================================
message    handed-out lines dropped on a restart         command got no data
message    ready low from the request                    write data while ready is low
message    lines taken after an alert open a window      windows close out of order
message    the DRAM loses an alert                       final DRAM contents
pipeline   pointers without the wrap bit                 walk ended before its newest entry
pipeline   restart timer loaded with 4                   offer earlier than eight cycles
pipeline   handshakes enter the delay line in a restart  credit of a frozen line
pipeline   walk starts with lines in the queue           log port used twice
=========  ============================================  ===================================

What the models found
---------------------

1. An acknowledge in the cycle of the last beat 1 loses that line (pipeline
   model). Its ``sts_line_valid`` arrives in the cycle in which the
   sequencer decides from its registers whether the walk is empty. With
   nothing else in the log the walk ends at once, so the line is never
   replayed, never enters the delay line and never returns its credit. We
   decided that the acknowledge must come no earlier than the cycle after the
   last beat 1 handshake. The request of an empty walk still falls in the
   cycle after the acknowledge.

2. A new walk can start while the last bursts of the previous walk are still
   on their way (message model). This happens when an alert comes just after
   a walk has ended and the controller acknowledges at once. In the first
   version of the model the controller could take any number of offers in a
   tick, and this trace overflowed the data path's list of handed-out lines.
   We bounded the controller to one offer a tick. No design rule was changed,
   because bursts leave at a fixed latency from their handshakes and so keep
   the DRAM order.

3. Lines handed out before an alert must still be launched (the review's
   case). Dropping them leaves a write command at the DRAM with no data,
   which the model reports. Whether the restarted walk waits for their bursts
   does not matter to the DRAM, for the same reason as in finding 2. The model
   keeps the interface's rule and restarts only after those bursts, and a run
   without that wait also passed (372,951 states). The sequencer reads the
   log for the restart six cycles after the alert, when every handed-out line
   has been launched.

We also had to decide the following, which the interface does not state.

* An alert detected in the cycle of the last handshake of a walk restarts
  the walk, and the request stays high. An alert detected in the next cycle,
  in which the request falls, starts a new request. The request is then low
  for that one cycle and a new acknowledge is needed.
* An alert detected after the acknowledge, up to and including the cycle of
  the walk's first log read, only counts, like one between request and
  acknowledge. The first log read is in the first cycle from K+1 on in which
  the write queue is empty, and the first offer is valid two cycles later. An
  alert in the cycle between the log read and the first offer restarts the
  walk.
* An empty walk is not counted toward the retry limit and never sets the
  fatal status. The limit is there for a line that keeps failing, and an
  empty walk has no line.
* A line handed out in the alert cycle is launched but does not enter the
  delay line. Its window opens again at its handshake in the restarted walk.
* Lines taken between the alert and the start of the walk go into the log
  but not into the delay line. They return their credits only after their
  replay.
* ``rp_hold`` is high in every cycle in which ``ctl_wr_ready`` must be low,
  from the cycle after the acknowledge up to and including the cycle in which
  the request falls, and from the fatal status on.
* The alert is detected (``alert_event`` high) in cycle t + ``ALERT_FILTER``
  + 1 for a pulse whose first low cycle at the pin is t. The request rises in
  the cycle after the detection.
* When a walk would exceed the retry limit, ``STATUS.FATAL_C`` is set and the
  request falls in the cycle after the walk would have read the log.

Testbench cases
---------------

Each case comes from a counterexample above or from a changed rule in the
table of checks. As in the interface, D is the cycle in which the alert is
detected, H a handshake and A the cycle of beat 1. K is the cycle of the
acknowledge.

1. Alert during a walk with lines handed out (the review case). Run a walk of
   at least four entries with ``ctl_rp_ready`` high and place D on a
   handshake cycle, on the cycle after one, and on a cycle with an offer not
   taken. The line taken in H launches in H+1 and its burst starts in H+6.
   ``ctl_rp_valid`` is low from D+1, the request stays high, no second
   acknowledge is needed, and the first offer of the restart comes in D+8
   with the oldest unretired entry.
2. Alert in the cycle of the last handshake, and in the cycle after it.
   The first restarts the walk with the request held high. The second gives
   a one-cycle low request, ready back high in D+1, and a new walk only after
   a new acknowledge.
3. Acknowledge in the cycle after the last beat 1, with no other line
   unretired. The walk must offer that line, and its credit must come after
   its replay.
4. Alert one to five cycles after a walk's last handshake, with the
   acknowledge at once. Every burst of the old walk reaches DFI, and the new
   walk's bursts follow in log order.
5. Restart timing. After an alert during a walk no offer is valid before
   D+8, also when a second alert comes during the wait (D moves).
6. Full log. With ``ALERT_WINDOW`` at 63 both subchannels run to 64
   unretired lines each, then an alert. The walk offers all 128 entries in
   DRAM order.
7. Window and alert edges. A line with beat 1 in A returns its credit in
   A + ``ALERT_WINDOW`` + 2. An alert in that cycle leaves the credit, an
   alert one cycle earlier withholds it until the replay, and a handshake in
   the alert cycle gets no credit until the restarted walk replays it.
8. Write queue and walk start. Both subchannels finish a line in the same
   cycle just before the acknowledge. The walk starts only when the queue is
   empty and offers subchannel 0's line first.
9. Empty walks. Alerts with nothing unretired, more than ``RETRY_LIMIT`` + 1
   of them in a row. Each is counted in ``REPLAYS_C``, ready is low only in
   the cycle after the acknowledge, and ``STATUS.FATAL_C`` stays clear.
10. Retry limit. With ``RETRY_LIMIT`` at 1, alerts during two walks with no
    retirement between them. The walk that would exceed the limit is not
    started, ``STATUS.FATAL_C`` is set, the request falls, ready stays low and
    no credit returns until the core reset. Lines handed out before the last
    alert still launch.
