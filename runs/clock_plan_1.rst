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
database (the layout of record's DEF) with sign-off's ss and ff extractions, in func mode
(flow/scripts/trials/register_slack.tcl, one corner a session, and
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

The run
-------

``make -k signoff-base`` at commit 472eb71 in a clone whose build folder held clean build 2's
stages up to placement, seven threads a stage, so that the flow ran from the tree stage on.

.. list-table:: Setup at ss, func mode (ns)
   :header-rows: 1

   * - point
     - clean build 2
     - this run
   * - tree stage, after its repair (placement estimate)
     - -1.109
     - -0.676
   * - global routing, after its repair (global-route estimate)
     - -0.446, 3,647 endpoints
     - -0.147, 1,761 endpoints
   * - router's database, the stage's extraction, before any repair
     - -0.923, 1,636 endpoints
     - -0.745, 520 endpoints
   * - the stage's repair, estimate
     - -0.409, 106 endpoints
     - +0.035, 0 endpoints

Global routing's repair was also run with 20% of the failing endpoints in place of 5% (a copy of
the tree stage's database, four threads). It made exactly the same moves and ended at the same
-0.147 ns, so the share of endpoints is not what limits it.

On the router's database the window came out as planned at the early end and not at the late end
(the stage's extraction at ss):

.. code-block:: text

   queue heads: 166 registers, ss arrival 2.881 to 3.130, D +2.897, Q -0.745
   channel records: 4440 registers, ss arrival 2.991 to 3.544, D -0.682, Q +0.220
   all other: 3367 registers, ss arrival 2.909 to 3.447, D -0.745, Q -0.100

The records still spread over 0.55 ns, and the latest of them is past the 3.5 ns insertion limit.
The worst path now ends at a table result register (``u_table/result[17]``, captured at 2.77 ns
with the early derate), which is not in the late group, and 3.95 ns of it is one serial chain of
six buffers on the store's write select (``u_table/_15928_``, 144 loads over 2.5 mm), the kind of
net that D2 names.

The repair stage's first start stopped in its first antenna round:

.. code-block:: text

   [ERROR DRT-0352] Input route guides are congested.
   Error: route_repair.tcl, 451 DRT-0352

With the new 10% margin the round placed more diodes, and repair_antennas without
-allow_congestion marks the new guides congested, as the layout ECO met before
(runs/eco_layout_4.rst). The rounds now pass -allow_congestion, and the stage ran again from the
router's database at commit 151d58c.

In the second start the stage split 29 clock leaves over 0.225 ns of slew at ss (three of them
early leaves of the queue heads), buffered four SRAM inputs, and added 81 cells and resized 178
in its repair, which ended at +0.035 ns and no failing endpoint by estimate. Routing every signal
net anew took 2,196 s. The three antenna rounds placed 214, 17 and 1 diodes (156, 13 and 1 nets
over a ratio), and one net was still over: ``u_sweep/prescale_count[13]`` at the SCD pin of
``u_rx_pool/free_count[3]``, the net that ECO layout 10 met. The step of diodes on the run put
``ANTENNA_RUN_0`` under its met1 run, found it unjoined after the router's pass, and routed the net
anew, after which no net is over a ratio (740 s). The stage's own extraction then read -0.051 ns
with 11 endpoints failing (-0.257 ns in all), hold +0.102 ns at ff, and no slew or capacitance
pin over.

Sign-off 7 (runs/signoff_7.rst) reads the same setup figure, passes antennas and the clock-pin
slew at tt, and fails the own clock check at ss. flow/scripts/retry_timing.tcl on sign-off 7's
extraction reads +0.168 ns through the timer copy's read of the retry count (+0.071 ns on the
previous base) and +2.975 ns from the retry flops.

.. code-block:: text

   retry read to deadline: slack 0.168 ns, u_table/u_arb/queue[0].u_queue/out_data[25]$_DFFE_PN0P_/Q
                           to u_table/u_store/windows[1569]$_DFF_PN0_/D

The own clock check on sign-off 7's extraction:

.. code-block:: text

   sram         16     2.894     3.372
   gated      4488     2.942     3.618
   ungated    3453     2.760     3.446
   FAIL eng_clk slow func: insertion delay 3.618 ns at u_table/u_store/rx_rings[827]$_DFFE_PN0P_/CLK, limit 3.50
   FAIL eng_clk slow func: skew 0.858 ns, from u_table/u_arb/queue[3].u_queue/out_data[13]$_DFFE_PN0P_/CLK at 2.760, limit 0.60
   PASS eng_clk fast func: skew 0.264 ns, from u_table/u_arb/queue[3].u_queue/out_data[13]$_DFFE_PN0P_/CLK at 1.029, limit 0.60

The planned window was 2.894 to 3.448 ns on the tree stage's database. The extraction moved both
ends out: the earliest queue head came 0.13 ns earlier and the latest gated record 0.17 ns later.
Which of the split leaves carry them was not traced. The setup gain came with a skew
that the own check does not allow, so the next tree has to plan the window narrower by the
measured spread, or lower the trunk's insertion so that the records can stay late under 3.5 ns.

What was not done: the layout has not been built from a clean checkout, no release run was made,
the hand-off views were not rebuilt, and the layout ECO was not run on it.

Files, SHA-256, first eight digits: 5_2_route_drt.odb e8eeea35, 5_2_route.odb 72d39836,
6_final.odb fc11beed, 6_final.def 3ddacf95, 6_final.v 16973a1c, 6_final.gds 835e118a.
