Clean build 2: both revisions from an empty build folder
========================================================

``make -k -j2 signoff`` in a fresh clone of commit f6caed2 with an empty build folder, seven
threads a stage (NUM_CORES = 7, ECO_LAYOUT_CORES = 7), sign-off on eight (SIGNOFF_CORES = 8). The
target builds the base to GDS, then the layout ECO on the base's final database beside the base's
sign-off, then the ECO's sign-off; each revision's own checks follow its sign-off command. ECO
layout 10 and its sign-off (runs/eco_layout_10.rst, runs/eco_signoff_5.rst) ran in another clone
beside it.

While the base was in its repair stage, the clone was fast-forwarded to commit 650c51b and then
80f11e3, which change only eco/layout_eco.tcl and eco/eco.mk, so that the ECO stage runs the
script of ECO layout 10. The running make had read the eco.mk of f6caed2, whose recipe does not
pass ECO_RUN_DIODE_ROUNDS; the script's default is the same 2. After the ECO stage had started it
was fast-forwarded to f024953, which changes records and signoff/pending (read by the ECO's
sign-off). No flow input of the base differs between f6caed2 and f024953.

The base
--------

Files against the layout of record and clean build 1 (runs/clean_build_1.rst), SHA-256, first
eight digits:

================================ ============ ============ ============
file                             clean 2      clean 1      of record
================================ ============ ============ ============
1_2_yosys.v                      faf6c630     faf6c630     faf6c630
2_floorplan.odb                  baa73cd1     baa73cd1     baa73cd1
3_place.odb                      a22d262c     a22d262c     a22d262c
4_cts.odb                        7a915a45     7a915a45     7a915a45
5_1_grt.odb                      e715e8f8     bed565b1     698d4fa8
route.guide                      equal        equal        equal
5_2_route_drt.odb (router)       ecde5132     ecde5132     ecde5132
5_2_route.odb (repair stage)     08d272b8     08d272b8
6_final.odb                      017da171     017da171     818d25d4
6_final.def                      57f9f24d     57f9f24d     57f9f24d
6_final.v                        39e59e2e     39e59e2e     39e59e2e
================================ ============ ============ ============

As in clean build 1, only the global-route database differs in its bytes while its route guides
are equal, and from the router on the two clean builds are byte for byte equal. Their final
databases differ in bytes from the layout of record, whose repair stage was stopped and resumed
from a checkpoint (runs/route_repair_5.rst), while the DEF and the netlist are equal. Stage
times, from the files' dates: synthesis 2 minutes, floorplan under 1, placement 25, clock tree 16,
global route 25, detailed route 72, the repair stage after routing 88, fill and final report 2,
GDS 4: 3 hours 54 minutes to GDS, beside the other clone's ECO run.

The base's sign-off (``signoff run signoff/swr_engine.toml -j 8``, a step of ``make signoff``,
2,526 s for its slowest check, DRC) reads the figures of sign-off 6:

.. code-block:: text

   OPEN  antenna      net29237 on met2 at u_table/u_store/channel[7].u_gate/u_icg_copy26/GATE (ratio 422.33, at most 400.00)
   OPEN  slack        setup/func/ss_100C_1v60: -0.23039 ns, u_table/u_arb/queue[2].u_queue/out_data[41] to
                      u_table/u_store/windows[222]; 182 of 18433 endpoints miss, by 11.9 ns in all
   OPEN  clocks       slew/func/tt_025C_1v80: 277.25 ps (at most 150); 86 of 8027 pins over
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF OPEN swr_engine (not signed off): 26 passed; open: antenna, slack, clocks; not applicable:
   lock, frozen, rebuilt, levels, faults

Hold is +0.113 ns, power 109.16 mW, port-register skew 0.256 ns and IR drop 0.060%, as in sign-off
6; 82,413 cells placed besides fill and taps. The own steps of ``make signoff`` for the base, logged
under build/signoff/own:

.. code-block:: text

   FAIL command           exit 0   2539 s  SIGNOFF OPEN swr_engine (not signed off)
   PASS xprop             exit 0      1 s  XPROP PASS
   PASS trace             exit 0    332 s  9508 cycles match the reference table RTL
   PASS scan              exit 0    135 s  nine chains, 0 mismatches
   FAIL clock-slow-func   exit 1     65 s  insertion delay 3.506 ns at u_table/u_store/rx_rings[662], limit 3.50;
                                           skew 0.640 ns, limit 0.60
   FAIL clock-slow-shift  exit 1     65 s  the same
   PASS clock-fast-func   exit 0     49 s  insertion 1.301 ns, skew 0.247 ns
   PASS clock-fast-shift  exit 0     51 s  the same
   PASS floorplan         exit 0     19 s  61 passed, 0 failed

The command step exits 0 on SIGNOFF OPEN, and the summary counts it as failed, since only SIGNOFF
PASS passes it.

The release run of this base is runs/release_2.rst: SIGNOFF FAIL on the same three pending rows.

The ECO revision
----------------

