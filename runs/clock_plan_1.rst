Clock plan 1: an arrival window for the table's loop, set in the tree stage
===========================================================================

The base of record misses setup at ss on paths from the event queues' head registers into the
channel records (runs/signoff_6.rst). On its worst path the queue register is clocked 0.297 ns
after the record, through an early leaf that the repair after routing had made smaller. That
leaf and its kind also break the clock-pin slew limit at tt. The retry read into the deadline
flops, which doc/spec.rst asks to keep 1.0 ns for the backoff ECO, starts at the same heads.

Where the slack lies
--------------------

Each register's clock arrival and its worst slack at D and at Q were read on clean build 2's final
database (the layout of record's DEF) with sign-off's ss and ff extractions, in func mode (flow/scripts/trials/register_slack.tcl, one corner a session, and
flow/scripts/trials/register_groups.py; the clock gates are left out).

.. list-table:: Register groups on the base of record (ns)
   :header-rows: 1

   * - group
     - registers
     - arrival at ss
     - worst slack at D, ss
     - worst slack at Q, ss
     - arrival at ff
     - worst hold slack at Q, ff
   * - event queue heads (``u_table/u_arb/queue*.u_queue/out_data*``)
     - 166
     - 2.866 to 3.187
     - +2.812
     - -0.230
     - 1.054 to 1.197
     - +0.151
   * - channel records (``u_table/u_store`` windows, channel, tx and rx rings)
     - 4,440
     - 2.979 to 3.506
     - -0.230
     - +0.336
     - 1.092 to 1.269
     - +0.113
   * - all other registers and the SRAM clock pins
     - 3,367
     - 2.929 to 3.493
     - -0.120
     - -0.120
     - 1.089 to 1.301
     - +0.120

Every path into a queue head has at least 2.8 ns to spare, while the paths out of them carry the
loop's misses. The records are the other way round: almost every record has under 1 ns at D, and
at least 0.34 ns at Q. So the heads belong at the early end of the engine clock's window and the
records at the late end. The window is bounded by the own clock check (3.5 ns of insertion and
0.6 ns of skew at ss on the extraction).

The arrivals that the tree stage reads with the calibrated placement estimate
(flow/scripts/set_rc.tcl) were compared with the extraction for the same registers: the median
difference is 0.001 ns and the spread 0.10 ns (standard deviation), with a tail of up to 0.23 ns
late on the routed side. The tree can therefore be planned at placement, with about 0.1 ns kept
in hand at each end.

The tree stage
--------------

flow/scripts/clock_trunk.tcl now sets the window itself, and the repair after routing no longer
moves registers to earlier leaves (``ROUTE_REPAIR_EARLY_LAUNCH`` is empty).

- The queue heads stay out of the trunk's sinks. Once the tree is balanced they are clustered by
  location into 12 leaves of at most 14 registers, each a clkbuf_16 on the nearest first-level
  net. A leaf whose registers come more than 0.1 ns before their goal, 0.40 ns ahead of the latest
  register, takes a clkbuf_2 delay buffer, one a round.
- The balancing step now treats each clock gate copy on a first-level net as it treats a
  second-level buffer (``CLOCK_LATE_GATES``), so gated records that came up to 0.4 ns early get a
  delay buffer ahead of the gate's clock pin.
- Split leaves after routing keep full-size drivers (``ROUTE_REPAIR_CLOCK_SPLIT_HALF`` = 0).

Tree trials on clean build 2's placement (``flow/scripts/tree_trial/run.sh`` with the calibrated
RC, placement estimates at ss, setup after repair_design only, without repair_timing):

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - queue heads
     - gated registers
     - insertion / skew (ns)
     - WNS (ns)
   * - t0
     - tree of record
     - 3.173 to 3.456
     - 3.029 to 3.450
     - 3.456 / 0.427
     - -1.796
   * - t3
     - early leaves, lead 0.45
     - from 2.837
     - 2.978 to 3.449
     - 3.449 / 0.611
     - -1.587
   * - t2
     - t3 with the gate copies balanced, early step 0.1
     - from 2.893
     - 3.152 to 3.449
     - 3.449 / 0.556
     - -1.571
   * - t4
     - t2 with 6 loads a first-level buffer
     - from 3.023
     - 3.259 to 3.584
     - 3.584 / 0.562
     - -1.590
   * - t5
     - t2 with 12 lower arms an upper arm
     - from 3.031
     - 3.203 to 3.527
     - 3.527 / 0.496
     - -1.485

t2's settings, with the lead at 0.40 ns, went into the flow. Smaller first-level groups (t4) and
wider upper arms (t5) both made the latest register later, so the insertion delay is set by the
tree's depth over this die, not by the loads of one stage.

The write-back and select nets
------------------------------

The loop's paths spend most of their time on nets that reach one gate in every bit slice of the
records. The records are laid out bit by bit: the 8 flops of one bit of one channel group lie
within 60 um of each other (median), while one channel's record spans about 2 mm. The queue
heads' channel selects (``u_table/head_select``) and the update copies' write controls (such as
``u_table/source[2].u_update/_0601_``, 47 loads over 1,520 um) therefore spread over the whole
store, and placement's repair grew them into serial chains of mixed buffers. On the worst path the
chain of ``_0601_`` takes 3.5 ns at ss.

flow/scripts/trials/broadcast_nets.tcl rebuilds such nets by a stage budget, as the clock trunk
is built: the old buffers go, the loads are clustered into leaves of 8 under a buf_8 each, the
leaves are grouped under buf_16 branches of 6, and a buf_16 beside the driver takes the branches.
flow/scripts/trials/broadcast_trial.tcl ran it on clean build 2's tree-stage database (placement
estimates at ss, -1.109 ns and 1,560 failing endpoints before):

.. list-table::
   :header-rows: 1

   * - trial
     - nets rebuilt
     - WNS (ns)
     - failing endpoints
   * - b1: 16 loads over 500 um, driver slack under +0.4 ns
     - 151
     - -2.509
     - 4,255
   * - b2: b1 and 2.0 ns or more to the last load
     - 79
     - -1.622
     - 4,253
   * - b3: b2 with 3.0 ns and a failing driver
     - 22
     - -1.486
     - 4,195

Each rebuilt net takes 1.2 to 1.4 ns to every load, where repair's chains reach the critical
loads much sooner and leave the far ones late. On the worst path of b2 the loop crosses three
rebuilt nets in a row. The rebuild is therefore not in the flow.
