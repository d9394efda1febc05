ECO layout 7: the new path's logic, places and repair, judged at global route
============================================================================

Sign-off read the new path from TIMEOUT into the deadline 2.051 ns short at ss on the routed ECO
layout of the route_repair_5 base (runs/eco_layout_6.rst). Its report splits the path into
1.13 ns of clock to Q at u_regs/timeout[11], 7.88 ns from there through the sums to the mux4's
data input (fourteen cells, three of them wire buffers worth 1.55 ns, and an o21ai_1 at 1.21 ns
of slew), 1.35 ns in the mux4 and 1.82 ns in the timer copy's update. A second path, from the
event queue u_table/u_arb/queue[0] through the record's retry count, the retry test (nor4_4,
1.00 ns), three buffers (1.00 ns) and the mux4's S0 pin (1.43 ns), missed by 1.488 ns at 220
endpoints. The retry count reaches the select 9.46 ns after the edge at ss there, late in the
cycle, not early as eco/README.rst had assumed.

Changes (eco/layout_eco.tcl and eco/scripts)
--------------------------------------------

* The two sums are Sklansky prefix adders of kit cells (eco/scripts/backoff_add.sv, written by
  eco/scripts/gen_prefix_add.py, which first evaluates its cells for every pair of operands; with
  ``--break`` it swaps two inputs of one cell and stops at a = 2, b = 0). ABC had mapped the RTL
  sums to a carry chain twelve cells deep; its delay target (-D 1000 to 4000) and
  ``synth -noabc`` did not change that depth. From TIMEOUT the mapped logic is now nine cells deep
  and from now seven, for 207 cells of logic against 170.
* The retry test drives the mux4's second-stage select S1 and BACKOFF the first-stage S0. At ss,
  with 0.2 ns in and 20 fF out, mux4_2 passes S1 in 0.89 ns and S0 in 1.29 ns (Liberty of the kit,
  OpenSTA). The function is the same (the kit's mux4 is A0 S0' S1' + A1 S0 S1' + A2 S0' S1 +
  A3 S0 S1).
* Rough places leave out the TIMEOUT flops' pins, which stand about 280 um from now,
  deadline_next and the timer copy on this base; a cell that reaches only TIMEOUT starts at the
  centre of the now flops (ECO_NEAR_TIMEOUT = 1 keeps the old anchors).
* The repair runs twice: on placement estimates at the rough places, then on global-route
  estimates at the legal places, where cells that it adds or resizes take the nearest free run
  again. Setup repair sizes the new cells with a margin (ECO_SETUP_MARGIN, 1.5 ns by default).
* A second report in layout_eco_setup.rpt follows the retry count through the selects' S1 pins.

Trials
------

Each trial is ``make -o .../6_0_base.odb layout-eco-grt`` with four threads on a copy of the
route_repair_5 base's final database (818d25d4), in worktrees of commit d7bccde with the script
as listed; slack is at ss on the global-route estimates of the script's own report (clock
latency from the flow's estimate). ECO layout 6 read -1.632 ns there for the path that sign-off
read at -2.051 ns.

=====  ===============================================  ==========  ========  ======================
trial  script                                           new paths   cells     note
=====  ===============================================  ==========  ========  ======================
6      ECO layout 6: ripple sums, S0 select, one round  -1.632      233       sign-off -2.051
E1     prefix sums, S1, TIMEOUT left out, full repair   --          208 +     RSZ-3006: buffer
                                                                              before dont_touch
                                                                              loads
E3     ripple sums, S1, TIMEOUT left out, full repair   --          171 +     RSZ-3006 as E1
E2     prefix, S1, TIMEOUT left out, one round          -3.710      229       cells at size 1 on
                                                                              detoured nets
E4     E2 with the second round, no margin              -0.020      237
E5     E4 with the TIMEOUT anchors kept                 -0.163      241
E4'    E4 with a margin of 0.8 ns                       +0.282      237       S1 path +0.893
E5'    E4 with a margin of 1.5 ns                       +0.890      237       S1 path +0.890
=====  ===============================================  ==========  ========  ======================

"Full repair" is ``repair_timing -setup`` with buffering allowed; it stops with RSZ-3006 on a base
net whose loads are dont_touch, so setup repair stays a resizing of the new cells. In E2 the
global router detoured the new nets around the congestion by the table (a two-pin net of 80 um
had 58 guide boxes), and the first round, on placement estimates, had left those cells at size 1:
an xor2_1 drove 99 fF at 3.09 ns of slew. The second round repairs on those detours.

In E5' the worst new path is the retry count's: the base's nand4_2 at 0.94 ns of slew into the
retry test (nor4_4, 1.28 ns), two buffers (0.81 ns) and S1 (1.26 ns). The script reports only the
worst path through the new cells, so the path from TIMEOUT has at least that slack here and no
figure of its own. In E4, with no margin, it was the worst at -0.020 ns: from the TIMEOUT flop's
Q through the zero test (nor4_2, 1.13 ns at 0.95 ns of slew), the cap, five cells of the adder
and the mux4's data input (mux4_1, 1.61 ns).

