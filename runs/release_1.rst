Release 1: ``signoff run --release`` on both revisions
======================================================

The release run judges the same checks as a plain run, with nothing allowed to stay open: a failure
that signoff/pending lists still fails the verdict.

Base revision
-------------

``signoff run signoff/swr_engine.toml -j 7 --out build/signoff/base_release --release`` on the base
of record (route_repair_5, 6_final.odb SHA-256 ``818d25d4``, sign-off 6), in the clone of
runs/route_repair_5.rst (checkout d7bccde with the ECO's files of commit 07d3429, whose base inputs
are those of commit 48c10ea), 31 minutes:

.. code-block:: text

   PASS  design, size, structure, bench, equiv, crossings, coverage, placement, grid, gatesim,
         parasitics, electrical, corners, power, macros, exceptions, constrained, sdc, ir,
         routing, mutants, rtl, lvs, drc, goals, record
   FAIL  antenna      net29237 on met2 at u_table/u_store/channel[7].u_gate/u_icg_copy26/GATE
                      (ratio 422.33, at most 400.00)
   FAIL  slack        setup/func/ss_100C_1v60: -0.23039 ns, u_table/u_arb/queue[2].u_queue/out_data[41]
                      to u_table/u_store/windows[222]; 182 of 18433 endpoints miss, by 11.9 ns in all
   FAIL  clocks       slew/func and slew/shift at tt: 277.25 ps (at most 150), 86 of 8027 pins over
   N/A   lock (no lock beside the clone), frozen, rebuilt, levels, faults
   SIGNOFF FAIL swr_engine (not signed off): 26 passed; failed: antenna, slack, clocks

The three failures are the rows swr_engine:antenna, swr_engine:slack and swr_engine:clocks of
signoff/pending, with the figures of sign-off 6; the release run prints each with its pending
text. The figures line repeats sign-off 6 (setup -0.23039 ns, hold +0.11334 ns, 109.16 mW, 64,144
cells synthesized).

ECO revision
------------

``signoff run signoff/swr_engine_eco.toml -j 7 --out build/signoff/eco_release --release`` on ECO
layout 8 (6_final.odb ``b59e8caa``, runs/eco_layout_8.rst) in its clone at commit 24c1f6f, after
ECO sign-off 3, beside the build of the views, 28 minutes:

.. code-block:: text

   PASS  design, size, structure, bench, crossings, equiv, placement, grid, frozen, coverage,
         parasitics, corners, gatesim, macros, constrained, exceptions, sdc, power, routing, ir,
         rtl, mutants, lvs, drc, goals, record
   FAIL  antenna      2 nets (u_sweep/prescale_count[13] on met1, net29226 on met3)
   FAIL  electrical   4 pins over the slew limit at ss, worst 1.057 ns
   FAIL  slack        setup/func/ss_100C_1v60: -0.57822 ns
   FAIL  clocks       slew at tt: 279.45 ps, 99 of 8028 pins over
   N/A   lock (no lock beside the clone), rebuilt, levels, faults
   SIGNOFF FAIL swr_engine-eco (not signed off): 26 passed; failed: antenna, slack, clocks, electrical

The failures are those of ECO sign-off 3 (runs/eco_signoff_3.rst): slack, electrical and clocks
are the rows swr_engine-eco:slack, :electrical and :clocks of signoff/pending, and antenna the row
swr_engine-eco:antenna that was added after that run. The release run of ECO layout 7 is in
runs/eco_signoff_2.rst (FAIL on slack, clocks and electrical).

Neither revision is released.
