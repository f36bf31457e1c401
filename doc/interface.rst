Bracken-MDP interface
=====================

Bracken-MDP sits between a memory controller and the DFI 5.0 PHY of two DDR5
RDIMM channels. Each channel has two 40-bit subchannels of ten x4 devices
(devices 0 to 7 carry data, devices 8 and 9 carry check symbols). This page
gives everything that can be seen at the ports and registers of the top level
``bracken_mdp`` and of the hardened partition ``mdp_subch``, with the cycle
timing that the testbench checks.

Conventions
-----------

* All core-domain ports are sampled on the rising edge of ``clk``. "Cycle n"
  is the clock period that ends with rising edge n+1, so a signal driven in
  cycle n is sampled at edge n+1.
* A handshake happens in a cycle in which both valid and ready are high.
* ``N`` is the subchannel index (0 to 3) and ``C`` the channel index (0 or 1).
  Channel 0 holds subchannels 0 and 1, channel 1 holds subchannels 2 and 3.
* Ranks are 0 and 1. A rank field is one bit. A chip select is two bits, one
  per rank, active low: rank 0 is ``2'b10``, rank 1 is ``2'b01`` and no rank
  is ``2'b11``.
* A DFI bus carries four phases per cycle. Phase p of a 320-bit data bus is
  bits ``[80p+79:80p]``, phase p of a per-phase enable is bit p, and phase p
  of a chip select bus is bits ``[2p+1:2p]``.

Line, beat and symbol layout
----------------------------

A line is 64 bytes. It crosses the controller link as two 256-bit beats
(beat 0 holds bytes 0 to 31) and the DRAM as a burst of 16 DRAM beats of
40 bits.

* Byte b of a controller beat is bits ``[8b+7:8b]``.
* Controller beat h, bit ``32k + 4d + j`` is DRAM beat ``8h + k``, device d,
  lane j (k = 0 to 7, d = 0 to 7, j = 0 to 3).
* In a 40-bit DRAM beat, device d drives bits ``[4d+3:4d]``.
* In a DFI phase, the even beat of the pair is bits ``[39:0]`` and the odd
  beat is bits ``[79:40]``.

Codeword p (p = 0 to 7) takes one 8-bit symbol from every device. The symbol
of device d is its four lanes on DRAM beat 2p (symbol bits 3:0) and on DRAM
beat 2p+1 (symbol bits 7:4). Codewords 0 to 3 come from controller beat 0,
codewords 4 to 7 from controller beat 1.

Symbol code
-----------

The code is a Reed-Solomon code over GF(2^8) with the field polynomial
x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and alpha = 0x02. The symbol of device d is
c_d. The two syndromes are

* S0 = c_0 + c_1 + ... + c_9
* S1 = c_0 + c_1 alpha + c_2 alpha^2 + ... + c_9 alpha^9

On a write the check symbols c_8 and c_9 are chosen so that S0 = S1 = 0. On a
read each codeword is classed as follows.

==========================================  =====================================
syndromes                                   result
==========================================  =====================================
S0 = 0 and S1 = 0                           clean
S0 /= 0 and S1 = alpha^j S0, j in 0 to 9    single error on device j, value S0
any other nonzero pair                      uncorrectable (points outside)
==========================================  =====================================

A line is uncorrectable when any of its eight codewords is uncorrectable, or
when its corrected codewords blame two or more different devices. A line is
corrected when at least one codeword is corrected and the line is not
uncorrectable. A corrected error on device 8 or 9 changes no data but still
counts. An uncorrectable line is returned as received, with no symbol
changed.

With ECC disabled (``CONFIG.ECC_EN`` = 0) the check devices are driven with
zeros on writes, and reads return the raw data with no flags and no counts.

Write CRC
---------

Every device, check devices included, gets the write CRC of DDR5 for x4
devices (JESD79-5, DDR5 SDRAM standard, section Write CRC: its polynomial,
equations and CRC data bit mapping for x4 devices). The device's 64 data bits
are numbered D[4 * beat + lane], beat 0 to 15 and lane 0 to 3, so lane 0 of
DRAM beat 0 is D[0] and lane 3 of beat 15 is D[63]. The CRC is
D(x) * x^8 mod (x^8 + x^2 + x + 1), with D[k] the coefficient of x^k, initial
value 0 and no inversion: a serial register takes D[63] first.

.. code-block:: text

   for k = 63 down to 0:
      feedback = crc[7] ^ D[k]
      crc      = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00)

