Closure 1: the route_4 findings against the layout of record
============================================================

The layout of record of the base revision is runs/route_repair_5.rst, with its sign-off in
runs/signoff_6.rst. This record maps the closure findings C1 to C11 on the route_4 layout
(runs/route_4.rst, runs/signoff_3.rst) to the runs that answered them. No new run was made for it,
and each figure is quoted from the record named beside it. Setup figures rest on the SRAMs'
typical views with a 10% derate, so they are estimates (doc/spec.rst, Memories).

.. list-table:: Closure findings C1 to C11
   :header-rows: 1
   :widths: 14 32 38 16

   * - Finding
     - What was done
     - Figures
     - Run
   * - C1, power grid
     - met4 straps every 108.56 um and met5 every 27.2 um (flow/scripts/pdn.tcl, commit dd37dca),
       from 110 mW and 50 nA/um² in the densest logic (doc/spec.rst, Power).
     - About 0.1 mV of drop against 48 mV (doc/spec.rst, Power). The new grid alone took global
       overflow on the route_4 placement from 623 to 437 tracks (runs/overflow_1.rst, Trials).
       Drop 0.060% on VSS and 0.052% on VDD (runs/signoff_5.rst), 0.060% at 109.2 mW
       (runs/signoff_6.rst).
     - overflow_1, route_6, signoff_5, signoff_6
   * - C2, flow against sign-off timing
     - The gap was split over the 20 worst paths and the wire and via RC fitted to sign-off's
       extraction (flow/scripts/set_rc.tcl). Repair aims 0.4 ns past zero after the tree
       (flow/config.mk) and 0.3 ns after routing (flow/route_repair.mk).
     - Mean gap 1.446 ns, of which 0.881 cell delay, 0.351 slew, 0.206 capture clock, 0.099 wire
       and -0.091 launch clock. Calibrated, 0.365 ns and WNS -1.396 ns against -1.729
       (runs/calibration_1.rst, Before and after). On route_6 the global-route estimate was still
       0.43 ns kinder than the extraction (runs/route_6.rst).
     - calibration_1, route_6, route_repair_5
   * - C3, repair order and repair after routing
     - The tree stage repeats slew, capacitance and hold repair after its hold pass
       (flow/scripts/post_cts.tcl). A stage on the router's database extracts both corners,
       repairs and routes every signal net anew (flow/scripts/route_repair.tcl).
     - The second pass found 21 slew violations on route_5 and 6 on route_6. Incremental routing
       stopped at DRT-1231 (runs/route_repair_1.rst) and at 6,563 violations
       (runs/route_repair_2.rst). Routing every net anew ended clean (runs/route_repair_3.rst).
     - route_5, route_6, route_repair_1 to 5
   * - C4, clock trunk
     - A trunk laid by a stage budget, one buffer per arm, arms 4 and 8 (tree v12,
       flow/scripts/clock_trunk.tcl).
     - Budget 3.27 ns, v12 at 3.366 ns and 0.392 ns in the estimate (runs/cts_7.rst, Budget).
       Extracted on route_6 no stage drives over 0.26 pF, and the own check reads 3.509 ns and
       0.559 ns (runs/signoff_4.rst). The layout of record reads 3.506 and 0.640 ns.
     - cts_7, signoff_4, signoff_6
   * - C5, gated records interleaved
     - Each clock gate is copied for each cluster of at most 8 registers, cut at 400 um, chosen
       from trials (runs/cts_7.rst, Trials). After routing, leaves over 0.225 ns of slew at ss are
       split (runs/route_repair_3.rst).
     - Estimated clock pins over 150 ps at tt went from 658 to 21 (runs/cts_7.rst). Sign-off read
       163.26 ps with 87 pins over (runs/signoff_4.rst), then 141.25 ps with none
       (runs/signoff_5.rst). The layout of record reads 277.25 ps with 86 over, on new early
       leaves (runs/signoff_6.rst).
     - cts_7, route_repair_3, signoff_5, signoff_6
   * - C6, port registers
     - Every scan chain begins and ends on the ungated register nearest its scan pin
       (flow/scripts/scan_stitch.tcl, runs/route_5.rst).
     - 7 of 253 port registers over, 0.617 ns against 0.5 (runs/signoff_3.rst). At placement the
       reorder capture flops lay at -0.12 to +0.20 ns of the mean (doc/design_review.rst, G12).
       Port skew passes on route_6 (runs/signoff_4.rst) and reads 0.256 ns (runs/signoff_6.rst).
     - route_5, signoff_4, signoff_6
   * - C7, SRAM read loads
     - Read capture registers are placed at their dout1 pins (flow/scripts/capture_place.tcl).
       flow/scripts/sram_loads.tcl (``make sram-loads``) prints the load of each read output.
     - On route_5, 240 registers moved 211 um on average, and none of the 256 read outputs was
       over its limit, worst 6.27 fF, a placement estimate of a lost run (runs/route_5.rst). On the
       layout of record, read from sign-off's ss extraction, all 256 are listed and none is over,
       worst 6.44 fF against 27.56 (runs/sram_loads_1.rst).
     - route_5, placement_6, sram_loads_1
   * - C8, mapping and size
     - ABC's delay script was tried on the whole design, and the area script stays
       (flow/config.mk). The planned size is corrected in doc/spec.rst, Size.
     - Area script 64,152 cells and -1.777 ns, delay script 42,824 cells and -4.494 ns after
       placement (runs/placement_6.rst). The plan is now about 64,000 cells after synthesis and
       80,000 placed (doc/spec.rst, Size), against 64,144 and 82,413 in sign-off 6
       (runs/signoff.csv, runs/runs.csv). A delay-driven mapping of the table's loop alone
       was not tried; the whole-design trial is the one on record.
     - placement_6
   * - C9, test_mode in the flow constraints
     - constraints/flow.sdc takes the paths from scan_en and test_mode to every output out of
       timing (commit dd37dca). The repair after routing holds both at 0 for its setup repair
       (runs/route_repair_3.rst).
     - Without that false path, a trial repair on the routed route_4 layout spent its setup passes
       on ahb_hreadyout at -0.981 ns (runs/route_repair_1.rst). In the build of the layout of record
       the tree stage's setup repair ends on u_table/result[126] at -0.844 ns, a path of the
       table's loop (4_1_cts.log of that build, not committed).
     - route_repair_1, route_repair_3
   * - C10, overflow before detailed routing
     - The SRAM tops stand 0.2 um below a gcell boundary, and the floorplan stops at FLW-0103 when
       they do not (flow/scripts/macro_place.tcl).
     - 623 tracks to 0 on the route_4 placement (runs/overflow_1.rst, Fix). Global routing of
       route_6 ended with no overflow, and detailed routing was clean at its 9th iteration
       (runs/route_6.rst).
     - overflow_1, route_5, route_6
   * - C11, one build from a clean checkout
     - route_6 was built by ``make signoff`` from an empty build folder at seven threads a stage
       (flow/config.mk), stopped once to switch the repair stage off, and every ORFS call now runs
       at -j1 (runs/route_6.rst). The layout of record, made in steps with a resume, was rebuilt
       by ``make -k signoff-base`` from an empty build folder at d7bccde.
     - A second build repeats the router's database (SHA-256 ecde5132, runs/route_6.rst and
       runs/clean_build_1.rst). The final database's bytes differ (017da171 against 818d25d4),
       while its DEF and netlist are byte-equal and the sign-off figures equal
       (runs/clean_build_1.rst).
     - route_6, clean_build_1

