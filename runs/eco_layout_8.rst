ECO layout 8: a faster retry test, and slew repair that holds
=============================================================

ECO sign-off 2 (runs/eco_signoff_2.rst) left two of the ECO's own misses: the retry count's path
through the new select at -1.373 ns, and 96 pins over the 1.0 ns slew limit at ss on twelve nets.
This run changes the select's retry test and the script's slew repair, each from a measurement.

Causes
------

Retry test. The retry count reaches the test with about 0.9 ns of slew from the base's last gate of
the read. The test was one nor4_4 (retry == 0), whose four series PMOS make its rising output slow
at that input slew: OpenSTA on the kit's ss Liberty, with 100 fF on the test's output, reads
2.19 ns for nor4_4 against 1.35 ns for two nor2_2 into a nand2_4 (eco/scripts/probe/select_cells.tcl;
the same probe reads the whole stretch to the mux4's output at 4.94 ns for the old structure and
3.08 ns for the new one under the same loads). The tree gives "any retry bit set", the inverse of
the old test, so the mux4's A1 and A3 inputs swap (double on A1, quad on A3). ``yosys sat`` proves
the new eco/scripts/backoff_select.sv equal to the old one for all inputs, and fails when A1 and A3
are left unswapped.

Slew. Repair sized the base registers that drive the nets the new logic loads (now, TIMEOUT,
deadline_next) and the script then gave every resized start cell its old master back, since a
wider cell might have to move. That undid the repair on exactly those nets: four start cells in the
first round of ECO layout 7's trial and 21 in a trial with a slew margin (F2 below). Sign-off's
extraction also read the 96 pins of ECO layout 7 0.95 to 1.17 times as slow as the global-route
estimate of the same layout (median 1.06), so repair to the limit on those estimates is not enough.

Changes (eco/layout_eco.tcl, eco/scripts/backoff_select.sv, commit 24c1f6f)
---------------------------------------------------------------------------

* The retry test is ``nor2 (retry[1:0])``, ``nor2 (retry[3:2])`` and a ``nand2`` of the two,
  instantiated as kit cells; the mux4's S1 takes the nand2's output.
* A start cell that repair sizes up keeps its new master where it can stay in place: the added
  width and one site beyond it lie on fill cells or on sites the ECO's placement left free, the
  row is R0 or MX, and a register's clock pin has the same shape in both masters (true within the
  sdfrtp and sdfstp families), so that the clock tree's wire still lands on it. The fill under it
  goes and its signal nets are routed anew; the cell counts as resized, not moved. Otherwise it
  gets its old master back, as before.
* The second repair round, on global-route estimates, runs ``repair_design -slew_margin 15``
  (ECO_SLEW_MARGIN): 1/1.17 leaves 15% of the limit.
* After the second round, each now, TIMEOUT or deadline_next register that could not grow and
  whose net still reads over 0.85 ns on the final global-route estimate gets one buf_4 beside it,
  and the new logic's loads move behind it; the base's wire keeps the base's loads.

Trials
------

Each trial is ``make -o .../6_0_base.odb layout-eco-grt`` on four threads with a copy of the
route_repair_5 base's final database (818d25d4), in worktrees of commit 48c10ea with the script as
listed. Slack is at ss on the script's global-route estimates; "retry path" is its report through
the selects' S1 pins, "TIMEOUT path" the worst path through the new cells (both eng_clk). Slew
pins are those over 1.0 ns outside the SRAM address pins (whose 0.04 ns is the kit's own limit,
listed under [[timing.macro_pin]]), on the estimate after the last placement.

=====  ================================================  ========  ========  =====  ====  =========
trial  script                                            retry     TIMEOUT   cells  size  slew pins
=====  ================================================  ========  ========  =====  ====  =========
E5'    ECO layout 7 (nor4_4 test)                        +0.890    >= +0.890 237    0     (none
                                                                                          read)
F1     nor2/nand2 test                                   +1.893    +0.881    241    0     (no
                                                                                          report)
F2     F1 with a 20% slew margin in the second round     +1.892    +1.070    250    0     82
F3     F2 with start cells growing in place              +1.907    +1.264    242    11    38
F4     F3 with a buffer beside each register still over  +1.907    +1.118    252    11    0
=====  ================================================  ========  ========  =====  ====  =========

"size" counts start cells resized in place. F2 shows the cause of the slew misses: its margin made
repair size 21 base registers, the script gave all of them their old master back, and 82 pins
stayed over the limit. F3 keeps 11 of them in place (sdfrtp_2 to sdfrtp_4 and similar, a nand4 and
three base buffers); the other ten stand between cells. F4 buffers the ten nets left over 0.8 ns
(the 20% target) and goes two cells over the goal of 250; with 15% the full run below buffers seven.