The ECO stage that started on this build's base at 03:20, beside the base's sign-off, was stopped
by the end of that working session in its router. In the next session the clone was
fast-forwarded to commit 5231ed0 (records only) and ``make -k -j2 signoff`` was started again; it
was stopped by process group within five minutes, since with -j2 it would have run the base's
steps before the ECO stage. The stage was then run on its own, ``make layout-eco`` (seven
threads), with ``make -k signoff-base`` beside it, which read the base's figures above again
(SIGNOFF OPEN on antenna, slack and clocks; clock check at ss 3.506 and 0.640 ns; the other steps
pass). 6_0_base.odb, the copy of the base's final database, was up to date and was not copied
again.

The script took 3 hours 10 minutes (05:17 to 08:27: edits and global route 4 minutes, detailed
route 1 hour 58 minutes, five antenna rounds and the diode step 68 minutes) and the finishing
steps 4 minutes more to GDS. It repeated ECO layout 10 (runs/eco_layout_10.rst): the same change
report (250 added, 0 moved, 11 resized, 0 removed, byte for byte), the same 71 router violation
counts through its 44 iterations and the antenna rounds, the same antenna counts (73, 8, 2, 2, 1,
1, 1) and the same diode, ANTENNA_RUN_0 at (1319.28, 535.84) under the met1 run of
u_sweep/prescale_count[13], left without a wire with the net's wires kept and then routed anew, after
which no net is over a ratio. The log's lines of the script differ only in their run times.

Files against ECO layout 10, SHA-256, first eight digits:

================================ ============ ============
file                             clean 2      layout 10
================================ ============ ============
6_0_base.odb (start)             017da171     818d25d4
6_0_layout_eco_grt.odb           0c464281     a3cfed72
6_0_layout_eco_drt.odb           85b95f49     b593d324
6_final.odb                      80a34575     d8365135
6_final.def                      9cb0e035     9cb0e035
6_final.v                        311fe1b8     311fe1b8
6_final.gds                      39b1eda1     35abafee
6_final.gds without dates        7213d823     7213d823
================================ ============ ============

The databases differ in their bytes from the start on, as the base's final databases do, while
the DEF and the netlist are equal. The GDS files differ only in the dates that each write stamps
into its library and structure headers: ``flow/scripts/gds_same.py``, which hashes the records with
those dates left out, reads both as 7213d823 over 14,387,199 records, 513 of them dated. The same
script reads the base GDS of this build, of clean build 1 and of the layout of record alike
(78a101de), and reads a difference, exit 1, between this build's base and ECO GDS, and an error,
exit 2, on the first 1,000 bytes of the ECO GDS.

The script's diode step left a 9,121-byte congestion report named by the control character 0x04 in
the clone's root, as it had in the clone of ECO layout 10, most likely from the step's ``global_route
-end_incremental -allow_congestion``, which names no report file (not traced further). The file is not part of the build and
was deleted; the step was left as it is, since a change to the script would need the ECO stage to
be run again.

The ECO revision's sign-off is ``make -k signoff-eco`` in the clone at commit eeff23c (see
runs/release_3.rst for the two commits before it, which changed the ECO bench and took the change
back), eight threads for the command, beside the release run of runs/release_3.rst. Together with
the ``make layout-eco`` and ``make -k signoff-base`` above it is what ``make signoff`` runs, in
three calls rather than one. The command reads the figures of ECO sign-off 5 (runs/eco_signoff_5.rst)
with the antenna row gone from the pending list:

.. code-block:: text

   OPEN  electrical   slew at ss: 4 pins over, worst eco_backoff/sums.add_double.u11/X 1.057 ns (at most 1)
   OPEN  slack        setup/func/ss_100C_1v60: -0.57822 ns; 354 of 18435 endpoints miss
   OPEN  clocks       slew at tt: 279.45 ps (at most 150), 99 of 8028 pins over
   PASS  antenna, frozen, goals, drc, lvs, equiv, rtl, bench, coverage, mutants (survivors 31, 32,
         94 and 97, as before), gatesim and the rest
   SIGNOFF OPEN swr_engine-eco (not signed off): 27 passed; open: slack, clocks, electrical;
   not applicable: lock, rebuilt, levels, faults

.. code-block:: text

   FAIL eco-command          exit 0   2773 s  SIGNOFF OPEN swr_engine-eco (not signed off)
   PASS eco-xprop            exit 0      0 s  XPROP PASS
   PASS eco-trace            exit 0    149 s  workload 9508, retry 31811, sync 18505, late_ack 30228
                                              and loss 13644 cycles match the base RTL
   PASS eco-scan             exit 0     74 s  SCAN PASS
   FAIL eco-clock-slow-func  exit 1     45 s  insertion delay 3.546 ns, limit 3.50; skew 0.672 ns, limit 0.60
   FAIL eco-clock-slow-shift exit 1     43 s  the same
   PASS eco-clock-fast-func  exit 0     45 s  skew 0.237 ns
   PASS eco-clock-fast-shift exit 0     50 s  the same
   PASS eco-floorplan        exit 0     15 s  61 passed, 0 failed

The release run of this ECO revision is runs/release_3.rst: SIGNOFF FAIL on the three pending rows
of the ECO revision.