Sign-off classes
----------------

.. list-table:: Before (runs/signoff_3.rst) and after (runs/signoff_6.rst)
   :header-rows: 1
   :widths: 16 30 27 27

   * - class
     - figure
     - sign-off 3 (route_4)
     - sign-off 6 (route_repair_5)
   * - slack
     - setup at ss in func, hold at ff
     - -1.729 ns (4,220 of 17,673), +0.067 ns
     - -0.230 ns (182 of 18,433), +0.113 ns
   * - clocks
     - port-register skew at ss, clock-pin slew at tt
     - 0.617 ns, 278.79 ps (2,161 of 8,027 over)
     - 0.256 ns, 277.25 ps (86 of 8,027 over)
   * - electrical
     - slew and capacitance pins over at ss
     - 115 and 7
     - none
   * - antenna
     - nets over a ratio
     - none
     - net29237 on met2, 422.33 against 400
   * - own clock check
     - insertion and skew at ss, skew at ff
     - 4.204, 1.094 and 0.460 ns
     - 3.506, 0.640 and 0.247 ns

**Slack** is open. On route_4 the loop from the event queues into the table's result missed by
1.729 ns, and the flow's parasitics read it 1.2 ns kinder (runs/calibration_1.rst). On the layout
of record 6.93 ns of the worst path's 11.49 ns sit in 13 buffers of the loop's long nets, and the
queue register's clock comes 0.297 ns after the record's (runs/signoff_6.rst). signoff/pending
names three attempts: the closure changes of route_6 at -0.923 ns (runs/signoff_4.rst), repair
after routing with every net routed anew at -0.465 and -0.413 ns (runs/route_repair_3.rst,
runs/signoff_5.rst), and the clock edits from a trial with a 0.3 ns setup margin at -0.230 ns
(runs/route_repair_5.rst).

