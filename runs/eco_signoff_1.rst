ECO sign-off 1: the ECO layout of runs/eco_layout_5.rst
========================================================

``make -k signoff-eco SIGNOFF_CORES=8`` in the clone of eco_layout_5 (commit 1ba4aa1), with the
base's and the ECO's databases held as built (``make -o``): the ECO RTL patched and synthesized
anew, then ``signoff run signoff/swr_engine_eco.toml -j 8`` on the ECO's 6_final.odb and GDS
(2,405 s) and the own steps. The base under this ECO is the route_repair_4 layout, not the latest
one, so this run tests the ECO's scripts and configuration; it is not the ECO revision's sign-off.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 458 s   (clock_tree: frozen.except allows 1 changes)
   PASS  goals        6 of 6 items passed          eco_cells_added_moved=234
   FAIL  antenna      1 net: u_sweep/prescale_count[13] on met1 at u_rx_pool/free_count[3]/SCD (421.39, at most 400)
   FAIL  parasitics   69 of 76109 loaded nets have no or partial parasitics: deadline_next\[3\], deadline_next\[8\],
                      net27881, net27879, net27871 and 64 more (each corner)
   ERROR power, ir    the parasitics do not fit the layout (net eco_backoff/select.bits\[5\].select not found)
   FAIL  electrical   146 pins over slew at ss, worst eco_backoff/_264_/A 1.897 ns; 8 over capacitance, worst
                      eco_backoff/_212_/Y 98.58 fF against 82.41
   FAIL  slack        setup/func/ss: -2.6089 ns, u_regs/timeout[11] to u_table/u_store/windows[947]; 873 of 18435
   ERROR record       runs/signoff.csv has no row for swr_engine-eco
   PASS  drc, lvs, routing, equiv, rtl, bench, coverage, mutants, gatesim, clocks, crossings, structure, ...
   SIGNOFF FAIL swr_engine-eco (not signed off): 23 passed; failed: antenna, power, ir, parasitics, slack,
   electrical, record

Own steps: four-state run, the BACKOFF-clear trace against the base RTL (13,644 cycles) and the
scan flush pass. The four clock steps fail on the base's four sinkless leaf buffers (cured in the
route repair since), and the floorplan step could not open the synthesis report, which the ECO's
folder does not hold.

Findings
--------

- **Cell goal.** Sign-off counts 234 cells added and none moved: the antenna rounds' diodes are not
  counted as added cells. The goal of at most 250 passes, and eco_layout_5's count of 364 was the
  script's own, with the diodes in it.
- **Names.** The script created the backoff cells under their netlist names with the brackets left
  bare (eco_backoff/select.bits[14].select), where the base escapes them (u_table/source\[3\]...).
  The extraction's pin names then did not match the netlist's: 69 nets with no or partial
  parasitics, and power and IR drop could not run. The script now escapes them (commit 2e42a57).
  How much of the slew and setup figures below comes from those nets is not known until a run
  with the names fixed.
- **The new path.** The worst path runs from u_regs/timeout[11] through 11 cells of the backoff
  logic and two repair buffers (9.66 ns from the register's output to the select's mux4_2 output) into the deadline and a
  channel record: an inv_1 drives 77.3 fF (0.945 ns of slew) and a nor2_1 66.0 fF (1.897 ns). In the
  script's next run, on the route_repair_5 base, its own setup repair on placement estimates
  stopped at -1.295 ns after sizing 78 cells up. The base's retry-count path holds +2.97
  ns, but the TIMEOUT operand's path through the doubled and capped sums does not fit beside it.
  The logic of the select needs a shallower form or the register that the requirements allow to
  be questioned, with a timing report: not done here.
- **Frozen.** Pins, outline, macros, the clock tree (with the one new sink) and placement are as in
  the base.
- **Floorplan step.** tests/floorplan/check_floorplan.tcl now takes the synthesis report from
  SYNTH_STAT, and the ECO's step passes the base's (61 passed on this layout).
