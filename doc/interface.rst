Interface of swr_engine
=======================

The engine carries a node's reliable traffic between the host and the SpaceWire router.
The host writes messages on one AXI4-Stream, and the engine cuts them into numbered segments,
keeps each segment until the peer acknowledges it, and resends what is lost. Segments from the
router are checked, put back in order and delivered to the host on a second AXI4-Stream.
Software opens and closes channels and reads status through an AHB-Lite slave.
All traffic runs on ``eng_clk``, and only the AHB-Lite slave and ``irq`` run on ``fab_clk``,
which is asynchronous to it.

The top module has one parameter, ``NUM_CHANNELS`` (24 by default, allowed from 24 to 40), and the
channels are numbered 0 to ``NUM_CHANNELS`` - 1. Sequence numbers are 8 bits wide and are
compared modulo 256. Every send window and every receive window is 8 segments wide.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 10 40

   * - port
     - dir
     - width
     - clock
     - use
   * - ``eng_clk``
     - in
     - 1
     -
     - engine clock, 82 MHz (12.195 ns)
   * - ``eng_rst_n``
     - in
     - 1
     -
     - engine reset, active low
   * - ``fab_clk``
     - in
     - 1
     -
     - fabric clock, 50 MHz (20 ns), asynchronous to ``eng_clk``
   * - ``fab_rst_n``
     - in
     - 1
     -
     - fabric reset, active low
   * - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tdata[31:0]``, ``s_axis_tkeep[3:0]``,
       ``s_axis_tlast``, ``s_axis_tdest[5:0]``
     - in (tready out)
     -
     - eng_clk
     - host input stream (slave), ``tdest`` is the channel
   * - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tdata[31:0]``, ``m_axis_tkeep[3:0]``,
       ``m_axis_tlast``, ``m_axis_tdest[5:0]``, ``m_axis_tuser[0:0]``
     - out (tready in)
     -
     - eng_clk
     - host output stream (master), ``tuser`` marks an abort beat
   * - ``rtr_tx_valid``, ``rtr_tx_ready``, ``rtr_tx_data[31:0]``, ``rtr_tx_eop``
     - out (ready in)
     -
     - eng_clk
     - segments to the router
   * - ``rtr_rx_valid``, ``rtr_rx_ready``, ``rtr_rx_data[31:0]``, ``rtr_rx_eop``
     - in (ready out)
     -
     - eng_clk
     - segments from the router
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - fab_clk
     - AHB-Lite slave, address phase and write data
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - fab_clk
     - AHB-Lite slave, read data and response
   * - ``irq``
     - out
     - 1
     - fab_clk
     - interrupt, level, driven from a ``fab_clk`` flop
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses both reset synchronizers
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - 9
     -
     - scan chains 0 to 7 on ``eng_clk``, chain 8 on ``fab_clk``. Unused in the RTL, where
       ``scan_out`` is tied low.

Both clocks are specified at their rated frequencies. Every stream input goes into a two-entry
skid buffer or straight into one register, and every output is driven from a flop. While the engine
is in reset, ``s_axis_tready``, ``rtr_rx_ready``, ``m_axis_tvalid`` and ``rtr_tx_valid`` are held
low. A fabric reset alone does not touch the stream ports.

Host input stream
-----------------

A message is the run of beats from the first beat after a ``tlast`` beat (or after reset) up to
and including the next beat with ``s_axis_tlast`` high. The host sends one message at a time, so
the beats of two messages never interleave. ``s_axis_tdest`` is sampled on the first beat and must
stay constant until ``tlast``. Every beat but the last has ``s_axis_tkeep`` = 4'b1111, and the
last beat has a keep that is contiguous from bit 0 (4'b0001, 4'b0011, 4'b0111 or 4'b1111).
A message holds at least one byte and has no upper length. Byte lane k is ``tdata[8k+7:8k]``, and
lane 0 carries the earliest byte. A stream that breaks these rules is outside the specification.
The engine then takes every beat but the last as four bytes and uses the ``tdest`` of the first
beat.

The segmenter cuts each message into segments of 128 bytes (32 words), and the last segment holds
the rest (1 to 128 bytes). A message of one segment is sent as ONLY, a longer one as FIRST, any
number of MIDDLE and one LAST. Before each segment the segmenter takes a transmit slot from the
pool, raises an issue event for the channel and waits for its result. An issue event refused for
flow control is raised again at once, and the slot goes back to the pool when the message is
discarded.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - channel at the issue event
     - outcome
   * - OPEN, window not full ((next - oldest) mod 256 < 8) and a transmit slot free
     - Granted. The segment takes sequence number next, next is incremented, and the payload is
       accepted at one beat per cycle.
   * - SYNCING, or OPEN with a full window, or no transmit slot free
     - The segmenter holds ``s_axis_tready`` low and raises the event again. This is the normal
       flow control.
   * - CLOSED or FAILED, or ``tdest`` >= ``NUM_CHANNELS``, or a later segment of a message whose
       channel window was aborted after the message began
     - The rest of the message is accepted and discarded through ``tlast`` at one beat per cycle.
       HOST_DISCARDS counts the message once and IRQ_STATUS.HOST_DISCARD is set.

