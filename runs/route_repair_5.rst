Route repair 5: clock edits from a trial, on the route_6 router database
==========================================================================

Run: ``make .../6_final.gds`` in a clone at commit ca8233b whose build folder holds the route_6
layout up to its router's database (5_2_route_drt.odb, runs/route_6.rst), seven threads. The
stage stopped after its antenna rounds, in the legalization of a gate buffer (below), and was
resumed from its checkpoint at commit e9ef29d (``ROUTE_REPAIR_RESUME=antenna``, gate buffers off),
which wrote 5_2_route.odb; fill, finish and GDS followed by make, and sign-off 6 ran on the result
(runs/signoff_6.rst). A clean run at a later commit takes the whole stage in one session; the
resume is not shown to give the same database.

What changed from runs/route_repair_4.rst, each from a finding there or in sign-off 5:

- The clock edits live in flow/scripts/clock_edits.tcl, which the trial below uses too.
- A split leaf's copy stands halfway from its driver to the far half's middle, the driver stays
  where the tree put it, and on leaves without an SRAM clock pin both take the next smaller
  clkbuf (sign-off 5: a clock gate drove two clkbuf_16 up to 300 um apart, 3.868 ns of insertion).
- The event queues' registers of every leaf that picks the same tree net share new clkbuf_16
  leaves beside that net's driver, at most 24 registers each; the net is the highest one whose
  arrival, with the old leaf's delay and 0.1 ns added, stays at or above the earliest register
  (margin 0); registers later than 3.45 ns join them; a new leaf whose registers come before the
  floor takes a smaller clkbuf, in two rounds; an old leaf buffer left without a sink is removed
  with any buffer above it left so (route_repair_4: a clkbuf_2 drove four clkbuf_16 inputs, and
  four old leaf buffers drove nothing).
- A buf_4 beside each driver whose net repair_design leaves over the slew limit (the and3_1 of
  u_table/source[0].u_update with two tie inputs, 335 um from its loads).
- Setup repair aims 0.3 ns above zero (``ROUTE_REPAIR_SETUP_MARGIN``), for the 0.36 ns that
  route_repair_4 lost between the stage's estimate and the extracted layout.
- A buf_2 beside each gate pin still over an antenna ratio after the rounds, with its own routing
  round (now off, below).

Trial of the clock edits
------------------------

flow/scripts/trials/clock_edit_trial.tcl makes the stage's clock edits (flow/scripts/clock_edits.tcl)
on the router's database of route_6 and times the result at ss in func, one thread a run. With
placement parasitics (flow/scripts/set_rc.tcl) for every net, the runs compare edits of one
layout; with TRIAL_SPEF the layout's extraction stands for the nets that it holds and the estimate
for the new ones, as in the stage. The extracted run without edits reads what sign-off 4 read
(-0.923 ns, latest register 3.509 ns, earliest 2.950 ns, skew 0.559 ns), and the same layout at
placement parasitics reads -0.490 ns, 3.472, 3.030 and 0.442 ns: the estimate draws the tree
0.12 ns narrower than the extraction does.