**Clocks** fail. The port skew (C6) passes since route_6, and the tt slew of the gated leaves
(C5) passed on route_repair_4 (141.25 ps, runs/signoff_5.rst). On the layout of record the repair
after routing made 14 new early leaves clkbuf_4 to stay above the earliest register
(runs/route_repair_5.rst). signoff/pending names two attempts: route_repair_5 at 277.25 ps with 86
pins over, and route_repair_6 with a slew guard at the stage's estimates, 268.36 ps with 177 over
(runs/route_repair_6.rst). The third is the leaf split of route_repair_4, which met the slew at
141.25 ps but left setup at -0.413 ns and the own check at 3.868 and 0.916 ns
(runs/signoff_5.rst).

**Electrical** is closed. Hold buffers placed after the slew repair drove long wires (hold26313/A
at 3.292 ns), and dout1[3] of u_rx_desc drove 61.18 fF (runs/signoff_3.rst). The second slew pass,
the capture placement and the repair after routing took the misses to 5 slew pins on route_6
(runs/signoff_4.rst), 3 on route_repair_4 (runs/signoff_5.rst) and none on the layout of record.
Sign-off 6 failed the class only on its stale pending row, which was removed (runs/signoff_6.rst).

**Antenna** is open. route_4 passed after three rounds inside the routing stage (232 nets to 0,
runs/route_4.rst). Each layout that routed every net anew after repair kept one net:
u_sweep/prescale_count[13] at 421.39 (runs/route_repair_3.rst), net29208 at 750.69
(runs/signoff_5.rst) and net29237 at 422.33. signoff/pending names two attempts on net29237: the
three antenna rounds of the repair after routing (143, 20 and 2 diodes), and a buffer at the gate
pin whose routing round stopped at 46 violations (runs/route_repair_5.rst). The third is the
antenna buffer stage on route_6, a buffer beside each SRAM pin over a ratio, whose router stopped
at 106 violations under the bottom SRAMs (runs/antenna_buffers_1.rst).

**Own clock-tree check** is open at ss, at 3.506 and 0.640 ns on the layout of record, whose
earliest register is an event queue register on an early leaf at 2.866 ns (runs/signoff_6.rst).
signoff/pending names three other attempts: the budgeted tree (C4) on route_6 at 3.509 and
0.559 ns (runs/signoff_4.rst), route_repair_4 at 3.868 and 0.916 ns (runs/signoff_5.rst) and
route_repair_6 at 3.511 and 0.634 ns (runs/route_repair_6.rst).

Not done: a delay-driven mapping of the table's loop alone (C8). Not shown: the repaired routed
database's checksum in a second build (C11); the clean build repeats the router's database and
the final DEF and netlist, not the final database's bytes.