The segmenter takes a slot before it raises the issue event, so while none is free it holds
``s_axis_tready`` low, whatever the channel or ``tdest``.

Each channel has a transmit message-open bit. The segmenter cannot know at an issue event whether
the segment will be the last one, so the event carries only a flag that marks the first segment of
a message. The grant of a first segment sets the bit, and only an abort of the window (failure,
close, SYNC_REQ restart) clears it. An issue event for a later segment while the bit is clear is
refused and the message is discarded as above. An abort that comes while a segment's payload is
still being written frees that segment unsent and discards the rest of the message, which
HOST_DISCARDS counts once.

As an example, a 300-byte message on channel 3 becomes FIRST (128 bytes), MIDDLE (128 bytes) and
LAST (44 bytes, 11 words). If the window already holds 7 unacknowledged segments, FIRST takes the
last place and ``s_axis_tready`` stays low before MIDDLE until an ACK moves the window.

Segment format
--------------

A segment on ``rtr_tx`` or ``rtr_rx`` is one header word, 0 to 32 payload words and one CRC word.
``rtr_*_eop`` is high on the CRC word only. Valid may be low between segments, but within a segment
the engine's transmitter never drops ``rtr_tx_valid`` and sends one word in every cycle in which
``rtr_tx_ready`` is high.

The header word is ``{channel[31:24], type[23:16], seq[15:8], length[7:0]}``, with the length in
bytes. Payload words carry their bytes in lane order, lane 0 first, and the lanes of the last word
above the length are zero.