.. list-table:: Trial runs (ss, func; "split" is the leaf split at 0.225 ns, "early" the event
   queues' earlier clock)
   :header-rows: 1

   * - Run
     - Parasitics
     - Edits
     - Latest / earliest register (ns)
     - Skew (ns)
     - Worst clock-pin slew (ns)
     - WNS / TNS (ns)
   * - none
     - placement
     - none
     - 3.472 / 3.030
     - 0.442
     - 0.354 (an SRAM clock pin)
     - -0.490 / -172.6
   * - P6
     - placement
     - split, copy halfway to the far half, full-size copy; early, margin 0, extra 0.1
     - 3.551 / 2.925
     - 0.627
     - 0.224
     - -0.357 / -51.0
   * - P2
     - placement
     - as P6, both drivers of every split leaf one size smaller
     - 3.485 / 2.873
     - 0.612
     - 0.345 (an SRAM clock pin)
     - -0.260 / -14.4
   * - Q2
     - placement
     - as P2 with SRAM leaves at full size, registers over 3.45 ns joining, margin 0.05, smaller
       cells for leaves under the floor
     - 3.459 / 3.030
     - 0.428
     - 0.316
     - -0.383 / -82.8
   * - none
     - extracted
     - none
     - 3.509 / 2.950
     - 0.559
     - 0.303
     - -0.923 / -340.2
   * - Q1
     - extracted and estimate
     - as Q2
     - 3.549 / 2.897
     - 0.652
     - 0.416
     - -0.812 / -183.1
   * - Q3
     - extracted and estimate
     - as Q2 with margin 0
     - 3.549 / 2.869
     - 0.680
     - 0.416
     - -0.507 / -74.1

What the runs showed:

- A full-size copy of a split leaf's driver adds a clkbuf_16 input (7.45 fF) to the stage above:
  the latest register moved from 3.472 to 3.551 ns (u_regs/counters[103], a leaf of 28 counter
  registers). Two drivers of the next smaller size load that stage as one did (2 x 3.94 fF) and
  took the latest register to 3.485 ns, but on a leaf with an SRAM clock pin two clkbuf_8 left
  that pin at 0.345 ns, where two clkbuf_16 gave 0.224 ns. The stage halves leaves without an
  SRAM and keeps full size where an SRAM clock pin hangs.
- Early leaves in common, on the strongest net above the floor took the latest queue register from
  3.472 to about 3.19 ns at placement parasitics. On the worst path of a run with extracted
  parasitics and margin 0 (as Q3, without the late registers and the smaller cells; -0.507 ns)
  the queue register's clock came at 2.954 ns, beside the record's 2.880 ns, and what is left is
  the data path: 11.98 ns
  through 22 cells from u_table/u_arb/queue[2] across u_table/source[2].u_update into
  u_table/u_store/windows[44], six of them buffers of one long net.
- The selection's estimate (the tree net's arrival, the old leaf's own delay and 0.1 ns) was up
  to 0.12 ns late, so new leaves came below the floor. The stage gives such a leaf the next
  smaller clkbuf, in two rounds; the runs with extracted parasitics still ended with the earliest
  register 0.05 to 0.08 ns under it.
- In the runs with extracted parasitics, a split leaf's original net keeps the extraction of the
  whole leaf, so those runs read the split leaves late (rx_rings[662] at 3.549 ns); the stage's own
  figures before routing have the same fault, and only the extraction after routing tells.
- Margin 0 gave -0.507 ns and margin 0.05 -0.812 ns with extracted parasitics, since at 0.05 most
  leaves could not climb to the strong net. The stage takes margin 0, for the setup slack, and the
  skew of the result is read after routing.

The run
-------

.. list-table:: Stage figures (ss; the stage's own extraction after routing; func mode unless said)
   :header-rows: 1

   * - Point
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - before any edit (extracted route_6)
     - -0.923
     - -363.7
     - 1,636 (both modes)
   * - after the clock edits and antenna buffers
     - -0.594
     - -88.4
     - 539
   * - after repair (estimate)
     - +0.018
     - 0.0
     - 350 under the 0.3 ns margin
   * - after routing (both modes)
     - -0.294
     - -23.8
     - 265
   * - sign-off 6, func at ss
     - -0.230
     - -11.9
     - 182 of 18,433

Edits: 27 leaves split (24 with two clkbuf_8, 3 with two clkbuf_16 where an SRAM clock pin
hangs), 274 registers (137 of the event queues, 137 later than 3.45 ns) on 32 new leaves, 14 of
them made smaller in two rounds to reach the floor (each down to clkbuf_4), 39 tree buffers
removed, 3 SRAM antenna buffers, one slew buffer; repair resized 310 cells, inserted 44 buffers,
cloned 5 and added 9 hold buffers; 131 cells added and 322 resized in all. Routing of all 72,332
signal nets took 3,168 s (65,834 violations at the first pass, 0 after the ninth), three antenna
rounds 2,046 s (101, 12 and 2 nets; 143, 20 and 2 diodes). The stage's extraction after routing
found no slew or capacitance pin over its limit.

Gate buffers stop the stage
---------------------------

One net stayed over a ratio after the rounds: net29237, the enable of clock gates in
u_table/u_store/channel[7], at u_icg_copy26/GATE, met2 side area 422.33 against 400. The first
try put a buffer beside every gate pin of the net (the report lists all four); their
legalization then failed its check on the padding of two cells that it had not moved
(rebuffer30444 and u_table/_11994_, beside the rounds' diodes). The stage now checks only the
changed cells' padding, keeps a checkpoint after the rounds and buffers only the pins marked
VIOLATED. Resumed, the one buffer's routing round met DRT-1231 at
u_table/u_store/rx_rings[823]/RESET_B, removed that net's wires, and stopped at 46 violations with
nets unrouted, as every router run here that kept the old wires has (runs/route_6.rst,
eco_layout_2.rst). Gate buffers are therefore off by default, and the layout keeps that one
antenna net.

Clock tree
----------

The own check of the tree on the stage's extraction (tests/clock/check_clock_tree.tcl, ss, func)
read 3.506 ns of insertion at u_table/u_store/rx_rings[662] against 3.5 and 0.640 ns of skew from
u_table/u_arb/queue[0].u_queue/out_data[0] at 2.866 ns against 0.6, with every clock net
extracted. Six gated leaves at 3.45 to 3.53 ns found no ancestor, since the walk up the tree stops
at their clock gate, and the smaller cells did not bring every new leaf up to the floor. Sign-off
6 read the clock-pin slew at tt at 277.25 ps on those smaller leaves (86 pins over 150).

Retry count to deadline at ss on sign-off 6's extraction (flow/scripts/retry_timing.tcl): +2.974
ns, from u_table/u_store/windows[861] to windows[134].
