Bracken-MDP replay models
=========================

The write retry of one channel is model-checked with rumur. There are two
Murphi models. The message model (``model/murphi/replay_messages.m``) holds
the controller, the data path and the DRAM, the messages and transfers
between them, the DRAM's data at each address and the controller's reads.
The pipeline model (``model/murphi/replay_pipeline.m``) holds the sequencer
cycle by cycle, with the registers and tables that the RTL has, the launch
delay line included. ``make model`` generates each verifier, compiles it with
``-O2 -mcx16`` and runs it. It then runs three copies that must fail: the
message model with the controller's read rule switched off (Reads, below),
and each model with the controller's command rule switched off (Command
rule, below). It runs outside CI and takes about a minute. A failed
property, a deadlock or a cover point that is never reached makes it fail,
and so does a copy that passes or fails on another property.

Both models are kept at the smallest size at which requests collide: two
subchannels, two slots and two credits each, a log that is exactly full when
every credit is spent, three alerts and two DRAM addresses per subchannel.
The pipeline model has a launch delay line of two stages, which is the
smallest at which an alert after the end of a walk still meets a line that
waits for its hold-buffer read. Fields that mean nothing in a state (an empty
channel entry, a log entry outside the window, an empty stage of a delay
line, an offer that is not valid) are undefined, so that they do not
multiply the states.

Message model
-------------

Time advances in ticks. Within a tick the three agents act in any order, and
every message sent in a tick is taken before the next tick. The DRAM expects
the burst of every write command, new or replayed, exactly Q ticks after the
command (``WRITE_LATENCY``, 2 ticks) and compares it with the command. For a
new line the controller sends the data in that tick, whatever the state of
the data path. For a replayed line the handshake is the command, and the data
path launches the held line Q ticks later, as the block times the burst from
``REPLAY_LATENCY``. New write commands follow the command rule below.

The data path takes a new line into its slot and its log and opens the
line's window of two ticks. A replayed line is marked at its handshake and
enters its window at its launch if the mark is still set. A detected alert
clears every window and every mark, also those of lines handed out and not
yet launched. Those lines still go out. A burst may be corrupted, and the
DRAM then raises an alert in the same tick. The DRAM can also raise an alert
on its own. Both draw from one budget of three alerts.

The data path and the controller then follow the Write retry section of the
Bracken-MDP interface: request, draining of the issued writes, acknowledge,
the walk from the oldest unretired entry, and the restart, retry limit and
fatal status. The restart does not wait for the lines handed out before the
alert. The controller takes at most one offer per tick.

Reads
~~~~~

Lines 0 and 1 of a subchannel go to address 0 and line 2 to address 1, so
each line is a new version of its address, and two unretired lines can
share an address. The DRAM keeps, for each address, the line of the last
burst to it, or junk after a corrupted burst. The controller counts the
credits of each subchannel, which come back in the order of its lines, so it
knows which of its writes are unretired. It sends a read of an address to the
DRAM only when no write to that address is unretired, and otherwise answers
the read from its own copy of the line.

A read takes no time in the model, so instead of a read rule the model checks
every state in which the controller may send one. The property is:

    In every state, for every subchannel and every address that the
    controller may read from the DRAM, the DRAM holds the newest line that
    the controller has written to that address, or its initial contents if
    there is none.

The rule lets the controller read the DRAM only when every write to that
address has retired, so that line is also the newest one whose credit the
controller has received. A read answered from the controller's copy returns
the newest written line by construction and is not modeled. A read behind a
write command to the same address returns after that write's burst, because
the DRAM executes commands in order, so a state with such a command still
waiting is not checked for that address.

``IGNORE_READ_RULE`` lets the controller read any address from the DRAM.
It is false in the model. ``make model`` builds a copy with it set to true
and passes only if that verifier reports the read property as failed.

Checks
~~~~~~

* Ownership. A line is never written into a slot whose line is unretired,
  and the controller's credits plus those in flight plus the unretired lines
  of a subchannel always add up to two.
* Data. Every burst is matched to the oldest command of its subchannel, which
  must be due in that tick and be for the same line. A command whose tick
  passes without its burst is an error, because the DRAM would take junk.
  Reads follow the property above, and when every line has retired each DRAM
  address holds the newest line written to it.
* Order. Windows close oldest first, no line retires before the walk in
  progress has handed it out, the walk offers the log from its oldest
  unretired entry, and a marked launch finds its line unretired and outside
  its window.