.. list-table::
   :header-rows: 1
   :widths: 14 8 30 12 36

   * - type
     - code
     - seq
     - length
     - payload
   * - FIRST
     - 0x01
     - segment number
     - 1 to 128
     - data
   * - MIDDLE
     - 0x02
     - segment number
     - 1 to 128
     - data (128 bytes in practice)
   * - LAST
     - 0x03
     - segment number
     - 1 to 128
     - data
   * - ONLY
     - 0x04
     - segment number
     - 1 to 128
     - data
   * - ACK
     - 0x10
     - receiver's next expected number (cumulative)
     - 4
     - ``[7:0]`` selective bitmap, bit i set when segment (seq + i) mod 256 is parked. Bit 0 is
       always 0. ``[8]`` BUSY (see the receive side), ``[31:9]`` zero.
   * - SYNC
     - 0x20
     - sender's first sequence number
     - 4
     - ``[7:0]`` open id, ``[31:8]`` zero
   * - SYNC_ACK
     - 0x21
     - adopted number (the SYNC's seq echoed)
     - 4
     - ``[7:0]`` open id echoed, ``[31:8]`` zero
   * - SYNC_REQ
     - 0x22
     - 0
     - 0
     - none (header and CRC only)

The CRC is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF, no reflection, no final
XOR). It covers the bytes in wire order, which are the four header bytes in lane order (length,
seq, type, channel) and then the payload bytes up to the length. Pad bytes are not covered.
The CRC word is ``{16'h0000, crc[15:0]}``, and a received CRC word with a non-zero upper half
is a CRC error. The check value, the CRC of the ASCII string
"123456789", is 0x29B1.

For example, channel 5 expects segment 0x14 and has 0x16 and 0x17 parked. Its ACK is the header
word 0x0510_1404 and the payload word 0x0000_000C, so the covered bytes are 04 14 10 05 0C 00 00 00
and the CRC word is 0x0000_BE0F.

A received segment is malformed when its type is unknown, its channel is ``NUM_CHANNELS`` or more,
a data segment has length 0 or more than 128, a control segment has a length other than the one in
the table, or its word count disagrees with the length (``eop`` early or late). A segment longer
than 34 words is cut at word 34 and the parser discards the rest up to ``eop``. Malformed segments
are dropped, counted in RX_MALFORMED and set IRQ_STATUS.RX_ERROR. A CRC error drops the segment,
is counted in RX_CRC_ERRORS only and sets RX_ERROR. The header checks are made at the header word
and the CRC check at the CRC word. A malformed segment is dropped where the fault is found, before
its CRC is checked, and counts only as malformed. Bit 0 of a received ACK bitmap and the reserved
payload bits of control segments are ignored, and they do not make a segment malformed.
``rtr_rx_valid`` may drop inside a segment.

We assume that the route delivers the segments of one channel in order. It may lose segments, and
it may duplicate a segment into copies that follow each other.

Send side of a channel
----------------------

Each channel has a send statechart with the states CLOSED (after reset), SYNCING, OPEN and FAILED.
It keeps oldest (unacknowledged) and next sequence numbers, an 8-bit acknowledge bitmap, a 4-bit
retry count, a 16-bit deadline, a timer-armed bit, an 8-bit open id and the transmit message-open
bit. T is the TIMEOUT register. A timer expiry is seen by the sweep when the timer is armed and
(now - deadline) mod 65536 < 32768.

.. list-table::
   :header-rows: 1
   :widths: 12 28 45 15

   * - state
     - event
     - action
     - next state
   * - CLOSED, FAILED
     - CHAN_CMD open with id X
     - open id = X, first number = next, oldest = next, retry = 0, timer armed with
       deadline = now + T, SYNC queued. Next is 0 after reset and keeps its value across a close
       and a reopen.
     - SYNCING
   * - SYNCING, OPEN
     - CHAN_CMD open
     - ignored
     - unchanged
   * - SYNCING
     - timer expiry with retry < RETRY_LIMIT
     - SYNC sent again, retry + 1, deadline = now + T
     - SYNCING
   * - SYNCING
     - SYNC_ACK with the open id and seq = first number
     - retry = 0, timer disarmed (the window is empty)
     - OPEN
   * - any
     - any other SYNC_ACK (another id or seq, or outside SYNCING)
     - ignored
     - unchanged
   * - CLOSED, SYNCING, FAILED
     - ACK
     - ignored
     - unchanged
   * - OPEN
     - issue event granted
     - seq = next, next + 1. If the window was empty, the timer is armed with
       deadline = now + T.
     - OPEN
   * - OPEN
     - ACK with seq a and (a - oldest) mod 256 <= (next - oldest) mod 256
     - oldest = a, the slots of the acknowledged numbers are released, acknowledge bitmap = the
       ACK's bitmap. If oldest moved, retry = 0 and the timer is armed with deadline = now + T
       while the window is not empty, else disarmed. If the ACK has BUSY set, retry = 0 as well,
       and the deadline changes only when oldest moves.
     - OPEN
   * - OPEN
     - any other ACK (stale)
     - ignored
     - OPEN
   * - OPEN
     - timer expiry with retry < RETRY_LIMIT
     - retry + 1, a resend requested for every number in [oldest, next) whose bitmap bit is
       clear, whose slot is complete and that does not wait to be resent, in sequence order,
       deadline = now + T
     - OPEN
   * - OPEN
     - timer expiry with retry < RETRY_LIMIT and no such number to resend
     - deadline = now + T, retry unchanged
     - OPEN
   * - SYNCING, OPEN
     - timer expiry with retry >= RETRY_LIMIT
     - see FAILED below
     - FAILED
   * - OPEN
     - SYNC_REQ received
     - window aborted, the channel's LOST_MAP bit and IRQ_STATUS.WINDOW_LOST set, then the same
       action as an open with id = (open id + 1) mod 256
     - SYNCING
   * - CLOSED, SYNCING, FAILED
     - SYNC_REQ received
     - ignored
     - unchanged
   * - any
     - CHAN_CMD close
     - window aborted, timer disarmed, the message in progress on the channel discarded through
       ``tlast``
     - CLOSED

An ACK with seq equal to oldest moves nothing, so it only replaces the bitmap (and clears retry
when BUSY is set) and leaves the timer as it is. The fail test uses >=, so lowering RETRY_LIMIT
below a running count fails the channel at its next expiry. Only the cumulative number releases
slots. The acknowledge bitmap only suppresses resends. On entry to FAILED, IRQ_STATUS.CHAN_FAILED
and the channel's FAILED_MAP bit are set, the window is aborted and the timer is disarmed, and host
messages for the channel are discarded from then on. A window is aborted by releasing the slots of
every number in [oldest, next), setting oldest = next, clearing the acknowledge bitmap and clearing
the transmit message-open bit.

Each transmit slot has five bits: released, writing, new_queued, resend_queued and in_flight. A slot
returns to the pool only when it is released and the other four bits are clear. A release
(cumulative ACK, failure, close, SYNC_REQ abort) only sets released. The writing bit is set at
allocation, and the slot is complete once the segmenter has written its payload and descriptor and
cleared the bit. The segmenter then queues the slot as a new segment, unless the slot was released
while it was being written, in which case the slot returns to the pool. A number counts as
waiting to be resent, and gets no further timer resend, wherever a copy of it is held inside the
block (queued for resend, waiting as a first send, being framed, or in the output queue or output
register) until the copy's last word has left on ``rtr_tx``. A sixth bit, sending, marks a slot
from the framer's pick until then, and it does not hold the slot out of the pool, because the
payload has been read by the time a release can free it. A resend carries the slot number read
in the timer event's own cycle, so it never sends another segment's payload.

In the ECO revision, CTRL.BACKOFF lengthens the deadline that a timer expiry sets, as the section
on backoff below describes. Every other deadline in the table above is now + T in both revisions.

Receive side of a channel
-------------------------

Each channel also has a receive statechart with the states UNSYNCED (after reset) and SYNCED.
It keeps the next expected number e, an 8-bit parked bitmap, the last adopted SYNC as a record
(open id, seq), a receive message-open bit, and the oldest undelivered number d that delivery
keeps. The receive side does not depend on the local send state, so a CLOSED channel still
receives.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - state
     - event
     - action
   * - UNSYNCED
     - data
     - dropped, counted in RX_DROPPED, a SYNC_REQ becomes pending
   * - SYNCED
     - SYNC (id, s) equal to the record, with e = s and nothing parked
     - a repeat, answered with a SYNC_ACK and nothing else changes
   * - either
     - any other SYNC (id, s), with delivery drained (d = e)
     - adopted. Parked slots released, e = d = s, parked bitmap cleared, record = (id, s), state
       SYNCED, SYNC_ACK pending, a pending SYNC_REQ cleared. If the receive message-open bit is
       set, delivery first ends that message with an abort beat, counted in RX_ABORTS, and the
       bit is then cleared.
   * - either
     - any other SYNC, delivery not drained (d differs from e)
     - dropped without an answer. The sender repeats the SYNC at its timeout.
   * - SYNCED
     - data with number s, accepted
     - in order (s = e): e moves past s and past every parked number that follows without a gap,
       and these segments go to delivery. Out of order: the segment is parked. Either way an ACK
       becomes pending.
   * - SYNCED
     - data that is a duplicate (s already parked, or (e - s) mod 256 in 1 to 128)
     - dropped, an ACK becomes pending
   * - SYNCED
     - data inside the window ((s - e) mod 256 < 8) but dropped by the delivery check
       ((s - d) mod 256 >= 8) or for want of a reorder slot
     - dropped, counted in RX_DROPPED, an ACK with BUSY set becomes pending
   * - SYNCED
     - any other data
     - dropped without an ACK, counted in RX_DROPPED
   * - either
     - CHAN_CMD rx release
     - state UNSYNCED, parked slots (above e) freed, record cleared, a pending SYNC_ACK dropped.
       Segments already accepted are still delivered, and a pending ACK still goes out, built
       from the live e.

A data segment is accepted when (s - e) mod 256 < 8, (s - d) mod 256 < 8, its CRC is good and it
was given a reorder slot at its header. The second window check keeps a ring entry from being
reused while delivery still has to read it, because delivery can fall behind when the host stalls
``m_axis``.

The parser reads e at the header and gives a data segment a reorder slot as follows. A segment with
s = e gets one while any slot is free, and an out-of-order segment only while more than one is free,
so the last free slot is kept for a next-expected segment. Data of an UNSYNCED channel gets no slot.
A data segment without a slot is dropped, and the table above gives its ACK and count at its receive
event, with e as it is then: a duplicate makes a plain ACK pending and is not counted, and any other is
counted in RX_DROPPED and makes a BUSY ACK pending only when the channel is SYNCED and its number is
inside the window. ``rtr_rx_ready`` is never held low for want of a slot. It falls only while a CRC word
waits for room in the receive event queue, and the port then shows it low from the second word of
the following segment. ACK, SYNC, SYNC_ACK and SYNC_REQ segments take no slot. A data segment that
was given a slot and is then dropped (CRC error, window drop at the event, duplicate, malformed
length or cut) returns its slot.

The receive message-open bit is set when a FIRST or MIDDLE is delivered and cleared when a LAST or
ONLY is delivered or an abort beat is sent. The order of types is not checked on receive, so a FIRST
inside an open message or a MIDDLE without a FIRST is delivered as it comes.

Every accepted or duplicate data segment makes an ACK pending for its channel. The ACK builder
serves the pending channels in turn and builds one ACK for each from the live window, in a cycle in
which it holds no other built segment, so several segments are expected to share one ACK. A built
ACK waits until the scheduler takes it, which can be long while ``rtr_tx`` is stalled, and a
request after the build makes another ACK pending. A channel has at most one pending ACK, one
pending SYNC_ACK and one pending SYNC_REQ, and a second request before the segment is built merges
into the first. A SYNC_REQ is sent only while the channel is still UNSYNCED.

BUSY tells the sender that its segments arrive but the host is slow to take them, and the sender
clears its retry count so that a stalled ``m_axis`` does not fail the channel. An ACK that no busy
drop made pending has BUSY clear.

Software must never reuse an open id on a channel while a SYNC_ACK for it could still be in
flight. The message model found this case (M1 under protocol models in doc/spec.rst). A stale
SYNC_ACK with a reused id opens the new window early, and the peer's ACKs then release segments
that it never received, so data is lost without notice.

Delivery
--------

Segments of one channel are delivered in sequence order and their words in order, one word in
every cycle in which ``m_axis_tready`` is high. The order between channels is free, and delivery
can change channel only at a segment boundary, never inside a segment. A host that needs whole
messages reassembles them by ``tdest``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - signal
     - data beat
     - abort beat
   * - ``m_axis_tdest``
     - channel
     - channel
   * - ``m_axis_tlast``
     - 1 on the last word of a LAST or ONLY segment
     - 1
   * - ``m_axis_tkeep``
     - 4'b1111, except on the last word of a segment, where it follows the length
     - 4'b0000
   * - ``m_axis_tdata``
     - payload
     - 0
   * - ``m_axis_tuser``
     - 0
     - 1

Pad lanes of the last word are zero. An abort beat ends a partly delivered message when the peer
has restarted the channel. It is sent before any data of the new window on that channel. Delivery
frees a reorder slot and moves d when the last word of its segment is read into its output queue.

Transmit order
--------------

The priority between queued control segments, resends and new segments is free but must be
starvation-free, so new segments keep moving under constant control traffic. The order between
channels is free. Within a channel, new segments go out in sequence order. A segment whose slot was
released while it was queued may still go out, and the receiver treats it as a duplicate. Its slot
is not reused before that send ends. A queued SYNC is dropped when framing starts if the channel
is no longer SYNCING, so no SYNC follows data of its window on the route.

In this RTL the three classes (control, resend, new) are served round-robin. Control segments of
one channel go out in the order SYNC_ACK, SYNC_REQ, SYNC, ACK, and the channels take turns. A SYNC,
SYNC_ACK or SYNC_REQ is framed only after ``rtr_tx`` has drained, and it is checked against the
live state then, so a stale one is dropped. Each such segment therefore costs a bubble of a few
cycles on ``rtr_tx``. TX_SEGMENTS, TX_RESENDS and TX_CONTROL count a segment when its header enters
the transmit queue.

Time base and sweep
-------------------

``now`` is a 16-bit tick counter that advances once every PRESCALE + 1 cycles of ``eng_clk``
(a tick is taken when the cycle count reaches PRESCALE).
The reset values (PRESCALE = 81, T = 100) give a tick of 1 us and a timeout of 100 us.
A write to TIMEOUT applies to deadlines set after it, and a write to PRESCALE to ticks started
after it. Armed deadlines keep their value.

The sweep visits one channel per cycle and raises a timer event only for an expired, armed
channel. It raises one only while the resend queue has room for a whole window (8 segments), and it
keeps moving while it waits, so the channel is seen again in the next round. In a cycle in which a
timer event is granted while another source waits, the sweep holds its raise and stays on its
channel. An expired channel therefore holds the sweep for at most two cycles, which keeps a round
within the 2 x ``NUM_CHANNELS`` cycles given under Requests that meet (48 at the default 24
channels). SWEEP_MAX holds the longest round, counted in cycles from the pointer leaving channel 0
to leaving it again. It is 16 bits wide and saturates, the first round after reset is not counted,
and COUNTER_CLEAR clears it.

The update checks the expiry and the room in the resend queue again, because both can change
between the sweep's read and the grant. When the room is short, the event changes nothing (retry
and deadline stay as they are) and the channel is seen again in the next round.

