Route 4: the channel pick as a tree, the six-stage clock tree, density 0.50
============================================================================

This run rebuilt the block from synthesis with the changes of this round:

- the round-robin channel pick of delivery and the ACK builder as a prefix-OR grant
  (rtl/swr_rr_pick.sv, commit 3be4147; doc/spec.rst, RTL freeze);
- the six-stage engine clock tree of runs/cts_6.rst, slew and capacitance repair with margins
  before the tree's timing repair, and port buffers after it (commit 9d44beb);
- antenna repair inside the routing stage, up to three rounds (flow/route.mk, commit 9d44beb);
- placement at a density of 0.50 (commit ad18cce), chosen from the comparison below.

Synthesis and the floorplan ran once, in the repository's own build folder, with the settings of
commit 3be4147. Placement then ran twice from that floorplan, side by side on seven cores each
(taskset): at 0.40 in the repository's build folder and at 0.50 in a clone with
``PLACE_DENSITY=0.50`` on make's command line. Both went on through the tree and global routing.
The 0.50 clone went on to detailed routing and the GDS (``make gds``), after its config.mk had been
given the value of commit ad18cce and its stage stamps renewed, so that make kept its databases.
NUM_CORES is 7 in every stage.

Placement at 0.40 first stopped in detailed placement: improve_placement left a tie cell against
its neighbour and the stage's check failed.

.. code-block:: text

   Violation in u_table/source\[0\].u_update/_3565__89
   [INFO DPL-0312] Found 1 edge spacing violations and 1 padding violations.
   [ERROR DPL-0033] detailed placement checks failed.

flow/scripts/tie_padding.tcl now legalizes again after improve_placement (commit 9d44beb), and the
second placement at 0.40 and the placement at 0.50 passed with it in place (the 0.50 placement
had passed before the change as well).

Placement
---------

.. list-table:: From the placement logs
   :header-rows: 1

   * - figure
     - density 0.40
     - density 0.50
   * - placer's minimum weighted routing congestion
     - 1.1894
     - 1.1801
   * - target density at that congestion
     - 0.4181
     - 0.5182
   * - routability inflation
     - +90.30%
     - +73.61%

Placement at 0.50 took 32 min 14 s in global placement.

Clock tree and repair
---------------------

The tree stage ran flow/scripts/clock_trunk.tcl and flow/scripts/post_cts.tcl:

.. code-block:: text

   (0.50)
   clock tree north: 1402 sinks, fanouts 2 3 4 6, 4 gates
   clock tree south: 2067 sinks, fanouts 2 3 4 6, 4 gates
   clock tree: 24 large gates on eng_clk_trunk_gates
   [INFO RSZ-0034] Found 1522 slew violations.
   [INFO RSZ-0036] Found 55 capacitance violations.
   [INFO RSZ-0039] Resized 1294 instances.
   [INFO RSZ-0038] Inserted 359 buffers in 348 nets.
   port buffer: 11 added
   worst slack max -1.008
   worst slack min 0.150

.. list-table:: Setup repair after the tree, flow constraints, placement parasitics, ss
   :header-rows: 1

   * - figure
     - density 0.40
     - density 0.50
   * - failing endpoints before repair
     - 3,983
     - 2,325
   * - WNS before repair (ns)
     - -2.579
     - -1.755
   * - total slack before repair (ns)
     - -620.0
     - -183.6
   * - failing endpoints after repair
     - 1,876
     - 948
   * - total slack after repair (ns)
     - -111.4
     - -87.7
   * - WNS after repair (ns)
     - -0.851
     - -1.005
   * - hold WNS after repair (ns)
     - 0.150
     - 0.150

The worst endpoint after repair is ``ahb_hreadyout`` in both runs, and it is an artefact of the
flow's constraints (constraints/flow.sdc): there ``test_mode`` is left free with half a fabric
period of input delay (10 ns), and its path through the reset bypass to ``ahb_hreadyout``, which
has 9 ns of output delay, cannot fit in 20 ns. Sign-off holds ``test_mode`` at 0 and read
+8.725 ns on that port in runs/signoff_2.rst. The path keeps the repair's worst slack from moving;
a false path for it in the flow constraints is left for the next rebuild.

The same databases after global routing, read with the sign-off constraints of func mode
(constraints/func.sdc) at ss with placement parasitics, by an earlier copy of
flow/scripts/stage_timing.tcl with the same commands; the committed script gave the same three
figures again on the 0.50 database:

.. list-table::
   :header-rows: 1

   * - figure
     - density 0.40
     - density 0.50
   * - eng_clk WNS (ns)
     - -0.769
     - -0.503
   * - total slack (ns)
     - -680.1
     - -156.4
   * - failing paths, one per endpoint
     - 1,917
     - 1,042

runs/route_3.rst had -2.047 ns at this point on the older netlist.

Global routing
--------------

.. code-block:: text

   (0.50)
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            700976        293458           41.86%             0 /  1 /  7
   met2            648758        230853           35.58%             0 /  2 / 155
   met3            653498        236794           36.23%             3 /  1 / 364
   met4            413720         63769           15.41%             1 /  2 / 97
   [INFO GRT-0018] Total wirelength: 7211390 um

At 0.40 global routing kept 512 tracks of overflow and 8.10 m of wire; at 0.50, 623 tracks and
7.21 m. Antenna repair after global routing went from 2,281 nets to 18 in five rounds at 0.50
(6,279 diodes). The stage took 10 min 22 s.

Detailed routing
----------------

Detailed routing of the 0.50 placement reached 0 violations in 52 min:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 62207.     (0th iteration)
   [INFO DRT-0199]   Number of violations = 32766.     (1st)
   [INFO DRT-0199]   Number of violations = 28928.     (2nd)
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 5830752 um.
   Total number of vias = 629111.
   [INFO GRT-0012] Found 232 antenna violations.
   [INFO GRT-0015] Inserted 530 diodes.

The flow's antenna repair inside the stage then took three rounds, each followed by detailed
routing of the changed nets, which ended clean each time:

.. code-block:: text

   [INFO GRT-0012] Found 232 antenna violations.     (after the first routing)
   [INFO GRT-0015] Inserted 530 diodes.
   [INFO GRT-0012] Found 15 antenna violations.      (after round 1)
   [INFO GRT-0015] Inserted 63 diodes.
   [INFO ANT-0002] Found 7 net violations.           (after round 2)
   [INFO GRT-0015] Inserted 37 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.           (after round 3)
   Total wire length = 5830531 um.
   Total number of vias = 631387.
   Design area 2812022 um^2 49% utilization.
   Elapsed time: 1:49:49[h:]min:sec. CPU time: user 41122.49 sys 36.08 (624%). Peak memory: 6673328KB.

The stage took 1 h 50 min, against 52 min in runs/route_3.rst without the repair. Signals stay on
met1 to met4. Fill, the final report and the GDS merge took about five minutes. The MD5 sum of
this run's 5_route.odb is 29e7fa0e4e468e28f7f32e7358a62f42; whether a clean clone repeats it was
not checked in this round.

.. figure:: route_4.png

   The routed GDS of this run (6_final.gds), drawn by flow/scripts/gds_picture.py: met2 red, met3
   green, over the cells' outlines.

The sign-off run on this layout is runs/signoff_3.rst.
