Clean build 2: both revisions from an empty build folder (base part)
====================================================================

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

The ECO stage started on this build's base at 03:20, beside the base's sign-off. At the time of
writing its router had logged the same violation counts as ECO layout 10 for the iterations that
it had run; it had not finished, and no result of it is recorded here. The ECO revision therefore
has no ``make signoff`` from a clean checkout yet.
