ECO sign-off 5: the ECO revision on ECO layout 10
=================================================

``make -o .../6_final.odb -o .../6_final.gds -k signoff-eco SIGNOFF_CORES=7`` in the clone of
runs/eco_layout_10.rst (commit 650c51b), after its GDS: ``signoff run
signoff/swr_engine_eco.toml -j 7`` on 6_final.odb (SHA-256 ``d8365135``) and 6_final.gds
(``35abafee``) in both modes and at every corner (2,355 s), then the project's own steps. It read
the pending list of that commit, written for ECO layout 9, which still held the row
swr_engine-eco:antenna.

.. code-block:: text

   FAIL  antenna      1 of 2 items passed, 189 s
           fail pending/*: nothing fails under the pending row swr_engine-eco:antenna: remove the row
   OPEN  electrical   17 of 19 items passed, 431 s
           fail slew/func/ss_100C_1v60: 4 pins over; worst eco_backoff/sums.add_double.u73/A
           1.057 ns (at most 1), eco_backoff/sums.add_double.u11/X 1.057 ns (at most 1)
           fail slew/shift/ss_100C_1v60: the same
   OPEN  slack        44 of 45 items passed, 433 s
           fail setup/func/ss_100C_1v60: -0.57822 ns (at least 0),
           u_table/u_arb/queue[0].u_queue/out_data[25]$_DFFE_PN0P_/Q to u_table/u_store/windows[134]$_DFF_PN0_/D;
           354 of 18435 endpoints miss, by 54.35 ns in all
   OPEN  clocks       14 of 16 items passed, 654 s
           fail slew/func/tt_025C_1v80: 279.45 ps (at most 150),
           u_table/u_arb/queue[2].u_queue/out_data[25]$_DFFE_PN0P_/CLK; 99 of 8028 pins over
           fail slew/shift/tt_025C_1v80: the same
   PASS  frozen       7 of 7 items passed, 330 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF FAIL swr_engine-eco (not signed off): 26 passed; failed: antenna; open: slack, clocks,
   electrical; not applicable: lock, rebuilt, levels, faults

No net is over an antenna ratio: the check's one failure is the stale pending row, which the
command asks to remove; the commit that adds this record removes it from signoff/pending. With that
list, ``signoff run signoff/swr_engine_eco.toml -j 2 --only antenna --out build/signoff/eco_antenna``
on the same layout reads ``PASS antenna 1 of 1 items passed`` (SIGNOFF PARTIAL, as --only gives).
A whole run with that list, which would read OPEN on slack, clocks and electrical if nothing
else moved, was not made here. Setup, the four slew pins and the clock-pin slew read ECO sign-off 4's figures (runs/eco_signoff_4.rst),
since the layout is ECO layout 9's up to the new step and the step rerouted one net. Hold +0.109
ns (ff), port-register skew 0.265 ns, power 109.25 mW on the workload, IR drop 0.060%, cells
added 250, moved 0, resized 11, removed 0 against the goal of 250; DRC, LVS, routing, equivalence
against the ECO RTL, the RTL match, gate-level runs, crossings, coverage and mutants pass. The
record check finds the figures within its bounds of runs/signoff.csv, whose swr_engine-eco rows
come from ECO sign-off 4 and were not renewed.

Own steps:

.. code-block:: text

   FAIL eco-command          exit 1   2355 s  SIGNOFF FAIL (the stale pending row above)
   PASS eco-xprop            exit 0      1 s
   PASS eco-trace            exit 0    142 s  workload 9508, retry 31811, sync 18505, late_ack 30228
                                              and loss 13644 cycles match the base RTL
   PASS eco-scan             exit 0     85 s  chain 4: length 994, 256 bits checked, 0 mismatches
   FAIL eco-clock-slow-func  exit 1     54 s  insertion delay 3.546 ns at
                                              u_table/u_store/rx_rings[662]$_DFFE_PN0P_/CLK, limit 3.50;
                                              skew 0.672 ns from
                                              u_table/u_arb/queue[0].u_queue/out_data[0]$_DFFE_PN0P_/CLK
                                              at 2.875, limit 0.60
   FAIL eco-clock-slow-shift exit 1     51 s  the same
   PASS eco-clock-fast-func  exit 0     52 s  insertion 1.295 ns, skew 0.237 ns
   PASS eco-clock-fast-shift exit 0     53 s  the same
   PASS eco-floorplan        exit 0     16 s  61 passed, 0 failed

No release run was made on this layout: it was built on a copy of the base's build folder, and
the release runs of the ECO revision are to come from the clean build of both revisions
(runs/clean_build_2.rst).