On DRAM beat 16 lane j of the device carries ``crc[j]``, and on beat 17 it
carries ``crc[4+j]``. The burst is then 18 beats (nine phases). With CRC
disabled (``CONFIG.CRC_EN`` = 0) the burst is the 16 data beats only (eight
phases).

Top-level ports
---------------

Controller write link, one per subchannel, north edge:

=====================  ===  =====  ==========================================
port                   dir  width  meaning
=====================  ===  =====  ==========================================
``ctl_wr_valid_N``     in   1      a beat is offered
``ctl_wr_ready_N``     out  1      the beat is taken
``ctl_wr_data_N``      in   256    beat data
``ctl_wr_tag_N``       in   8      controller tag, read with beat 0
``ctl_wr_rank_N``      in   1      rank, read with beat 0
``ctl_wr_phase_N``     in   2      DFI phase of the burst start, read with beat 0
``ctl_wr_credit_N``    out  1      one hold-buffer slot returned (one cycle pulse)
=====================  ===  =====  ==========================================

Controller read link, one per subchannel, north edge:

=====================  ===  =====  ==========================================
port                   dir  width  meaning
=====================  ===  =====  ==========================================
``ctl_rd_valid_N``     out  1      a read beat is offered
``ctl_rd_ready_N``     in   1      the beat is taken
``ctl_rd_last_N``      out  1      the beat is beat 1 of its line
``ctl_rd_data_N``      out  256    beat data, corrected
``ctl_rd_err_N``       out  6      line flags, equal on both beats
``ctl_rd_en_N``        in   4      read enable per phase, passed to the DFI
``ctl_rd_cs_N``        in   8      read chip select per phase, passed to the DFI
=====================  ===  =====  ==========================================

``ctl_rd_err_N`` bit 5 is uncorrectable, bit 4 is corrected and bits 3:0 give
the blamed device when bit 4 is set (zero otherwise).

Controller replay link, one per channel, north edge:

=====================  ===  =====  ==========================================
port                   dir  width  meaning
=====================  ===  =====  ==========================================
``ctl_rp_req_C``       out  1      a replay is requested or in progress
``ctl_rp_ack_C``       in   1      the controller has sent every issued write
``ctl_rp_valid_C``     out  1      a walk step is offered
``ctl_rp_ready_C``     in   1      the step's write command is issued
``ctl_rp_tag_C``       out  8      tag of the offered line
``ctl_rp_rank_C``      out  1      rank of the offered line
``ctl_rp_subch_C``     out  1      subchannel of the offered line within the channel
``ctl_rp_phase_C``     in   2      DFI phase of the replayed burst, read with the handshake
=====================  ===  =====  ==========================================

DFI, one set per subchannel, south edge:

========================  ===  =====  =======================================
port                      dir  width  meaning
========================  ===  =====  =======================================
``dfi_wrdata_N``          out  320    write data, four phases
``dfi_wrdata_en_N``       out  4      write data enable per phase
``dfi_wrdata_cs_N``       out  8      write chip select per phase
``dfi_rddata_N``          in   320    read data, four phases
``dfi_rddata_valid_N``    in   4      read data valid per phase
``dfi_rddata_en_N``       out  4      read enable per phase
``dfi_rddata_cs_N``       out  8      read chip select per phase
========================  ===  =====  =======================================

Other ports, west and south edges:

=====================  ===  =====  ==========================================
port                   dir  width  meaning
=====================  ===  =====  ==========================================
``clk``                in   1      core clock, 1.05 GHz
``rst_n``              in   1      core reset, synchronous, active low
``axi_clk``            in   1      register clock, ``clk`` divided by two
``s_axi_aresetn``      in   1      register reset, synchronous, active low
``alert_n``            in   2      ALERT_n of each DIMM (bit C), south edge
``scan_en``            in   1      scan shift enable
``scan_in``            in   8      scan chain inputs
``scan_out``           out  8      scan chain outputs
=====================  ===  =====  ==========================================