* Messages. Write data that arrives while ready is low (in a walk, a restart,
  the fatal status, or while a handed-out line waits for its launch), an
  acknowledge outside a request, and a request, walk end or fatal status in a
  controller state that does not expect it are all errors.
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
* the launch delay line of Q-6 stages (``LAUNCH_DELAY``, 2, so Q is 8). A line
  taken in cycle H enters its last stage with its subchannel, slot and mark,
  reaches stage 0 in H+Q-6 and reads the hold buffer there, is launched from
  the launch register in H+Q-5, and its mark reaches the window's delay line
  in H+Q-4, the cycle in which a new line with beat 1 in H+Q-5 would reach it,
* the retirement delay line (window of 3 cycles), the credit registers and
  the tail advance,
* the registered ``ctl_rp_ready``, ``ctl_rp_ack`` and shown valid, the offer
  registers, the log read data and its valid bit, the read pointer, the
  restart timer and the retry count.

The only stalls are the ones in the RTL. The walk starts only with the
write queue empty, the queue does not write while a walk owns the log port,
an offer waits for its handshake and a restart waits for its timer. There is
no bypass. The log's read data loads the offer registers, and the hold buffer
is addressed from stage 0. ``rp_hold`` is also high while a line waits in
the launch delay line or the launch register, so ``ctl_wr_ready`` rises in
H+Q-4 after the newest handshake H.

The controller model spends a credit with each line, sends the lines of
the commands that it issued before a request, acknowledges when it chooses,
and then answers offers at random. It keeps the command rule below. A
checker beside it keeps the unretired lines in DRAM order with the cycle in
which each one's credit is due. The model checks:

* every handshake in H is launched in H+Q-5 on the right partition, and that
  partition's read data is the line of the offered entry,
* ``ctl_wr_ready`` is low while a handed-out line has not been launched, and
  a line is never refused while its command is at the DRAM,
* the log port never has a walk read and a queue write in one cycle, and a
  partition is never read while it writes its hold buffer,
* every credit comes exactly ``ALERT_WINDOW`` + 2 cycles after beat 1, or
  after H+Q-5 for a replayed line, for the oldest line of its subchannel, and
  no credit comes for a line caught by an alert, also one that waits in the
  launch delay line, until it has been handed out again,
* offers follow the DRAM order from the oldest unretired entry, so every
  unretired line is walked again after an alert, the next offer is valid two
  cycles after a handshake, and no offer comes earlier than eight cycles after
  an alert during a walk,
* the queue never overflows, and a walk never ends before its newest entry,
* from every state the run can finish, or stop in the fatal state.

Command rule
------------

The controller issues no write command on either subchannel of the channel
from the cycle in which ``ctl_rp_req`` rises until the cycle after it falls
(Bracken-MDP interface, Write retry). The replay handshakes are the walk's
own write commands and are not limited by it. Both models hold the
controller to the rule in the conditions of its rules, so a trace that
breaks it is never explored:

* Message model. The controller sees the request in the tick in which the
  data path raises or drops it. It issues a new command only while the
  request is low, after it has taken the walk's end, and not in a tick with
  a replay handshake. A walk's request falls in the tick of its last
  handshake, so that tick stands for the cycle of the fall.
* Pipeline model. A new line's beat 0 in cycle T carries the data of a
  command in cycle T-Q+6. The controller keeps ``ctl_rp_req`` of the last
  Q-5 cycles and sends the beat only if the request was low in T-Q+5 and
  T-Q+6 and has not fallen since. Without the last condition a command
  issued just before a request could send its data after the walk, which
  the pipeline model reported as a refused line with Q = 15. The controller
  sends that data before its acknowledge instead. After a walk the first
  beat 0 comes in H+Q-4, and after an empty walk in R+Q-5.

``IGNORE_COMMAND_RULE`` lets the controller issue commands in every state
but the fatal one. It is false in both models. ``make model`` builds a copy
of each model with it set to true. The message model must then report
``write data while ready is low`` and the pipeline model ``line refused
while its command is at the DRAM``. In the shortest traces the command comes
after the acknowledge and its line arrives during the walk.

