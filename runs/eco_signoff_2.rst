ECO sign-off 2: the ECO layout of runs/eco_layout_7.rst on the route_repair_5 base
==================================================================================

``make -o .../6_final.odb -k signoff-eco SIGNOFF_ARGS=--record SIGNOFF_CORES=8`` in the clone of
runs/eco_layout_7.rst (checkout d7bccde with the ECO files of commit 07d3429), with the base's
final database held as built: the ECO RTL patched and synthesized anew, then
``signoff run signoff/swr_engine_eco.toml -j 8 --record`` on the ECO's 6_final.odb (``61926c30``)
and GDS (2,816 s), and the own steps. The base under it is the base of record (route_repair_5,
sign-off 6). ``--record`` wrote the ECO revision's 22 figures to runs/signoff.csv.

.. code-block:: text

   PASS  design, size, structure, bench (16 of 16), equiv, crossings, coverage, placement, grid,
         gatesim, parasitics, corners, macros, power, routing, exceptions, constrained, sdc, ir,
         mutants, rtl, lvs, drc
   PASS  antenna      1 of 1 items passed
   PASS  frozen       7 of 7 items passed (clock_tree: frozen.except allows 1 changes)
   PASS  goals        6 of 6 items passed, eco_cells_added_moved = 237 (added 237, moved 0, resized 0,
                      removed 0, nets rerouted 40,072)
   FAIL  electrical   slew/func and slew/shift at ss: 96 pins over; worst eco_backoff/_39_/B 1.15 ns (at most 1)
   FAIL  slack        setup/func/ss_100C_1v60: -1.3733 ns, u_table/u_arb/queue[0].u_queue/out_data[25] to
                      u_table/u_store/windows[134]; 877 of 18435 endpoints miss, by 369.2 ns in all
   FAIL  clocks       slew/func and slew/shift at tt: 279.14 ps (at most 150), 99 of 8028 pins over
   SIGNOFF FAIL swr_engine-eco (not signed off): 26 passed; failed: slack, clocks, electrical;
   not applicable: lock, rebuilt, levels, faults, record

   PASS eco-xprop, eco-trace (BACKOFF clear: workload 9,508, retry 31,811, sync 18,505, late_ack
        30,228 and loss 13,644 cycles match the base RTL), eco-scan (nine chains, 8,028 registers;
        chain 4, which gained the BACKOFF flop, shifts its 994), eco-clock-fast-func and -shift
        (1.294 ns, skew 0.240 ns), eco-floorplan (61 passed)
   FAIL eco-clock-slow-func and -shift: insertion 3.543 ns at u_table/u_store/rx_rings[662], skew 0.676 ns

Sign-off counts 40,072 nets rerouted. The script changed 305 nets and removed the wires of all
73,145 signal nets before its detailed route (runs/eco_layout_7.rst). Figures beside the base's
sign-off 6: hold +0.110 ns (+0.113), power 109.25 mW (109.2), coverage
97.2% of lines and 92.6% of branches, mutants 93.3% and 90.0%, 64,123 cells synthesized from the
ECO RTL.

Findings
--------

- **The new paths.** From the TIMEOUT flops the worst path meets with +0.037 ns at ss (-2.051 ns in
  runs/eco_layout_6.rst): Q at 4.648 ns (1.35 ns into a long net at 0.72 ns of slew), the zero
  test (nor4_2, 1.27 ns), the cap, five cells of the prefix adder (3.29 ns) and the mux4's data
  input (1.43 ns), into the record at 13.971 ns. From now the worst has +1.543 ns. The retry
  count's path misses by 1.373 ns (runs/eco_layout_7.rst, "What the retry count's path needs"):
  it owes 826 of the 877 failing endpoints, those that start at the timer queue's head bits
  out_data[25] (449) and out_data[19] (377). The rest are the base's own loop paths, worst
  -0.157 ns (u_table/u_arb/queue[2] out_data[33]), against -0.230 ns in sign-off 6.
- **Slew.** The 96 pins sit on about a dozen nets: three TIMEOUT bits and four bits of now,
  whose base flops (sdfrtp_1 and _2) now drive the new logic 280 um away as well, and a few xor2_1
  and one nor4_2 of the new logic; the worst is 1.15 ns against the SDC's 1.0 ns. Global-route
  estimates had read them under the limit in the script's second round. A 30% slew margin in
  that round cleared the estimate but took the cells added to 264 in a trial (E6 of
  runs/eco_layout_7.rst), over the goal of 250.
- **Clocks.** The clock-pin slew at tt is the base's: 279.14 ps on the event queues' clkbuf_4
  early leaves (277.25 ps in sign-off 6), with 99 pins over against 86. The clock nets keep their
  wires in the ECO, but every signal net around them is routed anew, and the own check reads
  3.543 ns of insertion and 0.676 ns of skew at ss (3.506 and 0.640 ns on the base).
- **Antennas.** None: the two rounds left no net over a ratio, where the base has one.
- **Equivalence** of the layout against the ECO RTL's synthesis passes, so the prefix adders and
  the swapped mux4 selects are the RTL's function.

The ECO revision is not signed off. ``signoff run signoff/swr_engine_eco.toml -j 8 --release
--out build/signoff/eco_release`` on the same layout ended the same way, with the record check
now comparing the figures that the first run wrote:

.. code-block:: text

   PASS  record       24 of 24 items passed
   SIGNOFF FAIL swr_engine-eco (not signed off): 27 passed; failed: slack, clocks, electrical;
   not applicable: lock, rebuilt, levels, faults

Both runs read the pending list of their checkout, which had no rows for swr_engine-eco; the rows
now in signoff/pending would turn a plain run's three failures into open items, while a release
run fails them either way.