One case is accepted. When ``rtr_tx`` is stalled for more than 32,768 ticks, an expired deadline
can look unexpired for one wrap of the time base, and the channel then expires one wrap later.

Backoff in the ECO revision
---------------------------

The ECO revision adds the BACKOFF bit at CTRL[1]. While it is set, every deadline that a timer
expiry sets lies no nearer than T, and further out for T below 4095, so a peer that stays
silent is asked less often. The multiple
is chosen by the retry count r that a resend at this expiry leaves in the record, one above the
count before it. T is TIMEOUT with 0 taken as 1.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - deadline set by
     - timeout in ticks
   * - an open or a SYNC_REQ restart, a granted issue into an empty window, an ACK that moves
       oldest
     - T
   * - a timer expiry in SYNCING or OPEN with r = 1 (retry was 0)
     - min(2T, 4095)
   * - a timer expiry in SYNCING or OPEN with r >= 2 (retry was 1 or more)
     - min(4T, 4095)

The cap is exactly 4095 ticks, the largest value that TIMEOUT holds, and it is not rounded to a
multiple of T. The intervals between the sends of a segment that is never acknowledged are
therefore as follows, and with RETRY_LIMIT = n the channel fails at the expiry that follows the
nth resend.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - T
     - intervals in ticks
   * - 40
     - 40, 80, 160, 160, 160 ...
   * - 1100
     - 1100, 2200, 4095, 4095 ...
   * - 2500
     - 2500, 4095, 4095 ...
   * - 4095
     - 4095, 4095 ...

