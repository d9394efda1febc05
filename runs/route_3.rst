Route 3: placement without the table region, global and detailed routing
==========================================================================

This run took a clean clone of commit 698c6f3 (the frozen RTL with the state-encoding attribute of
commit 966c161) through ``make signoff`` with ``TABLE_REGION=0 PLACE_DENSITY=0.40 NUM_CORES=7
DETAILED_ROUTE_END_ITERATION=64 SIGNOFF_CORES=7 SIGNOFF_ARGS=--record`` on make's command line, on
seven cores (taskset). Commit 8bb4e41 makes these settings the flow's defaults, so a clean checkout
of it runs the same flow with no arguments. The first ``make signoff`` of this clone was started
with ``DETAILED_ROUTE_END_ITERATION`` left at the old value of 1, stopped in detailed routing once
global routing had shown how little overflow was left, and started again in the same clone with 64;
make kept the global-routing database.

A second clone of commit 698c6f3 with the old settings (the region at 38%, density 0.45) ran beside
it on eight cores, to the same point, and was stopped in its seventh extra pass of global routing.

Why the region went
-------------------

In runs/route_2.rst global routing overflowed by 75,187 tracks over the table's region and the
ring around it. The placer's own log shows why spreading the rest of the block did not help: its
routability passes asked for more room in the region than the region had, and reverted.

.. code-block:: text

   (route_2, region at 38%)
   [INFO GPL-0047] Routability iteration weighted routing congestion: 1.3558
   [INFO GPL-0053] Target density 1.0911 exceeds the maximum allowed 0.9900 in group chan_table.
   [INFO GPL-0055] Reverting inflation values and target density from the iteration with minimum observed routing congestion.

This run leaves the table's cells to the placer like all other logic (``TABLE_REGION 0`` in
flow/scripts/regions.tcl) at a density of 0.40:

.. code-block:: text

   region chan_table: none (TABLE_REGION 0)
   [INFO GPL-0056] Minimum observed routing congestion: 1.1437
   [INFO GPL-0057] Target density at minimum routing congestion: 0.4185
   [INFO GPL-1012] Total routability artificial inflation: 350317.24 (+63.08%)

Clock tree and repair
---------------------

The scripted engine clock tree and the repair in flow/scripts/post_cts.tcl ran as before:

.. code-block:: text

   clock tree north: 1369 sinks, fanouts 3 4 12, 4 gates
   clock tree south: 2091 sinks, fanouts 3 4 12, 4 gates
   final |  35 | 1795 | 292 | 40 | 236 | +0.4% | -2.019 | -440.1 | ...   (setup repair)
   max displacement          191.1 u                                      (legalization)
   worst slack max -2.047
   worst slack min 0.136

.. list-table:: Slow-corner figures with placement parasitics, same netlist
   :header-rows: 1

   * - figure
     - region at 38%, density 0.45 (second clone, this session)
     - no region, density 0.40 (this run)
   * - eng_clk WNS after the tree and repair (ns)
     - -5.521
     - -2.047
   * - hold WNS after repair (ns)
     - 0.151
     - 0.136
   * - placer's weighted routing congestion
     - 1.3478 (last pass seen)
     - 1.1437

Without the region the worst path no longer runs through the table: it ends at
``u_rx_deliver/slot[0]``. The hold slack of 0.136 ns lies below the 0.15 ns margin that repair
aimed at, but above zero.

The own clock check (tests/clock/check_clock_tree.tcl) on this run's 4_cts.odb, with placement
parasitics, found the tree further from its limits than on the region placement (4.067 ns and
0.898 ns in runs/route_2.rst). flow/scripts/clock_trunk.tcl places each tree buffer at the centroid
of its sinks, so it followed the new placement; the worst arrival is at an SRAM bank's read-data
flops and the earliest at the descriptor SRAM's. Why the spread grew was not traced further.

.. code-block:: text

   FAIL eng_clk slow func: insertion delay 4.548 ns at u_reorder_bank[1].u_sram/rd_data[7]$_DFF_P_/CLK, limit 3.50
   FAIL eng_clk slow func: skew 1.426 ns, from u_rx_desc/rd_data[2]$_DFF_P_/CLK at 3.122, limit 0.60
   PASS eng_clk fast func: insertion delay 1.791 ns at u_reorder_bank[1].u_sram/rd_data[7]$_DFF_P_/CLK, limit 3.50
   PASS eng_clk fast func: skew 0.585 ns, from u_rx_desc/rd_data[2]$_DFF_P_/CLK at 1.206, limit 0.60

The slow-corner path to the latest sink, from OpenSTA on the same database (placement parasitics,
func mode):