The properties that the models check need the rule from the acknowledge on.
In a walk that hands out lines, a command from the acknowledge up to the
cycle in which the request falls has its beat 0 while ``ctl_wr_ready`` is
low. For a command in the cycle of the fall that is H+Q-5, the cycle of the
newest launch, and the pipeline model reports it (table below). Commands
between the request and the acknowledge fail nothing. We ran the message
model once with the controller free to issue them (688,297 states), and the
pipeline model as it was before the rule (239,910 states), which sent beat 0
at any time before the acknowledge and from R+1 after an empty walk. Both
passed, for three reasons:

* ``ctl_wr_ready`` stays high up to the acknowledge, so such a line is
  taken like any other drained line.
* The controller acknowledges only after it has sent the data of every
  command that it has issued.
* After an empty walk ready is high again from R+1, which is no later than
  the beat 0 (R+Q-6) of a command in R.

Such commands only delay the acknowledge and with it the replay. Each model
gives the controller a fixed number of lines, so neither can show a
controller that delays it for ever.

What the models leave out
-------------------------

* The ALERT_n filter. The pipeline model takes the detected alert as an
  input. The filter's timing is left to the testbench.
* Ranks, burst phases, the encoder and the gearbox. The tag stands for the
  data of a line. Bursts that would overlap at the DFI are left to the
  testbench.
* Configuration changes. Q and the window are fixed in each run. A commit
  lands only when no line is inside its window and no walk is in progress,
  which covers the launch delay line, so neither model needs one.
* Reset, and the second channel. A core reset restarts every link and
  forgets every unretired line on both sides, so there is no replay state
  left to check.
* Larger latencies. ``make model`` runs the pipeline model with Q = 8. Q = 7,
  9 and 15 were run once (below). From Q = 15 on, a restarted walk hands out
  lines while their older copies still wait in the launch delay line. The
  delay line is a queue with one entry a cycle, so more stages add no new
  order of events.
* Time in the message model is coarse. A tick stands for several cycles, so
  the exact cycles of the interface are checked only by the pipeline model.
  In ticks a replayed line enters its window at its burst, which in the
  design is five cycles after its launch.
* The read path. A read is atomic and returns the stored line, with no
  latency, rank skew or correction.
* Alert latency. The message model raises the alert in the tick of the bad
  burst. In the design the window must cover the time from beat 1, or from
  H+Q-5, to the detection of the alert. An alert for a line must be detected
  no later than ``ALERT_WINDOW`` + 1 cycles after that cycle. This is a rule
  for choosing ``ALERT_WINDOW``, not something the models check.
* Larger sizes. Three slots a subchannel were run once with the constants
  edited (results below). The message model then takes about six minutes on
  two threads, more than the five minutes allowed for a model, so ``make
  model`` keeps two slots.
* How the controller learns of a fatal status. Both model controllers learn
  of it at once and then issue nothing. At the ports the request falls in
  R+1 and ready stays low. A command that the rule allows after that fall is
  never taken, so its address is undefined until the core reset, as for
  every unretired line.

Results
-------

The committed sizes, with two verifier threads (``make model``, about 65 s
in all):

=========================  =====  =====  ======  =======  ======  =======  =========  =====
model                      slots  lines  window  Q        alerts  states   rules      time
=========================  =====  =====  ======  =======  ======  =======  =========  =====
message                    2      3      2       2 ticks  3       684,345  1,577,945  21 s
pipeline                   2      4      3       8        3       282,592  696,448    20 s
message, no read rule      2      3      2       2 ticks  3       96       121        0 s
message, no command rule   2      3      2       2 ticks  3       6,246    13,609     1 s
pipeline, no command rule  2      4      3       8        3       282      315        0 s
=========================  =====  =====  ======  =======  ======  =======  =========  =====

The three runs that must fail stop at their first error, so their counts
change from run to run with the order in which the two threads work.

Both models use a retry limit of 2 and report no error, and every cover
point is reached. The cover points include an alert while a handed-out line
waits for its launch, a restart with such a line still waiting, an alert
after the end of a walk while a line waits for its hold-buffer read, a DRAM
read during a walk, an older line replayed while a newer line to its address
is unretired, an alert while a write command waits for its data, an empty
walk, the fatal status, a full log and a queue with two lines. The runs
without the read rule and without the command rule fail as they must.

Other sizes were run once with the command rule, on two threads, all
without error except for the cover noted. For them the message model was
run with longer lists. Three slots used 8 messages, 6 commands and 4
handed-out lines, and a Q of 3 ticks used 5 commands and 4 handed-out lines.

