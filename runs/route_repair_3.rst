Route repair 3: every net routed anew after repair
==================================================

Run: ``make redo-route-repair`` at commit bb700af (``flow/route_repair.mk`` and
``flow/scripts/route_repair.tcl`` of that commit), seven threads, on the router's database
5_2_route_drt.odb of the route_6 layout (runs/route_6.rst), in the same build folder; then
``make .../6_final.gds`` for fill, finish and GDS. Logs: 5_2_route_repair.log of that build.

What the stage does now
-----------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Why
     - On route_6
   * - clock leaves whose slowest sink passes 0.225 ns of slew at ss split in two, each half with
       its own copy of the leaf driver
     - every one of the 87 pins over 150 ps at tt reads above 0.2417 ns at ss, and every pin above
       0.225 ns at ss reads 0.134 ns or more at tt (a tt and an ss run of sign-off's parasitics of
       runs/signoff_4.rst)
     - 27 leaves split
   * - the event queues' output registers take their clock from higher up the tree
     - 1,500 of the 1,530 failing setup endpoints of runs/signoff_4.rst start at them, with their
       clock about 0.5 ns later than the records' and 2.9 ns or more to spare on every path into them
     - 137 registers of 28 leaves moved, 8 leaves left since no ancestor stayed above the floor of
       3.050 ns (the earliest eng_clk register at 2.950 ns plus 0.1)
   * - a buf_4 10 um outside the macro at each SRAM input over an antenna ratio
     - runs/signoff_4.rst, three nets
     - 3 buffers
   * - slew, capacitance and setup repair with scan_en and test_mode held at 0, then hold repair
       with both free
     - on the flow's constraints setup repair stopped at -0.363 ns on a clock gate's scan enable,
       which sign-off holds at 0 (runs/route_repair_2.rst)
     - 103 cells added, 130 resized, 27 moved
   * - every signal net but the clock nets routed anew along its guide, then three antenna rounds
     - the router that kept the old wires stopped at 6,563 violations (runs/route_repair_2.rst)
     - 72,778 nets

The first try stopped at EST-0104 (inconsistent parasitics) once the edits above were made in the
database; the stage now routes their nets globally and estimates all parasitics again before
repair. A try with eight threads crashed in the timer's arrival search (ORD-2018); seven ran.

Figures
-------

Setup at ss, functional constraints, slow extraction. "Estimate" is the stage's own timer, with
the stage's extraction for unchanged nets and global routes for changed ones.

.. list-table::
   :header-rows: 1

   * - Point
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
   * - before repair, without the clock edits (estimate, flow constraints)
     - -0.923
     - -363.7
     - 1,636
   * - after the clock edits (estimate)
     - -0.834
     - -236.4
     - 1,136
   * - after repair (estimate)
     - -0.054
     - -0.2
     - 8
   * - after routing, the stage's extraction, read by ``openroad`` with constraints/func.sdc
     - -0.465
     - -112.6
     - 1,011

The same stage without the clock edits (an earlier try of this run, stopped during routing)
reached -0.409 ns estimated after repair.

Detailed routing of all 72,778 nets took 2,683 s: 65,468, 33,245, 26,149, 5,083, 776, 177, 107,
80, 48, 40, 9, 9 and 0 violations in the 0th to 12th iterations. The antenna rounds found 90, 9
and 1 nets and added 112, 16 and 1 diodes, each round's routing clean (1,614 s in all). One net
stays over the side-area ratio on met1 (u_sweep/prescale_count[13] into a scan input, 421.39
against 400).

Cause of the gap after routing
------------------------------

The worst path after routing runs from u_table/u_arb/queue[2].u_queue/out_data[45] to
u_table/result[17]. Its clock came later than before, not earlier:

.. code-block:: text

   0.314    2.583 ^ eng_clk_trunk_2_1_first2/X (sky130_fd_sc_hd__clkbuf_16)
   0.503    3.085 ^ eng_clk_trunk_2_1_first2_3_delay3/X (sky130_fd_sc_hd__clkbuf_2)
   0.431    3.517 ^ eng_clk_trunk_2_1_first2_3_2_early/X (sky130_fd_sc_hd__clkbuf_16)

The new leaf buffer stood at the middle of its registers, so the tree's small delay buffer above it
(clkbuf_2, 0.248 ns before) drove the long wire and took 0.503 ns, and the registers' clock
arrived at 3.517 ns against 3.383 ns before. The global-route estimate in the stage had not shown
it. Commit 3ddd054 places each new leaf buffer beside the tree buffer that it bypasses
(runs/route_repair_4.rst). The rest of the gap between the estimate and the extraction, about
0.4 ns, is the flow's wire estimate against extraction on the rerouted nets.

Sign-off was not run on this layout; the layout ECO of runs/eco_layout_4.rst starts from it.
