Release 2: ``signoff run --release`` on the base from clean build 2
===================================================================

``signoff run signoff/swr_engine.toml -j 7 --release --out build/signoff/release`` in the clone of
runs/clean_build_2.rst, on the base that it built from an empty build folder (6_final.odb SHA-256
``017da171``, DEF and netlist those of the layout of record), after that build's own sign-off and
beside its ECO stage, 2,655 s for its slowest check (DRC). The clone was at commit f024953, whose
base inputs are those of f6caed2.

.. code-block:: text

   PASS  design, size, structure, bench, equiv, crossings, coverage, placement, grid, gatesim,
         parasitics, electrical, corners, power, macros, exceptions, constrained, sdc, ir,
         routing, mutants, rtl, lvs, drc, goals, record
   FAIL  antenna      net29237 on met2 at u_table/u_store/channel[7].u_gate/u_icg_copy26/GATE
                      (ratio 422.33, at most 400.00)
   FAIL  slack        setup/func/ss_100C_1v60: -0.23039 ns, u_table/u_arb/queue[2].u_queue/out_data[41]
                      to u_table/u_store/windows[222]; 182 of 18433 endpoints miss
   FAIL  clocks       slew/func and slew/shift at tt: 277.25 ps (at most 150), 86 of 8027 pins over
   N/A   lock (no lock beside the clone), frozen, rebuilt, levels, faults
   SIGNOFF FAIL swr_engine (not signed off): 26 passed; failed: antenna, slack, clocks

The verdict and the failures are those of release 1 (runs/release_1.rst) on the layout of record:
the rows swr_engine:antenna, swr_engine:slack and swr_engine:clocks of signoff/pending. The base is
not released. No release run of the ECO revision from a clean checkout has been made: the ECO
stage of clean build 2 had not finished when this record was written.