===============  =================================  =========  ======
model            change                             states     time
===============  =================================  =========  ======
message          3 slots, 4 lines, log of 6         7,106,614  359 s
message          Q of 3 ticks                       1,327,738  40 s
pipeline         Q = 7 (one stage)                  214,321    4 s
pipeline         Q = 9 (three stages)               375,822    30 s
pipeline         Q = 15 (nine stages)               2,288,524  249 s
pipeline         3 slots, log of 6                  673,359    58 s
===============  =================================  =========  ======

With Q = 7 the cover point of an alert after the end of a walk while a line
waits for its read is never reached, because the line's read is in H+1 and
the earliest such alert is in H+2. The alert then meets the line in the
launch register instead. The run with Q = 15 had one more cover point, a
restarted walk handing out a line while an older one waits in the launch
delay line, and reached it.

To see that the checks can fail, we ran each model once with a rule changed
by hand. Every change below was caught.

=========  ================================================  ==============================================
model      rule changed                                      caught by
=========  ================================================  ==============================================
message    handed-out lines dropped on a restart             command got no data
message    ready low from the request                        write data while ready is low
message    lines taken after an alert open a window          line retired before the walk handed it out
message    the DRAM loses an alert                           read property
message    an alert keeps the marks of handed-out lines      line retired before the walk handed it out
message    replayed line marked at its handshake             read property
message    read rule off (``make model``)                    read property
message    command rule off (``make model``)                 write data while ready is low
message    new command in the tick of the last handshake     write data while ready is low
pipeline   pointers without the wrap bit                     walk ended before its newest entry
pipeline   restart timer loaded with 4                       offer earlier than eight cycles
pipeline   walk starts with lines in the queue               log port used twice
pipeline   an alert keeps the mark of a line in a stage,     credit while the line is frozen
           in the launch register, or taken in its cycle
pipeline   replayed line marked in H+1                       credit at the wrong cycle
pipeline   ``rp_hold`` without the launch delay line         ready rose before the newest line launched
pipeline   ``rp_hold`` one cycle longer                      line refused while its command is at the DRAM
pipeline   command rule off (``make model``)                 line refused while its command is at the DRAM
pipeline   beat 0 at any time outside a walk                 line refused while its command is at the DRAM
pipeline   new command in the cycle in which the request     line refused while its command is at the DRAM
           falls
=========  ================================================  ==============================================

Three changes passed. With ready low only in a walk, a restart or the fatal
status, and not while a handed-out line waits, the message model still
passes, because a controller that keeps the command rule has no data to
send before the last launch. With the restart waiting until every
handed-out line has launched, as in the first version of the model, it also
passes (607,129 states). Commands between a request and its acknowledge
pass in both models (Command rule, above).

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
   which the model reports. The restarted walk does not wait for them. With
   Q of 15 or more they are still in the launch delay line when the restart
   hands out its first line in D+8, and they leave ahead of it in order.

4. Without the read rule a read returns stale data (message model). The
   shortest trace is a corrupted burst followed by a read of its address
   before the walk: the DRAM holds junk. With corrupted bursts switched off
   by hand the model finds the replay case (1,860 states): lines 0 and 1 are
   written to address 0, an alert comes, and the walk writes line 0 again, so
   until line 1's replay the DRAM holds the older version, and a read there
   returns it after an earlier read may have returned line 1. The rule in the
   interface (Write retry, Reads during a replay) answers both from the
   controller's copy.

5. An alert must clear the marks of lines that are handed out and not yet
   launched. If it keeps them, such a line retires at its old mark while the
   restarted walk has not yet reached it, so the log's tail passes the walk's
   read pointer, and the line's new replay could then fail after its credit
   has come back. Both models report it.

6. A replayed line must enter its window at its launch and not at its
   handshake. Marked at the handshake, its credit comes in H +
   ``ALERT_WINDOW`` + 2, which is before its burst in H+Q whenever the window
   is shorter than Q-2 (for example 8 against a Q of 31). An alert for that
   burst then comes after the credit, and the line is lost. The message
   model finds junk returned by a read under the rule.

7. ``ctl_wr_ready`` rises in H+Q-4 after the newest handshake H, which is
   the first cycle in which a controller that keeps the command rule can
   send a new line. One cycle later it would refuse that line while its
   command is at the DRAM (pipeline model). Held low up to the newest
   launch, ready also keeps the mark of any new line behind that of the
   newest replayed line, which the tail count needs. A controller that keeps
   the rule never needs this, and the message model passes without it.

