Route 2: spread placement, tree and global routing of the current RTL
======================================================================

This run started from a new synthesis of the frozen RTL (commit e5b6fc3, runs/gatesim_1.rst) and
ran ``make cts`` and then ``make grt`` with the flow of commits c689e94 to 9aacd63, on a copy of
the tree with NUM_CORES 7 for placement and the tree and 8 for routing. The placement density came
down from 0.65 to 0.45 and the table's region from 55% to 38% of its area, after the overflow of
runs/route_1.rst. A second trial at 0.40 and 32% stopped in detailed placement (DPL-0036, cells
that could not be legalized) and was dropped.

Placement and tree
------------------

.. code-block:: text

   region chan_table: 18197 cells, 155837 um2, box 1085.60 726.24 1870.36 1248.48 (409833 um2, 38.0% cells)
   [INFO GPL-1012] Total routability artificial inflation: 315194.48 (+56.42%)
   wns max -11.602                                  (placed, ideal clocks, flow/scripts/place_timing.tcl)
   retry to deadline: slack -5.044 ns
   clock tree north: 1506 sinks, fanouts 3 4 12, 4 gates
   clock tree south: 2005 sinks, fanouts 3 4 12, 4 gates
   final |  15 |  605 |  127 |  2 |  61 |  +0.1% |  -4.505 | ...   (repair after the tree)
   worst slack max -5.589                           (after legalization)
   worst slack min 0.150

.. list-table:: Slow-corner figures with placement parasitics
   :header-rows: 1

   * - figure
     - placement 2 and cts_3 (0.65, 55%)
     - this run (0.45, 38%)
   * - placed eng_clk WNS, ideal clocks (ns)
     - -6.763
     - -11.602
   * - retry count to deadline (ns)
     - -0.614
     - -5.044
   * - WNS after the tree and repair (ns)
     - -2.405
     - -5.589
   * - eng_clk insertion delay (ns)
     - 3.859
     - 4.067
   * - eng_clk skew (ns)
     - 0.651
     - 0.898

The wider region stretches the loop's wires, so every timing figure is worse than on the dense
placement, and the earlier placement was also of the older RTL. Legalization after the repair
still moved cells by up to 273 um and cost 1.1 ns (-4.505 to -5.589).

Global routing
--------------

The spread placement did not cure the overflow. After five extra passes the router's report again
listed its maximum of 10,000 horizontal and 10,000 vertical gcells over capacity, now with 99,633
tracks of overflow, over the same centre of the block (x 1,000 to 1,900 um, y 600 to 1,300 um):

.. code-block:: text

   gcells listed     x from (um)  y from (um)
   1050              1000         1000
   1044              1200         1000
   967               1600         1000
   928               1000          600

Spreading lengthens the wires as much as it adds tracks, so the demand comes from the table's
structure (each record bit feeds a read mux for every event source and the sweep) rather than from
the packing.

The first attempt with ``-allow_congestion`` also carried double-width rules on the upper levels of
the engine clock tree. With overflow left, the router dropped those rules two nets at a time and
started its ten extra passes again for each pair:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 9/10
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: eng_clk_north_1_0_out
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: eng_clk_south_0_3_out
   [INFO GRT-0102] Start extra iteration 1/10
   ...
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: eng_clk_trunk_pin_out
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: eng_clk_north_0_2_out

With 34 such nets that would have taken hours, so the run was stopped after 29 minutes and started
again without the rule (CLOCK_WIDE_WIRES 0 in flow/route.mk), and without timing repair at global
routing (SKIP_INCREMENTAL_REPAIR 1), since each repair round routes the changed nets again with
their own extra passes.

The second attempt, without the rule and without repair, kept its overflow after ten extra passes
(14 minutes of routing):

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            700902        383260           54.68%            17 /  2 / 21798
   met2            648758        345773           53.30%             1 / 19 / 20862
   met3            653498        329962           50.49%            15 /  2 / 22775
   met4            413720        148603           35.92%             2 / 10 / 9752
   Total          2416878       1207598           49.97%            35 / 33 / 75187
   [INFO GRT-0018] Total wirelength: 10294682 um
   [WARNING GRT-0115] Global routing finished with congestion.

The block as a whole uses half of its tracks, and met4 about a third, so the overflow is local to
the centre. The stage then stopped in the stock script's incremental call after the first route:

.. code-block:: text

   global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
   [ERROR GRT-0116] Global routing finished with congestion.

global_route resets ``-allow_congestion`` and its pass count (50 by default) on every call, and
the incremental calls of the stock script pass neither. flow/scripts/pre_global_route.tcl now
wraps global_route so that every call keeps the overflow after ten passes, and the stage was run a
third time.

The third attempt routed as the second (15 minutes, 907 s for the first global_route) and went on
to antenna repair in flow/scripts/post_global_route.tcl:

.. code-block:: text

   [INFO GRT-0012] Found 3103 antenna violations.
   [INFO GRT-0012] Found 2383 antenna violations.
   [INFO GRT-0015] Inserted 6467 diodes.

After that line it printed nothing for over 30 minutes. A stack trace of the process showed it in
the router's maze routing of the nets that the diodes had changed, with the overflow still there
(``GlobalRouter::repairAntennas`` calling ``updateDirtyRoutes`` and
``FastRouteCore::mazeRouteMSMD``). Each of up to five repair rounds routes its dirty nets through
ten extra passes over the congested centre, so the stage had no end in the session's time. The
stage was stopped after 1 h 44 min in antenna repair, with no new line in its log, so no 5_1_grt.odb exists. Detailed routing was not
started: with 75,187 tracks of overflow left it would only have turned the overflow into shorts.

.. figure:: route_2.png

   The clock-tree database of this run (4_cts.odb): SRAMs grey, the table's region framed and
   its members blue, slot rings green, other logic yellow.

Conclusion
----------

Neither density nor layer adjustments route this netlist on met1 to met4. The overflow is the
wiring of the channel table: 24 records of 89 bits, each bit read by a mux for every event source
and by the sweep, with the rings beside them. It needs a change to the table's structure (fewer
read copies, or the records split into banks that sit beside the logic that reads them), which is
an architecture change and goes through a design review first. That is the next work.