An expiry with nothing to resend (no number of the window is both unacknowledged and complete, for
example because its slot is still being written or already waits to be resent) leaves retry as it
is, but its new deadline takes the same timeout as a resend would, r = retry + 1. This keeps the deadline independent of the resend test, which is the last
result to settle in the table's cycle. For example, with T = 40 a segment whose slot is still being
written when its first deadline passes is resent 40 + 80 ticks after its issue, with retry 1.

With BACKOFF clear every deadline is now + T, and the ECO revision behaves exactly as the base
revision, cycle for cycle at the ports, except that CTRL reads back BACKOFF.

A write to TIMEOUT or to BACKOFF acts on deadlines set after it, as in the base revision, and an
armed deadline keeps its value. A channel that waits out 4T when BACKOFF is cleared still waits the
full 4T, and its next resend re-arms with T. A channel at retry 2 when BACKOFF is set gets 4T at its
next expiry. An engine reset clears BACKOFF. In this RTL the doubled and quadrupled deadlines add
to now in the cycle of the timer event and the plain one to now of the cycle before, so a TIMEOUT
write reaches them one cycle apart.

Registers
---------

The registers sit behind the AHB-Lite slave on ``fab_clk``. Only word accesses (``hsize`` = 2 and
``haddr[1:0]`` = 0) are supported. Any other size or alignment gets the two-cycle ERROR response,
and a write is dropped. IDLE and BUSY transfers get a zero-wait OKAY, ``hprot`` and ``hburst`` are
ignored, and unmapped addresses read 0 and ignore writes with OKAY. Every supported NONSEQ or SEQ
access crosses to ``eng_clk`` by a four-phase handshake, and the slave holds ``hreadyout`` low until
the acknowledge returns, which takes a few ``fab_clk`` cycles.

