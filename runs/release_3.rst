Release 3: ``signoff run --release`` on the ECO revision from clean build 2
=========================================================================

``signoff run signoff/swr_engine_eco.toml -j 7 --release --out build/signoff/eco_release`` in the
clone of runs/clean_build_2.rst at commit eeff23c, on the ECO layout that it built from the base it
built from an empty build folder (6_final.odb SHA-256 ``80a34575``, DEF and netlist those of ECO
layout 10, GDS equal to ECO layout 10's but for its dates), beside that build's ``make -k
signoff-eco``: 2,761 s, 2,741 of them for the slowest check (DRC).

.. code-block:: text

   PASS  design, size, structure, bench, crossings, equiv, coverage, grid, placement, antenna,
         frozen, parasitics, corners, macros, gatesim, power, exceptions, constrained, sdc,
         routing, ir, mutants, rtl, lvs, drc, goals, record
   FAIL  electrical   slew/func and slew/shift at ss: 4 pins over; worst eco_backoff/sums.add_double.u73/A
                      and eco_backoff/sums.add_double.u11/X, 1.057 ns (at most 1)
   FAIL  slack        setup/func/ss_100C_1v60: -0.57822 ns, u_table/u_arb/queue[0].u_queue/out_data[25]
                      to u_table/u_store/windows[134]; 354 of 18435 endpoints miss
   FAIL  clocks       slew/func and slew/shift at tt: 279.45 ps (at most 150), 99 of 8028 pins over
   N/A   lock (no lock beside the clone), rebuilt, levels, faults
   SIGNOFF FAIL swr_engine-eco (not signed off): 27 passed; failed: slack, clocks, electrical

The failures are the rows swr_engine-eco:slack, swr_engine-eco:electrical and swr_engine-eco:clocks
of signoff/pending, with the figures of ECO sign-off 5 (runs/eco_signoff_5.rst). No net is over an
antenna ratio. Hold +0.109 ns, power 109.25 mW, cell area 7.1555e+05 um2 as printed, 250 cells added plus moved
against the goal of 250; the record check finds every figure within its bounds of
runs/signoff.csv. The ECO revision is not released. The lock is compared in the project's own
checkout (``signoff lock``: LOCK PASS), not in the clone.

What a release run leaves out
-----------------------------

A release run leaves an ``[[extra_bench]]`` out, and the ECO's directed backoff runs (backoff and
backoff_cap) stand in one, so at release the bench, gate-level runs, coverage and mutants of the
ECO revision run only the base bench's twelve runs, none of which sets BACKOFF. The mutant check
still passes its bars (27 of 30 drawn over all modules caught, 17 of 20 in control logic caught and
1 hung), but one mutant survives here that ECO sign-off 5, with the extra bench, caught: survivor 3,
``swr_sweep.sv:99: u_sweep.timeout_double[0] stuck at 0``, which makes the capped double 4,094
ticks in place of 4,095 when T is 2,048 or more. The other four survivors (31, 32, 94, 97) are
those argued equivalent in runs/function_1.rst. The release bench of the mutant check
(build/signoff/eco_release/mutants/bench0) was run by hand on that mutant:

.. code-block:: text

   +test=backoff      +signoff_mutant=0   BENCH PASS
   +test=backoff      +signoff_mutant=3   BENCH PASS
   +test=backoff_cap  +signoff_mutant=0   BENCH PASS
   +test=backoff_cap  +signoff_mutant=3   BENCH FAIL ch0 interval 1 is 98256 cycles, expected 4095
                                          ticks of 24 cycles (cycle 198202, backoff_cap)

So the test that catches it exists, but the release does not count it. It cannot join the
design's bench as it stands: the design check allows twelve runs at most, and the base bench
holds twelve. A first try that put both backoff runs into the ECO design's bench (commit 08077b0)
read ``FAIL design ... bench/runs: 14 runs (at most 12)`` and was stopped and taken back (commit
eeff23c) before its DRC; an earlier start of this release run at commit 5231ed0, with the extra
bench, was stopped after 25 minutes for that try. Folding the backoff cases into the twelve runs
(for example as a second body of a run that no trace compares) is the next step, listed in
the README; it was not done here, since it changes the bench after this release run.
