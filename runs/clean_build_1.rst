Clean build 1: the base from an empty build folder at commit d7bccde
====================================================================

The layout of record (runs/route_repair_5.rst, 6_final.odb ``818d25d4``) was made in steps: the
router's database of route_6 in its clone, then the repair stage after routing at commit ca8233b,
stopped in its last step and resumed from its checkpoint at e9ef29d. Commit aaea71b set the
stage's defaults back to that run's. To see whether the committed files rebuild it, we ran
``make -k signoff-base`` in a fresh clone of commit d7bccde with an empty build folder, seven
threads a stage (NUM_CORES = 7), while the layout ECO and its sign-off ran beside it.

Files against the layout of record (SHA-256, first eight digits):

================================ ============ ============
file                             clean build  of record
================================ ============ ============
1_2_yosys.v                      faf6c630     faf6c630
2_floorplan.odb                  baa73cd1     baa73cd1
3_place.odb                      a22d262c     a22d262c
4_cts.odb                        7a915a45     7a915a45
5_1_grt.odb                      bed565b1     698d4fa8
route.guide                      equal        equal
5_2_route_drt.odb (router)       ecde5132     ecde5132
6_final.odb                      017da171     818d25d4
6_final.def                      57f9f24d     57f9f24d
6_final.v                        39e59e2e     39e59e2e
6_final.spef                     equal apart from its date line
6_final.gds                      2,016 bytes differ, all in BGNLIB and BGNSTR records (dates)
================================ ============ ============

The global-route databases differ in their bytes while their route guides are equal, as in
runs/route_6.rst, and the router's database repeats. The final databases differ in their bytes
too, but their DEF and netlist are byte for byte equal, the flow's SPEF differs only in its date
line and the GDS only in its dates, so the clean build repeats the layout of record. The repair
stage logs the same counts as the first, stopped run of the layout of record up to its antenna
rounds (1,636, 539 and 106 setup endpoints failing on its own figures before and after repair;
143, 20 and 2 diodes, one net left). After routing its own report counts 283 failing setup
endpoints where the resumed run counted 265 on the same layout; that report's parasitics are the
stage's own, and why the two counts differ was not found.

The clean build's sign-off (``signoff run signoff/swr_engine.toml -j 8`` as a step of
``make -k signoff-base``, 2,416 s) reads the figures of sign-off 6, and its record check compares
them with runs/signoff.csv:

.. code-block:: text

   OPEN  antenna      net29237 on met2 at u_table/u_store/channel[7].u_gate/u_icg_copy26/GATE (ratio 422.33, at most 400.00)
   OPEN  slack        setup/func/ss_100C_1v60: -0.23039 ns, u_table/u_arb/queue[2].u_queue/out_data[41] to
                      u_table/u_store/windows[222]; 182 of 18433 endpoints miss, by 11.9 ns in all
   OPEN  clocks       slew/func/tt_025C_1v80: 277.25 ps (at most 150); 86 of 8027 pins over
   PASS  record       23 of 23 items passed
   SIGNOFF OPEN swr_engine (not signed off): 26 passed; open: antenna, slack, clocks; not applicable:
   lock, frozen, rebuilt, levels, faults

Hold is +0.113 ns and power 109.16 mW, as in sign-off 6. The own steps of ``make signoff-base``
ran after the command, with the results of sign-off 6:

.. code-block:: text

   FAIL command           exit 0      2427 s  SIGNOFF OPEN swr_engine (not signed off)
   PASS xprop, trace (9508 cycles match the reference table RTL), scan, floorplan (61 passed)
   FAIL clock-slow-func   insertion delay 3.506 ns at u_table/u_store/rx_rings[662], limit 3.50
   FAIL clock-slow-shift  the same
   PASS clock-fast-func, clock-fast-shift  skew 0.247 ns, limit 0.60
   signoff: 3 of 9 steps failed

Stage times in the clean build: global placement 24 minutes, clock tree 20, global route 35,
detailed route 86, the repair stage about 95 (its own detailed route 53 minutes), the final
report 4; 4 hours 31 minutes from synthesis to 6_final.odb, with other runs sharing the machine.