8. An alert after a walk has ended also removes the lines that have already
   entered the window's delay line. We ran the message model once with those
   lines keeping their place. The replayed line whose burst had caused the
   alert then retired during the next walk (line retired before the walk
   handed it out).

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
* A line handed out in the alert cycle is launched but gets no mark. It
  enters its window only at its launch in the restarted walk.
* Lines taken between the alert and the start of the walk go into the log
  but not into the delay line. They return their credits only after their
  replay.
* ``rp_hold`` is high in every cycle in which ``ctl_wr_ready`` must be low,
  from the cycle after the acknowledge up to and including the launch of
  the newest handed-out line (H+Q-5), and from the fatal status on.
* The alert is detected (``alert_event`` high) in cycle t + ``ALERT_FILTER``
  + 1 for a pulse whose first low cycle at the pin is t. The request rises in
  the cycle after the detection.
* When a walk would exceed the retry limit, ``STATUS.FATAL_C`` is set and the
  request falls in the cycle after the walk would have read the log.
* The controller learns that a write has retired from the count of credits
  of its subchannel, because they come back in the order of its lines. It
  must keep the address of every unretired write for the read rule.

Testbench cases
---------------

Each case comes from a counterexample above or from a changed rule in the
table of checks. As in the interface, D is the cycle in which the alert is
detected, H a handshake, A the cycle of beat 1, K the cycle of the
acknowledge and Q the committed ``REPLAY_LATENCY``.

1. Alert during a walk with lines handed out (the review case). Run a walk of
   at least four entries with ``ctl_rp_ready`` high and place D on a
   handshake cycle, on the cycle after one, and on a cycle with an offer not
   taken. The line taken in H is read in H+Q-6, launched in H+Q-5 and its
   burst starts in H+Q. ``ctl_rp_valid`` is low from D+1, the request stays
   high, no second acknowledge is needed, and the first offer of the restart
   comes in D+8 with the oldest unretired entry.
2. Alert in the cycle of the last handshake, and in the cycle after it.
   The first restarts the walk with the request held high. The second gives
   a one-cycle low request and a new walk only after a new acknowledge.
3. Acknowledge in the cycle after the last beat 1, with no other line
   unretired. The walk must offer that line, and its credit must come after
   its replay.
4. Alert one to five cycles after a walk's last handshake, with the
   acknowledge at once. Every burst of the old walk reaches DFI at H+Q, and
   the new walk's bursts follow in log order.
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
11. Replay latency. With Q at 7, 16 and 31, a walk of two lines: each burst
    starts in H+Q, each credit pulses in H+Q-5+``ALERT_WINDOW``+2, and with
    Q at 31 and ``ALERT_WINDOW`` at 8 no credit comes before the burst. A
    write of 0 to 6 to ``REPLAY_LATENCY`` reads back 7, 0x3F reads back 31,
    and a new value takes effect only after a commit that lands with no walk
    in progress.
12. Ready after a walk. ``ctl_wr_ready`` is low up to H+Q-5 after the newest
    handshake and high in H+Q-4, with Q at 7 and at 31. A beat 0 offered in
    H+Q-4 is taken.
13. Alert while handed-out lines wait for their launch. Place D between a
    handshake H and H+Q-5, during the walk and after the request has fallen,
    and let the controller take the restart's offers, or acknowledge the new
    request, only after H+Q-5+``ALERT_WINDOW``+2. No credit comes for those
    lines at their first marks, every one of them is handed out again, and
    their credits come from the new handshakes. Repeat with D in H+Q-5 (the
    launch cycle) and in H+Q-5+``ALERT_WINDOW``+1, and check that an alert in
    H+Q-5+``ALERT_WINDOW``+2 leaves the credit.
14. Restart with lines still in the launch delay line. With Q at 31 put D
    on the third handshake of a walk. The three old bursts reach DFI at their
    H+Q, then the restart's bursts follow in log order from D+8+Q on.
15. Stale reads. Write two lines to one address of the bench's DRAM model
    and a third elsewhere, corrupt the CRC of the first burst, and let the
    walk replay all three. The controller model of the bench must answer every
    read of the first address from its own copy until the second line's
    credit has returned, and every read that it sends to the DRAM must return
    the newest line written there. Between the replays of the first and the
    second line the DRAM model holds the older line.
