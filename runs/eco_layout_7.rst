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

The full layout ECO with the E5' script follows below once it has run.