The slave also holds ``hreadyout`` low while it is in reset, until two ``fab_clk`` edges after
``fab_rst_n`` rises, so a transfer presented then waits instead of being lost. This departs from
AHB-Lite, where HREADYOUT is high during reset, and the bus bridge must accept it.

.. list-table::
   :header-rows: 1
   :widths: 9 17 10 12 52

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x5357_5201
     - constant
   * - 0x004
     - CONFIG
     - RO
     -
     - ``[7:0]`` NUM_CHANNELS, ``[15:8]`` transmit slots (64), ``[23:16]`` reorder slots (32)
   * - 0x008
     - CTRL
     - RW
     - 0
     - ``[1]`` BACKOFF in the ECO revision (see the section on backoff). In the base revision it
       is reserved, reads 0 and ignores writes. Other bits read 0.
   * - 0x00C
     - TIMEOUT
     - RW
     - 0x064
     - ``[11:0]`` T in ticks, and 0 is taken as 1
   * - 0x010
     - PRESCALE
     - RW
     - 0x0051
     - ``[15:0]`` ``eng_clk`` cycles per tick, minus 1
   * - 0x014
     - RETRY_LIMIT
     - RW
     - 0x8
     - ``[3:0]``
   * - 0x020
     - CHAN_CMD
     - WO, reads 0
     -
     - ``[7:0]`` channel, ``[9:8]`` op (1 open, 2 close, 3 rx release, 0 ignored),
       ``[23:16]`` open id. A channel of ``NUM_CHANNELS`` or more is ignored.
   * - 0x024
     - CHAN_SEL
     - RW
     - 0
     - ``[7:0]`` channel shown in CHAN_STATUS and CHAN_RX_STATUS, which read 0 for a channel
       of ``NUM_CHANNELS`` or more
   * - 0x028
     - CHAN_STATUS
     - RO
     -
     - ``[1:0]`` send state (0 CLOSED, 1 SYNCING, 2 OPEN, 3 FAILED), ``[2]`` receive synced,
       ``[3]`` timer armed, ``[7:4]`` retry, ``[15:8]`` oldest, ``[23:16]`` next,
       ``[31:24]`` open id
   * - 0x02C
     - CHAN_RX_STATUS
     - RO
     -
     - ``[7:0]`` next expected, ``[15:8]`` parked bitmap relative to next expected (bit 0 is
       always 0), ``[23:16]`` oldest undelivered, ``[31:24]`` adopted open id
   * - 0x030
     - IRQ_STATUS
     - RW1C
     - 0
     - interrupt bits, see below
   * - 0x034
     - IRQ_ENABLE
     - RW
     - 0
     - same bits as IRQ_STATUS
   * - 0x040
     - OPEN_MAP0
     - RO
     -
     - bit c set when channel c (0 to 31) is OPEN
   * - 0x044
     - OPEN_MAP1
     - RO
     -
     - channels 32 to 63, bits at ``NUM_CHANNELS`` and above read 0
   * - 0x048
     - FAILED_MAP0
     - RO
     -
     - bit c set when channel c is FAILED
   * - 0x04C
     - FAILED_MAP1
     - RO
     -
     - channels 32 to 63
   * - 0x050
     - LOST_MAP0
     - RW1C
     - 0
     - bit c set and held when channel c restarts on a SYNC_REQ
   * - 0x054
     - LOST_MAP1
     - RW1C
     - 0
     - channels 32 to 63
   * - 0x080 to 0x0AC
     - counters
     - RO
     - 0
     - see below
   * - 0x0B0
     - COUNTER_CLEAR
     - WO
     -
     - any write clears every counter from 0x080 to 0x0AC

