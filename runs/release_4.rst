Release 4: ``signoff run --release`` on the base's rtl_mend_4 layout
====================================================================

``signoff run signoff/swr_engine.toml -j 8 --release --out build/signoff/base_release4`` at commit
c8187ae, in this checkout, on the final database of runs/rtl_mend_4.rst (6_final.odb SHA-256
``ec4ddb12``, GDS ``89ef9f19``, netlist ``1812d266``): 3,236 s, most of it the DRC check, beside
the layout ECO's router.

.. code-block:: text

   PASS  lock, design, size, structure, bench, crossings, coverage, equiv, placement, antenna,
         grid, power, parasitics, electrical, slack, corners, gatesim, macros, exceptions,
         constrained, clocks, sdc, ir, routing, mutants, rtl, lvs, drc, goals, record
   N/A   frozen, rebuilt, levels, faults
   SIGNOFF PASS swr_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal sign-off 12's (setup +0.160 ns, hold +0.129 ns, 110.38 mW, 50,762 timed
endpoints), and the record check finds them within their bounds of runs/signoff.csv. The bench
passes 16 of 16 items; the mutant check catches 28 of 30 over all modules and 18 of 20 in control
logic, with the same four survivors as sign-off 12 (numbers 30, 31, 94 and 97 of this draw). They
are the four changes that runs/function_1.rst reads as equivalent at the ports (there numbered 29,
30, 95 and 98: bit 5 of ``words - 1`` in swr_tx_sched, ``result.valid`` taken as 1 beside
``result.resend``, delivery's state bit 0 when the output queue is full, and the command queue's
skid register loading in every cycle); no proof of their equivalence was run.

What this run is and is not
---------------------------

- The layout is that of a build from an empty build folder at eaec238 (runs/rtl_mend_4.rst), but
  this release run read it in the working checkout, not in a clone built from nothing; the lock is
  compared here (LOCK PASS inside the run).
- The project's own checks (``make -k signoff-base``: xprop, trace, scan flush, clock tree at each
  corner, SRAM pin slew, floorplan) ran on this layout with sign-off 11 (runs/rtl_mend_4.rst) and
  were not repeated; the clock-tree skew at ss fails there (0.685 ns against 0.6 ns) and stays in
  signoff/pending, as does the retry-read slack (+0.587 ns against 1.0 ns).
- The ECO revision has no release run on this base.