The AXI4-Lite slave has ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_awaddr[11:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_araddr[11:0]``, ``s_axi_rvalid``, ``s_axi_rready``,
``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``, all on ``axi_clk``. There are
no protection signals.

The slave raises ``s_axi_awready`` and ``s_axi_wready`` together, in the
``axi_clk`` cycle after it sees both valids while no write response is
outstanding, and offers the response in the cycle after it takes the
write. Writes are therefore taken at least three ``axi_clk`` cycles apart.

``axi_clk`` has its rising edges on every other rising edge of ``clk``. The
testbench and the chip drive it in that phase.

Writes
------

The controller holds 64 credits per subchannel after reset. It issues a write
command to the DRAM only while it holds a credit, and spends the credit then.
Some cycles later it sends the line as beat 0 and beat 1 in consecutive
cycles, with the tag, rank and start phase on beat 0. The block returns the
credit on ``ctl_wr_credit_N`` when the line's alert window has closed with no
alert.

Let T be the cycle of beat 0's handshake. The burst starts in cycle T+6 at
phase ``ctl_wr_phase``. DRAM beats 2i and 2i+1 go out in phase
``phase + i`` counted on from there (so a burst from phase 3 occupies
cycles T+6 to T+8 with CRC). ``dfi_wrdata_en_N`` is high exactly on the
burst's phases and ``dfi_wrdata_cs_N`` carries the line's rank on them.
Outside bursts the enables are low, the chip selects are ``2'b11`` and the
data is zero, except in the first cycles of a core reset (see Resets).

``ctl_wr_ready_N`` is high except:

* during a reset of the core domain,
* from the cycle after the controller's replay acknowledge until the cycle
  after the newest replayed line has entered the write path, on both
  subchannels of the channel (see Write retry),
* after a protocol error on the subchannel, until the next core reset,
* after a fatal replay status on the channel, until the next core reset.

Outside a core reset, ready falls only at a line boundary, so it is never
low for beat 1 when beat 0 was taken. Commands at least nine phases apart (eight without CRC) keep
bursts apart. The following are protocol errors, which set
``STATUS.PROTOCOL_N``:

* beat 0 is taken and ``ctl_wr_valid_N`` is low in the next cycle (the half
  line is discarded),
* a burst would use a phase that the previous burst still uses.

The read-side protocol errors under Reads set the same bit. The table gives
the cycle of each error, which ``STATUS.PROTOCOL_N`` shows two cycles later
(see Registers), and the first cycle in which the error can hold
``ctl_wr_ready_N`` low. T is the cycle of beat 0's handshake as above, H and
Q are as under Write retry, and C is the cycle of a read burst's first valid
phase as under Reads.

====================================================  =======  =====
cause                                                 error    ready
====================================================  =======  =====
beat 1 missing in cycle T+1                           T+2      T+2
burst of a new line (beat 0 in T) overlaps            T+3      T+4
burst of a replayed line (handshake in H) overlaps    H+Q-3    H+Q-2
read burst from C finds no rank in flight             C+3      C+4
read burst from C is the later of two that meet       C+3      C+4
====================================================  =======  =====

Ready is low from the first line boundary at or after the cycle in the last
column until the next core reset. A line boundary is a cycle in which no
taken beat 0 waits for its beat 1, so ready is low one cycle after the
listed cycle at the latest. After a missing beat 1 nothing waits in T+2, so
ready is low from T+2 on.

What reaches the DFI after a write-side protocol error is undefined until
the next core reset. A controller that sends more than 64 unretired lines
overwrites held lines, and the block does not detect it.

Every taken line is written to its hold-buffer slot (slots in ring order from
0) and, when its beat 1 is taken in cycle A, enters the channel's write-order
log. Its alert window is ``ALERT_WINDOW`` cycles, and its credit pulses in
cycle A + ``ALERT_WINDOW`` + 2 if no alert was detected before then. The
credits of one subchannel come back in the order of its lines.

A write and a replay never meet on one slot. A slot is reused only after
its line's credit has come back, which needs the line's window to close with
no alert after its last replay, and no new line is taken during a walk.

Both subchannels of a channel can finish a line in the same cycle. The log
then takes subchannel 0's line first (even, 0 or 2), and the order is the
DRAM order of the channel.

Reads
-----

The controller drives ``ctl_rd_en_N`` and ``ctl_rd_cs_N``, which appear one
cycle later on ``dfi_rddata_en_N`` and ``dfi_rddata_cs_N``. A read burst is
eight consecutive enabled phases, and its rank is the chip select of its
first enabled phase. The block keeps the ranks of up to 32 bursts in flight
and gives them to the returning bursts in order. A burst is in flight from
its first enabled phase on ``dfi_rddata_en_N``, and its data may return from
that phase on.

A returning burst is eight consecutive valid phases of ``dfi_rddata_N`` and
may start on any phase. Let C be the cycle that holds its first valid phase,
and s the committed skew of its rank in that subchannel. Beat 0 of the line
is offered on ``ctl_rd_valid_N`` in cycle C + 7 + s and beat 1 in cycle
C + 8 + s, with ``ctl_rd_last_N`` high on beat 1. A new burst may begin in
the phase after the previous one ends, and a gap between bursts may have any
length. A burst that arrives with no rank in flight is taken as rank 0 and
sets ``STATUS.PROTOCOL_N``. Enable and valid patterns other than whole bursts
of eight phases, and a first chip select other than one rank, are
undefined.

The controller must hold ``ctl_rd_ready_N`` high whenever ``ctl_rd_valid_N``
is high. If it does not, the offered beat is held with its data until taken,
as valid/ready requires. A line whose beat 0 falls due while an earlier line
still has a beat waiting is dropped whole (neither beat is offered), the
overrun bit ``STATUS.OVERRUN_N`` is set and the overrun counter counts it.
A line is never delayed: it is offered at its cycle or dropped. The second
beat of a held line follows in the cycle after its first beat is taken.

The skew of each rank is ``SKEW_N`` and is at most ``ALIGN_DEPTH`` minus one
(5 with the default depth of 6). The controller must schedule reads so that
no two bursts of one subchannel are offered in the same cycle after their
skews. Two bursts meet when a beat of each would be offered in the same cycle.
The one that arrived later is then dropped whole, it still uses up its rank,
and ``STATUS.PROTOCOL_N`` is set. A dropped line counts in no ECC counter
(``CORR_N_d`` or ``UNCORR_N``), whether it was dropped on an overrun or in a
meeting.

Write retry
-----------

ALERT_n. ``alert_n[C]`` is registered every cycle. An alert is detected when
the pin has been low for ``ALERT_FILTER`` consecutive cycles: if it is low in
cycles n to n + ``ALERT_FILTER`` - 1, the alert is detected in cycle
D = n + ``ALERT_FILTER`` + 1. One low pulse gives one alert however long it
lasts. When a commit loads a new ``ALERT_FILTER`` while the pin is low, the
low cycles before the load count against the new value. Every detected alert
counts in ``ALERTS_C``. An alert for a line must be detected no later than
A + ``ALERT_WINDOW`` + 1, where A is the cycle in which the line was taken
(below), so ``ALERT_WINDOW`` must cover the DRAM's alert latency and the
filter.

Request. Credits that pulsed up to and including cycle D are final. From
cycle D+1 no line of the channel retires, and ``ctl_rp_req_C`` is high from
cycle D+1. Lines taken after the alert are logged but do not retire until a
walk has handed them out. The controller stops issuing write commands, sends
the data of every write that it has issued (the block takes these lines as
usual and logs them) and then pulses ``ctl_rp_ack_C``, no earlier than the
cycle after the beat 1 handshake of its last line. The acknowledge is given
once a request, while ``ctl_rp_req_C`` is high. An acknowledge at any other
time breaks the protocol, and its outcome is not defined. Let K be the cycle of the
acknowledge. From cycle K+1 ``ctl_wr_ready`` is low on both subchannels of
the channel.

Walk. The walk reads the log for the first time in cycle R, the first cycle
from K+1 on in which every line taken before the acknowledge is in the log
(R is at most K+4). It offers
every unretired entry of the log, oldest first, on ``ctl_rp_valid_C`` with
its tag, rank and subchannel, the first one in cycle R+2. Each handshake is
the controller's write command for the offered line, so the controller takes
it in the cycle in which it issues that command to the DRAM. In the handshake
cycle H the controller also gives the burst's phase on ``ctl_rp_phase_C``.
The block times the burst itself from the committed ``REPLAY_LATENCY``
(written Q below). The held line goes out like a new write, with its burst
starting in cycle H+Q at that phase, with fresh check symbols and CRC under
the committed configuration. Q is the DRAM's write latency in controller
cycles, counted from the cycle of the command to the cycle of the burst's
first phase. ``ctl_rp_valid_C`` is low in the cycle after each handshake,
and the next entry is offered in cycle H+2, so the controller can keep the
nine-phase command cadence. A replayed line enters the delay line as if it
had been taken in cycle H+Q-5, which is five cycles before its burst, as for
a new line, and its credit pulses in cycle H+Q-5+``ALERT_WINDOW``+2 unless a
later alert intervenes.

End. After the handshake of the newest entry ``ctl_rp_req_C`` falls in cycle
H+1 and ``ctl_wr_ready`` rises on both subchannels in cycle H+Q-4, the cycle
after the newest line has entered the write path. An alert with no
unretired entry still gives a request and needs the acknowledge. The walk
then has no step, the request falls in cycle R, and ``ctl_wr_ready`` is low
from K+1 to R. Every walk, an empty one and a restart included, counts in
``REPLAYS_C``. A walk is in progress from the acknowledge until
``ctl_wr_ready`` rises again. The controller issues no write command on
either subchannel of the channel from the request until the cycle after the
request falls (H+2 after the newest handshake). A command in H+2 has its
beat 0 in H+Q-4, the first cycle in which ready is high again.

Alerts during a walk. An alert detected from the request up to and including
cycle R only counts. One detected after R, up to and including the cycle of
the newest entry's handshake, interrupts the walk. A handshake in cycle D
still stands, and its line still goes out in cycle D+Q. Every line handed out
up to and including cycle D goes out as usual, but none of them enters the
delay line after D, so each is handed out again by the restarted walk. The offer is withdrawn from cycle D+1
(``ctl_rp_valid_C`` falls with no handshake), and the walk restarts from the oldest unretired entry, with
its log read in cycle D+6 and its first offer in cycle D+8. A further alert
up to and including cycle D+6 moves D, and the restart counts once. An alert
after D+6 interrupts the restarted walk as one after R does, and the restart
that follows counts again, in ``REPLAYS_C`` and toward the retry limit.
``ctl_rp_req_C`` stays high and no new acknowledge is needed. An alert in
the cycle after the newest entry's handshake, in which the request falls,
starts a new request, so the request is low for that one cycle. The same
holds for an alert after the request has fallen: every line handed out
before it still goes out, the alert removes every line from the delay line
as below, and the new walk hands out every unretired line again.

Alert windows and retirement. A detected alert removes every line from the
delay line, so no credit pulses from cycle D+1 for a line that was taken or
handed out before the alert. Each line that the walk hands out gets a new
place in the delay line as above, and retirement goes on during the walk,
so a replayed line's credit returns even while later entries are still
being walked. Lines retire in log order. A line whose replayed burst fails
is therefore still unretired at the next alert and is walked again.

Retry limit. The sequencer counts the non-empty walks that start while no
line of the channel retires. A retirement clears the count, and an empty walk
neither counts nor is ever refused. A non-empty walk that would make the
count exceed ``RETRY_LIMIT`` is not started. Instead, in the cycle after its
first log read (R+1, or D+7 for a restart), ``STATUS.FATAL_C`` is set,
``ctl_rp_req_C`` falls and ``ctl_rp_valid_C`` stays low, and
``ctl_wr_ready`` stays low on both subchannels of the channel until the next
core reset. Later alerts on the channel still count in ``ALERTS_C`` but raise
no request until the next core reset. Lines handed out before the alert
still launch. A request that falls with no handshake in its walk is fatal
when ``STATUS.FATAL_C`` is set, and the controller then issues no write
command on the channel until the next core reset, because no line would be
taken. With ``RETRY_LIMIT`` = 0 every non-empty walk is fatal.

Reads during a replay. The block has no addresses and returns what the
DRAM sends. A write stays at the DRAM unconfirmed until its credit returns,
and a walk writes the held lines again, oldest first. A read of an address
with an unretired write can therefore return older data than a read that was
issued before it, or data that was never written correctly. The controller
must not issue a read to an address that has an unretired write, or must
answer it from its own copy of the line, until that write's credit has
returned. The replay message model checks this rule (Bracken-MDP replay
models, Message model).

Registers
---------

The registers are 32 bits wide on ``axi_clk``. A write needs ``s_axi_awvalid``
and ``s_axi_wvalid`` together, and both are taken in one cycle. The response
comes in the next cycle. One read and one write are served at a time, each
read in the cycle after its address, and the response is always OKAY.
``s_axi_wstrb`` enables bytes. Address bits 1:0 are ignored, so 0x011 reads
and writes RETRY_LIMIT. Unlisted addresses read zero and ignore writes.
A read and a write of the same register in one cycle may be served in either
order.

======  ================  ====  =====  ==========================================
offset  name              type  reset  fields
======  ================  ====  =====  ==========================================
0x000   ID                RO    see    0x4D445001
0x004   CONFIG            RW    0x3    bit 0 ECC_EN, bit 1 CRC_EN
0x008   ALERT_WINDOW      RW    48     bits 5:0, cycles; values below 8 are stored as 8
0x00C   ALERT_FILTER      RW    2      bits 3:0, cycles; 0 is stored as 1
0x010   RETRY_LIMIT       RW    3      bits 3:0, walks
0x014   COMMIT            RW    0      write 1 to bit 0 to request a commit; bit 0 reads 1 while pending
0x018   COUNTER_CLEAR     WO    0      write 1 to bit 0 to clear every counter and overrun bit
0x01C   REPLAY_LATENCY    RW    16     bits 4:0, cycles from a replay handshake to its burst; values below 7 are stored as 7
0x020   SKEW_0            RW    0      bits 2:0 rank 0, bits 6:4 rank 1, each stored as min(value, ALIGN_DEPTH-1)
0x024   SKEW_1            RW    0      as SKEW_0, subchannel 1
0x028   SKEW_2            RW    0      as SKEW_0, subchannel 2
0x02C   SKEW_3            RW    0      as SKEW_0, subchannel 3
0x030   STATUS            RO    0      bits 3:0 PROTOCOL_N, bits 7:4 OVERRUN_N, bits 9:8 FATAL_C, bits 11:10 WALK_C
0x034   ALIGN_DEPTH       RO    see    the alignment depth of this build
0x100   CORR_N_d          RO    0      at 0x100 + 40N + 4d: corrected lines blamed on device d of subchannel N
0x1A0   UNCORR_N          RO    0      at 0x1A0 + 4N: uncorrectable lines
0x1B0   OVERRUN_N         RO    0      at 0x1B0 + 4N: dropped read lines
0x1C0   ALERTS_C          RO    0      at 0x1C0 + 4C: detected alerts
0x1C8   REPLAYS_C         RO    0      at 0x1C8 + 4C: walks started
======  ================  ====  =====  ==========================================

Counters are 16 bits, saturate at 0xFFFF and read with zeros above. A clear
in the same cycle as an event wins. A write of 1 to ``COUNTER_CLEAR`` clears
the counters and overrun bits of events up to cycle a+1, where a is the
second core cycle of the ``axi_clk`` cycle in which the write is taken.
Events from a+2 on count. A counter shows an event of cycle E from
cycle E+2 on, and so do ``STATUS.PROTOCOL_N`` and ``STATUS.OVERRUN_N``. The
event cycles are given below, with C and s as under Reads and D and R as
under Write retry.

=======================================  ==============================================
counter or bit                           event cycle E
=======================================  ==============================================
``CORR_N_d``                             first offer of a corrected line's beat 0 on ``ctl_rd_valid_N`` (C + 7 + s)
``UNCORR_N``                             first offer of an uncorrectable line's beat 0 on ``ctl_rd_valid_N`` (C + 7 + s)
``OVERRUN_N``, ``STATUS.OVERRUN_N``      C + 7 + s of the dropped line, in which its beat 0 falls due
``ALERTS_C``                             D
``REPLAYS_C``                            R+1 for a walk after an acknowledge (an empty one included), D+7 for a restart
``STATUS.PROTOCOL_N``                    the error cycle in the table under Writes
=======================================  ==============================================

``FATAL_C`` and ``WALK_C`` have no such delay. ``FATAL_C`` is set in the
cycle given under Retry limit, and ``WALK_C`` is high in every cycle in which
``ctl_rp_req_C`` is high.

Configuration is used by the core domain only through shadow registers. A
write of 1 to ``COMMIT`` sets the pending bit. The shadows of CONFIG,
ALERT_WINDOW, ALERT_FILTER, RETRY_LIMIT, REPLAY_LATENCY and SKEW_N are then loaded together
in the first cycle in which every read path (alignment FIFO, decoder and
return stage) and every write gearbox is empty,
no line is inside an alert window, and no replay is requested, walking or
waiting for a launch, and the pending bit clears. Let L be the cycle of the
load. The shadows hold the new values from cycle L+1. A line is inside its
window up to and including cycle A + ``ALERT_WINDOW`` + 1, so a line that
holds a commit lets it load in its credit cycle at the earliest. After a fatal status the
channel counts as idle once every line handed out before it has launched.
A line whose beat 0 is taken in the cycle of the load is written under the
new configuration. Under continuous traffic a commit therefore waits, and software
must pause traffic to apply it. Registers written after the request and
before the load are loaded with it. Read bursts that have been issued but
have not yet returned are aligned with the skews in force when they arrive,
so software must let reads drain before a commit that changes a skew.

A read returns the counters, STATUS and the pending bit as they stand in the
second core cycle of the ``axi_clk`` cycle in which its address is taken. A
counter or STATUS bit that changes in core cycle n (E+2 for an event in
cycle E) is therefore returned by a read whose address is taken in the
``axi_clk`` cycle that contains cycle n or in a later one, with no further
delay. The pending bit is an AXI-domain register. A read returns it set
when its address is taken from the ``axi_clk`` cycle after the write to
``COMMIT`` up to the ``axi_clk`` cycle that contains cycle L+1, and clear
when its address is taken in a later one. That is one ``axi_clk`` cycle
later than a counter that changes in cycle L+1.

Resets
------

Both resets are synchronous and active low, and each is registered where it
enters. Let edge a be the first edge that samples ``rst_n`` low in a reset,
and edge k the first edge that samples it high after it. Cycles a and k
begin at these edges.

* Every core-domain register, in the top and in each partition, sees the
  reset after four register stages.
* From edge a up to edge k+3, every core-domain ready and valid output of
  the top (``ctl_wr_ready``, ``ctl_wr_credit``, ``ctl_rd_valid``,
  ``ctl_rp_req``, ``ctl_rp_valid``, ``dfi_wrdata_en`` and
  ``dfi_rddata_en``) is low. They may first be high in the cycle after edge
  k+3, and a beat offered then is taken.
* The AXI domain sees ``s_axi_aresetn`` after two stages on ``axi_clk``. Let
  edge j be the first ``axi_clk`` edge that samples it high after a reset.
  The AXI ready and valid outputs are low from the first ``axi_clk`` edge
  that samples it low up to ``axi_clk`` edge j+1, and may first be high in
  the ``axi_clk`` cycle after edge j+1.

In cycle k+3 ``ctl_wr_ready_N`` is high, while ``ctl_rd_valid_N``,
``dfi_wrdata_en_N`` and ``dfi_rddata_en_N`` are still low, because they
leave registers that the reset clears. ``ctl_rd_last_N``, ``ctl_rd_data_N``,
``ctl_rd_err_N``, ``dfi_wrdata_N``, ``dfi_wrdata_cs_N`` and
``dfi_rddata_cs_N`` come straight from the partition pins and take the
values that Partition ports gives for them. Note that the top's hold from
edge a masks only the ready and valid outputs, so in the first cycles of a
reset these ports can still show traffic that the hold has cut:

* ``ctl_rd_last_N`` can be high in cycles a to a+2 with ``ctl_rd_valid_N``
  low, when a line's beat 1 is hidden. In every other cycle after the
  power-on reset ``ctl_rd_last_N`` is low whenever ``ctl_rd_valid_N`` is
  low.
* ``dfi_wrdata_N`` can carry data of a cut write burst up to cycle a+3,
  and ``dfi_wrdata_cs_N`` its rank in cycles a and a+1, with
  ``dfi_wrdata_en_N`` low.
* ``dfi_rddata_cs_N`` follows ``ctl_rd_cs_N`` one cycle later up to cycle
  a+3.

The PHY and the controller must therefore qualify these ports with their
enables and valids during a reset.

At power-on both resets must be asserted together for at least four core
cycles, because a core reset loads the shadows from the AXI registers.

A reset of the core domain alone clears the data path, the log, the
sequencers, STATUS and every counter, keeps the AXI registers, loads the
shadows from them and cancels nothing on the AXI side. A commit that was
pending stays pending and lands when its conditions hold.

For the controller a core reset is a restart of every link. ``rst_n`` is
also the reset of the controller's side of the links, and ``ctl_wr_ready``
can fall between the two beats of a line. The controller must then drop the
half-sent line, forget every write command whose line it has not sent in
full and every unretired line, set its credits back to 64 and send its first
line after the reset from beat 0. The block returns no credit for a line
taken before the reset, replays none of them, and the DRAM's data at their
addresses is undefined until they are written again.

Read bursts that are in flight at a core reset must return while the block
is still in reset, where they are dropped with no flag and no count. A
burst whose valid phases all lie in cycles up to k+2 is dropped so. A burst
with a valid phase in cycle k+3 or later finds no read enable in flight and
is a protocol error (see Reads), which stops the subchannel's writes until
the next core reset. The chip therefore holds a core reset alone for longer than the PHY's
read round trip, from ``dfi_rddata_en`` to the last ``dfi_rddata_valid``
of a burst, and at least 64 cycles.

A reset of the AXI domain alone returns every AXI register to its reset
value, cancels a pending commit and ends any transfer in progress. Counters
and STATUS belong to the core domain and keep their values. The
shadows keep the committed configuration and traffic goes on.

Partition ports
---------------

``mdp_subch`` has the subchannel ports above without the ``_N`` suffix, less
``ctl_wr_credit``, and the following ports to the top. ``rst_n`` of the
partition is the core reset after the top's first two stages.

=====================  ===  =====  ==========================================
port                   dir  width  meaning
=====================  ===  =====  ==========================================
``clk``                in   1      ``core_clk``
``rst_n``              in   1      core reset, low active
``scan_en``            in   1      scan shift enable
``scan_in``            in   8      scan chain inputs, stitched in layout
``scan_out``           out  8      scan chain outputs, low in the RTL and stitched in layout
``rp_read``            in   1      read both hold-buffer macros at ``rp_slot`` in this cycle
``rp_slot``            in   6      slot, with ``rp_read``
``rp_launch``          in   1      the line from the last ``rp_read`` enters the write path
``rp_phase``           in   2      burst phase, with ``rp_launch``
``rp_rank``            in   1      rank, with ``rp_launch``
``rp_hold_next``       in   1      hold ``ctl_wr_ready`` low in the next cycle (walk or fatal)
``rp_ack_open``        in   1      an acknowledge in this cycle holds ``ctl_wr_ready`` low in the next
``ctl_rp_ack``         in   1      the channel's ``ctl_rp_ack_C``, from the top's port
``cfg_ecc_en``         in   1      committed ECC_EN
``cfg_crc_en``         in   1      committed CRC_EN
``cfg_skew0``          in   3      committed skew of rank 0
``cfg_skew1``          in   3      committed skew of rank 1
``sts_line_valid``     out  1      a line's beat 1 was taken in the previous cycle
``sts_line_slot``      out  6      its slot
``sts_line_tag``       out  8      its tag
``sts_line_rank``      out  1      its rank
``sts_idle``           out  1      alignment FIFO, read path and write gearbox are empty
``sts_corr_valid``     out  1      a read line was corrected (one cycle)
``sts_corr_device``    out  4      the blamed device, with ``sts_corr_valid``
``sts_uncorr``         out  1      a read line was uncorrectable (one cycle)
``sts_overrun``        out  1      a read line was dropped (one cycle)
``sts_proto_err``      out  1      a protocol error (one cycle)
=====================  ===  =====  ==========================================

A line launched by ``rp_launch`` in cycle L starts its burst in cycle L+5.
The top reads a replayed line's slot in cycle H+Q-6 and launches it in cycle
H+Q-5, so that its burst starts in cycle H+Q. The hold-buffer macros keep
their read data until the next read, and no line is written to the hold
buffer during a walk. An ``rp_read`` in the same cycle as an ``rp_launch`` of
the same partition does not change the launched line.

The partition registers the replay hold, ``rp_hold_next`` or ``rp_ack_open``
with ``ctl_rp_ack``, in every cycle, with no clock gate, and the register is
cleared by the partition's reset. ``ctl_wr_ready`` is formed from that
register and the partition's own line state, so an acknowledge in cycle K
takes ``ctl_wr_ready`` low in cycle K+1. No output of the partition depends
on one of its inputs in the same cycle.

The partition's ``rst_n`` is first sampled low at edge a+2 and high at edge
k+2, with a and k as in Resets. The table gives the value of each output
around a core reset. Before the first cycle of its range an output goes on
as in operation, and from cycle k+4 on every output is in operation again.
Note that the partition's ``ctl_wr_ready`` can still be high in cycles a
and a+1, where the top's port is already low, so the partition can take a
beat that the controller does not see taken. The reset then clears it.

======================================================================  =========  ==========
outputs                                                                 value      cycles
======================================================================  =========  ==========
``ctl_wr_ready``                                                        low        a+2 to k+2
``ctl_wr_ready``                                                        high       k+3
``dfi_wrdata_en``                                                       low        a+2 to k+3
``dfi_wrdata_cs``                                                       ``8'hFF``  a+2 to k+3
``ctl_rd_valid``, ``ctl_rd_last``, ``dfi_rddata_en``                    low        a+3 to k+3
``sts_line_valid``                                                      low        a+3 to k+3
``dfi_wrdata``, ``ctl_rd_err``, ``sts_corr_device``                     zero       a+4 to k+3
``dfi_rddata_cs``                                                       ``8'hFF``  a+4 to k+3
``sts_line_slot``, ``sts_line_tag``, ``sts_line_rank``                  zero       a+4 to k+3
``sts_corr_valid``, ``sts_uncorr``, ``sts_overrun``, ``sts_proto_err``  low        a+4 to k+3
``sts_idle``                                                            high       a+4 to k+3
======================================================================  =========  ==========

``ctl_rd_data`` is not reset and changes only when a beat is loaded. The read
enable register is cleared from the partition's own stage 3, so
``dfi_rddata_en`` follows ``ctl_rd_en`` one cycle later up to cycle a+2,
whatever the controller drives during the reset. At the partition pins
``ctl_rd_last`` is low whenever ``ctl_rd_valid`` is low, in every cycle from
a+3 of the power-on reset on.