Interrupts
~~~~~~~~~~

``irq`` is the OR of IRQ_STATUS AND IRQ_ENABLE. It is formed on ``eng_clk``, synchronized into
``fab_clk`` and driven from a ``fab_clk`` flop. IRQ_STATUS bits are set by hardware and cleared by
writing 1, and a set wins over a clear in the same cycle. The latency from an event to ``irq`` or
to a status register is not specified. In this RTL the counters and IRQ_STATUS change one cycle
after their event.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - bit
     - name
     - set when
   * - 0
     - CHAN_FAILED
     - a channel enters FAILED
   * - 1
     - WINDOW_LOST
     - a channel's window is aborted by a received SYNC_REQ
   * - 2
     - RX_ERROR
     - a received segment is malformed or fails its CRC
   * - 3
     - HOST_DISCARD
     - a host message is discarded
   * - 4
     - RX_ABORT
     - an abort beat is queued, the same event that counts RX_ABORTS

Counters
~~~~~~~~

Every counter but SWEEP_MAX is 32 bits wide and wraps.

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - offset
     - name
     - counts
   * - 0x080
     - TX_SEGMENTS
     - new data segments sent
   * - 0x084
     - TX_RESENDS
     - data segments resent
   * - 0x088
     - TX_CONTROL
     - ACK, SYNC, SYNC_ACK and SYNC_REQ segments sent
   * - 0x08C
     - RX_SEGMENTS
     - data segments accepted
   * - 0x090
     - RX_CRC_ERRORS
     - segments dropped for a CRC error
   * - 0x094
     - RX_MALFORMED
     - malformed segments
   * - 0x098
     - RX_DROPPED
     - data segments dropped without an ACK (outside the window or in UNSYNCED) and those
       dropped with a BUSY ACK. Duplicates are not counted.
   * - 0x09C
     - HOST_DISCARDS
     - host messages discarded
   * - 0x0A0
     - RX_ABORTS
     - partly delivered messages ended by an abort beat
   * - 0x0A4
     - EVENTS
     - table events granted
   * - 0x0A8
     - EVENT_WAIT_CYCLES
     - cycles in which any event queue at the arbiter was non-empty
   * - 0x0AC
     - SWEEP_MAX
     - longest sweep round in cycles (a maximum, not a count)

Resets
------

``eng_rst_n`` and ``fab_rst_n`` are each asserted asynchronously and released through a two-flop
reset synchronizer in their own clock. With ``test_mode`` high the pins drive the resets directly.
Each reset must be held low for at least 220 ns, which spans 18 ``eng_clk`` cycles and 11
``fab_clk`` cycles. That is long enough for both synchronizers, for the reset state that each domain
synchronizes into the other, and for the four-phase handshake to clear.

An engine reset alone returns everything on ``eng_clk`` to reset. Every channel is CLOSED and
UNSYNCED, every slot is free, the counters are 0 and the registers hold their reset values. The
stream ports hold ready and valid low, so a segment on ``rtr_tx`` or a message on ``m_axis`` that
the reset cuts ends without ``eop`` or ``tlast``. The router and the bus bridge must discard such a
partial packet or message. The AHB slave answers ERROR as long as it sees the engine in reset,
which is until two or three ``fab_clk`` edges after the engine's synchronized release.

A fabric reset alone resets only the AHB slave and its side of the crossing, and traffic goes on.
Only the request, the acknowledge and the synchronizers have a reset. The held address, write data,
direction and read data have none, so an access caught by a reset is performed exactly as issued
or not at all, and never with other address or data. After the release the slave takes a transfer
at once, but it starts the access only when its synchronizers show the engine's state, 2 ``fab_clk``
cycles after the release, and the acknowledge low. It holds ``hreadyout`` low until then, which
shows as extra wait states. The access then gets OKAY and is performed, or gets ERROR with a write
dropped if the engine is in reset.

With both resets asserted the whole block is in reset, and nothing is pending afterwards.

A transfer presented in the first cycle after a reset's synchronized release is handled normally.
Ready may still be low in that cycle, but the transfer is not lost.