The full run
------------

``make -o .../6_final.odb layout-eco`` at the script of commit 07d3429, seven threads, in the clone
of runs/route_repair_5.rst (its checkout moved to commit d7bccde with the ECO's files of 07d3429,
the base's final database unchanged, 818d25d4). The script repeated E5' to the global route (the
same 237 cells and +0.890 ns). Then:

- the BACKOFF flop on the leaf eng_clk_trunk_2_1_first1_0_2_out (13 registers, 21.52 um away),
  linked between u_regs/irq_enable[2] and u_regs/irq_status[1];
- 237 cells added, none moved, none removed: 207 of the mapped logic (59 and2, 54 xor2, 46 a21o,
  16 mux4, 11 or2, 8 or3, 5 nor4 and 8 others), the flop and 29 repair buffers (21 in the first
  round, 8 in the second); 816 fill cells removed;
- the full route of every signal net in 4,663 s (66,529 violations at the first pass, 0 after
  the 30th; a build of the base ran beside it on seven threads), two antenna rounds in 1,784 s
  (74 nets, 116 diodes; then 6 nets, 6 diodes) and no net left over a ratio;
- 6_final.odb SHA-256 ``61926c30``.

Its sign-off is runs/eco_signoff_2.rst: the path from TIMEOUT meets with +0.037 ns at ss (it
missed by 2.051 ns in ECO layout 6), the path from now with +1.543 ns, and the retry count's path
misses by 1.373 ns (1.488 in ECO layout 6), with 96 pins over the slew limit of 1.0 ns at ss.

.. figure:: eco_layout_7.png
   :width: 100%

   The routed GDS of this run (6_final.gds), drawn by flow/scripts/gds_picture.py: met2 red, met3
   green, over the cells' outlines.

What the retry count's path needs
---------------------------------

The retry count reaches the new logic 9.47 ns after the edge at ss, through the base's read of the
timer copy's record (from the event queue's head register through seven buffers and four gates).
From the select's output the base's update takes another 2.60 ns to the record's D pin, whose
required time is 13.98 ns, and the base's last gate before the retry bit gets its input at 8.65 ns.
So that gate, the retry test, its fanout to 16 selects and the select itself must fit in about
2.7 ns; this run takes 4.10 ns there (details below). flow/scripts/retry_timing.tcl, which times
the paths from the records' retry flops into the deadline flops and on which the base keeps
+2.974 ns for the ECO (target 1.0 ns, sign-off 6), reads +1.219 ns on this layout (run here with
the ECO sign-off's extraction at ss). The failing path does not start at a retry flop: it starts
at the timer queue's head, whose channel number selects the record, and that read settles later
than the retry flops. The base's 1.0 ns target was measured from the wrong start. The stretch:
the base nand4_2 at 0.91 ns of slew into the wire to the retry test (0.82 ns), the test (nor4_4,
1.25 ns), two buffers (0.81 ns) and the mux4's S1 to X (1.22 ns into 84 fF).

Two more trials on global-route estimates (four threads each, on the same base; the script
changes are not committed). The stretch is counted from the base driver of the retry bit to the
select's output; this run read 4.13 ns there at global route (nand4_2 0.78, nor4_4 1.28, two
buffers 0.81 and mux4_2 1.26 ns) and 4.10 ns in sign-off.

=====  ==============================================  ==========  =====  ============================
trial  script                                          stretch     cells  note
=====  ==============================================  ==========  =====  ============================
E7     the retry test pinned at the retry bits'        4.37 ns     246    nand4_1 0.60, a slew buffer
       drivers and each select at its loads                               0.53, nor4_4 0.88, five
                                                                          buffers 1.56, mux4_2 0.81
E6     E7 with repair_design at a 30% slew margin      4.94 ns     264    eight buffers; over the
                                                                          250-cell goal
=====  ==============================================  ==========  =====  ============================

Pinned, the test's output crosses the 300 to 440 um between the retry bits and the timer copy's
deadline inputs instead, and the buffers that its 16 loads need along the way cost more than the
shorter retry nets save. Neither trial is better than this run.

Global-route estimates read the base's part of this path about 1.9 ns faster than sign-off's
extraction (the retry bit 4.47 ns after the launching clock pin there and 6.33 ns in sign-off,
though the two worst paths start at different bits of the queue head), while they read the new
cells' part within 0.05 ns, so the trials are judged on the new part alone. The
kit's nor4 and mux4 take about 1.7 ns at ss before any wire, and the distance adds at least one
buffered stretch. Three placements of this stretch took 4.10 to 4.94 ns, and we have not found one
that fits with a single new register and 250 cells. We also looked at a change of the ECO's architecture that takes the retry count off this path:
the stored deadline left at now + T, as in the base, and the sweep's expiry test adding the extra
(min(2T, 4095) - T or min(4T, 4095) - T by the retry count). Its review (doc/design_review.rst,
Review of a sweep-side backoff) found that it breaks the interface's rules for TIMEOUT and BACKOFF
writes and for BUSY ACKs, and by estimate the cell limit and the sweep's timing, so it is not
adopted.