.. code-block:: text

   fanout  cap    slew   delay  time
      3   0.374  0.571  0.548  0.594 ^ eng_clk_trunk_pin/X (sky130_fd_sc_hd__clkbuf_16)
      3   0.478  0.721  0.866  1.494 ^ eng_clk_trunk_south/X (sky130_fd_sc_hd__clkbuf_16)
      6   0.346  0.527  0.790  2.304 ^ eng_clk_south_0/X (sky130_fd_sc_hd__clkbuf_16)
      2   0.188  0.853  0.999  3.314 ^ u_reorder_bank[1].u_sram/u_capture_gate/u_icg/GCLK (sky130_fd_sc_hd__sdlclkp_4)
     16   0.266  0.416  0.729  4.050 ^ eng_clk_gate1_1/X (sky130_fd_sc_hd__clkbuf_16)
                        0.066  4.115 ^ u_reorder_bank[1].u_sram/rd_data[7]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_2)

The reorder bank's read-data capture gate drives its two leaf buffers over 0.188 pF, about a
millimetre of wire, and takes 1.0 ns at a slew of 0.853 ns. Read from the database: the gate
stands at x = 922 um beside its macro, its 32 capture flops lie between x = 28 and 2,234 um, drawn
across the block by their loads, and its leaf buffers sit at their flops' centroids, x = 524 and
1,321 um. The earliest sink, ``u_rx_desc/rd_data[2]``, sits behind a gate whose
output carries 0.010 pF (2.825 ns). Keeping each bank's capture flops next to their macro, or a
buffer at each capture gate's output, is the next change to the tree; it was not tried here.

Global routing
--------------

Global routing ended its ten extra passes with 562 tracks of overflow, against 75,187 with the
region, and used about a third of the tracks:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            700819        311834           44.50%             1 /  1 / 18
   met2            648758        239346           36.89%             0 /  2 / 214
   met3            653498        237638           36.36%             4 /  1 / 240
   met4            413720         61919           14.97%             1 /  2 / 90
   Total          2416795        850737           35.20%             6 /  6 / 562
   [INFO GRT-0018] Total wirelength: 7405576 um

Total wirelength fell from 10.29 m to 7.41 m. Antenna repair in flow/scripts/post_global_route.tcl,
which now keeps the overflow and takes one extra pass a round, ended its five rounds:

.. code-block:: text

   [INFO GRT-0012] Found 2565 antenna violations.
   [INFO GRT-0015] Inserted 5593 diodes.
   [INFO GRT-0015] Inserted 1543 diodes.
   [INFO GRT-0015] Inserted 502 diodes.
   [INFO GRT-0015] Inserted 269 diodes.
   [INFO GRT-0012] Found 28 antenna violations.
   [INFO GRT-0015] Inserted 180 diodes.

The stage took 10 min 35 s.

Detailed routing
----------------

Detailed routing ran its iterations on seven threads and ended with no violation after the eighth
(5_2_route.log):

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 60159.
   [INFO DRT-0267] cpu time = 01:15:03, elapsed time = 00:11:16, memory = 5177.67 (MB), peak = 5268.16 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 32750.
   [INFO DRT-0195] Start 3rd optimization iteration.
   [INFO DRT-0199]   Number of violations = 4095.
   [INFO DRT-0195] Start 4th optimization iteration.
   [INFO DRT-0199]   Number of violations = 322.
   [INFO DRT-0195] Start 5th optimization iteration.
   [INFO DRT-0199]   Number of violations = 40.
   [INFO DRT-0195] Start 6th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0195] Start 8th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 6008961 um.
   Total wire length on LAYER met1 = 2247948 um.
   Total wire length on LAYER met2 = 1728204 um.
   Total wire length on LAYER met3 = 1623863 um.
   Total wire length on LAYER met4 = 408945 um.
   Total wire length on LAYER met5 = 0 um.
   Total number of vias = 637990.
   [INFO ANT-0002] Found 261 net violations.
   [INFO ANT-0001] Found 311 pin violations.
   Design area 2816361 um^2 49% utilization.
   Elapsed time: 52:14.27[h:]min:sec. CPU time: user 20192.07 sys 16.52 (644%). Peak memory: 5696176KB.

Signals stay on met1 to met4, met5 carries only the grid. The antenna violations are those of
runs/signoff_2.rst: repair ran at global routing only. Fill, the final report and the GDS merge
took about six minutes more, and the merge found every LEF cell in the GDS.

.. figure:: route_3.png

   The routed GDS of this run (6_final.gds), drawn by flow/scripts/gds_picture.py: met2 red, met3
   green, over the cells' outlines; the SRAMs' own met2 shows red inside their frames.

The second clone of commit 8bb4e41, with no make arguments, gave a 5_route.odb with the same MD5
sum (0bdad04a0fd0a005f67ba267118e2736), so the run repeats exactly from the committed settings.

Conclusion
----------

The overflow of runs/route_1.rst and runs/route_2.rst came from the exclusive region, not from the
table's structure, and the architecture change that route_2 called for is not needed for routing.
Without the region the block routes clean on met1 to met4 in under an hour of detailed routing,
and the slack after the tree improves by 3.5 ns. The open items move to timing in delivery's
channel pick, the clock tree's gated branches and antenna repair after detailed routing
(runs/signoff_2.rst).