The table gives the outcome of a reset in each phase of one register access.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - phase of the access
     - fabric reset
     - engine reset
   * - request raised, not yet taken by the engine
     - The request is dropped. The access is performed once if the engine had already sampled
       it, and otherwise not at all.
     - The access ends with ERROR, and a write is dropped.
   * - engine has performed the access, acknowledge not yet in the slave's synchronizer
     - The access has been performed once, exactly as issued.
     - The access ends with ERROR, and the reset clears the write.
   * - acknowledge in the slave's synchronizer, or transfer ended
     - The access has been performed once, exactly as issued.
     - The transfer ends OKAY, up to three ``fab_clk`` cycles after the reset began. The reset
       clears a write, and the next access gets ERROR until the slave sees the engine out of reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - two events on one channel in consecutive cycles
     - The second event sees the record as the first one wrote it, because the table reads,
       updates and writes a record in one cycle.
   * - issue, receive, timer and command events on one channel in one cycle
     - The table takes one event per cycle, and the others wait in their queues. CHAN_CMD open
       and close enter the table through their own two-entry queue. The outcome is as if the
       events were applied in grant order. A waiting timer event goes first. While another
       source waits, no timer event enters its queue in a cycle in which one is granted, so the
       timer is granted at most every second cycle. The command, receive and issue queues are
       served in turn, and the one granted last goes last. An event at the head of its queue is granted within 6 ``eng_clk`` cycles, the
       second event of a queue within 12 cycles of entering it, and every channel is visited by
       the sweep within 2 x ``NUM_CHANNELS`` cycles.
   * - an ACK, or another channel's resends, between the sweep's read of a deadline and the
       grant of its timer event
     - The expiry and the resend queue's room are checked again at the grant.
   * - a queued new segment or resend whose slot is released by a late ACK, while the segmenter
       reuses the ring entry
     - The slot stays out of the pool until the send ends, so the send carries its own payload.
   * - a timeout while a slot is still being written
     - The slot is not resent, and it is queued as a new segment only once it is complete.
   * - a release while a slot is still being written
     - The segmenter does not queue the slot, and the slot returns to the pool.
   * - receive ring reuse while ``m_axis`` is stalled
     - A data segment is accepted only within 8 of d, so its ring entry is free.
   * - a SYNC while delivery still holds data of the channel
     - The SYNC is dropped without an answer until d = e, so delivery never reads a released
       slot.
   * - a SYNC resent at a timeout while its SYNC_ACK is on the way
     - The copy arrives before any data of the window, while e = seq and nothing is parked. It is
       answered with a SYNC_ACK and changes nothing.
   * - a SYNC equal to the record from a sender that was reset and reopened with the same open
       id, after the receiver has moved e
     - It is adopted once delivery is drained, because e differs from seq.
   * - a SYNC adopted while a SYNC_REQ of the channel is pending
     - The SYNC_REQ is cleared and not sent.
   * - a SYNC after part of a message was delivered
     - The message is ended with an abort beat before any data of the new window.
   * - a resend queued for a channel that has just FAILED
     - It may go out or be dropped, and the order is free.
   * - a COUNTER_CLEAR write and an increment of a counter in one cycle
     - The order is free, and the counter reads 0 or 1 afterwards.
   * - a register write during traffic
     - It takes effect in the ``eng_clk`` cycle in which the engine performs it, and a CHAN_CMD
       write when the table grants its event. A test must not depend on that exact cycle.
   * - a hardware set and a write-1 clear of one IRQ_STATUS bit in one cycle
     - The set wins.
   * - an AHB access while the engine is in reset
     - ERROR, and a write is dropped.
   * - a reset in each phase of the register crossing
     - As in the reset table above.

Bench figures
-------------

The testbench run ``+test=workload`` prints five figures that have limits and two that are printed
for the record only. The workload keeps every channel open with its timer armed and offers events
from every source. The counters are cleared when the measuring window begins.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - figure
     - definition
     - limit
   * - ``FIGURE channels``
     - NUM_CHANNELS as read from CONFIG
     -
   * - ``FIGURE sweep_max_cycles``
     - SWEEP_MAX read at the end of the workload
     - at most 2 x channels
   * - ``FIGURE table_events_pct``
     - floor(100 x EVENTS / EVENT_WAIT_CYCLES) over the window
     - at least 100
   * - ``FIGURE tx_payload_pct``
     - 100 x payload words moved on ``rtr_tx``, divided by the cycles from the first to the last
       payload word of each segment summed over the segments, with ``rtr_tx_ready`` held high
     - at least 100
   * - ``FIGURE rx_payload_pct``
     - the same on ``m_axis`` for delivered segments, with ``m_axis_tready`` held high
     - at least 100
   * - ``FIGURE table_load_pct``
     - 100 x EVENTS divided by the cycles of the window, the offered load
     - none
   * - ``FIGURE tx_link_pct``
     - 100 x words sent on ``rtr_tx`` divided by the cycles of the window
     - none

A payload span counts both end words, so a segment of n payload words sent without a bubble spans n
cycles. The two payload figures show that payload moves 4 bytes per cycle with no bubble inside a
segment. The limits are the specification's limits in signoff/swr_engine.limits.toml.