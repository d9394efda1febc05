Route repair 4: the closing layout of this round
================================================

Run: ``make redo-route-repair`` at commit f9aa30d, seven threads, on the router's
database 5_2_route_drt.odb of the route_6 layout (runs/route_6.rst, copied into a fresh clone with
its build folder), then ``make .../6_final.gds`` for fill, finish and GDS, and ``make -k
signoff-base`` (runs/signoff_5.rst). The stage differs from runs/route_repair_3.rst in two ways:
each new leaf buffer of the event queues stands beside the tree buffer that it bypasses, and the
database is read with the flow's constraints alone.

Crashes at the start
--------------------

Two starts in the fresh clone, with seven threads and with one, crashed in the timer's first
update, in the input delays that take a register's clock pin as reference (signal 11 in
``enqueueRefPinInputDelays``), as one start of runs/route_repair_3.rst had with eight threads.
All three had the router's SDC read by ``load_design`` and the flow's constraints read over it.
Read once, the stage started cleanly. One clean start does not prove the cause.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Point
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
   * - after repair (stage estimate, functional constraints)
     - -0.054
     - -0.2
     - 8
   * - after routing (the stage's extraction, constraints/func.sdc)
     - -0.413
     - -35.4
     - 466
   * - the same on route_repair_3
     - -0.465
     - -112.6
     - 1,011
   * - route_6 before repair (runs/signoff_4.rst)
     - -0.923
     - -340.2
     - 1,530

Edits: 27 clock leaves split, 137 queue registers of 28 leaves on new leaf buffers, 3 antenna
buffers, 103 cells added, 130 resized, 27 moved by repair and legalization. Routing of the 72,778
signal nets took 2,953 s (65,670, 33,423, 26,515, 5,296, 775, 182, 56, 41, 41 and 0 violations),
and three antenna rounds found 97, 14 and 4 nets and added 121, 15 and 7 diodes, every round's
routing clean (1,584 s). One net stays over a ratio in the flow's own check.

The early clock is still late
-----------------------------

The worst path is the same as on route_repair_3:

.. code-block:: text

   0.315    2.579 ^ eng_clk_trunk_2_1_first2/X (sky130_fd_sc_hd__clkbuf_16)
   0.445    3.025 ^ eng_clk_trunk_2_1_first2_3_delay3/X (sky130_fd_sc_hd__clkbuf_2)
   0.396    3.420 ^ eng_clk_trunk_2_1_first2_3_2_early/X (sky130_fd_sc_hd__clkbuf_16)
   0.001    3.421 ^ u_table/u_arb/queue[2].u_queue/out_data[45]$_DFFE_PN0P_/CLK

With the new leaf buffer beside the tree buffer it bypasses, the delay buffer above took 0.445 ns
in place of 0.503, but still not the 0.248 ns of route_6: it now drives the inputs of two
clkbuf_16, and the registers' clock comes at 3.421 ns against 3.383 ns before. The ancestor that
the floor allows is driven by one of the tree's clkbuf_2 delay buffers on every moved leaf, so
the move cannot gain there. Taking the clock from the clkbuf_16 above it would put the registers
near 2.9 ns, below the floor of the block's skew. The next try gives the new leaf a smaller input
(a clkbuf_4 leaf with its registers split over more leaves), or its own delay buffer beside the
old one.