In F1 the retry stretch, from the base's last gate of the read to the select's output, reads
3.43 ns (nand4_4 0.81, nor2_4 0.59, a wire buffer 0.50, nand2_8 0.31 into the 16 selects, mux4_2
1.22) against 4.13 ns in ECO layout 7 at the same stage.

F5 (not adopted) puts each select at the centre of its output's loads and the test's nand2 at the
centre of the selects: the retry path gains 0.14 ns at global route (+2.048 ns; the mux4 takes
0.86 ns into 7 fF, the nand2_8 0.40 ns into 138 fF), with 251 cells, one over the goal.

The full run
------------

``make -o .../6_final.odb -o .../6_final.gds -k signoff-eco SIGNOFF_ARGS=--record`` at commit
24c1f6f, seven threads, in a fresh clone whose build/flow is a copy of the base of record's
(6_final.odb ``818d25d4``, the stage stamps unchanged). The script repeated the trial of the 15%
margin to the global route and then:

- 250 cells added, none moved, 11 resized in place, none removed: 210 of the mapped logic and the
  BACKOFF flop (sdfrtp_4 after repair), 33 repair buffers (18 in the first round, 15 in the
  second) and seven buffers beside now[2], now[5], now[8], TIMEOUT[1], [6] and [7] and
  deadline_next[4], whose registers had no room to grow (0.86 to 1.06 ns on the estimate);
  resized in place: TIMEOUT[8], [9], [10] (sdfrtp_2 to _4), now[4], [6], [11], [12] (sdfrtp_1 to
  _2), a nand4 of the read and three base buffers;
- the BACKOFF flop on leaf eng_clk_trunk_2_1_first1_0_2_out, between u_regs/irq_enable[2] and
  u_regs/irq_status[1], as in ECO layout 7;
- on global-route estimates the retry path +1.908 ns, the TIMEOUT path +1.249 ns, no pin over
  1.0 ns of slew;
- the route of every signal net in 7,788 s (65,918 violations at the first pass, 0 after the 46th;
  nothing else ran beside it after the first hour), three antenna rounds in 1,465 s (73 nets and
  101 diodes, 8 and 8, 2 and 2) that left two nets over a ratio: u_sweep/prescale_count[13] on
  met1 (421.39 against 400) and net29226 into the clock gates of channel[10] on met3 (1,287.35),
  both base nets that the full reroute laid anew;
- 6_final.odb SHA-256 ``b59e8caa``, GDS ``6532c95f``.

Its sign-off is runs/eco_signoff_3.rst: setup at ss -0.578 ns (from -1.373), four pins over the
slew limit (from 96), the two antenna nets.

.. figure:: eco_layout_8.png
   :width: 100%

   The routed GDS of this run (6_final.gds), drawn by flow/scripts/gds_picture.py: met2 red, met3
   green, over the cells' outlines.

A repair stage on the routed database (not adopted)
---------------------------------------------------

eco/followup.tcl (``make layout-eco-followup``) starts from this run's 6_1_fill.odb: it sizes the
new cells listed in eco/followup_sizes.txt (here add_double.u11, xor2_1 to xor2_2, moved to the
nearest run of fill since no larger master fits where it stands), routes the two antenna nets anew
with jumpers on their global routes, then gives diodes round by round. Four starts on seven
threads, each stopped by a fault that the next one fixes:

1. With the flow's RCX rules (sky130hd/rcx_patterns.rules) for a slew check, that extraction read
   the net of u11 at 0.50 ns where sign-off read 1.057 ns, so it picked no cell; the antenna round
   with a ratio margin of 30% then inserted 387 diodes, and the router refused wires that the
   extraction had left (DRT-1010, non-orthogonal wires on untouched nets). The stage now takes
   its cells from a list and extracts nothing.
2. No xor2_4 and then no xor2_2 fits where u11 stands; the cell now moves to the nearest run.
3. A list fault read one antenna net of two.
4. The router stopped on two reset pins without an access point (DRT-1231), routed anew as in the
   layout ECO; after them it fell from 1,329 violations to 559 in nine iterations and then stayed
   at 559 for five more. We stopped it there. It did not write a database.

The stall is the one of runs/eco_layout_3.rst: the router does not rip up wires that it read from
the database, and two reset nets of several hundred pins routed anew among the old wires do not
fit. The layout of record stays the layout ECO's own, with the two antenna nets and the four slew
pins open.
