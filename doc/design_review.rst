Design review
=============

The plan was reviewed before any design work, with only the requirements and the plan to go on.
Concrete cases were worked through it step by step: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and the design's own
hazards. Only faults that could be shown with a failing case were kept. Each finding was checked
and the plan was changed, and a second reading of the changed plan added the cases C1 to C6.
Later work that changes the architecture gets the same review and adds its rows here.

The tests named here are runs of the testbench (``+test=NAME``), the Murphi models run by
``make model`` (``model/murphi/swr_msg.m`` for the messages and ``model/murphi/swr_pipe.m`` for
the table's pipeline) and runs of the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Every data segment took a reorder slot. Five channels each lose one segment and park the
       rest, which is 7 + 7 + 7 + 7 + 4 = 32 slots. A resent head then finds no slot. Holding
       ``rtr_rx_ready`` low blocks every ACK for good, and dropping the head refuses it for good.
     - serious
     - The parser reads the next expected number at the header and keeps the last free slot for
       a next-expected segment. An out-of-order segment without a slot is dropped without an
       ACK, the port is never held low for a slot, and control segments take no slot. B2 adds a
       BUSY ACK to such a drop.
     - ``+test=slots``, ``make model`` (``swr_pipe.m``)
   * - R2
     - Channel 5 has oldest 10 and next 18, and ring entry 2 holds slot A. The timer queues a
       resend of 10, a late ACK for 11 arrives, and the segmenter issues 18 into ring entry 2
       with slot B. The resend looks up (5, 10), finds B and sends the half-written payload of 18
       as segment 10, or else slot A is never freed.
     - serious
     - A resend carries the slot number read in the timer event's own cycle. Each transmit slot
       has an acknowledged bit. A release frees an idle slot at once, and the scheduler frees a
       slot whose send ends after its release. F1 replaces the acknowledged bit.
     - ``+test=late_ack``, the slot pool count checked at the end of every run,
       ``make model`` (``swr_pipe.m``)
   * - R3
     - With ``m_axis`` stalled, channel 5 makes 10 to 17 ready in one event and acknowledges 18.
       The peer sends 18 to 25, which take the ring entries of 10 to 17 before delivery has read
       them. Wrong payload is delivered and slots leak.
     - serious
     - Delivery keeps the oldest undelivered number of each channel, and the update reads it. A
       data segment is accepted only within 8 of it and is otherwise dropped without an ACK.
     - ``+test=stall``, ``make model`` (both models)
   * - R4
     - A north row of four 2-kbyte banks needs 4 x 683.1 + 3 x 60 = 2,912 um against a core of
       about 2,909 um, less with fewer cells. Macros flush with the edge leave no room to reach
       their outer pins (write data, mask, clock and address).
     - serious
     - The fourth retransmit bank moves to the south row and the transmit descriptors to the
       north row, which is 2,709 um. Every row stands at least 40 um off the die edges.
     - floorplan run, with its pin access, strip and spacing checks
   * - R5
     - The CRC covered the header first, but a segment's type and length were known only at its
       last word, after the payload had gone to the bank. ACKs had no CRC unit at all.
     - moderate
     - The framer computes the CRC in wire order for new segments, resends and every control
       segment. The segmenter only builds the header.
     - ``+test=basic`` (CRC of every segment type), ``+test=loss`` (corrupted CRCs)
   * - R6
     - With three macros in the west half of the south row, the gap sits 740 um east of centre,
       the farthest clock sink is 4.1 mm away and the tree comes to about 3.6 ns against the
       3.5 ns cap.
     - moderate
     - The south row is ordered reorder0, reorder1, gap, rx_desc, rtx_bank3, and macros are
       flipped so that clock pins face the centre. The trunk target is 1.6 ns and gate and
       leaves 1.4 ns.
     - first clock tree run, insertion delay and skew measured on it
   * - R7
     - After an engine reset alone our channel restarts at sequence 0 while the peer expects 3.
       The peer drops 0 to 2 as duplicates and acknowledges 3, our sender frees them, and the
       message is lost without notice.
     - serious
     - A channel is closed after reset. On opening it sends a SYNC with its first number and
       sends no data until the SYNC is acknowledged. The receiver of a SYNC adopts the number
       and releases its parked slots.
     - ``+test=reset_eng`` against a peer that is not reset, ``make model`` (``swr_msg.m``)
   * - R8
     - A long fabric reset held every stream ready low, so no ACK got in, timers ran out and every
       channel reached its retry limit although the engine, router and peers were working.
     - moderate
     - The stream ports follow the engine reset only. A fabric reset touches only the AHB slave
       and its side of the crossing.
     - ``+test=reset_fab``, with traffic checked to go on
   * - R9
     - A fabric reset after the engine had sampled a request cleared the held address and
       direction, so the engine performed a read of 0x000 or a write of 0. An engine reset
       cleared the held read data before the slave took it.
     - moderate
     - Only the request, the acknowledge and the synchronizers have a reset. The held fields have
       none, and the interface specification gives the outcome of a reset in each phase.
     - ``+test=reset_xfer``, each reset in each cycle of a register transfer
   * - R10
     - The loop budget of 10.9 ns left out the scan flop's clock-to-output and setup. The real
       budget is about 9.9 ns of logic and wire, so the straightforward loop is about 2 ns over,
       not 1 ns.
     - serious
     - The budget is restated at about 9.9 ns with every overhead listed, and the loop is closed
       by restructuring the RTL and by placement.
     - first placed run, read on the loop paths
   * - R11
     - The ECO's 3:1 select by retry count costs 0.8 to 1.05 ns on a new path from the retry
       count's read port, more than the 0.6 ns kept for it. Its cells are at least 126 and
       nearer 200 to 230 with the delay-oriented script, against a limit of 250.
     - moderate
     - The base keeps at least 1.0 ns of slack through the retry count's read outputs, and the
       ECO patch is synthesized and counted on its own at RTL freeze.
     - timing through the retry count on every placed run, trial synthesis of the ECO patch
   * - R12
     - The IR limit was taken as 3% of 1.8 V, the typical corner, while the targets are at ss,
       1.60 V, 100 C.
     - moderate
     - The drop is judged at ss_100C_1v60, which is 3% of 1.60 V or 48 mV per rail, and the
       specification's limits name that corner.
     - signoff power and IR checks
   * - C1
     - Channel 2 has issued a segment and the segmenter is still writing its payload while the
       host is slow. The channel's timer expires and requests resends of the whole window, so
       the scheduler reads the slot before its last word is written and sends old payload under
       a good CRC.
     - serious
     - Each transmit slot has a complete bit, cleared at allocation and set once payload and
       descriptor are written. Only complete slots are resent or queued as new segments. F1
       keeps this as the writing bit.
     - ``+test=retry``, ``make model`` (``swr_pipe.m``)
   * - C2
     - The peer of channel 9 is unreachable. Its channel reaches the retry limit, but a message
       for channel 9 at the head of ``s_axis`` waits for a window place that never comes. Every
       other channel's messages wait behind it, and the window's slots stay allocated.
     - serious
     - At the retry limit the channel goes FAILED. Its slots are released once no send of them
       is in flight, its timer is disarmed, and its host messages are accepted and discarded at
       one beat per cycle, counted and signalled by an interrupt.
     - ``+test=retry``
   * - C3
     - The receiving node alone is reset while the sender's channel 4 is open with next at 40.
       The receiver now expects 0, drops 40 to 47 as outside its window without an ACK, and the
       sender resends until its retry limit with nothing to tell it to resynchronize.
     - serious
     - The receive side starts UNSYNCED after reset and answers data with a SYNC_REQ. The sender
       then aborts its window, flags the loss and reopens with the next open id. The rest of an
       interrupted host message is discarded.
     - ``+test=reset_eng``, ``make model`` (``swr_msg.m``)
   * - C4
     - A SYNC is resent at a timeout while its SYNC_ACK is on the way. The sender opens and sends
       segments 0 to 3, and the extra SYNC reaches the receiver after them. The receiver adopts
       it again and moves its next expected number back to 0, so 0 to 3 are delivered a second
       time when resent, or the channel waits for them for good.
     - serious
     - The receiver keeps the last adopted SYNC (open id and number). An equal SYNC is a repeat,
       answered with a SYNC_ACK and changing nothing. F2 narrows this rule.
     - ``+test=loss``, ``make model`` (``swr_msg.m``)
   * - C5
     - With ``m_axis`` stalled, channel 2 holds segments that are ready but not yet read out by
       delivery. A SYNC arrives and its adoption releases the channel's reorder slots at once.
       The parser gives one to a new segment while delivery still reads it, so the host gets
       mixed payload.
     - serious
     - A SYNC is adopted only when delivery of the channel is drained. Until then it is dropped
       without an answer, and the sender repeats it at its timeout.
     - ``+test=stall``, ``make model`` (both models)
   * - C6
     - The sender is reset after FIRST and MIDDLE of a message were delivered. After the new SYNC
       its next message starts with FIRST, and the host sees both messages joined into one,
       ending at the new ``tlast``.
     - serious
     - The receive side keeps a message-open bit. When a SYNC is adopted with the bit set,
       delivery first ends the message with an abort beat (``tlast`` and ``tuser`` high,
       ``tkeep`` zero), which is counted and can raise an interrupt.
     - ``+test=reset_eng``, ``make model`` (``swr_msg.m``)

The architecture change, which is the cases C1 to C6 and the fixed interface, was reviewed the
same way by a reader given only the requirements and the change, who worked concrete cases
through it. Its findings are F1 to F12, and the interface specification states their fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - F1
     - A late ACK releases a slot whose new segment or resend is still queued. Nothing is in
       flight, so the slot goes back to the pool at once, the segmenter reuses it, and the queued
       entry sends the new payload under the old header. Two expiries can also queue one slot
       twice.
     - serious
     - Each transmit slot has the bits released, writing, new_queued, resend_queued and
       in_flight, and returns to the pool only when released with the other four clear. A
       release only sets released, and a slot already queued for resend is not queued again.
     - ``+test=late_ack``, ``+test=retry``, ``make model`` (``swr_pipe.m``)
   * - F2
     - A sender is reset and reopens channel 1 with the same open id and first number 0 that
       the receiver adopted before it took segments 0 to 5. The C4 rule takes the SYNC as a
       repeat, keeps e at 6 and drops the new segments as duplicates.
     - serious
     - The route is taken to keep a channel's segments in order, and the scheduler drops a
       queued SYNC at framing start once the channel has left SYNCING. A SYNC is a repeat only
       when it equals the record, e = seq and nothing is parked. Every other SYNC is adopted once
       delivery is drained.
     - ``+test=sync``, ``+test=reset_eng``, ``make model`` (``swr_msg.m``)
   * - F3
     - A data segment gets a reorder slot at its header and then fails its CRC or turns out to
       be a duplicate. Nothing returns the slot, so the pool drains a slot at a time.
     - moderate
     - Every data segment that was given a slot and is then dropped returns it, whatever the
       reason (CRC error, window drop at the event, duplicate, malformed length or cut).
     - ``+test=loss``, ``+test=slots``
   * - F4
     - The peer of a channel goes away for good. Software can close the send side, but the
       receive side stays SYNCED and its parked segments hold shared reorder slots until an
       engine reset.
     - moderate
     - CHAN_CMD op 3 (rx release) returns the receive side to UNSYNCED, frees its parked slots
       and clears the record. Segments already accepted are still delivered.
     - ``+test=sync``, ``+test=slots``
   * - F5
     - The host stalls ``m_axis`` for a long time. The peer's segments fall inside e's window
       but beyond d's, are dropped without an ACK, and the peer's channel reaches its retry
       limit and fails although the link works.
     - moderate
     - Such a drop makes an ACK pending with BUSY (payload bit 8) set, and a sender that takes
       an in-range ACK with BUSY set clears its retry count. B2 extends this to drops for want
       of a slot.
     - ``+test=stall``, ``make model`` (``swr_msg.m``)
   * - F6
     - A slow host keeps the only unacknowledged segment of a window in writing. Every expiry
       resends nothing but still counts a retry, so the channel fails with a live peer.
     - moderate
     - An expiry that finds no complete unacknowledged segment to resend re-arms the deadline
       and leaves the retry count alone. In SYNCING the SYNC is always resent.
     - ``+test=retry``
   * - F7
     - A data segment in UNSYNCED makes a SYNC_REQ pending, and a SYNC is adopted before the
       SYNC_REQ goes out. The late SYNC_REQ then makes the sender abort a good window and flag
       it as lost.
     - moderate
     - Adoption of a SYNC clears the pending SYNC_REQ, and a SYNC_REQ is sent only while the
       channel is still UNSYNCED.
     - ``+test=sync``, ``make model`` (``swr_msg.m``)
   * - F8
     - The sweep raises a timer event while the resend queue has room for a window, but other
       channels' resends fill it before the grant. The update counts a retry for resends that
       cannot be queued.
     - moderate
     - The update checks the room again. When it is short the event changes nothing, and the
       channel is seen again in the next round.
     - ``+test=retry``, ``make model`` (``swr_pipe.m``)
   * - F9
     - The locked figures are ratios taken inside busy spans. A workload that offers little load,
       or a link that sits idle between segments, still reaches 100 on each of them.
     - moderate
     - The five figures stay as defined, and the workload also prints ``table_load_pct`` and
       ``tx_link_pct`` for the record. The segmenter raises the next issue event early so that
       segments follow each other on ``s_axis`` with few idle cycles.
     - ``+test=workload``
   * - F10
     - The segmenter raises an issue event before it has seen ``tlast``, so it cannot tell a
       FIRST from an ONLY or a MIDDLE from a LAST. The rule that set the message-open bit at
       FIRST and cleared it at LAST or ONLY could not be evaluated.
     - minor
     - The issue event carries a first-segment flag. Its grant sets the bit, and only an abort
       clears it. A later segment issued with the bit clear is refused and its message
       discarded.
     - ``+test=basic``, ``+test=reset_eng``
   * - F11
     - The old minimum of 200 ns was given as 17 ``eng_clk`` cycles, but 200 ns spans only 16.4
       periods. A reset of that length could end a cycle before the count that the
       synchronizers, the crossing's reset state and the handshake were sized for.
     - minor
     - The minimum reset length is 220 ns, which spans 18 ``eng_clk`` and 11 ``fab_clk``
       cycles.
     - ``+test=reset_eng``, ``+test=reset_fab``, ``+test=reset_xfer``
   * - F12
     - With ``rtr_tx`` stalled for more than 32,768 ticks, an expired deadline reads as
       unexpired for one wrap of the time base, and the channel expires a wrap late.
     - minor
     - Accepted. No resend can leave during the stall anyway, so the late expiry costs only
       time, and the interface specification lists the case.
     - ``+test=wrap``

Faults found later
------------------

The protocol models and the testbench runs found four more faults after the review. M1 and M2
come from the message model.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - M1
     - Software reopens a channel with an open id that is still in use while a stale SYNC_ACK
       for it is in flight. The stale SYNC_ACK opens the new window, the peer's ACKs release
       segments it never received, and data is lost without notice.
     - serious
     - None in hardware, which cannot tell the stale SYNC_ACK from a good one. The interface
       specification makes it a software rule. An open id is never reused on a channel while a
       SYNC_ACK for it could still be in flight.
     - ``make model`` (``swr_msg.m``), with the rule in force
   * - M2
     - A SYNC resent at a timeout is still queued when the SYNC_ACK arrives. It goes out after the
       first data of the window, the receiver adopts it, and the data is delivered twice (M2b is
       the same case seen from the receiver).
     - serious
     - The scheduler drops a queued SYNC at framing once the channel has left SYNCING.
     - ``+test=sync``, ``make model`` (``swr_msg.m``)
   * - B1
     - The scheduler judged a queued SYNC, SYNC_ACK or SYNC_REQ when it picked it. With
       ``rtr_tx`` stalled it could leave much later, so a SYNC went out after the channel had
       opened and a SYNC_REQ after an adoption.
     - serious
     - A SYNC-type segment waits until ``rtr_tx`` has drained and is checked against the live
       state then. It costs a bubble of a few cycles.
     - ``+test=sync``
   * - B2
     - With the host stalling ``m_axis``, parked and undelivered segments fill the reorder slots
       first. In-window segments are then dropped for want of a slot without an ACK, and healthy
       peers reach their retry limit and fail. The F5 BUSY rule covered only the delivery check.
     - moderate
     - Every in-window data segment dropped for want of a reorder slot or by the delivery rule
       makes an ACK with BUSY pending and counts in RX_DROPPED.
     - ``+test=stall``, ``+test=slots``

Review of the clock gate copies
-------------------------------

The plan had one level of clock gates, one ``swr_clock_gate`` (``sky130_fd_sc_hd__sdlclkp_4``)
per channel record and per SRAM read capture, with a buffer under each gate that drives its whole
record. The tree of commit 1dba172 (``flow/scripts/clock_trunk.tcl``) keeps that RTL and changes
the layout. After placement the script copies every gate once for each cluster of 8 of its
registers, clustered by location (lines 132 to 176). Each copy has the gate's cell and its
``CLK``, ``GATE`` and ``SCE`` nets and drives one leaf buffer, so the 32 gates of the netlist
become 582 in the layout. The trunk is a pin buffer, 4 arms at the sink centroid and 8 arms under
each of them, and every register sits behind the same number of stages.

We worked the cases below through the script, the RTL and the tree trial
(``flow/scripts/tree_trial/run.sh``) on the route_4 placement, and timed the trial databases of the
old and the new tree in OpenSTA at ss, tt and ff. Every figure is a placement estimate: nothing
has been routed or signed off with the copies, and the SRAM clock pins rest on their typical-only
view. With 24 channels each record holds 177 flops and gets 23 gates. An SRAM capture gate gets
4, or 2 for the receive descriptors.

.. list-table::
   :header-rows: 1
   :widths: 4 16 30 24 12 14

   * - id
     - case
     - what was worked
     - result
     - fault
     - action
   * - G1
     - The tree script in the flow's tree stage
     - ORFS sources ``PRE_CTS_TCL`` inside a procedure (``source_step_tcl`` calls
       ``source_env_var_if_exists``, whose ``log_cmd`` runs ``source`` one level up), and
       ``pre_cts.tcl`` sources ``clock_trunk.tcl`` from there. The top-level settings of the script
       (``arm_fanouts``, ``is_gate``, ``leaf_regs`` and the others) are then local to that
       procedure, while ``lay_arms`` and ``lay_local`` read them by ``global`` (lines 186 and 224).
       We sourced the committed script from a procedure on the route_4 placement. It copied the
       gates and stopped at line 258 with ``can't read "arm_fanouts": no such variable``. The trial
       harness of that commit sourced the script at top level, so its figures came out.
     - Fails. The tree stage of the flow stops, and no layout with this tree can be built.
     - Serious
     - Keep the shared settings in the global namespace, and source the script from a procedure in
       the trial as the flow does. The uncommitted working copy of ``clock_trunk.tcl`` and
       ``build_tree.tcl`` does both, and gets past this point in the same test.
   * - G2
     - The enable toggles every cycle. Can a copy take it a cycle late?
     - A channel's enable is ``select[c] & window_write`` (``rtl/swr_chan_store.sv`` line 51),
       decided late in the update, and now reaches 23 copies spread over 2.3 x 0.75 mm. Before
       repair, one ``inv_1`` (``u_table/u_store/_25855_``) drives all 23 copies of channel 10 with
       1.00 pF and a 12 ns slew. The slew-dependent setup time grows to 2.23 ns and
       ``u_icg_copy19/GATE`` misses by 9.02 ns at ss. After ``repair_design`` the worst of the 582
       enables has +0.831 ns (+0.765 ns with 32 gates). A copy's ``CLK`` arrives at 2.02 to 2.43 ns
       at ss, 0.61 to 0.85 ns before its own registers, so the enable has that much less time than
       the record data. OpenSTA times every copy as its own gating endpoint (582 of them).
     - Holds, on two conditions. ``repair_design`` must buffer every enable net before timing repair
       (``flow/scripts/post_cts.tcl`` line 13), and the gating checks must pass at every corner. A
       late enable is now a new kind of failure. The copies that miss leave only their part of the
       record unwritten, which splits the record write. Equivalence judges no delays, so only the
       gating slack shows it.
     - None shown. The hazard is real without repair.
     - Read the gating endpoints in every sign-off slack report, and keep ``repair_design`` ahead of
       ``repair_timing`` in ``post_cts.tcl``.
   * - G3
     - Enable hold at each copy
     - The latch of ``sdlclkp`` closes at the rising edge of its own ``CLK``. A copy is clocked at
       the output of a first-level buffer, which is two stages ahead of every launching register.
       The shortest enable path, ``read_issued`` into the capture gate (``rtl/swr_sram_512x32.sv``
       lines 37 to 46), has +1.52 ns of hold at ss and +0.47 ns at ff.
     - Holds
     - None
     - None
   * - G4
     - Scan shift with ``scan_en`` and ``test_mode`` high
     - Every one of the 582 ``SCE`` pins traces to the ``scan_en`` port through 3 to 5 buffers, and
       every ``GCLK`` drives one leaf buffer. ``constraints/shift.sdc`` line 4 holds ``scan_en`` at
       1, so every copy is open. Chain ends are chosen as ungated registers at global placement
       (``flow/scripts/scan_stitch.tcl`` lines 209 to 219), before the tree, and do not change.
       ``tests/scan/trace_chains.py`` checks the register ``SCE`` pins only, but the flush
       simulation stops the 8 registers behind a copy whose ``SCE`` is wrong.
     - Holds
     - None
     - Run the scan flush on the first layout with copies.
   * - G5
     - Sign-off checks that read the netlist (equiv, rtl, structure, crossings)
     - The final netlist holds 582 ``sdlclkp_4`` against 32 in the synthesized one. Sign-off proves
       clock gates as enables, and a copy's enable is ``GATE | SCE`` on the original nets, with
       ``scan_en`` held at 0 by ``[[inserted]]``. The help names cloned registers under equiv and
       cloned gates under ``[frozen]`` logic. It does not name cloned clock gates. Structure passed
       with 32 gates (runs/signoff_3.rst), so the cell does not count as a latch. Crossings give
       gated clocks to their master, and no crossing register is gated.
     - Expected to hold. Not run.
     - None shown
     - Run ``signoff run --only structure,equiv,rtl,crossings`` with its own ``--out`` on the first
       layout with copies, before the tree is kept.
   * - G6
     - Insertion delay and skew (R6)
     - The trial gives 3.313 ns and 0.733 ns at ss, and 1.369 ns and 0.321 ns at ff, against 3.5 and
       0.6 ns. On route_4, routing added 0.19 ns of insertion and 0.28 ns of skew to the old tree's
       estimates. That gives 3.313 + 0.19 = 3.503 ns and 0.733 + 0.28 = 1.01 ns. Both skew extremes
       are ungated (``u_table/u_arb/queue[0]`` at 2.580 ns and ``u_seg/u_input/skid_data[35]`` at
       3.313 ns). Gated sinks lie between them, at 2.665 to 3.250 ns with a mean of 2.903 ns against
       2.934 ns for ungated ones. R6 gave 1.6 ns to the trunk and kept 0.5 ns in hand. The copies
       are now clocked at 2.02 to 2.43 ns, and 0.19 ns is left.
     - Fails at ss. Skew is over at placement, and the insertion margin is used up by the routing
       increase seen before.
     - Serious. The copies are not the cause, because the spread comes from the ungated leaves.
     - Balance the early ungated branches, then route and run ``tests/clock/check_clock_tree.tcl``
       at both corners.
   * - G7
     - Clock-pin slew at tt, limit 150 ps
     - Register and SRAM clock pins over 150 ps at tt: 490 of the 4,488 on gated leaves (worst 238
       ps), 166 of the 3,453 on ungated leaves (worst 176 ps) and 2 of the 16 SRAM pins, which makes
       658. The old tree had 1,775 on the same placement. Clusters are cut by count (8 registers of
       one gate, line 148), while a record's flops are spread over the logic area. A gated leaf of 8
       registers therefore spans a bounding box of 364 um half-perimeter (median, 540 um at the 90th
       percentile, 884 um worst), and an ungated leaf of 14 registers spans 89 um.
     - Fails. The gated leaves are now most of the misses.
     - Serious. The sign-off clock check fails.
     - Cut the gated clusters by span or by leaf capacitance, for example at most 150 um
       half-perimeter, and not by count. That adds copies and power (G11). The other way is to keep
       each record's flops together in placement.
   * - G8
     - The ECO's new flop on an existing leaf, under a ``[frozen]`` tree
     - The BACKOFF flop (``eco/backoff.patch``, the ``swr_regs.sv`` hunk) is on the free-running
       clock. In the trial, the ungated leaf nearest the TIMEOUT flops holds 12 registers, which
       centre 21 um away (``eng_clk_trunk_2_2_first0_0_1``). One of 8 registers centres 20 um from
       the sweep's ``deadline_next``, where the new sums are formed. Inside the record area the
       nearest leaf is mostly a copy's. From a record flop, the nearest ungated leaf lies 111 um
       away at the median and 396 um at worst. On a gated leaf the flop would be written only while
       that channel's record is written, and equivalence would show a next-state difference. Leaf
       names come from the tree and change with each placement. ``[frozen]`` ``clock_tree`` counts
       an added flop, which must be listed under ``except``.
     - Holds in the trial. Ungated leaves with room lie about 20 um from both the TIMEOUT flops and
       the sweep.
     - None in the change. ``eco/swr_engine_eco.toml`` has no ``[frozen]`` table yet.
     - The ECO script finds its leaf by query: the nearest leaf net with fewer than 14 loads whose
       path to ``eng_clk`` holds no ``sdlclkp``. The ECO configuration gets its ``[frozen]`` table
       with the flop under ``except``.
   * - G9
     - Skew among one gate's copies, and hold inside a split record
     - The 23 copies of channel 10 hang under 21 of the 32 lower arms and all 4 upper arms. The
       arrivals within one record spread over 0.33 to 0.56 ns at ss (channel 11, 2.681 to 3.239 ns).
       The copies of a capture gate stay within 0.05 ns. No record flop feeds another through a
       short path: the D inputs come from the group's update copy or the ring inputs
       (``swr_chan_store.sv`` lines 67 to 75). Before hold repair, shift mode at ff has 26 endpoints
       below zero (8 with the old tree), worst -0.179 ns. Every one is a port input (``s_axis`` into
       ``u_seg/u_input`` and two ``scan_in`` registers) against the mean arrival. None lies between
       copies or inside a record.
     - Holds
     - None
     - Hold repair takes the port inputs (``post_cts.tcl`` lines 17 and 24). Read shift hold at ff
       after routing.
   * - G10
     - Clock derate inside the loop (R10)
     - The loop budget in the specification (Timing budgets, 0.12 ns of derate on the unshared leaf
       and gate clock path) assumes that a record's flops share their clock down to their gate. We
       sampled 3,000 pairs of channel 10 flops. In 2,278 of them the two flops share only the pin
       buffer (0.55 ns). Launch and capture then have 4.67 ns of unshared clock path at the median
       and 5.19 ns at worst. With 5% late and early derate that costs 0.05 x 4.67 = 0.23 ns, up to
       0.26 ns, on record-to-record paths.
     - Fails the budget line by about 0.11 ns, on a loop that misses by 1.402 ns.
     - Moderate
     - Restate the line at 0.26 ns, or keep each record's copies under fewer arms. The retry count
       path that R11 needs keeps 2.429 - 0.56 - 0.11 = 1.76 ns at worst against 1.0 ns.
       ``flow/scripts/retry_timing.tcl`` confirms it on the first routed layout.
   * - G11
     - Power, with 582 gate clock pins toggling every cycle instead of 32
     - A copy's ``CLK`` pin toggles every cycle. At tt its internal energy is 0.0076 + 0.0198 pJ a
       cycle, on 4.3 fF of pin, and OpenSTA gives 2.8 uW for each copy. We ran a vectorless
       comparison at tt with each enable open 1 cycle in 24. The clock group rises from 14.0 mW (old
       tree) to 21.0 mW and the total from 162 to 169 mW. Scaling the workload's clock power of 9.8
       mW (runs/signoff_3.rst) by that ratio gives about 106 mW, against the 110 mW that the grid is
       sized for. The drop was 0.06% against 3%. The tree adds 1,687 cells (1,059 before), and
       ``repair_design`` adds 491 (354 before).
     - Holds. About 5 mW more, which is half the clock power, and 765 more cells.
     - None
     - Take the new workload power at the first sign-off, and recheck the 110 mW grid figure.
   * - G12
     - Port registers against the mean arrival
     - At ss every port register lies within -0.30 and +0.40 ns of the 2.917 ns mean (the input skid
       of ``u_seg`` is latest). The reorder bank capture flops that failed port skew in
       runs/signoff_3.rst now lie at -0.12 to +0.20 ns.
     - Holds at placement, with 0.10 ns left to the 0.5 ns limit
     - None
     - Measure again after routing, together with G6.
   * - G13
     - Documents and comments
     - ``doc/spec.rst`` (Scan and clock gating, and the tree paragraph at the end of Timing budgets)
       still describes one gate per record and the six-stage tree in which each gate drives a buffer
       beside it. The comment in ``flow/config.mk`` lines 84 to 86 gives five and six stages.
       ``clock_trunk.tcl`` line 4 points to ``runs/cts_7.rst``, which does not exist. The script
       also finds gates only on the ``eng_clk`` port net (lines 143 to 145). A gate behind any
       buffer there would get no copies and no message.
     - Out of date
     - Minor
     - Describe the copies and the seven stages in the specification and the comment, write the run
       record, and make the script stop when the gates it finds are fewer than the netlist holds.

Only OpenROAD and OpenSTA on the placed trial databases were run for these cases. Routing,
extraction, the sign-off command and the scan flush were not run on a layout with copies. Every row
marked "holds" must therefore be read again on the first routed database, and G5 is a prediction
until its checks have run.

G1 was fixed in commit c3f486e before the tree ran in the flow: the settings are global, and the
trial harness sources the script from a procedure. The same commit balances the first-level
branches, which gave 3.397 ns of insertion and 0.382 ns of skew at ss in the tree trial (1.360 and
0.165 ns at ff). G6 and G7 are therefore read again on the routed layout of runs/route_5.rst, and
G7's cure (clusters cut by span) is open.

Review of the backoff ECO
-------------------------

We read the backoff section of the interface specification, ``eco/README.rst``,
``eco/backoff.patch`` against the base RTL, the bench's backoff runs with ``retransmit_timeout`` of
the model, and ``eco/layout_eco.tcl`` with its modules in ``eco/scripts``. The cases below were
worked through the patched RTL cycle by cycle. In a separate clone we ran ``make eco-bench``
(design 14 of 14, bench 16 of 16, both backoff runs pass) and ``make eco-trace``. The bench's
``backoff_case`` was also run once on the boundary values named below, in a copy of the bench that
is not in the repository. ``backoff_logic`` of ``eco/scripts`` was simulated against
``retransmit_timeout`` for every TIMEOUT, retry count and BACKOFF value at eight values of ``now``
around its wrap, with the kit's mux4 taken from its Liberty function, and 1,114,112 checks found no
mismatch. Its sums are the same lines as those in the patched ``swr_sweep.sv``. The layout script
was read and not run, so the timing figure in E1 is the one in runs/eco_layout_1.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - With BACKOFF set, a timer event's deadline comes in its own cycle from the TIMEOUT and
       ``now`` flops through the zero test of TIMEOUT, the cap, a 16-bit carry and the mux4 into
       the renewed-or-kept select of the record's deadline. The specification's ECO section budgets
       1.0 ns for the retry count's select only and has no line for this path.
       runs/eco_layout_1.rst measures -0.70 ns on it at ss on global-route estimates, half of it in
       the zero test and the carry. It starts at other flops than the record-to-record loop, so it
       needs its own closure. We did not rerun it.
     - serious
     - open: give the path its own line in the specification's timing budget and close it in the
       layout ECO, for example by letting repair size or clone the TIMEOUT and ``now`` drivers and
       by taking T with 0 as 1 from the sweep's existing zero test instead of a second one. On
       the route_6 layout the same logic has +0.751 ns on global-route estimates
       (runs/eco_layout_2.rst), and the extracted figure waits for a routed ECO layout.
       Later: the path from TIMEOUT meets with +0.037 ns at ss in ECO sign-off 2, after the sums
       became prefix adders of kit cells and the script's repair a second round with a margin
       (runs/eco_layout_7.rst, runs/eco_signoff_2.rst). The retry count's path through the select
       misses by 1.373 ns there, and by 0.578 ns with the nor2/nand2 test of ECO layout 8
       (runs/eco_signoff_3.rst); it stays open; the base keeps +0.071 ns, not 1.0 ns, through
       the timer copy's read of the retry count (runs/retry_read_1.rst).
     - setup of the new path in ``layout_eco_setup.rpt`` (``make layout-eco-grt``), then the
       setup check of ``signoff/swr_engine_eco.toml`` on the routed ECO layout
   * - E2
     - The interface specification says that with BACKOFF set every deadline that a timer expiry
       sets lies further out than T. With TIMEOUT = 0xFFF and BACKOFF = 1, an expiry at retry 0
       sets now + min(8190, 4095) = now + 4095, which is now + T. The table of intervals under
       that sentence is right.
     - minor
     - Fixed in the interface specification: "no nearer than T, and further out for T below
       4095". The bench now holds the case.
     - ``+test=backoff_edges`` with T 4095 measures 4095, 4095 and 4095 ticks on the ECO RTL and
       fails on the base RTL at its first doubled interval (``tests/eco/run_backoff.sh``).
   * - E3
     - ``eco/README.rst`` still lists the ECO script among the things not checked or written, and
       its verification table has no row for ``make layout-eco`` or ``signoff/swr_engine_eco.toml``,
       although both are in the repository with a first run in runs/eco_layout_1.rst.
     - minor
     - Fixed: the README lists ``make layout-eco``, ``make layout-eco-grt`` and
       ``make signoff-eco``, and its list of what is not checked names the open timing and routing.
     - none, a document
   * - E4
     - Retry counts 0 to 4 with T = 40, BACKOFF = 1 and RETRY_LIMIT = 4. The issue sets T. The
       expiries at retry 0, 1, 2 and 3 take 2T, 4T, 4T and 4T, because a count of 0 picks the
       doubled sum and any other the quadrupled one. The intervals are 40, 80, 160 and 160, and the
       expiry after the fourth resend fails the channel, since the limit test is unchanged. Retry
       never passes RETRY_LIMIT (15 at most), so it cannot wrap to 0 and fall back to 2T.
     - none
     - none needed
     - ``+test=backoff`` (channel 0)
   * - E5
     - Cap and register width. T is 12 bits with 0 taken as 1. 2T is capped when T[11] is set
       (2047 gives 4094 and 2048 gives 4095), and 4T when T[11] or T[10] is (1023 gives 4092 and
       1024 gives 4095), so neither offset overflows 12 bits. The 16-bit sum wraps with ``now``,
       and every backoff deadline lies 1 to 4095 ticks ahead. TIMEOUT 0 and 1 give 1, 2 and 4.
     - none
     - none needed. ``+test=backoff_cap`` now also holds T 0 and 1, and ``+test=backoff_edges``
       holds 1023, 1024, 2047, 2048 and 4095. The second takes about 60 s of simulation, so it
       runs in ``tests/eco/run_backoff.sh`` and not in the sign-off command's bench.
     - the simulation of ``backoff_logic`` above, and ``backoff_case`` with T 0, 1, 1023, 1024,
       2047, 2048 and 4095, which gave every interval after the first exactly (both outside the
       repository)
   * - E6
     - Compare window. A deadline counts as passed while ``now`` is less than 32,768 ticks past
       it. The largest backoff deadline lies 4,095 ticks ahead, which leaves 28,673 ticks of the
       half range. The accepted case of ``rtr_tx`` stalled for more than 32,768 ticks is unchanged.
     - none
     - none needed
     - arithmetic only
   * - E7
     - TIMEOUT written while deadlines are armed. Armed deadlines keep their values. The doubled
       and quadrupled sums take the new T in the first cycle after the write and the plain sum in
       the second, as the specification states. TIMEOUT 40 lowered to 30 while 4T is armed gives
       160 and then 30, and 40 raised to 2500 and then 1100 gives 40, 4095 and 4095.
     - none
     - none needed
     - ``+test=backoff`` (channel 1), ``+test=backoff_cap``
   * - E8
     - BACKOFF written between a send and its expiry. The select reads BACKOFF in the grant cycle,
       so the value acts on the next renewal only. Cleared while 4T is armed, it gives 160 and then
       T. Set at retry 2, it gives 40, 40, 160 and 160.
     - none
     - none needed. Add the second case to ``+test=backoff``.
     - ``+test=backoff`` (channel 1). The second case was run outside the repository.
   * - E9
     - Expiry with nothing to resend. Retry stays and the deadline takes r = retry + 1. With
       T = 40 and the slot still being written at the first expiry, the resend comes 40 + 80 ticks
       after the issue with retry 1.
     - none
     - none needed
     - ``+test=backoff`` (channel 3, 122 ticks against 120 with two either way)
   * - E10
     - SYNC and SYNC_REQ. SYNC repeats in SYNCING take the same select, so T = 40 and
       RETRY_LIMIT = 3 give 40, 80 and 160 and then FAILED. A SYNC_REQ restart sets retry 0 and
       now + T, and no other timer shares the timeout.
     - none
     - none needed
     - ``+test=backoff`` (channel 4)
   * - E11
     - Sweep read-ahead and the table's re-arm test. The timer queue has the top priority and its
       head is always granted (asserted in ``swr_chan_table.sv``). Channel P raised in cycle k is
       written at the end of cycle k + 1, when the pointer is at P + 1 and the read-ahead at P + 2,
       so a backoff deadline never meets the renewed path at 24 to 40 channels. At the grant, a
       record deadline equal to ``rearm_deadline`` takes ``rearm_expired``, which is the passed
       test of that same value at ``now`` of cycle k + 1, as the sweep's flag is. The test is exact
       for any deadline.
     - none
     - none needed
     - the assertions in ``swr_sweep.sv`` and ``swr_chan_table.sv`` on every bench run,
       ``make eco-bench``
   * - E12
     - BACKOFF clear. The select passes ``deadline_next``, and the ports match the base revision.
     - none
     - none needed
     - ``make eco-trace`` (workload 9,508, retry 31,811, sync 18,505, late_ack 30,228 and loss
       13,644 cycles, all equal)
   * - E13
     - Reset values and CTRL read-back. BACKOFF sits in the configuration block on the engine reset
       with reset value 0, takes CTRL[1] on a write and reads back at bit 1 with every other bit 0.
     - none
     - none needed
     - ``+test=backoff`` (register case with an engine reset), ``+test=basic``
   * - E14
     - The new flop and logic in ``eco/layout_eco.tcl``. The flop is an ``sdfrtp`` that takes
       ``RESET_B`` and ``SCE`` from its scan neighbour, a u_regs register on the engine reset, and
       is spliced between two adjacent u_regs registers of one ``eng_clk`` chain. Its leaf is found
       by query with no ``sdlclkp`` above it (G8). The mux4 selects follow the kit's Liberty
       function (BACKOFF on S1, retry 0 on S0, A3 doubled, A2 quadrupled). The CTRL decode on
       ``reg_addr[11:2]`` is exact because the slave drives ``reg_addr[1:0]`` as 0, and the retry
       nets at bits 62:59 of the timer copy's 89-bit record match ``swr_pkg.sv``.
     - none found by reading
     - none needed
     - equivalence on the global-route checkpoint in runs/eco_layout_1.rst. Since ECO layout 7 the
       retry test drives S1 and BACKOFF S0 (A3 the doubled sum, A1 the quadrupled), and the scan
       flush and equivalence on the routed layout pass (runs/eco_signoff_2.rst). Since ECO layout 8
       the test is "any retry bit set" from two nor2 and a nand2, so the two sums swap (A1 the
       doubled, A3 the quadrupled); eco/scripts/probe/select_equiv.sh proves the new select equal
       to the old one, and equivalence and the scan flush pass again (runs/eco_signoff_3.rst).

The routed ECO layout was not reached here, so its timing, the scan flush and equivalence on it were
not checked. Antenna repair on the new wires was not run either. Its diodes count against the 18
cells left under the limit of 250 (232 added in runs/eco_layout_1.rst). PRESCALE 0 with a T of one
tick under BACKOFF was not run.

Review of a sweep-side backoff
------------------------------

The retry count's path through the ECO's select missed by 1.373 ns at ss (runs/eco_signoff_2.rst)
when this review was made; it misses by 0.578 ns in runs/eco_signoff_3.rst. We reviewed one change of the ECO's architecture that would take the retry count off that path:
every deadline stays now + T, as in the base, and the sweep raises a timer event once now passes
deadline + extra, where the extra is 0, min(2T, 4095) - T or min(4T, 4095) - T by the record's
retry count (0 with BACKOFF clear). The cases were worked by hand through the RTL, the intervals
recomputed beside ``retransmit_timeout`` of the reference model in a short script, and the added
logic mapped and timed on its own at ss without wires. No RTL of the change was written or run.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - A TIMEOUT write changes an armed interval, since the stored part keeps the old T and the
       extra takes the new one. The ``backoff_cap`` case (T 40, then 2500, then 1100) gives 40,
       3600, 4095 where the model gives 40, 4095, 4095; T 100 raised to 1000 at retry 2 gives 3100
       for 400. Keeping the rule that an armed deadline keeps its value needs T stored per channel
       (288 flops).
     - serious
     - none within the change
     - ``+test=backoff_cap`` would fail as written
   * - S2
     - A running interval passes the cap: T 4095 rewritten to 1024 at retry 2 waits 7,166 ticks.
     - serious
     - none in the logic
     - a new case would be needed
   * - S3
     - A BACKOFF write changes the armed interval. Cleared while 4T is armed (T 40) the channel
       resends after 40 ticks where the model waits 160.
     - serious
     - none within the change
     - ``+test=backoff`` channel 1 would fail
   * - S4
     - An ACK with BUSY at seq = oldest clears the retry count and pulls the armed deadline in. A
       peer that answers every resend with BUSY gets 40, 40, 40 at T 40 where the model gives
       40, 80, 80, so backoff never acts on a busy receiver.
     - serious
     - a new rule for BUSY ACKs, or the stored deadline as now
     - a new case would be needed
   * - S5
     - An expiry with nothing to resend keeps its count, so the change waits 80 ticks at T 40
       where ``backoff_rearm_case`` expects 120.
     - serious
     - restate the rule with the record's own count
     - ``+test=backoff`` channel 3 would fail
   * - S6
     - The added logic maps to 245 to 288 cells before the flop and repair buffers, against the
       250-cell limit (estimate).
     - serious
     - none found at this size
     - the ECO sign-off's goals check
   * - S7
     - The sweep's read-ahead path gains about 4.7 ns of gates, and the path from TIMEOUT reaches
       9.13 ns of gates against about 9.9 ns of logic and wire (estimate). A form that could close
       registers the extras (12 to 24 flops).
     - serious
     - registers with a timing report, still over the cell limit
     - ``layout_eco_setup.rpt``, then ECO sign-off
   * - S8
     - The extra in the table's re-arm test is not needed, since a record renewed the cycle
       before a timer grant has retry 0; built, it would put the late retry read in front of the
       whole timer copy's expiry.
     - minor
     - leave the re-arm test as in the base, with an assertion
     - a new assertion on every bench run
   * - S9
     - Read ahead with the deadline, a same-edge BUSY ACK that clears the retry count is missed,
       and the raise comes one sweep round late.
     - minor
     - read the count at the visit, or widen the sweep's bypass
     - the sweep's assertion, widened

The change is not adopted: it breaks the interface's rules for register writes and BUSY ACKs
(S1 to S5) and, by estimate, the cell limit and the sweep's timing (S6, S7). The retry count's path
stays open in signoff/pending. T 0, 1, 40, 1023, 1024, 2047, 2048 and 4095 at retries 0 to 3, the
16-bit wrap, BACKOFF clear, ACKs between the raise and the grant, the retry limit and SYNC resets
give the model's intervals under the change. PRESCALE 0, 40 channels, hold and scan were not looked
at, and the timing and cell figures are standalone estimates.

Findings on the base's closure
------------------------------

A reading of the landed records of the base of record (sign-off 6 and the repair stage of
runs/route_repair_5.rst) gave the findings D1 to D5 on the base and E1 to E4 on the backoff ECO.
Each row names the run that answers it. Rows that say "open" have no run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - D1
     - On the worst path at ss the record captures at 2.875 ns and the queue register launches at
       3.172 ns, through an early leaf that the repair after routing shrank to a clkbuf_4 with 20
       sinks (0.443 ns of slew). The skew costs the loop 0.297 ns, and the same leaves break the
       clock-pin slew at tt.
     - serious
     - The tree stage sets a window: the queue heads on leaves of their own one stage up, clock
       gate copies balanced so that the records come late, full-size drivers on split leaves and
       no early-launch edit after routing. Setup went from -0.230 to -0.051 ns and the clock-pin
       slew at tt passes, but the extraction spread the window to 0.858 ns of skew and 3.618 ns of
       insertion, so the own clock check is worse.
     - runs/clock_plan_1.rst, runs/signoff_7.rst
   * - D2
     - 4.70 ns of the worst path is one control net of an update copy, spread by repair into a
       serial chain of six mixed buffers to loads in every bit slice of the records.
     - serious
     - A rebuild of such nets by a stage budget made every trial worse (-1.486 to -2.509 ns
       against -1.109 ns), since each load then waits 1.2 to 1.4 ns; not in the flow.
     - runs/clock_plan_1.rst (trials b1 to b3)
   * - D3
     - One antenna net ends at 422 against 400 after the repair stage's rounds, which have no
       margin and no diode under the violating wire.
     - minor
     - The rounds aim 10% under each ratio, and a net still over gets a diode under its violating
       run, the step of ECO layout 10, now shared in flow/scripts/antenna_run.tcl. No net is over
       a ratio on the new base. The rounds needed -allow_congestion once the margin added diodes.
     - runs/clock_plan_1.rst, runs/signoff_7.rst
   * - D4
     - The retry read into the deadline flops keeps +0.071 ns where doc/spec.rst asks 1.0 ns.
     - serious
     - The early queue heads of D1 move its launch, to +0.168 ns; still open, and no RTL change was
       made.
     - flow/scripts/retry_timing.tcl on the layout of runs/clock_plan_1.rst
   * - D5
     - Every repair after routing has routed all 72,332 signal nets anew (about 53 minutes).
     - minor
     - The clock edits that the stage made after routing now happen in the tree stage, so global
       routing's repair starts closer (-0.147 against -0.446 ns by estimate). Repairing 20% of the
       failing endpoints there in place of 5% made the same moves. The full reroute stays, since
       every stage that kept the old wires stopped in the router (runs/route_repair_2.rst,
       runs/route_repair_5.rst).
     - runs/clock_plan_1.rst
   * - E4
     - A release run leaves out an extra bench, so the ECO's backoff runs were not counted and
       mutant 3 (``u_sweep.timeout_double[0]`` stuck at 0) survived at release.
     - serious
     - The backoff cases run inside two of the design bench's twelve runs under the ECO's bench
       define, and the extra bench is gone.
     - runs/bench_fold_1.rst
   * - E1
     - The ECO's retry path takes 2.57 ns after the retry bit settles, 1.28 ns of it in a mux4
       driving 88 fF.
     - serious
     - open: the ECO is run again on the closed base
     - none yet
   * - E2
     - The xor2_1 of ``sums.add_double`` drives past the slew limit.
     - minor
     - open: sizes go into the ECO netlist before placement
     - none yet
   * - E3
     - Router stops at a handful of violations have each been answered by rerouting everything.
     - minor
     - open
     - none yet

Review of the grant, resend and reset mends
-------------------------------------------

Three faults were mended in the RTL: timer events could take every table cycle, so CHAN_CMD writes
answered OKAY were dropped and receive and issue events waited; each expiry behind a stalled
``rtr_tx`` queued another copy of a number whose earlier copy still waited inside the block; and a
write answered ERROR could be performed when the engine left reset just after the fabric. The
change (commit 86cc500) was read by a reader given only the requirements, the specification and
the change, who worked the cases below through the RTL with a directed Verilator bench of their own,
an independent resend checker bound into the scheduler, and the project's bench on the RTL before
and after the change, base and ECO. The old RTL fails that bench on each of the three faults.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - case
     - severity
     - outcome and fix
     - covered by
   * - H1
     - Timer hold: the timer head is always granted, no two timer events of one channel are
       granted back to back, the sweep's credits and read-ahead while it stays on a channel.
     - none
     - holds; the timer queue never holds more than one event, and the table's and sweep's
       assertions never fired
     - bench runs, base and ECO
   * - H2
     - Grant bounds with all four sources loaded: 6 cycles at the queue head, 12 from entering a
       queue, a sweep round within 2 x ``NUM_CHANNELS``, the command queue never full.
     - none
     - holds; measured 6 cycles at the head, 9 from entering, SWEEP_MAX 48 at 24 channels and 80
       at 40, commands at least 13 cycles apart, ``rtr_rx_ready`` low at most 4 cycles
     - ``+test=late_ack``
   * - H3
     - Resend mark: four leaving segments at most between framer and port, a freed slot taken
       again while its old copy waits, a CRC push in the cycle the head leaves, control segments.
     - none
     - holds; the checker counted every slot's copies inside the block and matched resendable in
       36 base and 14 ECO runs
     - ``+test=stall``
   * - H4
     - A channel at retry >= RETRY_LIMIT whose only copy is held behind a stalled ``rtr_tx``.
     - serious
     - fault: the table tested "nothing to resend" before the limit, so the channel never failed
       while the link stayed stalled. The limit now comes first (commit 9ec0dab).
     - ``+test=stall``
   * - H5
     - ECO backoff with T of one tick: the first deadline passes while the first copy is still
       inside, so that expiry resends nothing and re-arms with 2T.
     - moderate
     - the RTL follows the backoff section; the bench's interval model assumed a resend at the
       first expiry and is brought to the specification
     - ``+test=reset_fab`` in the ECO bench
   * - H6
     - After a long stall the held copy leaves, and the deadline set during the stall can pass
       before the peer's ACK comes back, so the number is resent once more (11 of 40 stall
       lengths with an ACK 40 cycles after each copy).
     - minor
     - not changed: the send table sets now + T at each expiry, and renewing the deadline when a
       held copy leaves would need a fifth event source. Listed as a weakness in the README.
     - none
   * - H7
     - AHB slave: both resets released in either order (engine -80 to +160 ns from the fabric),
       a transfer in the first cycle after a fabric-only reset, resets in mid access,
       ``hreadyout`` and ``hresp`` in every state, the two new synchronizers.
     - none
     - holds; 82 accesses ERROR and dropped, 78 OKAY and performed, none both; the engine side's
       copy of the fabric reset state needs no change, since the request it gates is cleared by
       the fabric reset and crosses a synchronizer of the same depth
     - ``+test=reset_xfer``, ``+test=reset_fab``

The crossings check, the protocol models and gate-level runs were not part of this reading.
